#!/usr/bin/env python3

import argparse
import os
import subprocess
import sys
import tempfile

import numpy

KINDS = ("capacity", "usage", "blocked")
BACKGROUND = (24, 24, 24)
OUTLINE = (255, 255, 255)
OVERFLOW = (255, 64, 255)
NO_TRACKS = (90, 90, 90)
# usage over free tracks, and its colour
RAMP = (
    (0.00, (16, 24, 72)),
    (0.25, (30, 90, 190)),
    (0.50, (40, 170, 110)),
    (0.75, (235, 205, 40)),
    (0.90, (240, 110, 20)),
    (1.00, (205, 20, 20)),
)
TARGET_PIXELS = 800
FONT = "DejaVu-Sans"


class CannotRun(Exception):
    pass


def numbers(words, path, line_number):
    try:
        return [float(word) for word in words]
    except ValueError:
        raise CannotRun(f"{path}:{line_number}: not a number in {' '.join(words)[:60]}")


def read_dump(path):
    dump = {"macros": [], "tracks": {kind: {} for kind in KINDS}}
    try:
        stream = open(path)
    except OSError as error:
        raise CannotRun(f"{path} can't be read ({error})")
    with stream:
        for line_number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key in ("level", "stage") and len(words) >= 2:
                dump[key] = " ".join(words[1:])
            elif key == "die" and len(words) == 5:
                dump["die"] = numbers(words[1:], path, line_number)
            elif key in ("columns", "rows") and len(words) >= 3:
                dump[key] = numbers(words[1:], path, line_number)
            elif key == "macro" and len(words) == 6:
                dump["macros"].append((words[1], numbers(words[2:], path, line_number)))
            elif key in KINDS and len(words) >= 4 and words[2].isdigit():
                layer = dump["tracks"][key].setdefault(words[1], {})
                layer[int(words[2])] = numbers(words[3:], path, line_number)
            else:
                raise CannotRun(f"{path}:{line_number}: unparsed line {line.strip()[:60]!r}")
    for key in ("level", "stage", "die", "columns", "rows"):
        if key not in dump:
            raise CannotRun(f"{path} has no {key} line")
    return dump


def track_arrays(dump, path):
    columns = len(dump["columns"])
    rows = len(dump["rows"])
    layers = list(dump["tracks"]["capacity"])
    if not layers:
        raise CannotRun(f"{path} holds no tracks")
    arrays = {}
    for kind in KINDS:
        if list(dump["tracks"][kind]) != layers:
            raise CannotRun(f"{path}: {kind} covers layers {list(dump['tracks'][kind])}, capacity {layers}")
        stack = []
        for layer in layers:
            found = dump["tracks"][kind][layer]
            if sorted(found) != list(range(rows)) or any(len(values) != columns for values in found.values()):
                raise CannotRun(f"{path}: {kind} of {layer} is not {rows} rows of {columns} gcells")
            stack.append([found[row] for row in range(rows)])
        arrays[kind] = numpy.array(stack)
    return layers, arrays


def congestion(layers, arrays, path):
    free = arrays["capacity"] - arrays["blocked"]
    if (free < 0).any():
        raise CannotRun(f"{path}: more blocked tracks than capacity in {int((free < 0).sum())} gcells")
    # At a macro's pin edge the routed grid can count fewer tracks as used
    # than the route without nets counts as blocked, so no wire is read there.
    wires = numpy.maximum(arrays["usage"] - arrays["blocked"], 0)
    if free.sum() == 0:
        raise CannotRun(f"{path}: no free track on any layer")
    with numpy.errstate(divide="ignore", invalid="ignore"):
        ratio = numpy.where(free > 0, wires / free, numpy.where(wires > 0, numpy.inf, numpy.nan))
    has_tracks = ~numpy.isnan(ratio).all(axis=0)
    worst = numpy.full(ratio.shape[1:], numpy.nan)
    worst[has_tracks] = numpy.nanmax(ratio[:, has_tracks], axis=0)
    by_layer = {layer: wires[index].sum() / free[index].sum() for index, layer in enumerate(layers) if free[index].sum() > 0}
    return worst, wires.sum() / free.sum(), by_layer


def ramp_colour(values):
    stops = numpy.array([stop for stop, colour in RAMP])
    colours = numpy.array([colour for stop, colour in RAMP], dtype=float)
    clipped = numpy.clip(values, 0.0, 1.0)
    channels = [numpy.interp(clipped, stops, colours[:, channel]) for channel in range(3)]
    return numpy.stack(channels, axis=-1).round().astype(numpy.uint8)


def draw_box(image, left, bottom, right, top, colour):
    image[top, left:right + 1] = colour
    image[bottom, left:right + 1] = colour
    image[top:bottom + 1, left] = colour
    image[top:bottom + 1, right] = colour


def write_ppm(path, image):
    with open(path, "wb") as stream:
        stream.write(b"P6 %d %d 255\n" % (image.shape[1], image.shape[0]))
        stream.write(image.tobytes())


def percent(value):
    return "over 100%" if numpy.isinf(value) else f"{100 * value:.1f}%"


def main():
    parser = argparse.ArgumentParser(description="Heat map of a level's global route, from the gcell tracks that flow/congestion.tcl writes.")
    parser.add_argument("dump")
    parser.add_argument("png")
    arguments = parser.parse_args()

    try:
        dump = read_dump(arguments.dump)
        layers, arrays = track_arrays(dump, arguments.dump)
        worst, overall, by_layer = congestion(layers, arrays, arguments.dump)
    except CannotRun as error:
        print(f"congestion picture: {error}", file=sys.stderr)
        return 1

    rows, columns = worst.shape
    scale = max(1, round(TARGET_PIXELS / max(rows, columns)))
    measured = worst[~numpy.isnan(worst)]
    peak = measured.max()
    mean = measured[numpy.isfinite(measured)].mean()
    over = int((measured > 1.0).sum())
    near = int((measured > 0.9).sum())

    # heat map, north up
    tiles = numpy.zeros((rows, columns, 3), dtype=numpy.uint8)
    tiles[:] = NO_TRACKS
    finite = numpy.isfinite(worst)
    tiles[finite] = ramp_colour(worst[finite])
    tiles[worst > 1.0] = OVERFLOW
    tiles = numpy.repeat(numpy.repeat(tiles[::-1], scale, axis=0), scale, axis=1)

    margin = 20
    title_height = 72
    legend_width = 175
    map_height, map_width = tiles.shape[:2]
    height = title_height + max(map_height, 340) + margin
    width = margin + map_width + legend_width
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:] = BACKGROUND
    image[title_height:title_height + map_height, margin:margin + map_width] = tiles

    # die and macro outlines
    x0, y0 = dump["columns"][0], dump["rows"][0]
    tile_x = dump["columns"][1] - dump["columns"][0]
    tile_y = dump["rows"][1] - dump["rows"][0]

    def pixel(x, y):
        column = margin + round((x - x0) / tile_x * scale)
        row = title_height + map_height - 1 - round((y - y0) / tile_y * scale)
        return min(max(column, margin), margin + map_width - 1), min(max(row, title_height), title_height + map_height - 1)

    die_left, die_bottom = pixel(*dump["die"][:2])
    die_right, die_top = pixel(*dump["die"][2:])
    draw_box(image, die_left, die_bottom, die_right, die_top, OUTLINE)
    labels = []
    for name, (left, bottom, right, top) in dump["macros"]:
        box_left, box_bottom = pixel(left, bottom)
        box_right, box_top = pixel(right, top)
        draw_box(image, box_left, box_bottom, box_right, box_top, OUTLINE)
        short = name.removesuffix(".u_macro").split(".")[-1]
        if len(short) * 8 < box_right - box_left:
            labels.append((short, (box_left + box_right) // 2 - len(short) * 4, (box_top + box_bottom) // 2))

    # colour scale, 100% at the top
    bar_left = margin + map_width + 24
    bar_top = title_height + 8
    bar_height = 240
    levels = numpy.linspace(1.0, 0.0, bar_height)
    image[bar_top:bar_top + bar_height, bar_left:bar_left + 18] = ramp_colour(levels)[:, None, :]
    swatch_top = bar_top + bar_height + 24
    image[swatch_top:swatch_top + 14, bar_left:bar_left + 18] = OVERFLOW
    image[swatch_top + 26:swatch_top + 40, bar_left:bar_left + 18] = NO_TRACKS

    layer_span = layers[0] if len(layers) == 1 else f"{layers[0]}-{layers[-1]}"
    text = [
        ("-pointsize", "17", margin, 24, f"{dump['level']}, {dump['stage']}: global route congestion"),
        ("-pointsize", "13", margin, 44, f"wire tracks over free tracks, worst of {layer_span} in each {tile_x:g} um gcell"),
        ("-pointsize", "13", margin, 62, f"peak {percent(peak)}, mean {100 * mean:.1f}% (all layers {100 * overall:.1f}%), {over} gcells over 100%"),
    ]
    for fraction in (1.0, 0.75, 0.5, 0.25, 0.0):
        row = bar_top + round((1.0 - fraction) * (bar_height - 1))
        image[row, bar_left + 18:bar_left + 23] = OUTLINE
        text.append(("-pointsize", "12", bar_left + 26, row + 5, f"{round(100 * fraction)}%"))
    text.append(("-pointsize", "12", bar_left + 24, swatch_top + 12, "over 100%"))
    text.append(("-pointsize", "12", bar_left + 24, swatch_top + 38, "no free track"))
    text.append(("-pointsize", "12", bar_left, swatch_top + 64, "outlines: die, macros"))
    for short, column, row in labels:
        text.append(("-pointsize", "13", column, row + 5, short))

    with tempfile.TemporaryDirectory() as folder:
        raw = os.path.join(folder, "map.ppm")
        write_ppm(raw, image)
        command = ["convert", raw, "-font", FONT, "-fill", "white"]
        for option, size, column, row, words in text:
            command += [option, size, "-annotate", f"+{column}+{row}", words]
        command.append(arguments.png)
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            print(f"congestion picture: convert failed: {result.stderr.strip()}", file=sys.stderr)
            return 1

    print(f"{dump['level']} {dump['stage']}: peak {percent(peak)}, mean {100 * mean:.1f}%, "
          f"all layers {100 * overall:.1f}%, {over} gcells over 100%, {near} over 90% of {measured.size}")
    print("by layer: " + ", ".join(f"{layer} {100 * share:.1f}%" for layer, share in by_layer.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
