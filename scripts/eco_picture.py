#!/usr/bin/env python3
# ==============================================================================
# eco_picture.py
# Routed ECO cells and wires over the layout
# ==============================================================================
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan as floorplan
from layout_picture import write_png

# Units pale, so that the ECO shows over them
UNITS = [
    (r"g_port\[\d\]\.u_queue", (250, 215, 170)),
    (r"u_xbar",                (235, 190, 235)),
]
CELL       = (228, 228, 228)
MACRO      = (150, 150, 150)
ECO_CELL   = (200, 0, 0)
ECO_WIRE   = (0, 70, 200)
BACKGROUND = (255, 255, 255)


def colour_of(name, master):
    if master in floorplan.SRAMS:
        return MACRO
    for pattern, colour in UNITS:
        if re.match(pattern, name.replace("\\", "")):
            return colour
    return CELL


# Points of each routed segment of the nets whose name starts with the prefix
def routed_segments(path, prefix):
    segments = []
    in_nets = False
    current = None
    for line in Path(path).read_text().splitlines():
        text = line.strip()
        if text.startswith("NETS "):
            in_nets = True
            continue
        if text.startswith("END NETS"):
            break
        if not in_nets:
            continue
        if text.startswith("- "):
            current = text.split()[1].replace("\\", "") if text.split()[1].startswith(prefix) else None
        if current is None:
            continue
        if re.search(r"\b(ROUTED|NEW)\b", text):
            points = []
            last = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", text):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                last = (x, y)
                points.append(last)
            if points:
                segments.append(points)
    return segments


def paint(pixels, width, height, left, bottom, right, top, colour):
    left, right = max(0, left), min(width, max(left + 1, right))
    bottom, top = max(0, bottom), min(height, max(bottom + 1, top))
    for y in range(bottom, top):
        row = pixels[height - 1 - y]
        row[3 * left:3 * right] = colour * (right - left)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
    arguments = parser.parse_args()

    design = floorplan.read_def(arguments.def_file)
    sizes  = floorplan.cell_sizes()
    dbu    = design["dbu"]
    scale  = arguments.scale
    width  = int(design["die"][2] / dbu * scale) + 1
    height = int(design["die"][3] / dbu * scale) + 1
    pixels = [bytearray(BACKGROUND * width) for _ in range(height)]

    def pixel(value):
        return int(value / dbu * scale)

    # Start cells
    marked = []
    for name, component in design["components"].items():
        if component["place"] is None:
            continue
        if name.replace("\\", "").startswith(arguments.prefix):
            marked.append(component)
            continue
        box = floorplan.box_of(component, sizes, dbu)
        paint(pixels, width, height, pixel(box[0]), pixel(box[1]), pixel(box[2]), pixel(box[3]),
              bytes(colour_of(name, component["master"])))

    # ECO wires, then the ECO cells drawn larger than life
    segments = routed_segments(arguments.def_file, arguments.prefix)
    for points in segments:
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            paint(pixels, width, height, min(pixel(x0), pixel(x1)) - 1, min(pixel(y0), pixel(y1)) - 1,
                  max(pixel(x0), pixel(x1)) + 2, max(pixel(y0), pixel(y1)) + 2, bytes(ECO_WIRE))
    for component in marked:
        box = floorplan.box_of(component, sizes, dbu)
        paint(pixels, width, height, pixel(box[0]) - 2, pixel(box[1]) - 2, pixel(box[2]) + 2,
              pixel(box[3]) + 2, bytes(ECO_CELL))

    if not marked or not segments:
        print(f"no cells or wires named {arguments.prefix}* in {arguments.def_file}", file=sys.stderr)
        return 1
    write_png(arguments.png_file, width, height, pixels)
    print(f"{len(marked)} cells and {len(segments)} wire segments named {arguments.prefix}*")
    return 0


if __name__ == "__main__":
    sys.exit(main())
