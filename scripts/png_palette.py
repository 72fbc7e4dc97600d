#!/usr/bin/env python3
"""Reduces an 8-bit RGB or RGBA PNG to a palette of its most frequent colours: png_palette.py IN OUT [N].

The layout viewer blends cell outlines into thousands of shades, which makes the picture several
times larger than its content needs. Each pixel is mapped to the nearest of the N most frequent
colours (32 by default), and the result is written as an indexed PNG. Only Python and NumPy are used.
"""

import struct
import sys
import zlib

import numpy

SIGNATURE = b"\x89PNG\r\n\x1a\n"


def fail(message):
    sys.exit(f"png_palette.py: {message}")


def read_png(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if not data.startswith(SIGNATURE):
        fail(f"{path} is not a PNG file")
    position = len(SIGNATURE)
    header = None
    compressed = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        position += 12 + length
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
        elif kind == b"IEND":
            break
    if header is None:
        fail(f"{path} has no header")
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour not in (2, 6) or interlace:
        fail(f"{path}: only 8-bit RGB or RGBA without interlacing is read (depth {depth}, type {colour})")
    channels = 3 if colour == 2 else 4
    raw = numpy.frombuffer(zlib.decompress(compressed), dtype=numpy.uint8)
    stride = width * channels
    if raw.size != height * (stride + 1):
        fail(f"{path}: image data of {raw.size} bytes does not fit {width} x {height}")
    rows = raw.reshape(height, stride + 1)
    image = numpy.zeros((height, stride), dtype=numpy.int32)
    previous = numpy.zeros(stride, dtype=numpy.int32)
    for y in range(height):
        kind = rows[y, 0]
        line = rows[y, 1:].astype(numpy.int32)
        if kind == 0:
            current = line
        elif kind == 2:
            current = (line + previous) & 0xFF
        elif kind in (1, 3, 4):
            current = numpy.zeros(stride, dtype=numpy.int32)
            for x in range(stride):
                left = current[x - channels] if x >= channels else 0
                if kind == 1:
                    predictor = left
                elif kind == 3:
                    predictor = (left + previous[x]) >> 1
                else:
                    upper_left = previous[x - channels] if x >= channels else 0
                    estimate = left + previous[x] - upper_left
                    distances = (abs(estimate - left), abs(estimate - previous[x]), abs(estimate - upper_left))
                    predictor = (left, previous[x], upper_left)[distances.index(min(distances))]
                current[x] = (line[x] + predictor) & 0xFF
        else:
            fail(f"{path}: unknown row filter {kind}")
        image[y] = current
        previous = current
    return image.reshape(height, width, channels)[:, :, :3].astype(numpy.uint8)


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)


def write_indexed(path, indices, palette):
    height, width = indices.shape
    rows = numpy.zeros((height, width + 1), dtype=numpy.uint8)
    rows[:, 1:] = indices
    body = SIGNATURE
    body += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
    body += chunk(b"PLTE", palette.astype(numpy.uint8).tobytes())
    body += chunk(b"IDAT", zlib.compress(rows.tobytes(), 9))
    body += chunk(b"IEND", b"")
    with open(path, "wb") as handle:
        handle.write(body)


def nearest(points, palette):
    distance = ((points[:, None, :] - palette[None, :, :]) ** 2).sum(axis=2)
    return distance.argmin(axis=1), distance.min(axis=1)


def choose_palette(colours, frequency, count):
    """Deterministic k-means over the distinct colours, weighted by how often each occurs. The seeds
    are the most frequent colour and then, one at a time, the colour with the largest frequency times
    squared distance to the seeds so far, so that a unit's colour is kept even where it covers
    fewer pixels than the blended shades around it."""
    palette = colours[[int(frequency.argmax())]]
    while len(palette) < min(count, len(colours)):
        _, distance = nearest(colours, palette)
        palette = numpy.vstack([palette, colours[int((frequency * distance).argmax())]])
    for _ in range(20):
        labels, _ = nearest(colours, palette)
        for index in range(len(palette)):
            members = labels == index
            if members.any():
                weights = frequency[members]
                palette[index] = (colours[members] * weights[:, None]).sum(axis=0) / weights.sum()
    return numpy.rint(palette).astype(numpy.int32)


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: png_palette.py IN OUT [N]")
    count = int(sys.argv[3]) if len(sys.argv) == 4 else 32
    if not 2 <= count <= 256:
        fail("the palette holds 2 to 256 colours")
    image = read_png(sys.argv[1])
    pixels = image.reshape(-1, 3)
    colours, frequency = numpy.unique(pixels, axis=0, return_counts=True)
    palette = choose_palette(colours.astype(numpy.float64), frequency.astype(numpy.float64), count)
    indices = numpy.empty(len(pixels), dtype=numpy.uint8)
    for start in range(0, len(pixels), 65536):
        block = pixels[start:start + 65536].astype(numpy.int32)
        distance = ((block[:, None, :] - palette[None, :, :]) ** 2).sum(axis=2)
        indices[start:start + 65536] = distance.argmin(axis=1)
    write_indexed(sys.argv[2], indices.reshape(image.shape[:2]), palette)
    print(f"png_palette.py: {len(colours)} colours reduced to {len(palette)} in {sys.argv[2]}")


if __name__ == "__main__":
    main()
