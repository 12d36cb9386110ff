"""Layout picture: standard cells coloured by unit, macros in grey."""

import struct
import sys
import zlib

import numpy

UNIT_COLOURS = {
    "u_ingress": (31, 119, 180),
    "u_staging": (255, 127, 14),
    "u_slot_ctrl": (44, 160, 44),
    "u_expand": (214, 39, 40),
    "u_pick": (148, 103, 189),
    "u_credit_bank": (140, 86, 75),
    "u_drop_count": (227, 119, 194),
    "u_egress": (23, 190, 207),
    "u_regs": (188, 189, 34),
    "top": (90, 90, 90),
}
SCALE = 4


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main(boxes_path, image_path):
    lines = [line.strip().split(",") for line in open(boxes_path) if line.strip()]
    die = [float(value) for value in lines[0][1:]]
    width = int((die[2] - die[0]) * SCALE) + 1
    height = int((die[3] - die[1]) * SCALE) + 1
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    # Draw macros first, then cells, flops darker than logic
    for wanted in ("macro", "logic", "flop"):
        for kind, unit, *box in lines[1:]:
            if kind != wanted:
                continue
            x0, y0, x1, y1 = (float(value) for value in box)
            left = int((x0 - die[0]) * SCALE)
            right = max(left + 1, int((x1 - die[0]) * SCALE))
            top = height - max(int((y1 - die[1]) * SCALE), 1)
            bottom = height - int((y0 - die[1]) * SCALE)
            if kind == "macro":
                colour = (200, 200, 200)
            else:
                colour = UNIT_COLOURS.get(unit, UNIT_COLOURS["top"])
                if kind == "flop":
                    colour = tuple(value * 2 // 3 for value in colour)
            image[top:bottom, left:right] = colour
            if kind == "macro":
                image[top:bottom, left] = (60, 60, 60)
                image[top:bottom, right - 1] = (60, 60, 60)
                image[top, left:right] = (60, 60, 60)
                image[bottom - 1, left:right] = (60, 60, 60)

    # Draw the clock tree as L-shaped runs, trunk and H-tree black, taps dark grey
    for kind, net, *ends in lines[1:]:
        if kind != "clock":
            continue
        x0, y0, x1, y1 = ((float(value) - die[index % 2]) * SCALE for index, value in enumerate(ends))
        colour = (90, 90, 90) if "_tap_" in net else (0, 0, 0)
        thickness = 1 if "_tap_" in net else 2
        row = height - 1 - int(y0)
        for x in range(int(min(x0, x1)), int(max(x0, x1)) + 1):
            image[max(row - thickness + 1, 0):row + 1, min(x, width - 1)] = colour
        column = min(int(x1), width - 1)
        for y in range(int(min(y0, y1)), int(max(y0, y1)) + 1):
            image[height - 1 - min(y, height - 1), column:column + thickness] = colour

    write_png(image_path, image)
    print(f"unit_map: wrote {image_path} ({width} x {height} pixels, {SCALE} per um)")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
