#!/usr/bin/env python3
"""Draw a frame around each spare group on a layout picture of the whole die."""

import argparse
import re
import struct
import sys
import zlib


def fail(message):
    print(f"mark_spares: FAIL ({message})")
    sys.exit(1)


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        fail(f"{path} is not a PNG")
    position = 8
    header = None
    compressed = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
        position += 12 + length
    if header is None:
        fail(f"{path} has no header")
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour not in (2, 6) or interlace:
        fail(f"{path}: only 8-bit RGB or RGBA without interlace is read")
    channels = 4 if colour == 6 else 3
    raw = zlib.decompress(compressed)
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = bytearray(raw[start + 1:start + 1 + stride])
        for i in range(stride):
            left = line[i - channels] if i >= channels else 0
            up = previous[i]
            corner = previous[i - channels] if i >= channels else 0
            if kind == 1:
                line[i] = (line[i] + left) & 255
            elif kind == 2:
                line[i] = (line[i] + up) & 255
            elif kind == 3:
                line[i] = (line[i] + (left + up) // 2) & 255
            elif kind == 4:
                guess = left + up - corner
                pa, pb, pc = abs(guess - left), abs(guess - up), abs(guess - corner)
                nearest = left if pa <= pb and pa <= pc else (up if pb <= pc else corner)
                line[i] = (line[i] + nearest) & 255
            elif kind != 0:
                fail(f"{path}: unknown filter {kind} in row {row}")
        rows.append(line)
        previous = line
    return width, height, colour, channels, rows


def write_png(path, width, height, colour, rows):
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(line) for line in rows)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, colour, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--png", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    die = None
    with open(args.def_file) as def_file:
        for line in def_file:
            match = re.match(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", line)
            if match:
                die = (int(match.group(1)) / 1000.0, int(match.group(2)) / 1000.0)
                break
    if die is None:
        fail(f"no DIEAREA from the origin in {args.def_file}")

    groups = {}
    with open(args.spares) as spares:
        header = spares.readline().split()
        if header[:6] != ["group", "instance", "cell", "x_um", "y_um", "orient"]:
            fail(f"unexpected header in {args.spares}")
        for line in spares:
            fields = line.split()
            if len(fields) != 8:
                fail(f"unparsed line in {args.spares}: {line.strip()}")
            x, y = float(fields[3]), float(fields[4])
            box = groups.setdefault(fields[0], [x, y, x, y])
            box[0], box[1] = min(box[0], x), min(box[1], y)
            box[2], box[3] = max(box[2], x + 10.0), max(box[3], y + 2.72)
    if not groups:
        fail(f"no spares in {args.spares}")

    width, height, colour, channels, rows = read_png(args.png)
    scale_x, scale_y = width / die[0], height / die[1]
    if abs(scale_x - scale_y) > 0.01 * scale_x:
        fail(f"the picture ({width} x {height}) is not of the whole die ({die[0]} x {die[1]} um)")
    frame = (0, 255, 255, 255)[:channels]

    # frames of at least 12 x 8 pixels, so that a group shows at this scale
    for box in groups.values():
        left = int(box[0] * scale_x)
        right = max(int(box[2] * scale_x), left + 12)
        top = int(height - box[3] * scale_y)
        bottom = max(int(height - box[1] * scale_y), top + 8)
        for x in range(left - 2, right + 3):
            for y in range(top - 2, bottom + 3):
                edge = x < left or x > right or y < top or y > bottom
                if edge and 0 <= x < width and 0 <= y < height:
                    rows[y][x * channels:(x + 1) * channels] = bytes(frame)
    write_png(args.output, width, height, colour, rows)
    print(f"mark_spares: {len(groups)} groups framed in {args.output}")


if __name__ == "__main__":
    main()
