# Mask list of a metal-only ECO

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

try:
    import pya as db
except ImportError:
    import klayout.db as db

# Layers that lie under Metal1 in the process: the substrate, well, implant,
# oxide, poly and contact layers of the Layer Table in the SG13G2 Layout
# Rules (section 2). Any change on one of them fails the ECO.
BELOW_METAL1 = [
    "Activ", "BiWind", "GatPoly", "Cont", "nSD", "pSD", "BasPoly", "SalBlock", "ThickGateOx",
    "NWell", "PWell", "isoNWell", "nBuLay", "nBuLayCut", "RedBuLay", "EmWind", "EmWind3", "EmWiHV", "EmWiHV3",
    "EmPoly", "DeepCo", "ColOpen", "ColWind", "Varicap", "EXTBlock", "NLDB", "PLDB", "NLDD", "PLDD", "NExt",
    "PExt", "NExtHV", "PExtHV", "INLDPWL", "FGEtch", "CtrGat", "FGImp",
]

# Layers from Metal1 upwards, which a metal-only ECO may change
METAL1_AND_UP = [
    "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "MIM", "Vmim",
    "TopVia1", "TopMetal1", "TopVia2", "TopMetal2", "Passiv",
]

# Recognition and marking layers, which make no mask (section 3.1 of the same
# rules, with the cell boundary, exchange and device recognition layers). They
# are listed when they differ but do not fail, because a moved cell shows on
# the layers under Metal1 as well. A difference on any other layer fails,
# because its place in the process is not known.
MARKING = [
    "DigiBnd", "DigiSub", "dfpad", "EdgeSeal", "HeatRes", "HeatTrans", "IND", "NoDRC", "NoMetFiller", "NoRCX",
    "RadHard", "Recog", "RES", "SRAM", "TEXT", "prBoundary", "Substrate", "TRANS", "SMOS", "PolyRes",
    "Exchange0", "Exchange1", "Exchange2", "Exchange3", "Exchange4",
]

CLASSES = {"below": "below Metal1", "metal": "Metal1 and up", "marking": "marking, no mask"}
SOURCE = re.compile(r"^\s*(\d+)/(\d+)\b")


class CannotRun(Exception):
    pass


def progress(text):
    print(f"eco_masks: {text}", flush=True)


def settings():
    """Variables of a KLayout batch run (-rd), or the command line"""
    names = ("base", "eco", "layers", "output", "level", "threads", "tile")
    given = {name: globals()[name] for name in names if name in globals()}
    if given:
        missing = [name for name in names[:5] if not given.get(name)]
        if missing:
            raise CannotRun(f"no value for {', '.join(missing)} (give each with -rd NAME=VALUE)")
        given.setdefault("threads", "4")
        given.setdefault("tile", "100")
        return argparse.Namespace(**given)
    parser = argparse.ArgumentParser(description="Compare an ECO layout with its base layer by layer")
    parser.add_argument("--base", required=True, help="GDS of the base layout, or several separated by spaces")
    parser.add_argument("--eco", required=True, help="GDS of the ECO layout")
    parser.add_argument("--layers", required=True, help="layer properties of the kit (.lyp)")
    parser.add_argument("--output", required=True, help="mask list to write")
    parser.add_argument("--level", required=True, help="name of the level")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--tile", default="100", help="tile size in um")
    return parser.parse_args()


def read_layer_names(path):
    """Names of the kit's layers by GDS layer and datatype"""
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise CannotRun(f"cannot read the layer list {path}: {error}")
    names = {}
    for properties in tree.iter("properties"):
        source = SOURCE.match(properties.findtext("source") or "")
        name = (properties.findtext("name") or "").strip()
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))] = name
    if not names:
        raise CannotRun(f"{path} names no layer")
    known = {name.split(".")[0] for name in names.values()}
    unknown = sorted(set(BELOW_METAL1 + METAL1_AND_UP + MARKING) - known)
    if unknown:
        raise CannotRun(f"{path} has no layer named {' '.join(unknown)}")
    return names


def classify(name):
    stem = name.split(".")[0] if name else None
    if stem in BELOW_METAL1:
        return "below"
    if stem in METAL1_AND_UP:
        return "metal"
    if stem in MARKING:
        return "marking"
    return None


def read_gds(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CannotRun(f"{path} is missing or empty")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CannotRun(f"{path} has {len(tops)} top cells, not one")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not tops[0].begin_shapes_rec(index).at_end():
            layers[(info.layer, info.datatype)] = index
    progress(f"read {path}: top cell {tops[0].name}, {layout.cells()} cells, {len(layers)} layers with shapes, "
             f"database unit {layout.dbu:g} um")
    return layout, tops[0], layers


def shapes(layout, top, layers, key):
    if key in layers:
        return top.begin_shapes_rec(layers[key])
    return db.RecursiveShapeIterator(layout, top, [])


def compare_polygons(base, eco, keys, threads, tile):
    """XOR of the merged shapes of every layer, tile by tile"""
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(tile, tile)
    processor.dbu = min(base[0].dbu, eco[0].dbu)
    results = {}
    script = []
    for number, key in enumerate(keys):
        processor.input(f"base{number}", shapes(*base, key))
        processor.input(f"eco{number}", shapes(*eco, key))
        results[key] = db.Region()
        processor.output(f"xor{number}", results[key])
        script.append(f"_output(xor{number}, base{number} ^ eco{number})")
    processor.queue("; ".join(script))
    processor.execute("ECO layer comparison")
    return results, processor.dbu


def read_texts(layout, top, layers, key):
    """Texts that each cell under the top holds itself, by cell name"""
    texts = collections.Counter()
    if key not in layers:
        return texts
    for index in [top.cell_index(), *top.called_cells()]:
        cell = layout.cell(index)
        for shape in cell.shapes(layers[key]).each(db.Shapes.STexts):
            text = shape.text
            texts[(cell.name, text.string, round(text.x * layout.dbu, 6), round(text.y * layout.dbu, 6))] += 1
    return texts


def run(options, lines, base_path, names, read):
    started = time.time()
    threads = int(options.threads)
    base = read_gds(base_path)
    if "eco" not in read:
        read["eco"] = read_gds(options.eco)
    eco = read["eco"]
    if base[1].name != eco[1].name:
        raise CannotRun(f"the base's top cell is {base[1].name}, the ECO's {eco[1].name}")
    keys = sorted(set(base[2]) | set(eco[2]))
    if not keys:
        raise CannotRun("neither layout has a shape, so nothing was compared")

    # Compare the polygons of every layer
    progress(f"comparing {len(keys)} layers on {threads} threads in tiles of {options.tile} um")
    xor, dbu = compare_polygons(base, eco, keys, threads, float(options.tile))
    progress(f"polygons compared in {time.time() - started:.0f} s")

    # Compare the texts, which the XOR leaves out, cell by cell. A moved
    # instance moves its texts too, and the XOR finds it by its shapes.
    text_changes = {}
    for key in keys:
        before = read_texts(*base, key)
        after = read_texts(*eco, key)
        changed = sum(((before - after) + (after - before)).values())
        if changed:
            text_changes[key] = changed
    progress(f"texts compared in {time.time() - started:.0f} s")

    # List the layers that differ
    rows = []
    faults = []
    for key in keys:
        region = xor[key]
        if region.is_empty() and key not in text_changes:
            continue
        name = names.get(key)
        kind = classify(name)
        box = region.bbox()
        where = "-" if region.is_empty() else \
            f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f})"
        rows.append([name or "(not in the kit)", f"{key[0]}/{key[1]}", CLASSES.get(kind, "unknown"),
                     f"{region.area() * dbu * dbu:.3f}", text_changes.get(key, 0), where])
        if kind == "below":
            faults.append(f"{name} ({key[0]}/{key[1]}) lies below Metal1 and differs, over {where}")
        elif kind is None:
            faults.append(f"{name or 'layer'} ({key[0]}/{key[1]}) differs, and its place in the process is "
                          "not known")
    header = ["Layer", "GDS", "Lies", "XOR area (um2)", "Texts changed", "Extent (um)"]
    widths = [max(len(str(row[index])) for row in [header, *rows]) for index in range(len(header))]
    lines.append(f"Compared {len(keys)} layers in {time.time() - started:.0f} s, "
                 f"{len(set(base[2]) - set(eco[2]))} only in the base, {len(set(eco[2]) - set(base[2]))} only "
                 f"in the ECO")
    lines.append("")
    if rows:
        for row in [header, ["-" * width for width in widths], *rows]:
            lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    else:
        lines.append("No layer differs.")
    return rows, faults


def layers_differ(count):
    return f"{count} {'layer differs' if count == 1 else 'layers differ'}"


def main():
    lines = []
    faults = []
    counts = []
    options = None
    try:
        options = settings()
        bases = options.base.split()
        lines.append(f"Mask list of {options.level}: {options.eco} against {bases[0] if bases else '(none)'}")
        if not bases:
            raise CannotRun("no base GDS given")
        threads = int(options.threads)
        if not 1 <= threads <= 4:
            raise CannotRun(f"threads is {threads}, give 1 to 4")
        names = read_layer_names(options.layers)

        # Compare the ECO with each base in turn, reading it once, and name
        # the base in the faults where there are several
        read = {}
        for number, base in enumerate(bases):
            if number:
                lines += ["", f"Mask list of {options.level}: {options.eco} against {base}"]
            try:
                rows, base_faults = run(options, lines, base, names, read)
            except CannotRun as error:
                if len(bases) == 1 or "eco" not in read:
                    raise
                rows, base_faults = [], [str(error)]
            counts.append((base, len(rows)))
            faults += [f"against {base}: {fault}" if len(bases) > 1 else fault for fault in base_faults]
    except CannotRun as error:
        faults.append(str(error))
    result = "PASS" if not faults else f"FAIL, {len(faults)} {'fault' if len(faults) == 1 else 'faults'}"
    if len(counts) > 1:
        differ = ", ".join(f"{layers_differ(count)} against {base}" for base, count in counts)
    else:
        differ = layers_differ(counts[0][1] if counts else 0)
    lines += ["", f"Result: {result}, {differ}"]
    lines += faults
    print("\n".join(lines), flush=True)
    output = options.output if options else globals().get("output")
    if output:
        try:
            os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
            with open(output, "w") as file:
                file.write("\n".join(lines) + "\n")
            progress(f"wrote {output}")
        except OSError as error:
            progress(f"FAIL cannot write {output}: {error.strerror}")
            return 1
    progress(result)
    return 1 if faults else 0


sys.exit(main())
