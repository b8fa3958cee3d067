#!/usr/bin/env python3
# Layout picture from cell outlines
import struct
import sys
import zlib

PIXELS_PER_UM = 4
COLORS = {
    "u_scoreboard": (214, 64, 64), "u_quad_in": (236, 150, 60), "u_order_in": (236, 200, 60),
    "u_hold_buffer": (150, 90, 200), "u_tag": (240, 120, 200), "u_issue": (60, 180, 200),
    "u_xbar": (80, 200, 120), "g_bank": (70, 110, 230), "g_lane": (150, 220, 80),
    "u_fill_evict": (230, 230, 230), "u_bist": (250, 250, 120), "u_ring_station": (120, 240, 240),
    "u_ring_core_port": (120, 240, 240), "u_blend_state": (200, 160, 120),
}
OTHER = (110, 110, 110)
MACRO = (70, 70, 70)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                   + chunk(b"IEND", b""))


def main(cells_path, png_path):
    with open(cells_path) as file:
        lines = file.read().split("\n")
    _, die_x, die_y = lines[0].split()
    width = int(float(die_x) * PIXELS_PER_UM) + 1
    height = int(float(die_y) * PIXELS_PER_UM) + 1
    pixels = bytearray([20] * (width * height * 3))
    shapes = [line.split() for line in lines[1:] if line.strip()]

    # draw macros first, then cells over them
    for kind_wanted in ("macro", "cell"):
        for unit, kind, x0, y0, x1, y1 in shapes:
            if kind != kind_wanted:
                continue
            color = MACRO if kind == "macro" else COLORS.get(unit.replace("\\", "").split("[")[0], OTHER)
            left = int(float(x0) * PIXELS_PER_UM)
            right = max(left + 1, int(float(x1) * PIXELS_PER_UM))
            bottom = int(float(y0) * PIXELS_PER_UM)
            top = max(bottom + 1, int(float(y1) * PIXELS_PER_UM))
            for y in range(bottom, min(top, height)):
                row = (height - 1 - y) * width * 3
                for x in range(left, min(right, width)):
                    pixels[row + 3 * x:row + 3 * x + 3] = bytes(color)
    write_png(png_path, width, height, pixels)
    print(f"draw_layout: wrote {png_path}, {width} x {height} pixels, {len(shapes)} instances")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
