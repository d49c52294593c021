"""Draws a small picture of a placed evm_slice from scripts/layout_dump.tcl's output."""

import sys
import zlib
import struct

UNIT_COLOURS = {
    "g_pair": (214, 39, 40), "g_lanes": (214, 39, 40), "u_lane_feed": (255, 127, 14),
    "u_lane_issue": (255, 127, 14), "u_pilot_track": (44, 160, 44), "u_phasor_fetch": (44, 160, 44),
    "u_chan_est": (31, 119, 180), "u_accum": (148, 103, 189), "u_result_out": (140, 86, 75),
    "u_tone_input": (227, 119, 194), "u_input_fetch": (227, 119, 194), "u_frame_control": (188, 189, 34),
    "u_reg_core": (23, 190, 207), "u_apb_bridge": (23, 190, 207),
}
OTHER = (160, 160, 160)
MACRO = (60, 60, 60)


def main(dump_path, png_path, width_px=800):
    rows = [line.split() for line in open(dump_path)]
    die = [float(v) for v in rows[0][1:5]]
    scale = width_px / (die[2] - die[0])
    height_px = int((die[3] - die[1]) * scale) + 1
    pixels = [[(255, 255, 255)] * width_px for _ in range(height_px)]

    def fill(box, colour):
        x1 = int((box[0] - die[0]) * scale)
        x2 = max(x1 + 1, int((box[2] - die[0]) * scale))
        y1 = int((box[1] - die[1]) * scale)
        y2 = max(y1 + 1, int((box[3] - die[1]) * scale))
        for y in range(max(0, y1), min(height_px, y2)):
            row = pixels[height_px - 1 - y]
            for x in range(max(0, x1), min(width_px, x2)):
                row[x] = colour

    # The L: the notch is the northeast quarter
    h = die[3] - die[1]
    fill([die[0], die[1], die[2], die[3]], (235, 235, 235))
    fill([die[0] + h, die[1] + h / 2, die[2], die[3]], (255, 255, 255))
    for kind, unit, *box in (row for row in rows[1:]):
        box = [float(v) for v in box]
        fill(box, MACRO if kind == "macro" else UNIT_COLOURS.get(unit, OTHER))

    raw = b"".join(b"\x00" + bytes(c for pixel in row for c in pixel) for row in pixels)

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width_px, height_px, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    open(png_path, "wb").write(png)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: layout_picture.py DUMP PNG")
    main(sys.argv[1], sys.argv[2])
