#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys
import tomllib

TOLERANCE_PCT = 0.5
CLASSES = ("clock network", "registers", "combinational", "hold cells", "memories")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
HOLD_MASTER = re.compile(r"^HB\d")
# repair names its hold buffers holdN, and the tree builder and the memory
# clock chains name theirs clkbuf_
HOLD_NAME = re.compile(r"^hold\d+$")
TREE_NAME = re.compile(r"^clkbuf_")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class CannotRun(Exception):
    pass


def report(run, level):
    path = os.path.join(run, "report.json")
    try:
        with open(path) as stream:
            found = json.load(stream)
    except (OSError, ValueError) as error:
        raise CannotRun(f"{path} can't be read ({error})")
    if found.get("top") != level:
        raise CannotRun(f"{path} reports {found.get('top')!r}, not {level}")
    figures = found.get("figures", {})
    names = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise CannotRun(f"{path} has no {', '.join(missing)}")
    return {name: float(figures[name]) for name in names}


def macro_power(path):
    """The memories' stated power in mW by master, which sign-off adds to what their Liberty gives."""
    try:
        with open(path, "rb") as stream:
            limits = tomllib.load(stream)
    except (OSError, ValueError) as error:
        raise CannotRun(f"{path} can't be read ({error})")
    stated = limits.get("power", {}).get("macro_mw", {})
    if not stated or not all(isinstance(value, (int, float)) for value in stated.values()):
        raise CannotRun(f"{path} states no power.macro_mw")
    return {master: float(value) for master, value in stated.items()}


def classify(instance, cell):
    if cell.startswith("fakeram"):
        return "memories"
    if cell.startswith("ICG") or TREE_NAME.match(instance):
        return "clock network"
    if SEQUENTIAL.match(cell):
        return "registers"
    if HOLD_MASTER.match(cell) or HOLD_NAME.match(instance):
        return "hold cells"
    return "combinational"


def level_power(run, stated, partition=None):
    """Power in mW of one level's own instances by class, and the instances of the partition at this level."""
    path = os.path.join(run, "power", "instances.tsv")
    if not os.path.isfile(path):
        raise CannotRun(f"no file {path}")
    power = dict.fromkeys(CLASSES, 0.0)
    power["stated"] = 0.0
    partitions = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise CannotRun(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not fields[0] or not fields[1]:
                    raise ValueError
                total = float(fields[5])
            except ValueError:
                raise CannotRun(f"{path}:{number}: unparsed line {line.rstrip()!r}")
            instance, cell = fields[:2]
            if cell == partition:
                if total != 0.0:
                    raise CannotRun(f"{path}:{number}: {instance} has power of its own, which the partition's figure would count twice")
                partitions.append(instance)
                continue
            category = classify(instance, cell)
            power[category] += total * 1000.0
            if category == "memories":
                power[category] += stated.get(cell, 0.0)
                power["stated"] += stated.get(cell, 0.0)
    return power, partitions


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser(description="Workload power of the flat design by kind of cell, from the sign-off runs of both levels.")
    parser.add_argument("--top", required=True, help="sign-off run folder of mud_top")
    parser.add_argument("--solver", required=True, help="sign-off run folder of mud_solver")
    parser.add_argument("--top-limits", default="signoff/mud_top.limits.toml", help="limits of mud_top, for the memories' stated power")
    parser.add_argument("--solver-limits", default="signoff/mud_solver.limits.toml", help="limits of mud_solver")
    arguments = parser.parse_args()

    try:
        top_report = report(arguments.top, "mud_top")
        solver_report = report(arguments.solver, "mud_solver")
        solver, inside = level_power(arguments.solver, macro_power(arguments.solver_limits))
        top, partitions = level_power(arguments.top, macro_power(arguments.top_limits), partition="mud_solver")
        if inside:
            raise CannotRun(f"the partition's own run holds {len(inside)} partitions")
        if len(partitions) != 4:
            raise CannotRun(f"{len(partitions)} partitions in the top's power table, 4 expected")
    except CannotRun as error:
        print(f"FAIL  run  {error}")
        print("POWER BREAKDOWN FAIL")
        return 1

    # the top counts each partition with the power of the partition's own run
    count = len(partitions)
    whole = {name: top[name] + count * solver[name] for name in CLASSES + ("stated",)}
    columns = (("mud_top own", top), ("mud_solver, one", solver), (f"flat, {count} partitions", whole))
    totals = [sum(column[name] for name in CLASSES) for _, column in columns]

    print("Workload power at TT, mW and share of the column (estimates: the memories are abstract models)")
    print(f"{'':<16}" + "".join(f"  {title:>26}" for title, _ in columns))
    for name in CLASSES:
        print(f"{name:<16}" + "".join(
            f"  {column[name]:>18.3f} {percent(column[name], total):>6.1f}%" for (_, column), total in zip(columns, totals)))
    print(f"{'total':<16}" + "".join(f"  {total:>18.3f} {100.0:>6.1f}%" for total in totals))
    print(f"note  memories  {whole['stated']:.3f} mW of the flat design's {whole['memories']:.3f} mW are the power that "
          f"the limits state for each memory, the rest comes from their Liberty")
    print()

    # each class against the level's own sign-off figure, where the top's
    # memories also hold the partitions
    failures = 0
    checks = []
    for level, power, figures, extra in (("mud_solver", solver, solver_report, 0.0),
                                         ("mud_top", top, top_report, count * solver_report["power_mw"])):
        checks += [
            (f"{level}/clock", power["clock network"], figures["clock_power_mw"], figures["power_mw"]),
            (f"{level}/sequential", power["registers"], figures["sequential_power_mw"], figures["power_mw"]),
            (f"{level}/combinational", power["combinational"] + power["hold cells"], figures["combinational_power_mw"], figures["power_mw"]),
            (f"{level}/macro", power["memories"] + extra, figures["macro_power_mw"], figures["power_mw"]),
        ]
    checks += [
        ("mud_solver/total", totals[1], solver_report["power_mw"], solver_report["power_mw"]),
        ("mud_top/total", totals[2], top_report["power_mw"], top_report["power_mw"]),
    ]
    for name, ours, theirs, scale in checks:
        off = percent(ours - theirs, scale)
        passed = abs(off) <= TOLERANCE_PCT
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {name}  {ours:.3f} mW here, {theirs:.3f} mW at sign-off, "
              f"{off:+.3f}% of {scale:.3f} mW (at most {TOLERANCE_PCT:g}%)")
    print("POWER BREAKDOWN PASS" if failures == 0 else f"POWER BREAKDOWN FAIL ({failures})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
