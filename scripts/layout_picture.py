"""PNG picture of a placement from the box list of scripts/layout_boxes.tcl, one colour a unit."""

import argparse
import struct
import sys
import zlib

import numpy

COLOURS = {
    "u_iou": (214, 96, 77), "u_decoder": (244, 165, 130), "u_nms": (253, 219, 199), "u_kept": (120, 120, 120),
    "u_regs": (230, 171, 2), "u_cfg": (230, 171, 2), "lane": (67, 147, 195), "u_lane": (67, 147, 195),
    "u_accumulator": (146, 197, 222), "u_output": (33, 102, 172), "u_scheduler": (102, 189, 99),
    "u_grid": (27, 120, 55), "u_arbiter": (166, 97, 26), "u_tile": (153, 112, 171),
}
OTHER = (200, 200, 200)
MACRO = (90, 90, 90)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("boxes")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=720)
    args = parser.parse_args()
    try:
        lines = open(args.boxes).read().split("\n")
    except OSError as error:
        print(f"layout_picture: FAIL {error}")
        return 1
    if not lines or not lines[0].startswith("die "):
        print("layout_picture: FAIL no die line")
        return 1
    x0, y0, x1, y1 = map(float, lines[0].split()[1:5])
    scale = args.width / (x1 - x0)
    height = int(round((y1 - y0) * scale))
    image = numpy.full((height, args.width, 3), 255, dtype=numpy.uint8)
    cells = 0
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 6:
            continue
        bx0, by0, bx1, by1 = map(float, fields[:4])
        kind, unit = fields[4], fields[5]
        if kind == "fill":
            continue
        colour = MACRO if kind == "macro" else COLOURS.get(unit, OTHER)
        c0 = int((bx0 - x0) * scale)
        c1 = max(c0 + 1, int((bx1 - x0) * scale))
        r0 = height - max(1, int((by1 - y0) * scale))
        r1 = max(r0 + 1, height - int((by0 - y0) * scale))
        image[r0:r1, c0:c1] = colour
        cells += kind == "cell"
    if cells == 0:
        print("layout_picture: FAIL no cells in the box list")
        return 1
    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = 0
    write_png(args.png, image)
    print(f"layout_picture: {args.png} {args.width} x {height}, {cells} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
