# ---------------------------------------------------------------
# png_palette.py  Layout picture to a small palette PNG
# ---------------------------------------------------------------
import struct
import sys
import zlib

import numpy as np

COLOURS = 256


def read_png(path):
    data = open(path, "rb").read()
    position = 8
    header = None
    chunks = []
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            chunks.append(body)
        position += 12 + length
    width, height, depth, colour_type, _, _, interlace = header
    if depth != 8 or colour_type not in (2, 6) or interlace:
        sys.exit(f"{path}: only 8-bit RGB or RGBA without interlace is read")
    channels = 4 if colour_type == 6 else 3
    raw = np.frombuffer(zlib.decompress(b"".join(chunks)), dtype=np.uint8)
    raw = raw.reshape(height, 1 + width * channels)
    image = np.zeros((height, width * channels), dtype=np.int32)
    previous = np.zeros(width * channels, dtype=np.int32)
    for row in range(height):
        kind = raw[row, 0]
        line = raw[row, 1:].astype(np.int32)
        if kind == 0:
            current = line
        elif kind == 2:
            current = (line + previous) & 0xFF
        else:
            current = np.zeros_like(line)
            for index in range(len(line)):
                left = current[index - channels] if index >= channels else 0
                up = previous[index]
                corner = previous[index - channels] if index >= channels else 0
                if kind == 1:
                    guess = left
                elif kind == 3:
                    guess = (left + up) // 2
                else:
                    estimate = left + up - corner
                    distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                    guess = (left, up, corner)[distances.index(min(distances))]
                current[index] = (line[index] + guess) & 0xFF
        image[row] = current
        previous = current
    return image.reshape(height, width, channels)[:, :, :3].astype(np.uint8)


def quantise(image):
    pixels = image.reshape(-1, 3)
    colours, inverse, counts = np.unique(pixels, axis=0, return_inverse=True, return_counts=True)
    keep = np.argsort(-counts)[:COLOURS]
    palette = colours[keep].astype(np.int32)
    nearest = np.empty(len(colours), dtype=np.uint8)
    for start in range(0, len(colours), 4096):
        block = colours[start:start + 4096].astype(np.int32)
        distance = ((block[:, None, :] - palette[None, :, :]) ** 2).sum(axis=2)
        nearest[start:start + 4096] = distance.argmin(axis=1)
    return palette.astype(np.uint8), nearest[inverse.reshape(-1)].reshape(image.shape[:2])


def write_png(path, palette, indexes):
    height, width = indexes.shape

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    rows = np.hstack([np.zeros((height, 1), dtype=np.uint8), indexes]).tobytes()
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        out.write(chunk(b"PLTE", palette.tobytes()))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    source, target = sys.argv[1:3]
    palette, indexes = quantise(read_png(source))
    write_png(target, palette, indexes)
