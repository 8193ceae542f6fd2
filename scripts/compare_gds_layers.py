import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

KIT_LAYERS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyp")


def read_layer_names(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        words = re.sub(r"^\s*\d+\s*/\s*\d+", "", entry.findtext("name") or "").split()
        if not source or not words:
            continue

        # Drawing purpose keeps the bare name (M3), others get a suffix (M3.PIN)
        if len(words) == 1 or words[-1].lower() == "drawing":
            name = "_".join(words[:-1] or words)
        else:
            name = "_".join(words[:-1]) + "." + words[-1].upper()
        names[(int(source.group(1)), int(source.group(2)))] = name
    return names


def load(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise RuntimeError(f"{path} has no cell {top_name}")
    return layout, top


def layer_shapes(layout, top, key):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region(), db.Texts()
    return db.Region(top.begin_shapes_rec(index)), db.Texts(top.begin_shapes_rec(index))


class AreaSum(db.TileOutputReceiver):
    total = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.total += value


def xor_area(old, new, dbu, tile, threads):
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(tile, tile)
    processor.input("a", old)
    processor.input("b", new)

    # Sum the clipped area per tile, because collecting the XOR shapes was several times slower.
    # An empty layer, or one that fits one tile, is not tiled and leaves _tile nil.
    result = AreaSum()
    processor.output("x", result)
    processor.queue("_output(x, _tile ? (a ^ b).area(_tile.bbox) : (a ^ b).area)")
    processor.execute("layer xor")
    return result.total * dbu * dbu


def compare(args, report):
    names = read_layer_names(args.layers)
    old_layout, old_top = load(args.old, args.top)
    new_layout, new_top = load(args.new, args.top)
    failures = []

    # Outline and units
    if abs(old_layout.dbu - new_layout.dbu) > 1e-12:
        failures.append(f"database unit {old_layout.dbu} against {new_layout.dbu}")
    if old_top.dbbox() != new_top.dbbox():
        failures.append(f"bounding box {old_top.dbbox()} against {new_top.dbbox()}")

    # Layer by layer
    infos = old_layout.layer_infos() + new_layout.layer_infos()
    keys = {(info.layer, info.datatype) for info in infos}
    names.update({key: f"{key[0]}/{key[1]}" for key in keys if key not in names})
    differing = []
    for key in sorted(keys):
        old_region, old_texts = layer_shapes(old_layout, old_top, key)
        new_region, new_texts = layer_shapes(new_layout, new_top, key)
        area = xor_area(old_region, new_region, old_layout.dbu, args.tile, args.threads)
        labels = len({(text.string, text.x, text.y) for text in old_texts.each()}
                     ^ {(text.string, text.x, text.y) for text in new_texts.each()})
        status = [f"xor {area:.6f} um2"] if area else []
        status += [f"labels {labels} differ"] if labels else []
        if status:
            differing.append(names[key])
        report(f"{names[key]:<14} {key[0]:>3}/{key[1]:<4} shapes {old_region.count() + old_texts.count():>8}"
               f" {new_region.count() + new_texts.count():>8}  {' '.join(status) or 'identical'}")

    # Allowed layers
    if args.expect_only is not None:
        allowed = [name for name in args.expect_only.split(",") if name]
        unknown = [name for name in allowed if name not in names.values()]
        if unknown:
            failures.append("not in the layer map: " + ",".join(unknown))
        outside = [name for name in differing if name not in allowed]
        if outside:
            failures.append("differing outside the expected layers: " + ",".join(outside))
    if args.expect_change and not differing:
        failures.append("no layer differs")
    return differing, failures


def main():
    parser = argparse.ArgumentParser(
        description="Compare two GDS files of one top cell layer by layer (flattened, merged XOR) "
                    "and list the layers that differ, which are the masks a metal-only change needs.",
        epilog="example: $PYTHON_EXE scripts/compare_gds_layers.py old.gds new.gds --top mieres_pbd "
               "--out compare.txt --expect-only M1,M2,M3,V1,V2 --expect-change")
    parser.add_argument("old", help="reference GDS")
    parser.add_argument("new", help="changed GDS")
    parser.add_argument("--top", required=True, help="top cell, flattened with everything under it")
    parser.add_argument("--layers", default=KIT_LAYERS,
                        help="KLayout layer properties (.lyp) that name the layers, by default the ASAP7 kit's")
    parser.add_argument("--out", required=True, help="report file")
    parser.add_argument("--expect-only",
                        help="comma-separated names allowed to differ (M3 drawing, M3.PIN pins)")
    parser.add_argument("--expect-change", action="store_true", help="FAIL when no layer differs")
    parser.add_argument("--tile", type=float, default=10.0, help="XOR tile size in um (default 10)")
    parser.add_argument("--threads", type=int, default=4, help="XOR threads (default 4)")
    args = parser.parse_args()
    lines = []

    def report(line):
        print(line, flush=True)
        lines.append(line)

    try:
        differing, failures = compare(args, report)
    except Exception as error:
        differing, failures = [], [f"{type(error).__name__}: {error}"]
    report("DIFFER " + (",".join(differing) if differing else "none"))
    for failure in failures:
        report("ERROR " + failure)
    report("RESULT " + ("FAIL" if failures else "PASS"))

    try:
        with open(args.out, "w") as file:
            file.write("\n".join(lines) + "\n")
    except OSError as error:
        print(f"ERROR cannot write {args.out}: {error}\nRESULT FAIL")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
