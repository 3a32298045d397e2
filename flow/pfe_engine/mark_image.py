#!/usr/bin/env python3
# ============================================================================
# mark_image.py : marks the spare clusters and the revision field on a picture
# ============================================================================
# The layout picture is drawn at about 0.6 um a pixel, where a spare cluster
# is one pixel high. This draws a box of two pixels around each cluster
# (yellow) and the revision field (red), from the boxes that the picture
# script wrote, on the picture as drawn: the die centred, at the resolution
# given.
#
# mark_image.py PICTURE MARKS RESOLUTION_UM
import struct
import sys
import zlib


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit("mark_image: %s is no PNG" % path)
    pos, idat, header = 8, b"", None
    while pos < len(data):
        length, kind = struct.unpack(">I4s", data[pos:pos + 8])
        body = data[pos + 8:pos + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            idat += body
        pos += 12 + length
    width, height, depth, color, _, _, interlace = header
    if depth != 8 or color not in (2, 6) or interlace:
        sys.exit("mark_image: only 8-bit RGB or RGBA pictures without interlace")
    step = 4 if color == 6 else 3
    raw = zlib.decompress(idat)
    stride = width * step
    rows, prior, pos = [], bytearray(stride), 0
    for _ in range(height):
        kind, line = raw[pos], bytearray(raw[pos + 1:pos + 1 + stride])
        pos += 1 + stride
        for i in range(stride):
            a = line[i - step] if i >= step else 0
            b = prior[i]
            c = prior[i - step] if i >= step else 0
            if kind == 1:
                line[i] = (line[i] + a) & 255
            elif kind == 2:
                line[i] = (line[i] + b) & 255
            elif kind == 3:
                line[i] = (line[i] + (a + b) // 2) & 255
            elif kind == 4:
                p = a + b - c
                pa, pb, pc = abs(p - a), abs(p - b), abs(p - c)
                line[i] = (line[i] + (a if pa <= pb and pa <= pc else b if pb <= pc else c)) & 255
        rows.append(line)
        prior = line
    return width, height, step, color, rows


def write_png(path, width, height, color, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    header = struct.pack(">IIBBBBB", width, height, 8, color, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                  chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    picture, marks, resolution = sys.argv[1], sys.argv[2], float(sys.argv[3])
    width, height, step, color, rows = read_png(picture)
    boxes, die = [], None
    for line in open(marks):
        words = line.split()
        if words[0] == "die":
            die = (float(words[1]), float(words[2]))
        else:
            boxes.append((words[0], [float(value) for value in words[1:5]]))
    if die is None or not boxes:
        sys.exit("mark_image: no die or no box in %s" % marks)

    def pixel(x, y):
        return (int(round(width / 2 + (x - die[0] / 2) / resolution)),
                int(round(height / 2 - (y - die[1] / 2) / resolution)))

    for name, (x0, y0, x1, y1) in boxes:
        paint = (255, 40, 40) if "revision" in name else (255, 230, 0)
        left, top = pixel(x0, y1)
        right, bottom = pixel(x1, y0)
        left, top, right, bottom = left - 3, top - 3, right + 3, bottom + 3
        for y in range(max(top, 0), min(bottom + 1, height)):
            for x in range(max(left, 0), min(right + 1, width)):
                if y - top < 2 or bottom - y < 2 or x - left < 2 or right - x < 2:
                    rows[y][x * step:x * step + 3] = bytes(paint)
    write_png(picture, width, height, color, rows)
    print("mark_image: %d boxes marked on %s" % (len(boxes), picture))


if __name__ == "__main__":
    main()
