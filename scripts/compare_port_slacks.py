#!/usr/bin/env python3
import argparse
import pathlib
import sys

CHECKS = ("setup", "hold")
SIDES = {"max": "setup", "min": "hold"}


class Failure(Exception):
    pass


def number(text, where):
    if text == "untimed":
        return None
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{where}: {text!r} is not a number") from None
    return value


def read_session(path):
    """Port slacks in ps by (port, check), and sign-off's listed end points as timed in the session."""
    path = pathlib.Path(path)
    if not path.is_file():
        raise Failure(f"no file {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["port", "direction", "setup", "hold"]:
        raise Failure(f"{path}: no header line")
    last = lines[-1].split("\t")
    if len(last) != 2 or last[0] != "end" or not last[1].isdigit():
        raise Failure(f"{path} is cut short: no end line")
    ports = {}
    listed = []
    for number_, line in enumerate(lines[1:-1], 2):
        where = f"{path}:{number_}"
        fields = line.split("\t")
        if fields[0] == "listed":
            if len(fields) != 6 or fields[1] not in SIDES:
                raise Failure(f"{where}: unparsed listed line")
            signoff = number(fields[4], where)
            timed = number(fields[5], where)
            listed.append((SIDES[fields[1]], fields[2], fields[3], None if signoff is None else signoff * 1000.0, timed))
            continue
        if len(fields) != 4 or fields[1] not in ("input", "output"):
            raise Failure(f"{where}: unparsed port line")
        for check, text in zip(CHECKS, fields[2:]):
            ports[(fields[0], check)] = number(text, where)
    if len(ports) != 2 * int(last[1]):
        raise Failure(f"{path}: {len(ports) // 2} ports, the end line counts {last[1]}")
    return ports, listed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", nargs="+", required=True, help="sessions with the original constraints")
    parser.add_argument("--handoff", nargs="+", required=True, help="sessions with the hand-off constraints, in the same order")
    parser.add_argument("--limit", type=float, default=2.0, help="largest difference in ps")
    parser.add_argument("--reproduce", type=float, default=0.01, help="largest distance in ps of a reference from sign-off")
    parser.add_argument("--table", help="every port's figures, tab-separated")
    arguments = parser.parse_args()
    if len(arguments.reference) != len(arguments.handoff):
        raise Failure("as many hand-off sessions as reference sessions are needed")

    failures = 0
    rows = []
    for reference_path, handoff_path in zip(arguments.reference, arguments.handoff):
        label = pathlib.Path(reference_path).name.removesuffix(".tsv")
        if pathlib.Path(handoff_path).name.removesuffix(".tsv") != label:
            raise Failure(f"{handoff_path} is not the hand-off session of {reference_path}")
        reference, listed = read_session(reference_path)
        handoff, _ = read_session(handoff_path)

        # the reference must give sign-off's own figures before it stands in
        # for ports that sign-off does not list
        if not listed:
            print(f"FAIL  {label}  the reference session holds none of sign-off's end points")
            failures += 1
        distance, worst = 0.0, None
        for check, endpoint, startpoint, signoff, timed in listed:
            if signoff is None or timed is None:
                print(f"FAIL  {label}  {check} at {endpoint} is untimed on one side")
                failures += 1
                continue
            if abs(timed - signoff) >= distance:
                distance, worst = abs(timed - signoff), (check, endpoint, startpoint, signoff, timed)
        if worst:
            check, endpoint, startpoint, signoff, timed = worst
            passed = distance <= arguments.reproduce
            failures += not passed
            print(f"{'PASS' if passed else 'FAIL'}  {label} reference  {len(listed)} end points of sign-off's list at ports, "
                  f"largest distance {distance:.3f} ps ({check} {startpoint} to {endpoint}: sign-off {signoff:.3f}, here {timed:.3f})")

        for check in CHECKS:
            names = sorted({port for port, kind in reference if kind == check} | {port for port, kind in handoff if kind == check})
            largest, worst, timed = -1.0, None, 0
            for port in names:
                if (port, check) not in reference or (port, check) not in handoff:
                    side = "hand-off" if (port, check) in reference else "reference"
                    print(f"FAIL  {label} {check}  {port} is missing from the {side} session")
                    failures += 1
                    continue
                before, after = reference[(port, check)], handoff[(port, check)]
                if (before is None) != (after is None):
                    print(f"FAIL  {label} {check}  {port} is timed in one session only")
                    failures += 1
                    continue
                if before is None:
                    continue
                timed += 1
                difference = after - before
                rows.append((label, check, port, before, after, difference))
                if abs(difference) > largest:
                    largest, worst = abs(difference), (port, before, after, difference)
            if worst is None:
                print(f"FAIL  {label} {check}  no port is timed")
                failures += 1
                continue
            port, before, after, difference = worst
            passed = largest <= arguments.limit
            failures += not passed
            print(f"{'PASS' if passed else 'FAIL'}  {label} {check}  {timed} ports, largest difference {difference:+.3f} ps "
                  f"at {port} (sign-off's constraints {before:.3f}, hand-off {after:.3f})")

    if arguments.table:
        with open(arguments.table, "w") as table:
            table.write("session\tcheck\tport\treference_ps\thandoff_ps\tdifference_ps\n")
            for label, check, port, before, after, difference in rows:
                table.write(f"{label}\t{check}\t{port}\t{before:.3f}\t{after:.3f}\t{difference:+.3f}\n")
    return failures


if __name__ == "__main__":
    try:
        failures = main()
    except Failure as error:
        print(f"FAIL  port slacks  {error}")
        failures = 1
    print("HANDOFF SDC FAIL" if failures else "HANDOFF SDC PASS")
    sys.exit(1 if failures else 0)
