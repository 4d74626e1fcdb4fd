#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile

SCALE = 2.0
TILE = 4
GCELL = 0.57
MARGIN = 30
HEADER = 46
FOOTER = 40
COLOURS = ["#fde0c5", "#facba6", "#f8b58b", "#f59e72", "#f2855d", "#ef6a4c", "#eb4a40", "#d12d3a", "#a11a3b"]


def read_report(path):
    edges = []
    entry = {}
    with open(path) as report:
        for line in report:
            line = line.strip()
            if line.startswith("violation type:"):
                entry = {"direction": line.split(":", 1)[1].split()[0]}
            elif line.startswith("comment:"):
                match = re.search(r"capacity:(\d+) usage:(\d+) (?:congestion|overflow):(\d+)", line)
                if not match:
                    sys.exit("%s: unparsed line: %s" % (path, line))
                entry["overflow"] = int(match.group(3))
            elif line.startswith("bbox"):
                numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*", line)[:4]]
                if len(numbers) != 4 or "overflow" not in entry:
                    sys.exit("%s: unparsed line: %s" % (path, line))
                entry["box"] = numbers
                if entry["direction"] not in ("Horizontal", "Vertical"):
                    sys.exit("%s: unknown direction %s" % (path, entry["direction"]))
                edges.append(entry)
    return edges


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    die = None
    units = 1000.0
    macros = []
    blockages = []
    section = None
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] in ("COMPONENTS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and len(words) > 2 and words[2] in sizes:
                match = re.search(r"\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if not match:
                    sys.exit("%s: unparsed line: %s" % (path, line))
                width, height = sizes[words[2]]
                if match.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = float(match.group(1)) / units, float(match.group(2)) / units
                macros.append((words[2], (x, y, x + width, y + height)))
            elif section == "BLOCKAGES" and "PLACEMENT" in words:
                numbers = [float(value) / units for point in re.findall(r"\( (-?\d+) (-?\d+) \)", line) for value in point]
                partial = re.search(r"PARTIAL (\d+\.?\d*)", line)
                blockages.append((numbers[:4], float(partial.group(1)) if partial else None))
    if die is None:
        sys.exit("%s: no DIEAREA" % path)
    return die, macros, blockages


def read_layers(path):
    layers = []
    with open(path) as log:
        lines = log.read().split("\n")
    for index, line in enumerate(lines):
        if "Final congestion report" in line:
            layers = []
            for row in lines[index + 3:]:
                words = row.split()
                if not words or words[0].startswith("-"):
                    break
                layers.append((words[0], int(words[-1])))
    if not layers:
        sys.exit("%s: no final congestion table" % path)
    return layers


def colour(overflow):
    step = min(len(COLOURS) - 1, max(0, overflow.bit_length() - 1))
    return COLOURS[step]


def panel_svg(out, top, title, edges, die, macros, blockages, layers, labels):
    width = (die[2] - die[0]) * SCALE
    height = (die[3] - die[1]) * SCALE
    out.append('<text x="%d" y="%d" font-size="17" font-family="DejaVu Sans">%s</text>'
               % (MARGIN, top + 20, title))
    if layers:
        text = ", ".join("%s %d" % layer for layer in layers if layer[0] != "M1")
        out.append('<text x="%d" y="%d" font-size="13" font-family="DejaVu Sans">overflow by layer: %s</text>'
                   % (MARGIN, top + 38, text))
    for column, direction in enumerate(("Horizontal", "Vertical")):
        left = MARGIN + column * (width + MARGIN)
        base = top + HEADER

        def x_of(x):
            return left + (x - die[0]) * SCALE

        def y_of(y):
            return base + (die[3] - y) * SCALE

        def rect(box, style):
            out.append('<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" %s/>'
                       % (x_of(box[0]), y_of(box[3]), (box[2] - box[0]) * SCALE, (box[3] - box[1]) * SCALE, style))

        rect(die, 'fill="white" stroke="black" stroke-width="1"')
        for master, box in macros:
            shade = "#c8d3e0" if master == "ohp_port" else "#d9d9d9"
            rect(box, 'fill="%s" stroke="#607080" stroke-width="0.8"' % shade)
        for box, partial in blockages:
            style = 'fill="none" stroke="#2060c0" stroke-width="1" stroke-dasharray="4,3"' if partial \
                else 'fill="#f0f0f0" stroke="black" stroke-width="1"'
            rect(box, style)

        tiles = {}
        for edge in edges:
            if edge["direction"] != direction:
                continue
            box = edge["box"]
            key = (int((box[0] + box[2]) / 2 / (TILE * GCELL)), int((box[1] + box[3]) / 2 / (TILE * GCELL)))
            tiles[key] = tiles.get(key, 0) + edge["overflow"]
        step = TILE * GCELL
        for (i, j), overflow in sorted(tiles.items()):
            rect((i * step, j * step, (i + 1) * step, (j + 1) * step), 'fill="%s"' % colour(overflow))
        total = sum(edge["overflow"] for edge in edges if edge["direction"] == direction)
        name = "edges along x (M2, M4, M6)" if direction == "Horizontal" else "edges along y (M3, M5, M7)"
        out.append('<text x="%.1f" y="%.1f" font-size="13" font-family="DejaVu Sans">%s: overflow %d</text>'
                   % (left, base + height + 16, name, total))
        for x, y, text in labels:
            out.append('<text x="%.1f" y="%.1f" font-size="13" font-weight="bold" font-family="DejaVu Sans">%s</text>'
                       % (x_of(x), y_of(y), text))
    return base + height + FOOTER


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--panel", nargs="+", action="append", required=True, metavar="TITLE REPORT DEF [LOG]")
    parser.add_argument("--label", nargs=3, action="append", default=[], metavar=("X", "Y", "TEXT"))
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=0, help="width of the PNG in pixels, as drawn if 0")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    for needed in ("ohp_port", "fakeram_256x64"):
        if needed not in sizes:
            sys.exit("no LEF gives the size of %s" % needed)
    labels = [(float(x), float(y), text) for x, y, text in args.label]

    body = []
    top = 0
    die = None
    for panel in args.panel:
        if len(panel) not in (3, 4):
            sys.exit("--panel takes TITLE REPORT DEF [LOG]")
        title, report, design = panel[:3]
        edges = read_report(report)
        die, macros, blockages = read_def(design, sizes)
        if not macros:
            sys.exit("%s: no macros" % design)
        layers = read_layers(panel[3]) if len(panel) == 4 else []
        if layers and sum(count for _, count in layers) != sum(edge["overflow"] for edge in edges):
            sys.exit("%s and %s disagree on the total overflow" % (report, panel[3]))
        top = panel_svg(body, top, title, edges, die, macros, blockages, layers, labels)

    width = 2 * (die[2] - die[0]) * SCALE + 3 * MARGIN
    legend_y = top
    body.append('<text x="%d" y="%d" font-size="13" font-family="DejaVu Sans">overflow in tracks per %.2f um tile:</text>'
                % (MARGIN, legend_y + 4, TILE * GCELL))
    for index, shade in enumerate(COLOURS):
        x = MARGIN + 300 + index * 52
        low = 1 << index
        text = "%d+" % low
        body.append('<rect x="%d" y="%d" width="14" height="14" fill="%s"/>' % (x, legend_y - 8, shade))
        body.append('<text x="%d" y="%d" font-size="12" font-family="DejaVu Sans">%s</text>' % (x + 18, legend_y + 4, text))
    height = legend_y + 24
    svg = ['<svg xmlns="http://www.w3.org/2000/svg" width="%d" height="%d">' % (width, height),
           '<rect x="0" y="0" width="%d" height="%d" fill="white"/>' % (width, height)] + body + ["</svg>"]

    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "map.svg")
        with open(path, "w") as handle:
            handle.write("\n".join(svg))
        command = ["convert", path]
        if args.width:
            command += ["-resize", "%dx" % args.width]
        subprocess.run(command + [args.out], check=True)


if __name__ == "__main__":
    main()
