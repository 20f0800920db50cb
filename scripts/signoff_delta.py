#!/usr/bin/env python3
"""Compare the end point slacks of two sign-off runs of one level.

Reads timing/MODE/CORNER/sta.tsv of a base run and of a final run and prints,
for each mode, the figures that the bounds of a metal-only change name
(Architecture and floorplan, section Bounds): the worst setup slack at SS,
the end points whose setup at SS fell by more than 5 ps with their slack
after, and the worst hold slack at SS and FF with every end point that lies
below the base's worst. With --endpoints, each listed end point is printed
with its setup at SS and its hold at SS and FF, before and after.

It judges nothing that sign-off judges; it prints figures for the record and
exits 1 only when an input is missing or unreadable.
"""
import argparse
import os
import sys

MODES = ("func", "shift")


def fail(message):
    print(f"signoff_delta: {message}", file=sys.stderr)
    sys.exit(1)


def read(run, mode, corner):
    path = os.path.join(run, "timing", mode, corner, "sta.tsv")
    if not os.path.isfile(path):
        fail(f"no file {path}")
    setup, hold = {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 6:
                fail(f"{path}:{number}: a slack row with {len(fields)} fields")
            kind = fields[2].split()[-1]
            if kind not in ("setup", "hold"):
                fail(f"{path}:{number}: unknown check {fields[2]}")
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                fail(f"{path}:{number}: unreadable slack")
            endpoint = fields[5]
            table = setup if kind == "setup" else hold
            table[endpoint] = min(slack, table.get(endpoint, slack))
    if not setup or not hold:
        fail(f"{path}: no setup or no hold rows")
    return setup, hold


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base")
    parser.add_argument("final")
    parser.add_argument("--endpoints", help="file with one end point on each line")
    args = parser.parse_args()
    listed = []
    if args.endpoints:
        with open(args.endpoints) as handle:
            listed = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    for mode in MODES:
        data = {}
        for corner in ("SS", "FF"):
            data[corner] = (read(args.base, mode, corner), read(args.final, mode, corner))
        (base_setup, _), (final_setup, _) = data["SS"]
        print(f"{mode} setup SS worst {min(base_setup.values()):.1f} to {min(final_setup.values()):.1f}")
        fallen = sorted((final_setup[e] - base_setup[e], e) for e in base_setup if e in final_setup
                        and base_setup[e] - final_setup[e] > 5.0)
        low = [e for _, e in fallen if final_setup[e] < 200.0]
        print(f"{mode} setup SS end points fallen by more than 5 ps: {len(fallen)}, below 200 ps after: {len(low)}")
        for change, endpoint in fallen:
            print(f"  {endpoint} {base_setup[endpoint]:.1f} to {final_setup[endpoint]:.1f}")
        for corner in ("SS", "FF"):
            (_, base_hold), (_, final_hold) = data[corner]
            worst = min(base_hold.values())
            below = sorted((final_hold[e], e) for e in final_hold if final_hold[e] < worst - 0.001)
            print(f"{mode} hold {corner} worst {worst:.1f} to {min(final_hold.values()):.1f}, "
                  f"end points below the base's worst: {len(below)}")
            for slack, endpoint in below:
                print(f"  {endpoint} {base_hold.get(endpoint, float('nan')):.1f} to {slack:.1f}")
        for endpoint in listed:
            row = [endpoint]
            for corner, kind in (("SS", 0), ("SS", 1), ("FF", 1)):
                base, final = data[corner][0][kind], data[corner][1][kind]
                if endpoint not in base or endpoint not in final:
                    row.append(f"{'hold' if kind else 'setup'} {corner} -")
                else:
                    row.append(f"{'hold' if kind else 'setup'} {corner} {base[endpoint]:.1f} to {final[endpoint]:.1f}")
            print(f"{mode} listed " + "; ".join(row))


if __name__ == "__main__":
    main()
