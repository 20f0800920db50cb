#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

UNITS = 1000
LOWER = ["M1", "M2", "M3", "M4"]
CORRIDOR = ["M5", "M6", "M7"]
FREE_TRACKS = 16
KEEPOUT_SIDE = 25000


def nm(text):
    return int(round(float(text) * UNITS))


def read_tech(tech, tracks):
    layers = {}
    name = None
    for line in open(tech):
        match = re.match(r"^LAYER\s+(\S+)", line)
        if match:
            name = match.group(1)
            layers.setdefault(name, {})
            continue
        if name is None:
            continue
        words = line.split()
        if words[:1] == ["END"] and words[1:2] == [name]:
            name = None
        elif words[:1] in (["DIRECTION"], ["PITCH"], ["WIDTH"], ["SPACING"]) and len(words) >= 2:
            key = words[0].lower()
            if key not in layers[name]:
                layers[name][key] = words[1] if key == "direction" else nm(words[1])
    for line in open(tracks):
        match = re.match(r"^make_tracks\s+(\S+)\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)\s+-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)", line)
        if match and match.group(1) in layers and "x_offset" not in layers[match.group(1)]:
            layer = layers[match.group(1)]
            layer["x_offset"], layer["x_pitch"], layer["y_offset"], layer["y_pitch"] = map(nm, match.groups()[1:])
    for name in LOWER + CORRIDOR:
        missing = {"direction", "width", "spacing", "x_offset"} - set(layers.get(name, {}))
        if missing:
            sys.exit(f"FAIL tech  no {', '.join(sorted(missing))} for {name} in {tech} and {tracks}")
    return layers


def read_abstract(path):
    size = None
    pins = {}
    blocked = defaultdict(list)
    pin = None
    use = None
    layer = None
    section = None
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (nm(words[1]), nm(words[3]))
        elif words[0] == "PIN":
            pin, use, section = words[1], None, "pin"
            pins[pin] = {"use": None, "rects": defaultdict(list)}
        elif words[0] == "USE" and section == "pin":
            pins[pin]["use"] = words[1]
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if len(words) != 5:
                sys.exit(f"FAIL lef  line {number} of {path} is not a plain rectangle: {line.strip()}")
            rect = tuple(map(nm, words[1:5]))
            if section == "obs":
                blocked[layer].append(rect)
            elif section == "pin":
                pins[pin]["rects"][layer].append(rect)
            else:
                sys.exit(f"FAIL lef  rectangle outside a pin or the obstructions at line {number} of {path}")
        elif words[0] == "END" and section == "pin" and words[1:2] == [pin]:
            section = None
        elif words[0] == "END" and section == "obs" and len(words) == 1:
            section = None
    if size is None:
        sys.exit(f"FAIL lef  no SIZE in {path}")
    return size, pins, blocked


class Plane:
    """blocked area of one layer on a grid compressed to the rectangles' edges"""

    def __init__(self, size, rects):
        self.xs = sorted({0, size[0]} | {x for rect in rects for x in (rect[0], rect[2])})
        self.ys = sorted({0, size[1]} | {y for rect in rects for y in (rect[1], rect[3])})
        column = {x: i for i, x in enumerate(self.xs)}
        row = {y: j for j, y in enumerate(self.ys)}
        self.cells = [[False] * (len(self.ys) - 1) for _ in range(len(self.xs) - 1)]
        for left, bottom, right, top in rects:
            for i in range(column[min(max(left, 0), size[0])], column[min(max(right, 0), size[0])]):
                for j in range(row[min(max(bottom, 0), size[1])], row[min(max(top, 0), size[1])]):
                    self.cells[i][j] = True

    def open_cells(self):
        for i in range(len(self.xs) - 1):
            for j in range(len(self.ys) - 1):
                if not self.cells[i][j]:
                    yield (self.xs[i], self.ys[j], self.xs[i + 1], self.ys[j + 1])

    def clear(self, area):
        left, bottom, right, top = area
        for i in range(len(self.xs) - 1):
            if self.xs[i + 1] <= left or self.xs[i] >= right:
                continue
            for j in range(len(self.ys) - 1):
                if self.ys[j + 1] <= bottom or self.ys[j] >= top:
                    continue
                if self.cells[i][j]:
                    return False
        return True


def inside(rect, area, slack=0):
    return (rect[0] >= area[0] - slack and rect[1] >= area[1] - slack
            and rect[2] <= area[2] + slack and rect[3] <= area[3] + slack)


def area_of(rects):
    return sum((r[2] - r[0]) * (r[3] - r[1]) for r in rects)


def um(value):
    return f"{value / UNITS:.3f}"


def check_corridor(size, hole, free, layers, planes, verdict):
    window = (min(free["M5"] + free["M7"]), max(free["M5"] + free["M7"]))
    tech = layers["M6"]
    half = tech["width"] // 2 + tech["spacing"]
    counts = {"keep-out": 0, "corridor": 0}
    y = tech["y_offset"] + ((hole[1] - tech["y_offset"]) // tech["y_pitch"]) * tech["y_pitch"]
    while y <= size[1]:
        if y - half >= hole[1] and y + half <= hole[3] and planes["M6"].clear((hole[0], y - half, hole[2], y + half)):
            counts["keep-out"] += 1
        if y - half >= hole[3] and y + half <= size[1] and planes["M6"].clear((window[0], y - half, window[1], y + half)):
            counts["corridor"] += 1
        y += tech["y_pitch"]
    verdict("corridor_M6", min(counts.values()) >= FREE_TRACKS,
            f"{counts['keep-out']} tracks free across the keep-out, {counts['corridor']} across the corridor "
            f"x {um(window[0])} to {um(window[1])} um")

    # nothing else open: m5 to m7 only over the keep-out and the corridor,
    # which may reach a track beyond its outer free tracks, and every other
    # layer at most over the keep-out
    margin = max(layers[layer]["width"] // 2 + layers[layer]["spacing"] + max(layers[layer]["x_pitch"], layers[layer]["y_pitch"])
                 for layer in CORRIDOR)
    corridor = (window[0] - margin, hole[3], window[1] + margin, size[1])
    for layer in sorted(planes):
        if layer in LOWER:
            continue
        stray = [r for r in planes[layer].open_cells()
                 if not inside(r, hole) and not (layer in CORRIDOR and inside(r, corridor))]
        verdict(f"closed_{layer}", not stray, f"{layer} open beyond the keep-out and corridor at {' '.join(map(um, stray[0]))} um"
                if stray else f"{layer} open only over the {'keep-out and corridor' if layer in CORRIDOR else 'keep-out'}"
                if any(True for _ in planes[layer].open_cells()) else f"{layer} closed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--tech", required=True)
    parser.add_argument("--tracks", required=True)
    args = parser.parse_args()

    layers = read_tech(args.tech, args.tracks)
    size, pins, blocked = read_abstract(args.lef)
    failed = []

    def verdict(name, good, text):
        print(f"{'PASS' if good else 'FAIL'} {name}  {text}")
        if not good:
            failed.append(name)

    # the keep-out: one 25 x 25 um rectangle open on m1 to m4
    planes = {}
    for layer in set(blocked) | {layer for pin in pins.values() for layer in pin["rects"]}:
        rects = blocked[layer] + [rect for pin in pins.values() for rect in pin["rects"].get(layer, [])]
        planes[layer] = Plane(size, rects)
    for layer in LOWER + CORRIDOR:
        if layer not in blocked:
            verdict("layers", False, f"{layer} has no obstruction, so the abstract leaves it open everywhere")
    if failed:
        print("MONITOR LEF FAIL")
        return 1
    opening = list(planes["M1"].open_cells())
    hole = (min(r[0] for r in opening), min(r[1] for r in opening),
            max(r[2] for r in opening), max(r[3] for r in opening)) if opening else None
    good = (hole is not None and area_of(opening) == (hole[2] - hole[0]) * (hole[3] - hole[1])
            and abs(hole[2] - hole[0] - KEEPOUT_SIDE) <= 100 and abs(hole[3] - hole[1] - KEEPOUT_SIDE) <= 100)
    verdict("keep_out", good, f"M1 open over {' '.join(map(um, hole))} um" if hole else "M1 is blocked everywhere")
    if not good:
        print("MONITOR LEF FAIL")
        return 1
    for layer in LOWER[1:]:
        opening = list(planes[layer].open_cells())
        verdict(f"keep_out_{layer}", all(inside(r, hole) for r in opening) and area_of(opening) == area_of([hole]),
                f"{layer} open over exactly the keep-out" if opening else f"{layer} is closed over the keep-out")

    # corridor: tracks of m5 and m7 free from the keep-out's south edge to
    # the die's north edge, so that a net climbs out anywhere in it
    free = {}
    for layer in ("M5", "M7"):
        tech = layers[layer]
        half = tech["width"] // 2 + tech["spacing"]
        x = tech["x_offset"] + ((hole[0] - tech["x_offset"]) // tech["x_pitch"]) * tech["x_pitch"]
        free[layer] = []
        while x <= hole[2]:
            if x - half >= hole[0] and x + half <= hole[2] and planes[layer].clear((x - half, hole[1], x + half, size[1])):
                free[layer].append(x)
            x += tech["x_pitch"]
        verdict(f"corridor_{layer}", len(free[layer]) >= FREE_TRACKS,
                f"{len(free[layer])} tracks free from {um(hole[1])} to {um(size[1])} um" +
                (f", x {um(min(free[layer]))} to {um(max(free[layer]))} um" if free[layer] else ""))
    if free["M5"] and free["M7"]:
        check_corridor(size, hole, free, layers, planes, verdict)

    # supply of the monitor: m5 pins of both nets inside the keep-out
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(net)
        rects = [r for r in pin["rects"].get("M5", []) if inside(r, hole)] if pin else []
        verdict(f"supply_{net}", pin is not None and pin["use"] == use and len(rects) > 0,
                f"{len(rects)} M5 rectangles of {net} inside the keep-out" if pin else f"no pin {net}")

    print("MONITOR LEF FAIL" if failed else "MONITOR LEF PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
