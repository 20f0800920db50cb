#!/usr/bin/env python3

import argparse
import csv
import sys

import klayout.db as db

GDS_LAYERS = {"M4": (40, 0), "M5": (50, 0), "M6": (60, 0), "M7": (70, 0), "M8": (80, 0)}

# the widest spacing of the table of m5 to m7, which a wide strap asks for
WINDOW = 0.072


def read_def(path, lefs):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_net_names = True
    config.net_property_name = "net"
    config.produce_blockages = False
    config.produce_obstructions = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_cell_outlines = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(path, options)
    return layout


def metal_layers(layout, name):
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        base, _, suffix = (info.name or "").partition(".")
        if base == name and suffix not in ("OBS", "BLK", "LABEL"):
            found.append(index)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("markers")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    markers = list(csv.DictReader(open(args.markers), delimiter="\t"))
    if not markers:
        print(f"FAIL markers  none in {args.markers}")
        return 1

    design = read_def(args.def_file, args.lef)
    design_top = design.top_cell()
    gds = db.Layout()
    gds.read(args.gds)
    gds_top = gds.top_cell()
    dbu = design.dbu

    rows = []
    failed = 0
    for number, marker in enumerate(markers, 1):
        layer = marker["layer"]
        box = db.DBox(*(float(marker[key]) for key in ("x1", "y1", "x2", "y2")))
        window = box.enlarged(WINDOW, WINDOW)
        window_dbu = window.to_itype(dbu)

        # metal of the layout's own database near the marker, by net; via
        # shapes carry no net and count as the strap's where they lie in it
        named = {}
        unnamed = db.Region()
        for index in metal_layers(design, layer):
            shapes = design_top.begin_shapes_rec_touching(index, window)
            while not shapes.at_end():
                polygon = shapes.shape().polygon.transformed(shapes.trans())
                net = shapes.shape().property("net")
                if net is None:
                    unnamed.insert(polygon)
                else:
                    named.setdefault(str(net), db.Region()).insert(polygon)
                shapes.next()
        clip = db.Region(window.to_itype(dbu))
        from_def = (unnamed + sum(named.values(), db.Region())).merged() & clip

        # metal of the final gds in the same window, in the database's units
        gds_index = gds.find_layer(*GDS_LAYERS[layer])
        if gds_index is None:
            print(f"FAIL gds  no layer {layer} in {args.gds}")
            return 1
        from_gds = db.Region(gds_top.begin_shapes_rec_touching(gds_index, window)).merged()
        from_gds = from_gds.transformed(db.ICplxTrans(gds.dbu / dbu)) & clip

        strap = marker["first"].removeprefix("net:")
        own = named.get(strap, db.Region()).merged()
        other = sum((region for net, region in named.items() if net != strap), db.Region()) + (unnamed - own)
        area = db.Region(box.to_itype(dbu))
        agree = (from_gds ^ from_def).is_empty()
        inside = sorted(net for net, region in named.items() if not (region & area).is_empty())
        if marker["type"] == "Short":
            covered = (area - from_gds).is_empty()
            real = not (other & area).is_empty() or not agree
            finding = "strap over the whole box" if covered else "strap short of the box"
        else:
            real = not (from_gds & area).is_empty() or not agree
            finding = "no metal in the gap" if (from_gds & area).is_empty() else "metal in the gap"
        if marker["second"] != "obstruction" or real:
            failed += 1
        rows.append([number, marker["type"], layer, f"{box.left:.3f}", f"{box.bottom:.3f}", f"{box.right:.3f}", f"{box.top:.3f}",
                     strap, marker["second"], ",".join(inside) or "none", "yes" if agree else "no", finding,
                     "yes" if real else "no"])
        print(f"{'FAIL' if real else 'PASS'} marker_{number}  {marker['type']} {layer} {box.left:.3f} {box.bottom:.3f} "
              f"{box.right:.3f} {box.top:.3f}: metal of {','.join(inside) or 'no net'} in the box, gds equals def: "
              f"{'yes' if agree else 'no'}, {finding}")

    with open(args.table, "w") as table:
        table.write("\t".join(["number", "type", "layer", "x1", "y1", "x2", "y2", "first", "second", "nets_in_box",
                               "gds_equals_def", "finding", "metal_overlap"]) + "\n")
        for row in rows:
            table.write("\t".join(map(str, row)) + "\n")

    print(f"note markers  {len(markers)}, {failed} with metal of another object")
    print("SUPPLY MARKERS FAIL" if failed else "SUPPLY MARKERS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
