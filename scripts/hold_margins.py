#!/usr/bin/env python3

import argparse
import math
import os
import re
import sys

STAGES = ("placement", "global_route", "extraction", "spef")
MODES = ("func", "shift")
PARTITION_PIN = re.compile(r"^u_solver\d+/")


class CannotRun(Exception):
    pass


def kind(endpoint):
    """Scan hops, and the other endpoints by what they enter."""
    if "/" not in endpoint:
        return "output"
    pin = endpoint.rsplit("/", 1)[1]
    if pin == "SI" or (PARTITION_PIN.match(endpoint) and pin.startswith("scan_in")):
        return "scan"
    if PARTITION_PIN.match(endpoint):
        return "partition"
    if pin == "D":
        return "register"
    if pin == "ENA":
        return "clock gate"
    return "memory"


def stage_slacks(path):
    """Hold slack in ps of each endpoint, as the layout tool wrote it for one stage."""
    if not os.path.isfile(path):
        raise CannotRun(f"no file {path}")
    slacks = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n")
        if header != "endpoint\tslack_ps\tstartpoint":
            raise CannotRun(f"{path}:1: unexpected header {header!r}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 3 or not fields[0]:
                    raise ValueError
                slack = float(fields[1])
            except ValueError:
                raise CannotRun(f"{path}:{number}: unparsed line {line.rstrip()!r}")
            slacks[fields[0]] = min(slack, slacks.get(fields[0], slack))
    if not slacks:
        raise CannotRun(f"{path} holds no endpoint")
    return slacks


def signoff_slacks(path):
    """Hold slack in ps and start point of each endpoint, from the slack records of a sign-off timing run."""
    if not os.path.isfile(path):
        raise CannotRun(f"no file {path}")
    found = {}
    ended = False
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = True
            if fields[0] != "slack" or fields[1:2] != ["min"]:
                continue
            try:
                if len(fields) != 7:
                    raise ValueError
                slack = float(fields[4]) * 1000.0
            except ValueError:
                raise CannotRun(f"{path}:{number}: unparsed slack record {line.rstrip()!r}")
            if fields[5] not in found or slack < found[fields[5]][0]:
                found[fields[5]] = (slack, fields[6])
    if not ended:
        raise CannotRun(f"{path} stops before its end record")
    if not found:
        raise CannotRun(f"{path} holds no hold slack")
    return found


def percentile(ordered, share):
    """Nearest rank, so that the figure is one of the measured differences."""
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def row(label, differences):
    if not differences:
        return f"{label:<24}  {0:>6}  no endpoint"
    ordered = sorted(differences)
    mean = sum(ordered) / len(ordered)
    figures = (ordered[0], mean, percentile(ordered, 0.5), percentile(ordered, 0.9), percentile(ordered, 0.99), ordered[-1])
    return f"{label:<24}  {len(ordered):>6}" + "".join(f"  {figure:>7.1f}" for figure in figures)


def main():
    parser = argparse.ArgumentParser(
        description="Hold slack at each stage's parasitics less sign-off's, at the endpoints that sign-off finds near zero.")
    parser.add_argument("--measured", required=True, help="folder of the stage files of one level and corner")
    parser.add_argument("--signoff", required=True, help="the level's sign-off run folder")
    parser.add_argument("--corner", required=True, choices=("SS", "TT", "FF"))
    parser.add_argument("--below", type=float, default=40.0, help="sign-off hold slack in ps under which an endpoint counts")
    parser.add_argument("--flat", help="hold slacks of the flat design, in the form of a stage file")
    parser.add_argument("--instance", help="with --flat and the partition, the instance whose endpoints are compared")
    arguments = parser.parse_args()

    try:
        stages = {stage: stage_slacks(os.path.join(arguments.measured, f"{stage}.tsv")) for stage in STAGES}
        if arguments.flat:
            prefix = f"{arguments.instance}/" if arguments.instance else ""
            stages["flat"] = {end[len(prefix):]: slack for end, slack in stage_slacks(arguments.flat).items()
                              if end.startswith(prefix)}
        signoff = {mode: signoff_slacks(os.path.join(arguments.signoff, "timing", mode, arguments.corner, "sta.tsv"))
                   for mode in MODES}
    except CannotRun as error:
        print(f"FAIL  run  {error}")
        return 1

    for mode in MODES:
        chosen = sorted(end for end, (slack, start) in signoff[mode].items() if slack < arguments.below)
        for stage, slacks in stages.items():
            missing = [end for end in chosen if end not in slacks]
            if stage == "flat" and arguments.instance:
                missing = [end for end in missing if kind(end) != "output"]
            elif stage == "flat":
                missing = [end for end in missing if kind(end) != "partition"]
            if missing:
                print(f"FAIL  run  {stage}: {len(missing)} of the endpoints timed at sign-off are missing, {missing[0]} first")
                return 1

        # in the flat design a partition's ports are driven by the top, not by
        # their budgets, so only paths inside the partition compare
        compared = {stage: chosen for stage in stages}
        if "flat" in stages and arguments.instance:
            compared["flat"] = [end for end in chosen if end in stages["flat"] and "/" in signoff[mode][end][1]]

        kinds = {}
        for end in chosen:
            kinds.setdefault(kind(end), []).append(end)
        others = sorted(name for name in kinds if name != "scan")
        print(f"{arguments.measured}, corner {arguments.corner}, against sign-off mode {mode}: "
              f"{len(chosen)} hold endpoints under {arguments.below:g} ps, "
              + ", ".join(f"{len(kinds[name])} {name}" for name in ["scan"] + others if name in kinds))
        print(f"{'stage less sign-off (ps)':<24}  {'ends':>6}" + "".join(
            f"  {title:>7}" for title in ("least", "mean", "median", "p90", "p99", "worst")))
        for stage, slacks in stages.items():
            ends = set(end for end in compared[stage] if end in slacks)
            rest = [end for name in others for end in kinds[name] if end in ends]
            ported = [end for end in rest if "/" not in signoff[mode][end][1]]
            groups = (("scan", [end for end in kinds.get("scan", []) if end in ends]), ("other", rest), ("from a port", ported))
            for label, group in groups:
                print(row(f"{stage}, {label}", [slacks[end] - signoff[mode][end][0] for end in group]))
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
