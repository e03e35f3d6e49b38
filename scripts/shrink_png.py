#!/usr/bin/env python3
"""Rewrites a layout picture as a four-level grey PNG, which keeps it small enough to commit."""

import struct
import sys
import zlib


def chunks(data):
    position = 8
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        yield kind, data[position + 8:position + 8 + length]
        position += 12 + length


def paeth(left, up, corner):
    estimate = left + up - corner
    options = [(abs(estimate - left), left), (abs(estimate - up), up), (abs(estimate - corner), corner)]
    return min(options, key=lambda option: option[0])[1]


def read_rows(path):
    data = open(path, "rb").read()
    header = b""
    compressed = b""
    for kind, body in chunks(data):
        if kind == b"IHDR":
            header = body
        elif kind == b"IDAT":
            compressed += body
    width, height, depth, colour = struct.unpack(">IIBB", header[:10])
    if depth != 8 or colour not in (2, 6):
        raise SystemExit(f"{path}: only 8-bit RGB or RGBA pictures are handled")
    channels = 3 if colour == 2 else 4
    stride = width * channels
    raw = zlib.decompress(compressed)
    rows = []
    previous = bytearray(stride)
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = bytearray(raw[start + 1:start + 1 + stride])
        for index in range(stride):
            left = line[index - channels] if index >= channels else 0
            up = previous[index]
            corner = previous[index - channels] if index >= channels else 0
            if kind == 1:
                line[index] = (line[index] + left) & 0xFF
            elif kind == 2:
                line[index] = (line[index] + up) & 0xFF
            elif kind == 3:
                line[index] = (line[index] + (left + up) // 2) & 0xFF
            elif kind == 4:
                line[index] = (line[index] + paeth(left, up, corner)) & 0xFF
        rows.append([sum(line[pixel:pixel + 3]) // 3 for pixel in range(0, stride, channels)])
        previous = line
    return width, height, rows


def write_grey(path, width, height, rows):
    packed = bytearray()
    for row in rows:
        packed.append(0)
        levels = [min(3, (value + 32) // 64) for value in row] + [0] * 3
        for index in range(0, width, 4):
            group = levels[index:index + 4]
            packed.append(group[0] << 6 | group[1] << 4 | group[2] << 2 | group[3])
    palette = bytes(value for level in range(4) for value in (level * 85,) * 3)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 2, 3, 0, 0, 0)))
        picture.write(chunk(b"PLTE", palette))
        picture.write(chunk(b"IDAT", zlib.compress(bytes(packed), 9)))
        picture.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    write_grey(sys.argv[2], *read_rows(sys.argv[1]))
