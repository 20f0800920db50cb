#!/usr/bin/env python3

import argparse
import json
import re
import sys

LIMITS = {"mud_solver": 1.0, "mud_top": 2.0}
TOTAL = 3.0
RAILS = ("VDD", "VSS")


class CannotRun(Exception):
    pass


def drops(path, level):
    """The drop of each rail in percent of the supply, as the level's sign-off run reports it."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise CannotRun(f"{level}: {path} can't be read ({error})")
    if report.get("top") != level:
        raise CannotRun(f"{path} reports {report.get('top')!r}, not {level}")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise CannotRun(f"{level}: the sign-off run in {path} did not run the check ir")
    found = {}
    for item in check.get("items", []):
        rail = item.get("name", "").removeprefix("drop/")
        if rail not in RAILS:
            continue
        match = re.match(r"\s*([-+0-9.eE]+) %", item.get("text", ""))
        if not match:
            raise CannotRun(f"{level}: no drop in the item {item.get('name')}: {item.get('text')!r}")
        found[rail] = float(match.group(1))
    missing = [rail for rail in RAILS if rail not in found]
    if missing:
        raise CannotRun(f"{level}: no drop of {', '.join(missing)} in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of partition and top added up, from the two sign-off reports.")
    parser.add_argument("--solver", required=True, help="report.json of the partition's sign-off run")
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    arguments = parser.parse_args()
    try:
        levels = {"mud_solver": drops(arguments.solver, "mud_solver"), "mud_top": drops(arguments.top, "mud_top")}
    except CannotRun as error:
        print(f"FAIL  run  {error}")
        print("IR SPLIT FAIL")
        return 1

    failures = 0
    for rail in RAILS:
        for level, limit in LIMITS.items():
            value = levels[level][rail]
            passed = value <= limit
            failures += not passed
            print(f"{'PASS' if passed else 'FAIL'}  {level}/{rail}  {value:.3f}% (at most {limit:g}%)")
        total = sum(levels[level][rail] for level in LIMITS)
        passed = total <= TOTAL
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'}  total/{rail}  {total:.3f}% partition and top together (at most {TOTAL:g}%)")
    print("IR SPLIT PASS" if failures == 0 else f"IR SPLIT FAIL ({failures})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
