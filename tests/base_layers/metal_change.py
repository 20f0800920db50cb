#!/usr/bin/env python3

import sys

# a metal-only change: one wire and one via of the first net taken out
source, target = sys.argv[1:3]
net = None
nets = 0
wire = via = False
in_nets = False
with open(source) as stream, open(target, "w") as out:
    for line in stream:
        words = line.split()
        if line.startswith("NETS"):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        elif in_nets and words[:1] == ["-"]:
            nets += 1
            net = net or words[1]
        elif in_nets and nets == 1 and words[:1] == ["NEW"] and not line.rstrip().endswith(";"):
            if not wire and words[-1] == ")":
                wire = True
                print(f"removed from {net}: {line.strip()}")
                continue
            if not via and words[-1].startswith("VIA"):
                via = True
                print(f"removed from {net}: {line.strip()}")
                continue
        out.write(line)

if not (wire and via):
    sys.exit(f"{source}: no wire and via to remove in net {net}")
