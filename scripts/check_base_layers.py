#!/usr/bin/env python3

import argparse
import os
import sys
import time
from collections import Counter, defaultdict

import klayout.db as db

# layers that a metal-only change must leave alone: front end, local
# interconnect and V0, as the platform's layer table numbers them
BASE_LAYERS = {
    (1, 0): "well", (1, 251): "well.pin", (2, 0): "fin", (3, 251): "psub.pin",
    (7, 0): "gate", (7, 2): "gate.label", (7, 3): "gate.net", (7, 251): "gate.pin",
    (8, 0): "dummy", (10, 0): "gcut", (11, 0): "active", (12, 0): "nselect", (13, 0): "pselect",
    (16, 0): "LIG", (16, 2): "LIG.label", (16, 3): "LIG.net", (16, 4): "LIG.blockage", (16, 251): "LIG.pin",
    (17, 0): "LISD", (17, 2): "LISD.label", (17, 3): "LISD.net", (17, 4): "LISD.blockage", (17, 251): "LISD.pin",
    (18, 0): "V0", (18, 4): "V0.blockage", (18, 251): "V0.pin", (29, 0): "V0.label",
    (88, 0): "SDT", (88, 4): "SDT.blockage", (97, 0): "SLVT", (98, 0): "LVT", (99, 0): "SRAMDRC", (110, 0): "SRAMVT",
}

# outline and floorplan layers, which stay too; the DEF's placement
# blockages and regions have no number in the layer map, and the GDS writer
# gives them the first free ones, 31 and 32
OUTLINE_LAYERS = {
    (100, 0): "BOUNDARY", (101, 0): "TEXT", (235, 0): "DIEAREA", (235, 5): "DIEAREA.5",
    (31, 0): "PLACEMENT_BLK", (32, 0): "REGIONS",
}

METALS = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9"}
VIAS = {21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6", 75: "V7", 85: "V8"}
WIRING_LAYERS = {}
for number, name in METALS.items():
    WIRING_LAYERS.update({(number, 0): name, (number, 2): f"{name}.label", (number, 251): f"{name}.pin"})
for number, name in VIAS.items():
    WIRING_LAYERS.update({(number, 0): name, (number, 251): f"{name}.pin"})

FIXED_LAYERS = {**BASE_LAYERS, **OUTLINE_LAYERS}
# the DEF reader stores each instance's name in this property
NAME_PROPERTY = 1
LISTED = 20


class CannotRun(Exception):
    pass


class Side:
    """One GDS file, its top cell and the layers under that cell."""

    def __init__(self, path, level):
        if not os.path.isfile(path):
            raise CannotRun(f"no file {path}")

        # the reader takes a DEF or OASIS file as well, so the GDS header is
        # required to avoid judging a layout that the flow did not stream
        with open(path, "rb") as stream:
            if stream.read(4) != b"\x00\x06\x00\x02":
                raise CannotRun(f"{path} is not a GDS file")
        self.layout = db.Layout()
        self.layout.read(path)
        self.top = self.layout.cell(level)
        if self.top is None:
            raise CannotRun(f"no cell {level} in {path}")
        self.cells = [self.top.cell_index()] + list(self.top.called_cells())
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            if any(not self.layout.cell(cell).shapes(index).is_empty() for cell in self.cells):
                self.layers[(info.layer, info.datatype)] = index

    def name(self, cell):
        return self.layout.cell(cell).name

    def own_layers(self, cell):
        return {key for key, index in self.layers.items() if not self.layout.cell(cell).shapes(index).is_empty()}


def layer_name(key):
    name = FIXED_LAYERS.get(key) or WIRING_LAYERS.get(key) or "unknown"
    return f"{name} {key[0]}/{key[1]}"


def wiring_cells(side):
    """Cells whose whole tree holds metal and via layers alone: the vias."""
    below = {}

    def layers_below(cell):
        if cell not in below:
            found = side.own_layers(cell)
            for child in side.layout.cell(cell).each_child_cell():
                found |= layers_below(child)
            below[cell] = found
        return below[cell]

    return {side.name(cell) for cell in side.cells
            if layers_below(cell) and all(key in WIRING_LAYERS for key in layers_below(cell))}


def placements(side, cell, wiring):
    """Placed cells and vias of one cell, each as (master, transformation, array)."""
    placed = []
    vias = []
    for instance in side.layout.cell(cell).each_inst():
        master = side.name(instance.cell_index)
        array = ""
        if instance.is_regular_array():
            array = f" array {instance.da} {instance.db} {instance.na}x{instance.nb}"
        key = (master, str(instance.dcplx_trans), array)
        if master in wiring:
            vias.append(key)
        else:
            placed.append((key, instance.property(NAME_PROPERTY) or "(unnamed)"))
    return placed, vias


def describe(key):
    master, trans, array = key
    return f"{master} {trans}{array}"


def compare_placements(base, final, wiring):
    """One line per parent cell, and the vias that differ by master."""
    lines = []
    via_changes = Counter()
    final_cells = {final.name(cell): cell for cell in final.cells}
    parents = [cell for cell in base.cells if base.name(cell) not in wiring]
    for cell in parents:
        parent = base.name(cell)
        base_placed, base_vias = placements(base, cell, wiring)
        if parent not in final_cells:
            if base_placed or base_vias:
                lines.append(("FAIL", f"placement/{parent}", "cell missing from the final layout"))
            continue
        final_placed, final_vias = placements(final, final_cells[parent], wiring)
        for key, count in (Counter(base_vias) - Counter(final_vias)).items():
            via_changes[key[0]] += count
        for key, count in (Counter(final_vias) - Counter(base_vias)).items():
            via_changes[key[0]] += count

        base_counts = Counter(key for key, _ in base_placed)
        final_counts = Counter(key for key, _ in final_placed)
        if not base_placed and not final_placed:
            continue
        if base_counts == final_counts:
            lines.append(("PASS", f"placement/{parent}", f"{len(base_placed)} placements identical"))
            continue

        removed = base_counts - final_counts
        added = final_counts - base_counts
        before = {name: key for key, name in base_placed if removed[key] > 0}
        after = {name: key for key, name in final_placed if added[key] > 0}
        changes = []
        for name in sorted(set(before) | set(after)):
            if name in before and name in after:
                changes.append(f"{name} {describe(before[name])} in base, {describe(after[name])} in final")
            elif name in before:
                changes.append(f"{name} {describe(before[name])} in base only")
            else:
                changes.append(f"{name} {describe(after[name])} in final only")
        count = sum(removed.values()) + sum(added.values())
        lines.append(("FAIL", f"placement/{parent}",
                      f"{count} placements differ ({sum(removed.values())} base only, {sum(added.values())} final only)"))
        for change in changes[:LISTED]:
            lines.append(("FAIL", f"placement/{parent}", change))
        if len(changes) > LISTED:
            lines.append(("FAIL", f"placement/{parent}", f"and {len(changes) - LISTED} more"))
    return lines, via_changes


def own_texts(side, cell, index):
    return Counter((text.string, str(text.trans)) for text in
                   (shape.text for shape in side.layout.cell(cell).shapes(index).each(db.Shapes.STexts)))


def own_shapes(side, cell, index):
    found = Counter()
    for shape in side.layout.cell(cell).shapes(index).each():
        if shape.is_text():
            found[("text", shape.text.string, str(shape.text.trans))] += 1
        elif shape.is_box():
            found[("box", str(shape.box))] += 1
        elif shape.is_path():
            found[("path", str(shape.path))] += 1
        else:
            found[("polygon", str(shape.polygon))] += 1
    return found


def fixed_layer(base, final, key, store, threads):
    """Flat XOR of the polygons of one layer, and its texts cell by cell."""
    regions = []
    texts = []
    for side in (base, final):
        index = side.layers.get(key)
        if index is None:
            regions.append(db.Region())
            texts.append(0)
            continue
        shapes = side.top.begin_shapes_rec(index)
        region = db.Region(shapes, store) if store else db.Region(shapes)
        region.threads = threads
        regions.append(region)
        shapes = side.top.begin_shapes_rec(index)
        texts.append((db.Texts(shapes, store) if store else db.Texts(shapes)).count())
    difference = regions[0] ^ regions[1]

    # texts are compared in each cell of both files, which with identical
    # placements is the flat comparison
    text_changes = 0
    if texts[0] or texts[1]:
        final_cells = {final.name(cell): cell for cell in final.cells}
        for cell in base.cells:
            other = final_cells.get(base.name(cell))
            if other is None or key not in base.layers or key not in final.layers:
                continue
            before = own_texts(base, cell, base.layers[key])
            after = own_texts(final, other, final.layers[key])
            text_changes += sum(((before - after) + (after - before)).values())
        if texts[0] != texts[1]:
            text_changes = max(text_changes, abs(texts[0] - texts[1]))

    polygons = difference.count()
    area = difference.area() * base.layout.dbu ** 2
    shapes = f"{regions[0].count()} polygons" + (f" and {texts[0]} texts" if texts[0] else "")
    if polygons == 0 and text_changes == 0:
        return "PASS", f"{shapes}, XOR empty"
    details = []
    if polygons:
        details.append(f"XOR {polygons} polygons of {area:.4f} um2")
    if text_changes:
        details.append(f"{text_changes} texts differ")
    return "FAIL", f"{', '.join(details)}, {shapes} in base"


def wiring_changes(base, final, key, via_changes, via_shapes):
    """Shapes of one metal or via layer that differ, cell by cell, with the vias."""
    changed = 0
    final_cells = {final.name(cell): cell for cell in final.cells}
    base_cells = {base.name(cell): cell for cell in base.cells}
    for name in set(base_cells) | set(final_cells):
        before = Counter()
        after = Counter()
        if name in base_cells and key in base.layers:
            before = own_shapes(base, base_cells[name], base.layers[key])
        if name in final_cells and key in final.layers:
            after = own_shapes(final, final_cells[name], final.layers[key])
        changed += sum(((before - after) + (after - before)).values())
    for master, count in via_changes.items():
        changed += count * via_shapes.get(master, {}).get(key, 0)
    return changed


def via_layer_counts(side, wiring):
    counts = defaultdict(dict)
    for cell in side.cells:
        name = side.name(cell)
        if name not in wiring:
            continue
        for key, index in side.layers.items():
            count = sum(1 for _ in side.layout.cell(cell).begin_shapes_rec(index).each())
            if count:
                counts[name][key] = count
    return counts


def main():
    parser = argparse.ArgumentParser(description="Layers below M1 and placements of a metal-only change, base against final GDS.")
    parser.add_argument("level", help="top cell of both files")
    parser.add_argument("base", help="GDS before the change")
    parser.add_argument("final", help="GDS after the change")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--flat", action="store_true", help="flatten each layer instead of the hierarchical XOR")
    arguments = parser.parse_args()

    start = time.time()
    lines = []
    try:
        base = Side(arguments.base, arguments.level)
        final = Side(arguments.final, arguments.level)
        if abs(base.layout.dbu - final.layout.dbu) > 1e-12:
            raise CannotRun(f"database units differ, {base.layout.dbu} and {final.layout.dbu}")
        print(f"note  read  both files in {time.time() - start:.1f} s")

        # layers of both files
        keys = sorted(set(base.layers) | set(final.layers))
        for key in keys:
            if key not in FIXED_LAYERS and key not in WIRING_LAYERS:
                lines.append(("FAIL", f"layer/{key[0]}/{key[1]}", "unknown layer"))
            elif key not in base.layers or key not in final.layers:
                side = "base" if key in base.layers else "final"
                lines.append(("FAIL", f"layer/{layer_name(key)}", f"only in the {side} file"))
        fixed = [key for key in keys if key in FIXED_LAYERS]
        wiring_keys = [key for key in keys if key in WIRING_LAYERS]
        if not fixed:
            raise CannotRun("no layer below M1 in either file")
        lines.append(("PASS" if not any(line[0] == "FAIL" for line in lines) else "FAIL", "layers",
                      f"{len(keys)} layers, {len(fixed)} to keep: " + ", ".join(layer_name(key) for key in fixed)))

        # placements
        wiring = wiring_cells(base) | wiring_cells(final)
        placement_lines, via_changes = compare_placements(base, final, wiring)
        if not any(line[1].startswith("placement/") for line in placement_lines):
            raise CannotRun(f"no placed cell under {arguments.level}")
        lines.extend(placement_lines)
        print(f"note  placements  compared in {time.time() - start:.1f} s, {len(wiring)} via cells")

        # layers below M1 and the outline
        store = None
        if not arguments.flat:
            store = db.DeepShapeStore()
            store.threads = arguments.threads
        for key in fixed:
            verdict, detail = fixed_layer(base, final, key, store, arguments.threads)
            lines.append((verdict, f"base/{layer_name(key)}", detail))
        print(f"note  base layers  compared in {time.time() - start:.1f} s, {'flat' if arguments.flat else 'hierarchical'}")

        # metal and via layers, for information
        via_shapes = via_layer_counts(base, wiring)
        via_shapes.update(via_layer_counts(final, wiring))
        for key in wiring_keys:
            changed = wiring_changes(base, final, key, via_changes, via_shapes)
            lines.append(("note", f"metal/{layer_name(key)}", f"{changed} shapes differ"))
    except Exception as error:
        for verdict, item, detail in lines:
            print(f"{verdict}  {item}  {detail}")
        reason = error if isinstance(error, CannotRun) else f"{type(error).__name__}: {error}"
        print(f"FAIL  run  {reason}")
        print("BASE LAYERS FAIL")
        return 1

    for verdict, item, detail in lines:
        print(f"{verdict}  {item}  {detail}")
    failures = sum(1 for line in lines if line[0] == "FAIL")
    print(f"note  time  {time.time() - start:.1f} s")
    print("BASE LAYERS PASS" if failures == 0 else "BASE LAYERS FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
