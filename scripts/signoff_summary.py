#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys


def exit_status(text):
    """An exit status as recorded by the recipe; a missing record counts as a failure."""
    try:
        return int(text)
    except ValueError:
        return "unknown"


def level_line(name, status, report, since):
    """One level passes only with exit 0 and the verdict PASS in a report written by this run."""
    verdict = None
    try:
        if os.path.getmtime(report) >= since:
            with open(report) as stream:
                verdict = json.load(stream).get("verdict")
    except (OSError, ValueError):
        pass
    passed = status == 0 and verdict == "PASS"
    if verdict is None:
        detail = f"no report of this run in {report}, exit {status}"
    else:
        detail = f"SIGNOFF {verdict}, exit {status}"
        if verdict == "OPEN":
            detail += ", items on the pending list are not signed off"
    return passed, detail


def checks_line(status, log):
    """The own checks pass only when make ran all of them with exit 0; the failed targets are named from its log."""
    failed = []
    try:
        with open(log) as stream:
            for line in stream:
                match = re.search(r"\*\*\* \[[^\]]*: ([^\]]+)\] Error", line)
                if match and match.group(1) not in failed:
                    failed.append(match.group(1))
    except OSError:
        return False, f"no log {log}, exit {status}"
    if status == 0 and not failed:
        return True, "every check passed"
    named = f", failed: {' '.join(failed)}" if failed else ""
    return False, f"exit {status}{named}, see {log}"


def main():
    parser = argparse.ArgumentParser(description="One line for each part of make signoff, and its verdict.")
    parser.add_argument("--since", type=float, required=True, help="start of the runs, in seconds since the epoch")
    parser.add_argument("--level", nargs=3, action="append", default=[], metavar=("NAME", "STATUS", "REPORT"),
                        help="a level's name, the exit status of its sign-off run and its report.json")
    parser.add_argument("--checks", nargs=2, required=True, metavar=("STATUS", "LOG"),
                        help="exit status and log of the own checks")
    arguments = parser.parse_args()

    lines = []
    for name, status, report in arguments.level:
        lines.append((name,) + level_line(name, exit_status(status), report, arguments.since))
    lines.append(("checks",) + checks_line(exit_status(arguments.checks[0]), arguments.checks[1]))

    width = max(len(name) for name, _, _ in lines)
    for name, passed, detail in lines:
        print(f"summary  {name:<{width}}  {'PASS' if passed else 'FAIL'}  {detail}")
    if all(passed for _, passed, _ in lines):
        print("summary  signed off")
        return 0
    print("summary  not signed off")
    return 1


if __name__ == "__main__":
    sys.exit(main())
