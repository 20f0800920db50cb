#!/usr/bin/env python3
import argparse
import csv
import pathlib
import re
import sys

LEVELS = ("mud_solver", "mud_top")
MODES = ("func", "shift")
CHECKS = {"SS": ("setup", "hold"), "FF": ("hold",)}
PARTITION = re.compile(r"^u_solver\d+/")


class Failure(Exception):
    pass


def read_lines(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise Failure(f"no file {path}")
    return path.read_text().splitlines()


def signoff_slacks(run, mode, corner):
    """Every endpoint's slack in ps from sign-off's own table of the run, by (check, endpoint), and the memories."""
    path = pathlib.Path(run) / "timing" / mode / corner / "sta.tsv"
    lines = read_lines(path)
    if not lines or lines[-1] != "end":
        raise Failure(f"{path} does not end with its end line")
    found = {}
    memories = set()
    for number, line in enumerate(lines, 1):
        if line.startswith("cell\tfakeram"):
            memories.update(line.split("\t")[3:])
            continue
        if not line.startswith("slack\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 7 or fields[1] not in ("max", "min"):
            raise Failure(f"{path}:{number}: unparsed slack line")
        try:
            slack = float(fields[4]) * 1000.0
        except ValueError:
            raise Failure(f"{path}:{number}: slack is not a number") from None
        check = "setup" if fields[1] == "max" else "hold"
        found[(check, fields[5])] = (slack, fields[6])
    if not found:
        raise Failure(f"{path} holds no slack lines")
    return found, memories


def at_memory(pin, memories):
    return pin.rsplit("/", 1)[0] in memories


def flat_worst(folder, mode, corner, check):
    """The flat check's ten worst endpoints of one kind, as (end point, slack in ps)."""
    path = pathlib.Path(folder) / f"{mode}.{corner}" / f"{check}_endpoints.txt"
    lines = read_lines(path)
    worst = []
    table = False
    for number, line in enumerate(lines, 1):
        if line.startswith("slack (ps)"):
            table = True
            continue
        if not table or not line.strip():
            continue
        fields = line.split()
        if len(fields) < 3:
            raise Failure(f"{path}:{number}: unparsed endpoint line")
        try:
            slack = float(fields[0])
        except ValueError:
            raise Failure(f"{path}:{number}: slack is not a number") from None
        worst.append((fields[2], slack))
    if not table or not worst:
        raise Failure(f"{path} holds no endpoint table")
    return worst


def make_lists(arguments):
    runs = {"mud_solver": arguments.solver, "mud_top": arguments.top}
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for mode in MODES:
        for corner, checks in CHECKS.items():
            tables = {}
            memories = {}
            for level in LEVELS:
                tables[level], memories[level] = signoff_slacks(runs[level], mode, corner)
            rows = {level: [] for level in LEVELS}
            listed = set()
            for level in LEVELS:
                for check in checks:
                    ranked = sorted((slack, end, start) for (kind, end), (slack, start) in tables[level].items() if kind == check)
                    for rank, (slack, end, start) in enumerate(ranked[: arguments.count], 1):
                        rows[level].append((level, check, end, f"{slack:.4f}", start, f"signoff {rank}"))
                        listed.add((level, check, end))
                    through = [entry for entry in ranked if at_memory(entry[1], memories[level]) or at_memory(entry[2], memories[level])]
                    for rank, (slack, end, start) in enumerate(through[: arguments.memories], 1):
                        if (level, check, end) not in listed:
                            rows[level].append((level, check, end, f"{slack:.4f}", start, f"memory {rank}"))
                            listed.add((level, check, end))
            if arguments.flat:
                for check in checks:
                    for rank, (end, _) in enumerate(flat_worst(arguments.flat, mode, corner, check), 1):
                        level = "mud_solver" if PARTITION.match(end) else "mud_top"
                        name = PARTITION.sub("", end)
                        if (level, check, name) in listed:
                            continue
                        if (check, name) not in tables[level]:
                            raise Failure(f"{end}, {check} at {mode} {corner} in the flat check, has no slack in {level}'s sign-off run")
                        slack, start = tables[level][(check, name)]
                        rows[level].append((level, check, name, f"{slack:.4f}", start, f"flat {rank}"))
                        listed.add((level, check, name))
            for level in LEVELS:
                path = out / f"{level}.{mode}.{corner}.tsv"
                path.write_text("".join("\t".join(row) + "\n" for row in rows[level]))
                print(f"{path}: {len(rows[level])} endpoints")


def read_results(paths):
    """Rows of correlate.tcl's result files by (level, mode, corner, check, endpoint)."""
    found = {}
    for path in paths:
        lines = read_lines(path)
        if len(lines) < 2:
            raise Failure(f"{path} is empty")
        header = lines[0].split("\t")
        last = lines[-1].split("\t")
        if last[0] != "end" or len(last) != 2 or not last[1].isdigit() or int(last[1]) != len(lines) - 2:
            raise Failure(f"{path} is cut short: no end line that counts its {len(lines) - 2} rows")
        for number, line in enumerate(lines[1:-1], 2):
            fields = line.split("\t")
            if len(fields) != len(header):
                raise Failure(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
            row = dict(zip(header, fields))
            for key in ("slack", "launch", "capture", "data", "crpr", "check_time", "slack_underated"):
                try:
                    row[key] = float(row[key])
                except ValueError:
                    raise Failure(f"{path}:{number}: {key} is not a number") from None
            key = (row["level"], row["mode"], row["corner"], row["check"], row["endpoint"])
            if key in found:
                raise Failure(f"{path}:{number}: {key} timed twice")
            found[key] = row
    return found


def read_causes(path):
    """Causes by rule: context, check, a pattern on the end point and one on the start point, then the words."""
    causes = []
    for number, line in enumerate(read_lines(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            raise Failure(f"{path}:{number}: {len(fields)} fields, 6 expected")
        name, scope, check, end, start, words = fields
        if scope not in ("tool", "context"):
            raise Failure(f"{path}:{number}: scope {scope} is neither tool nor context")
        try:
            causes.append((name, scope, check, re.compile(end), re.compile(start), words))
        except re.error as error:
            raise Failure(f"{path}:{number}: {error}") from None
    return causes


def causes_of(causes, scope, key, start):
    """Names of every rule of the scope that matches the end point (as LEVEL:PIN) and the level's start point."""
    found = []
    for name, kind, check, end, begin, _ in causes:
        if kind == scope and check in ("*", key[3]) and end.search(f"{key[0]}:{key[4]}") and begin.search(start):
            if name not in found:
                found.append(name)
    return ", ".join(found)


def make_table(arguments):
    expected = []
    for level in LEVELS:
        for mode in MODES:
            for corner in CHECKS:
                path = pathlib.Path(arguments.lists) / f"{level}.{mode}.{corner}.tsv"
                for number, line in enumerate(read_lines(path), 1):
                    fields = line.split("\t")
                    try:
                        if len(fields) != 6:
                            raise ValueError
                        expected.append((level, mode, corner, fields[1], fields[2], float(fields[3]), fields[4], fields[5]))
                    except ValueError:
                        raise Failure(f"{path}:{number}: unparsed endpoint line") from None
    if not expected:
        raise Failure(f"no end points in {arguments.lists}")
    level_rows = read_results(arguments.level)
    flat_rows = read_results(arguments.flat)
    causes = read_causes(arguments.causes) if arguments.causes else []
    missing = []
    table = []
    for level, mode, corner, check, end, signoff, signoff_start, source in expected:
        key = (level, mode, corner, check, end)
        for name, rows in (("level", level_rows), ("flat", flat_rows)):
            if key not in rows:
                missing.append(f"{name} {' '.join(key)}")
        if key not in level_rows or key not in flat_rows:
            continue
        own = level_rows[key]
        flat = flat_rows[key]
        line = {
            "level": level, "mode": mode, "corner": corner, "check": check, "endpoint": end, "source": source,
            "signoff": signoff, "level_slack": own["slack"], "flat_slack": flat["slack"], "copy": flat["copy"],
            "tool_difference": own["slack"] - signoff, "context_difference": flat["slack"] - own["slack"],
            "difference": flat["slack"] - signoff,
            "launch_level": own["launch"], "launch_flat": flat["launch"],
            "capture_level": own["capture"], "capture_flat": flat["capture"],
            "data_level": own["data"], "data_flat": flat["data"],
            "crpr_level": own["crpr"], "crpr_flat": flat["crpr"],
            "check_level": own["check_time"], "check_flat": flat["check_time"],
            "derates_level": "/".join(own[f"{part}_derate"] for part in ("launch", "data", "capture")),
            "derates_flat": "/".join(flat[f"{part}_derate"] for part in ("launch", "data", "capture")),
            "start_level": own["startpoint"], "start_flat": flat["startpoint"], "start_signoff": signoff_start,
            "memory": "yes" if "1" in (own["memory"], flat["memory"]) else "",
        }
        tool = causes_of(causes, "tool", key, own["startpoint"]) if abs(line["tool_difference"]) > arguments.threshold else ""
        context = causes_of(causes, "context", key, own["startpoint"]) if abs(line["context_difference"]) > arguments.threshold else ""
        line["tool_cause"] = tool
        line["context_cause"] = context
        line["cause"] = "; ".join(f"{names} ({side})" for names, side in ((tool, "sign-off"), (context, "flat")) if names)
        line["open"] = (abs(line["tool_difference"]) > arguments.threshold and not tool) or \
            (abs(line["context_difference"]) > arguments.threshold and not context)
        table.append(line)
    if missing:
        raise Failure(f"{len(missing)} endpoints missing from the results: " + ", ".join(missing[:5]))
    write_csv(arguments.csv, table)
    write_rst(arguments.rst, table, causes)
    if arguments.summary:
        write_summary(arguments.summary, table)
    unexplained = [line for line in table if line["open"]]
    print(f"{len(table)} endpoints, {sum(1 for line in table if abs(line['difference']) > arguments.threshold)} "
          f"differ from sign-off by more than {arguments.threshold} ps, {len(unexplained)} without a cause")
    for line in unexplained[:20]:
        print(f"  no cause: {line['level']} {line['mode']} {line['corner']} {line['check']} {line['endpoint']} "
              f"sign-off {line['signoff']:.1f}, level {line['level_slack']:.1f}, flat {line['flat_slack']:.1f}")
    if unexplained and not arguments.allow_open:
        raise Failure(f"{len(unexplained)} differences above {arguments.threshold} ps have no cause")


def number(value):
    return f"{value:+.1f}" if isinstance(value, float) else value


def write_csv(path, table):
    with open(path, "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=[key for key in table[0] if key != "open"], extrasaction="ignore")
        writer.writeheader()
        for line in table:
            writer.writerow({key: (f"{value:.2f}" if isinstance(value, float) else value) for key, value in line.items()})


def write_rst(path, table, causes):
    columns = [("level", "level"), ("mode", "mode"), ("corner", "corner"), ("check", "check"), ("endpoint", "end point"),
               ("signoff", "sign-off"), ("level_slack", "level"), ("flat_slack", "flat"), ("difference", "flat - sign-off"),
               ("launch_level", "launch, level"), ("launch_flat", "launch, flat"), ("capture_level", "capture, level"),
               ("capture_flat", "capture, flat"), ("data_level", "data, level"), ("data_flat", "data, flat"),
               ("derates_flat", "derates, flat"), ("cause", "cause")]
    lines = [".. list-table::", "   :header-rows: 1", ""]
    lines.append("   * - " + "\n     - ".join(title for _, title in columns))
    for line in table:
        cells = []
        for key, _ in columns:
            value = line[key]
            if key == "endpoint":
                value = f"``{value}``" + (" (estimate)" if line["memory"] else "")
            cells.append(number(value) if value != "" else "..")
        lines.append("   * - " + "\n     - ".join(str(cell) for cell in cells))
    used = {name for line in table for group in (line["tool_cause"], line["context_cause"]) for name in group.split(", ") if name}
    if used:
        lines += ["", ".. list-table::", "   :header-rows: 1", "", "   * - cause\n     - what the experiments showed"]
        for name, _, _, _, _, words in causes:
            if name in used:
                lines.append(f"   * - {name}\n     - {words}")
                used.discard(name)
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def write_summary(path, table):
    """One row for each level, mode, corner, check and cause: the count and the range of each difference."""
    groups = {}
    for line in table:
        key = (line["level"], line["mode"], line["corner"], line["check"], line["memory"], line["cause"] or "none above the threshold")
        groups.setdefault(key, []).append(line)
    lines = [".. list-table::", "   :header-rows: 1", ""]
    lines.append("   * - " + "\n     - ".join(("level", "mode", "corner", "check", "end points", "worst sign-off",
                                               "worst flat", "flat - sign-off", "flat - level", "cause")))
    for key, members in groups.items():
        level, mode, corner, check, memory, cause = key
        estimate = " (estimates)" if memory else ""
        cells = [level, mode, corner, check, f"{len(members)}{estimate}",
                 f"{min(line['signoff'] for line in members):.1f}", f"{min(line['flat_slack'] for line in members):.1f}",
                 spread(line["difference"] for line in members), spread(line["context_difference"] for line in members), cause]
        lines.append("   * - " + "\n     - ".join(cells))
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def spread(values):
    values = sorted(values)
    if abs(values[-1] - values[0]) < 0.05:
        return f"{values[0]:+.1f}"
    return f"{values[0]:+.1f} to {values[-1]:+.1f}"


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    lists = commands.add_parser("lists")
    lists.add_argument("--solver", required=True)
    lists.add_argument("--top", required=True)
    lists.add_argument("--flat")
    lists.add_argument("--count", type=int, default=20)
    lists.add_argument("--memories", type=int, default=3)
    lists.add_argument("--out", required=True)
    table = commands.add_parser("table")
    table.add_argument("--lists", required=True)
    table.add_argument("--level", nargs="+", required=True)
    table.add_argument("--flat", nargs="+", required=True)
    table.add_argument("--causes")
    table.add_argument("--threshold", type=float, default=2.0)
    table.add_argument("--allow-open", action="store_true")
    table.add_argument("--csv", required=True)
    table.add_argument("--rst", required=True)
    table.add_argument("--summary")
    arguments = parser.parse_args()
    try:
        if arguments.command == "lists":
            make_lists(arguments)
        else:
            make_table(arguments)
    except Failure as failure:
        print(f"FAIL  correlate  {failure}")
        print("CORRELATE FAIL")
        return 1
    print("CORRELATE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
