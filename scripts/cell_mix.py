#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys

HOLD_AREA_PCT = 10.0
SLVT_PCT = 28.0
# goals of release 1.1: half of release 1.0's 22,218 hold cells flat, and
# a quarter of the limit in area
HOLD_CELLS_GOAL = 11109
HOLD_AREA_GOAL_PCT = 2.5
PARTITION = "mud_solver"
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
# repair names its hold buffers holdN; delay cells count wherever they stand
HOLD_NAME = re.compile(r"^hold\d+$")
HOLD_MASTER = re.compile(r"^HB\d")
# spare cells are named spare_<group>_<kind><index>; one is unused while its
# pins meet no net but its group's tie net spare_<group>_lo, and it then
# counts as a spare, apart from the logic and its hold buffers
SPARE_NAME = re.compile(r"^spare_(\d+)_[a-z0-9]+?\d+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


class CannotRun(Exception):
    pass


def cell_sizes(lefs):
    sizes = {}
    for path in lefs:
        master = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif master and words[:1] == ["SIZE"]:
                    sizes[master] = float(words[1]) * float(words[3])
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == master:
                    master = None
    if not sizes:
        raise CannotRun("no cell sizes in the LEF files")
    return sizes


def instances(path):
    """(master, instance name, nets on its pins) of every instance in the netlist's one module."""
    if not os.path.isfile(path):
        raise CannotRun(f"no netlist {path}")
    found = []
    modules = 0
    current = None
    with open(path) as stream:
        for line in stream:
            if current is not None:
                current[2].append(line)
                if ";" in line:
                    found.append(finish(current))
                    current = None
                continue
            if line.startswith("module "):
                modules += 1
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                current = (match.group(1), match.group(2).lstrip("\\"), [line[match.end():]])
                if ";" in line:
                    found.append(finish(current))
                    current = None
    if current is not None:
        raise CannotRun(f"{path} ends inside the instance {current[1]}")
    if modules != 1 or not found:
        raise CannotRun(f"{path} holds {modules} modules and {len(found)} instances, one module with instances expected")
    return found


def finish(current):
    master, name, lines = current
    nets = {net.lstrip("\\").strip() for pin, net in CONNECTION.findall("".join(lines))}
    return master, name, {net for net in nets if net}


def unused_spare(name, nets):
    match = SPARE_NAME.match(name)
    return bool(match) and nets <= {f"spare_{match.group(1)}_lo"}


def level_figures(path, sizes, macros):
    """Counts and areas of one level's standard cells, and its partition count."""
    figures = {"cells": 0, "slvt": 0, "area": 0.0, "hold_area": 0.0, "hold_cells": 0, "partitions": 0,
               "spares": 0, "spare_area": 0.0}
    unknown = set()
    for master, name, nets in instances(path):
        if master == PARTITION:
            figures["partitions"] += 1
            continue
        if master in macros or PHYSICAL.match(master):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        if unused_spare(name, nets):
            figures["spares"] += 1
            figures["spare_area"] += sizes[master]
            continue
        figures["cells"] += 1
        figures["area"] += sizes[master]
        if master.endswith("_SL"):
            figures["slvt"] += 1
        if HOLD_NAME.match(name) or HOLD_MASTER.match(master):
            figures["hold_cells"] += 1
            figures["hold_area"] += sizes[master]
    if unknown:
        raise CannotRun(f"{path}: masters without a size: {', '.join(sorted(unknown)[:5])}")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Hold-buffer area and SLVT share of both levels flat, from their netlists.")
    parser.add_argument("--top", required=True, help="netlist of mud_top")
    parser.add_argument("--solver", required=True, help="netlist of mud_solver")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")]
    macros = {os.path.basename(path)[:-4] for path in glob.glob(os.path.join(platform, "lef", "fakeram*.lef"))}
    try:
        if not all(map(os.path.isfile, lefs)) or not macros:
            raise CannotRun(f"the cell and memory LEF files of {platform} are not all there")
        sizes = cell_sizes(lefs)
        top = level_figures(arguments.top, sizes, macros)
        solver = level_figures(arguments.solver, sizes, macros)
        if top["partitions"] != 4:
            raise CannotRun(f"{top['partitions']} partitions in {arguments.top}, 4 expected")
    except (CannotRun, OSError, ValueError, IndexError) as error:
        print(f"FAIL  run  {error}")
        print("CELL MIX FAIL")
        return 1

    count = top["partitions"]
    flat = {key: top[key] + count * solver[key]
            for key in ("cells", "slvt", "area", "hold_area", "hold_cells", "spares", "spare_area")}
    for name, level in (("mud_top", top), ("mud_solver", solver)):
        print(f"note  {name}  {level['cells']} cells, {level['area']:.1f} um2, {level['slvt']} slvt, "
              f"{level['hold_cells']} hold buffers of {level['hold_area']:.1f} um2; "
              f"{level['spares']} unused spare cells of {level['spare_area']:.1f} um2 apart")
    print(f"note  spares  {flat['spares']} unused spare cells flat, {flat['spare_area']:.1f} um2, "
          f"told apart by name and by their tie nets, and counted in no figure below")

    if flat["hold_cells"] == 0:
        print("note  hold_area  no hold buffer in either netlist, so neither has been through hold repair")

    failures = 0
    hold_pct = 100.0 * flat["hold_area"] / flat["area"]
    slvt_pct = 100.0 * flat["slvt"] / flat["cells"]
    for name, value, limit, detail in (
            ("hold_area", hold_pct, HOLD_AREA_PCT,
             f"{flat['hold_cells']} hold buffers of {flat['hold_area']:.1f} um2 in {flat['area']:.1f} um2 of standard cells"),
            ("slvt", slvt_pct, SLVT_PCT, f"{flat['slvt']} of {flat['cells']} cells")):
        passed = value <= limit
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {name}  {value:.2f}% flat (at most {limit:g}%), {detail}")
    for name, passed, detail in (
            ("hold_cells_goal", flat["hold_cells"] <= HOLD_CELLS_GOAL,
             f"{flat['hold_cells']} hold buffers flat (at most {HOLD_CELLS_GOAL})"),
            ("hold_area_goal", hold_pct <= HOLD_AREA_GOAL_PCT,
             f"{hold_pct:.2f}% of the standard-cell area flat (at most {HOLD_AREA_GOAL_PCT:g}%)")):
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {name}  {detail}")
    print("CELL MIX PASS" if failures == 0 else f"CELL MIX FAIL ({failures})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
