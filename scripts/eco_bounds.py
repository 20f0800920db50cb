#!/usr/bin/env python3
import argparse
import math
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
WORST_SETUP_FALL = 2.0
ENDPOINT_SETUP_FALL = 5.0
ENDPOINT_SETUP_KEPT = 200.0
LISTED = 20
ROUNDING = 0.0005

failures = 0


def verdict(name, passed, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'}  {name}  {detail}")
    if not passed:
        failures += 1


def name_some(item, lines):
    for line in lines[:LISTED]:
        print(f"note  {item}  {line}")
    if len(lines) > LISTED:
        print(f"note  {item}  and {len(lines) - LISTED} more")


def slack(field):
    if field in ("", "INF", "-INF"):
        return None
    value = float(field)
    if not math.isfinite(value):
        raise ValueError(field)
    return value


def read_dump(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise ValueError(f"cannot read {path}: {error.strerror}")
    if not lines:
        raise ValueError(f"{path} is empty")
    header = re.fullmatch(r"endpoint\tsetup_(\w+)_(\w+)_ps\thold_(\w+)_(\w+)_ps", lines[0])
    if not header or header.group(1, 2) != header.group(3, 4):
        raise ValueError(f"{path}: unreadable header '{lines[0]}'")
    mode, corner = header.group(1, 2)
    if mode not in MODES or corner not in CORNERS:
        raise ValueError(f"{path}: mode {mode} and corner {corner} are not among those compared")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 3 or not fields[0] or fields[0] != fields[0].strip():
            raise ValueError(f"{path}:{number}: malformed line '{line}'")
        try:
            figures = (slack(fields[1]), slack(fields[2]))
        except ValueError:
            raise ValueError(f"{path}:{number}: unreadable slack in '{line}'")
        if fields[0] in rows:
            raise ValueError(f"{path}:{number}: {fields[0]} repeats")
        rows[fields[0]] = figures
    if not rows:
        raise ValueError(f"{path} holds no end point")
    return mode, corner, rows


def read_side(side, paths):
    dumps = {}
    for path in paths:
        try:
            mode, corner, rows = read_dump(path)
        except ValueError as error:
            verdict(f"input/{side}", False, str(error))
            continue
        if (mode, corner) in dumps:
            verdict(f"input/{side}", False, f"{path} repeats mode {mode} at {corner}")
            continue
        dumps[mode, corner] = rows
    for mode in MODES:
        for corner in CORNERS:
            if (mode, corner) not in dumps:
                verdict(f"input/{side}", False, f"no end point file of mode {mode} at {corner}")
    return dumps


def figure(value):
    return "untimed" if value is None else f"{value:.3f}"


def worst(rows, column):
    values = [figures[column] for figures in rows.values() if figures[column] is not None]
    return min(values) if values else None


def compare_sets(item, base, final):
    only_base = sorted(set(base) - set(final))
    only_final = sorted(set(final) - set(base))
    changed = []
    for name in sorted(set(base) & set(final)):
        for column, kind in enumerate(("setup", "hold")):
            if (base[name][column] is None) != (final[name][column] is None):
                changed.append(f"{name} {kind} {figure(base[name][column])} in the base, {figure(final[name][column])} final")
    if not only_base and not only_final and not changed:
        verdict(item, True, f"{len(base)} end points in both, each timed in both or in neither")
        return True
    verdict(item, False, f"{len(only_base)} end points in the base only, {len(only_final)} in the final layouts only, "
            f"{len(changed)} timed in one alone, of {len(base)} and {len(final)}; the metal-only stage adds and "
            "removes no instance")
    name_some(item, [f"{name} in the base only" for name in only_base]
              + [f"{name} in the final layouts only" for name in only_final] + changed)
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", nargs=4, required=True, metavar="TSV")
    parser.add_argument("--final", nargs=4, required=True, metavar="TSV")
    parser.add_argument("--endpoints", metavar="LIST")
    arguments = parser.parse_args()

    base = read_side("base", arguments.base)
    final = read_side("final", arguments.final)

    # the same end points on both sides
    matched = set()
    for mode in MODES:
        for corner in CORNERS:
            if (mode, corner) in base and (mode, corner) in final:
                if compare_sets(f"endpoints/{mode}/{corner}", base[mode, corner], final[mode, corner]):
                    matched.add((mode, corner))

    # setup at SS, the worst and each end point
    for mode in MODES:
        if (mode, "SS") not in matched:
            continue
        before = base[mode, "SS"]
        after = final[mode, "SS"]
        worst_before = worst(before, 0)
        worst_after = worst(after, 0)
        if worst_before is None or worst_after is None:
            verdict(f"setup_worst/{mode}", False, "no timed setup end point")
            continue
        fall = worst_before - worst_after
        verdict(f"setup_worst/{mode}", fall <= WORST_SETUP_FALL + ROUNDING,
                f"fell {fall:.3f} ps, from {worst_before:.3f} to {worst_after:.3f} ps, at most {WORST_SETUP_FALL:g}")

        fallen = []
        for name, (setup, _) in before.items():
            kept = after[name][0]
            if setup is not None and kept is not None and setup - kept > ENDPOINT_SETUP_FALL + ROUNDING:
                fallen.append((kept, name, setup))
        fallen.sort()
        short = [f"{name} {setup:.3f} to {kept:.3f} ps" for kept, name, setup in fallen if kept < ENDPOINT_SETUP_KEPT - ROUNDING]
        least = f" (the least left {fallen[0][0]:.3f} ps)" if fallen else ""
        verdict(f"setup_endpoints/{mode}", not short,
                f"fallen by more than {ENDPOINT_SETUP_FALL:g} ps: {len(fallen)}{least}, "
                f"of them below {ENDPOINT_SETUP_KEPT:g} ps: {len(short)}")
        name_some(f"setup_endpoints/{mode}", short)

    # hold at SS and FF, no end point below the base's worst
    for mode in MODES:
        for corner in CORNERS:
            if (mode, corner) not in matched:
                continue
            before = base[mode, corner]
            after = final[mode, corner]
            worst_before = worst(before, 1)
            worst_after = worst(after, 1)
            if worst_before is None or worst_after is None:
                verdict(f"hold/{mode}/{corner}", False, "no timed hold end point")
                continue
            below = sorted((hold, name) for name, (_, hold) in after.items()
                           if hold is not None and hold < worst_before - ROUNDING)
            verdict(f"hold/{mode}/{corner}", not below,
                    f"worst {worst_before:.3f} ps in the base, {worst_after:.3f} ps final, "
                    f"{len(below)} end points below the base's worst")
            name_some(f"hold/{mode}/{corner}", [f"{name} {hold:.3f} ps, {figure(before[name][1])} in the base"
                                               for hold, name in below])

    # the listed end points, before and after
    if arguments.endpoints:
        try:
            with open(arguments.endpoints) as stream:
                names = [line.split("#")[0].strip().replace("\\", "") for line in stream]
        except OSError as error:
            verdict("endpoint_list", False, f"cannot read {arguments.endpoints}: {error.strerror}")
            names = []
        names = [name for name in names if name]
        for name in names:
            found = False
            for mode in MODES:
                parts = []
                for corner, column, kind in (("SS", 0, "setup"), ("SS", 1, "hold"), ("FF", 1, "hold")):
                    if (mode, corner) in base and (mode, corner) in final:
                        before = base[mode, corner].get(name)
                        after = final[mode, corner].get(name)
                        if before is not None or after is not None:
                            found = True
                        parts.append(f"{kind} {corner} {figure(before[column]) if before else 'missing'} "
                                     f"to {figure(after[column]) if after else 'missing'}")
                print(f"note  endpoint/{mode}  {name}  {', '.join(parts)} ps")
            if not found:
                verdict("endpoint_list", False, f"{name} is no end point of either layout")

    if failures:
        print("ECO BOUNDS FAIL")
        return 1
    print("ECO BOUNDS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
