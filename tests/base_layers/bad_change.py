#!/usr/bin/env python3

import re
import sys

# a wrong edit list: one inverter taken to another drive strength of the
# same width, and one decap filler made a logic cell under a new name
RESIZE = re.compile(r"^(\s*-\s+)(\S+)(\s+)INVx1_ASAP7_75t_(R|L|SL)\b")
FILLER = re.compile(r"^(\s*-\s+)(FILLER\S*)(\s+)DECAPx1_ASAP7_75t_(R|L|SL)\b")

source, target = sys.argv[1:3]
resized = added = None
in_components = False
with open(source) as stream, open(target, "w") as out:
    for line in stream:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components and resized is None and RESIZE.match(line):
            match = RESIZE.match(line)
            resized = match.group(2)
            line = RESIZE.sub(rf"\g<1>\g<2>\g<3>INVxp67_ASAP7_75t_{match.group(4)}", line)
            print(f"resized {resized}: INVx1_ASAP7_75t_{match.group(4)} to INVxp67_ASAP7_75t_{match.group(4)}")
        elif in_components and added is None and FILLER.match(line):
            match = FILLER.match(line)
            added = "eco_added_0"
            line = FILLER.sub(rf"\g<1>{added}\g<3>NAND2xp33_ASAP7_75t_{match.group(4)}", line)
            print(f"added {added}: NAND2xp33_ASAP7_75t_{match.group(4)} in place of filler {match.group(2)}")
        out.write(line)

if resized is None or added is None:
    sys.exit(f"{source}: no INVx1 instance or no DECAPx1 filler to change")
