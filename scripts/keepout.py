#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

LOWER = ("M1", "M2", "M3", "M4")
UPPER = ("M5", "M6", "M7")
UNITS = 1000
DEF_RECT = re.compile(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
MAP_ENTRY = re.compile(r"'(\w+?)(\.PIN)?\s*:\s*(\d+)/(\d+)'")


def units(text):
    return round(float(text) * UNITS)


def microns(value):
    return f"{value / UNITS:.3f}".rstrip("0").rstrip(".")


# keep-out of the floorplan

def read_keepout(def_path):
    """The routed DEF's placement blockage in database units of 1 nm, with every layer blockage on it."""
    scale, statements, inside, text = None, [], False, ""
    with open(def_path) as stream:
        for line in stream:
            words = line.split()
            if scale is None and words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = int(words[3])
            elif words[:1] == ["BLOCKAGES"]:
                inside = True
            elif inside and words[:2] == ["END", "BLOCKAGES"]:
                break
            elif inside:
                text += " " + line.strip()
                while ";" in text:
                    statement, text = text.split(";", 1)
                    statements.append(statement.split())
    if scale is None or not inside:
        raise ValueError(f"{def_path}: no UNITS or no BLOCKAGES section")
    placement, layers = [], []
    for words in statements:
        rects = [tuple(int(value) * UNITS // scale for value in match)
                 for match in DEF_RECT.findall(" ".join(words))]
        if words[:2] == ["-", "PLACEMENT"] and "+" not in words:
            placement += rects
        elif words[:2] == ["-", "LAYER"]:
            layers += rects
        else:
            raise ValueError(f"{def_path}: blockage not read: {' '.join(words)[:80]}")
    if len(placement) != 1:
        raise ValueError(f"{def_path}: {len(placement)} hard placement blockages, the keep-out is one")
    stray = [rect for rect in layers if rect != placement[0]]
    if stray:
        raise ValueError(f"{def_path}: layer blockage {stray[0]} off the keep-out {placement[0]}")
    return placement[0]


# the merged layout

def read_layer_map(lyt):
    """GDS layers of each metal, drawing and pin, from the platform's KLayout technology."""
    layers = {}
    for name, _, layer, datatype in MAP_ENTRY.findall(Path(lyt).read_text()):
        if re.fullmatch(r"[MV]\d", name):
            layers.setdefault(name, []).append((int(layer), int(datatype)))
    if not all(name in layers for name in LOWER + UPPER):
        raise ValueError(f"{lyt}: no layer map for {', '.join(n for n in LOWER + UPPER if n not in layers)}")
    return layers


def layout_shapes(gds, lyt, keepout, margin=5000):
    """Shapes of the merged layout in the keep-out and in a margin around it, in regions of 1 nm.

    Returns the shapes inside on each metal and via layer, the shapes of M1 to M4 within the
    margin, and the layers of any other shape inside that is neither a cell outline nor a
    placement blockage."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(gds))
    if len(layout.top_cells()) != 1:
        raise ValueError(f"{gds}: {len(layout.top_cells())} top cells")
    top = layout.top_cell()
    scale = UNITS * layout.dbu
    to_layout = db.ICplxTrans(1 / scale)
    to_units = db.ICplxTrans(scale)
    window = db.Box(*keepout)
    inside = db.Region(window.transformed(to_layout))
    around = db.Region(window.enlarged(margin, margin).transformed(to_layout))

    def on_grid(region, name):
        step = round(1 / scale)
        for polygon in region.each():
            if any(point.x % step or point.y % step for point in polygon.each_point_hull()):
                raise ValueError(f"{gds}: {name} shape off the 1 nm grid in the keep-out")
        return region

    layer_map = read_layer_map(lyt)
    known = {pair for pairs in layer_map.values() for pair in pairs}
    shapes, near = {}, {}
    for name, pairs in layer_map.items():
        region = db.Region()
        for layer, datatype in pairs:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                region += db.Region(top.begin_shapes_rec_touching(index, around.bbox()))
        shapes[name] = on_grid((region & inside).merged(), name).transformed(to_units)
        if name in LOWER:
            near[name] = (region & around).merged().transformed(to_units)

    # The flow's GDS draws cell outlines and placement blockages on layers of their own, and each
    # of them covers all of the keep-out that lies in its cell. A shape that covers less is a real one.
    others = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) in known:
            continue
        shape_iterator = top.begin_shapes_rec_overlapping(index, inside.bbox())
        while not shape_iterator.at_end():
            placed = shape_iterator.trans()
            reach = inside & db.Region(shape_iterator.cell().bbox().transformed(placed))
            if not (reach - db.Region(shape_iterator.shape().polygon.transformed(placed))).is_empty():
                others.add(str(info))
            shape_iterator.next()
    return shapes, near, sorted(others)


# the abstract

class Abstract:
    """A LEF macro whose OBS section is read into regions of 1 nm, with the text around it kept."""

    def __init__(self, path, macro):
        import klayout.db as db
        self.text = Path(path).read_text()
        found = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}\n", self.text, re.M | re.S)
        if not found:
            raise ValueError(f"{path}: no macro {macro}")
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", found.group(1), re.M)
        origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", found.group(1), re.M)
        if not size or (origin and (units(origin.group(1)) or units(origin.group(2)))):
            raise ValueError(f"{path}: macro {macro} has no SIZE or an ORIGIN off 0 0")
        self.outline = db.Box(0, 0, units(size.group(1)), units(size.group(2)))
        obs = list(re.finditer(r"^  OBS\n(.*?)^  END\n", found.group(1), re.M | re.S))
        if len(obs) != 1:
            raise ValueError(f"{path}: macro {macro} has {len(obs)} OBS sections")
        self.span = (found.start(1) + obs[0].start(), found.start(1) + obs[0].end())
        self.layers = {}
        layer = None
        for statement in obs[0].group(1).split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
                self.layers.setdefault(layer, db.Region())
            elif words[0] == "RECT" and layer and len(words) == 5:
                self.layers[layer].insert(db.Box(*(units(word) for word in words[1:])))
            elif words[0] == "POLYGON" and layer and len(words) >= 7 and len(words) % 2:
                values = [units(word) for word in words[1:]]
                self.layers[layer].insert(db.Polygon([db.Point(x, y) for x, y in zip(values[::2], values[1::2])]))
            else:
                raise ValueError(f"{path}: OBS statement not read: {' '.join(words)[:60]}")

    def write(self, path, layers):
        import klayout.db as db
        lines = ["  OBS"]
        for name, region in layers.items():
            if region.is_empty():
                continue
            lines.append(f"    LAYER {name} ;")
            for polygon in region.each():
                for box in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
                    if not box.is_box():
                        raise ValueError(f"{name}: obstruction not rectilinear at {box}")
                    box = box.bbox()
                    lines.append(f"     RECT  {microns(box.left)} {microns(box.bottom)} "
                                 f"{microns(box.right)} {microns(box.top)} ;")
        lines.append("  END")
        start, end = self.span
        fresh = Path(str(path) + ".new")
        fresh.write_text(self.text[:start] + "\n".join(lines) + "\n" + self.text[end:])
        os.replace(fresh, path)


def um2(region):
    return region.area() / UNITS ** 2


def open_keepout(arguments):
    import klayout.db as db
    keepout = read_keepout(arguments.floorplan)
    window = db.Region(db.Box(*keepout))
    shapes, near, others = layout_shapes(arguments.gds, arguments.layer_map, keepout)
    below = [name for name in LOWER + ("V0", "V1", "V2", "V3", "V4") if name in shapes and not shapes[name].is_empty()]
    if below or others:
        raise SystemExit(f"keepout: the layout has shapes in the keep-out on {', '.join(below + others)}, "
                         "which the abstract cannot leave open")
    abstract = Abstract(arguments.closed, arguments.macro)

    # Every layer is opened in the keep-out, and M5 to M7 take back the layout's own shapes there.
    # The frame around the keep-out is written as before, and the shapes inside follow it.
    layers = {}
    print(f"keep-out {' '.join(microns(value) for value in keepout)} um, from {arguments.floorplan}")
    print(f"{'layer':6} {'before':>10} {'after':>10}  obstruction over the keep-out, um2")
    for name, region in abstract.layers.items():
        inside = shapes[name] if name in UPPER else db.Region()
        layers[name] = (region - window) + inside
        print(f"{name:6} {um2(region & window):10.2f} {um2(inside):10.2f}")
    for name in UPPER:
        if name not in abstract.layers and not shapes[name].is_empty():
            raise SystemExit(f"keepout: {name} has shapes in the keep-out but no obstruction in {arguments.closed}")
    abstract.write(arguments.out, layers)

    # room for the chip's wires and the supply straps over the keep-out
    free = window - shapes["M5"] - shapes["M6"]
    print(f"M5 and M6 both free over {um2(free):.2f} um2, {um2(free & shapes['M7']):.2f} um2 of it under M7")
    for polygon in shapes["M7"].each():
        box = polygon.bbox()
        print(f"M7 x {microns(box.left)} to {microns(box.right)} um, y {microns(box.bottom)} to {microns(box.top)} um")

    # nearest shape below M5 beside each edge of the keep-out, and off its corners
    left, bottom, right, top = keepout
    for name in LOWER:
        gaps = {}
        for polygon in near[name].each():
            box = polygon.bbox()
            across = max(left - box.right, box.left - right, 0)
            along = max(bottom - box.top, box.bottom - top, 0)
            if across and along:
                side, gap = "corners", round((across ** 2 + along ** 2) ** 0.5)
            elif across:
                side, gap = ("west" if box.right <= left else "east"), across
            else:
                side, gap = ("south" if box.top <= bottom else "north"), along
            gaps[side] = min(gaps.get(side, gap), gap)
        print(f"{name} nearest shape: " + ", ".join(
            f"{side} {microns(gaps[side]) + ' um' if side in gaps else 'none within 5 um'}"
            for side in ("west", "south", "east", "north", "corners")))
    return 0


# the check of an abstract against the floorplan and the layout

def check_abstract(verdicts, level, lef, floorplan, gds, lyt):
    """Judges the keep-out of an abstract through verdicts.item; returns nothing."""
    try:
        import klayout.db as db
        keepout = read_keepout(floorplan)
        shapes, _, _ = layout_shapes(gds, lyt, keepout)
        abstract = Abstract(lef, level)
    except (ImportError, OSError, ValueError) as error:
        verdicts.item(False, f"{level}/keepout", f"not read: {error}")
        return
    window = db.Region(db.Box(*keepout))
    verdicts.item(True, f"{level}/keepout", f"{' '.join(microns(value) for value in keepout)} um from the floorplan")

    def obstruction(name):
        return abstract.layers.get(name, db.Region())

    covered = {name: um2(obstruction(name) & window) for name in LOWER}
    verdicts.item(not any(covered.values()), f"{level}/keepout_lower",
                  ", ".join(f"{name} {area:.2f}" for name, area in covered.items()) + " um2 obstructed in the keep-out")
    extra = {name: um2((obstruction(name) & window) - shapes[name]) for name in UPPER}
    bare = {name: um2(shapes[name] - obstruction(name)) for name in UPPER}
    verdicts.item(not any(extra.values()) and not any(bare.values()), f"{level}/keepout_upper",
                  ", ".join(f"{name} {um2(obstruction(name) & window):.2f} of {um2(window):.0f}" for name in UPPER)
                  + " um2 obstructed in the keep-out, off the layout's shapes "
                  + "/".join(f"{extra[name]:.2f}" for name in UPPER) + ", shapes left bare "
                  + "/".join(f"{bare[name]:.2f}" for name in UPPER))
    frame = db.Region(abstract.outline) - window
    open_area = {name: um2(frame - obstruction(name)) for name in LOWER + UPPER}
    verdicts.item(not any(open_area.values()), f"{level}/outline",
                  "outline less the keep-out open on " + (", ".join(
                      f"{name} {area:.2f} um2" for name, area in open_area.items() if area) or "no layer of M1 to M7"))


def main():
    parser = argparse.ArgumentParser(description="keep-out of the top's abstract")
    commands = parser.add_subparsers(dest="command", required=True)
    window = commands.add_parser("window", help="the floorplan's keep-out in um")
    window.add_argument("floorplan", metavar="DEF")
    window.set_defaults(run=lambda arguments: print(" ".join(microns(value) for value in read_keepout(arguments.floorplan))))
    rewrite = commands.add_parser("open", help="writes the abstract with the keep-out open")
    rewrite.add_argument("closed", metavar="LEF")
    rewrite.add_argument("out", metavar="LEF")
    rewrite.add_argument("--macro", default="ohp_top")
    rewrite.add_argument("--floorplan", required=True, metavar="DEF")
    rewrite.add_argument("--gds", required=True)
    rewrite.add_argument("--layer-map", required=True, metavar="LYT")
    rewrite.set_defaults(run=open_keepout)
    arguments = parser.parse_args()
    return arguments.run(arguments) or 0


if __name__ == "__main__":
    sys.exit(main())
