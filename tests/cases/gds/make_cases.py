#!/usr/bin/env python3
import os
import struct
import sys


def record(record_type, data_type, body=b""):
    return struct.pack(">HBB", 4 + len(body), record_type, data_type) + body


def shorts(*values):
    return struct.pack(f">{len(values)}h", *values)


def longs(*values):
    return struct.pack(f">{len(values)}i", *values)


def text(value):
    body = value.encode("ascii")
    return body + b"\0" * (len(body) % 2)


# Eight-byte GDSII real: sign, excess-64 exponent in base 16, 56-bit mantissa.
def real8(value):
    exponent = 64
    while value >= 1.0:
        value /= 16.0
        exponent += 1
    while value and value < 1.0 / 16.0:
        value *= 16.0
        exponent -= 1
    return bytes([exponent]) + round(value * (1 << 56)).to_bytes(7, "big")


def boundary(layer, points):
    xy = [coordinate for point in points + points[:1] for coordinate in point]
    return (record(0x08, 0x00) + record(0x0D, 0x02, shorts(layer)) + record(0x0E, 0x02, shorts(0))
            + record(0x10, 0x03, longs(*xy)) + record(0x11, 0x00))


# One cell of rectangles, stamped with the given date (year, month, day, hour, minute, second) as both
# modification and access time.
def library(date, rectangles):
    stamp = shorts(*(date + date))
    cell = record(0x05, 0x02, stamp) + record(0x06, 0x06, text("probe"))
    for layer, (x0, y0, x1, y1) in rectangles:
        cell += boundary(layer, [(x0, y0), (x1, y0), (x1, y1), (x0, y1)])
    cell += record(0x07, 0x00)
    stream = (record(0x00, 0x02, shorts(600)) + record(0x01, 0x02, stamp) + record(0x02, 0x06, text("cases"))
              + record(0x03, 0x05, real8(0.001) + real8(1e-9)) + cell + record(0x04, 0x00))
    return stream + b"\0" * (-len(stream) % 2048)


RECTANGLES = [(1, (0, 0, 540, 270)), (2, (90, 0, 162, 270))]
EARLY = (2024, 12, 24, 23, 12, 5)
LATE = (2024, 12, 25, 5, 6, 41)


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else os.path.dirname(os.path.abspath(__file__))
    reference = library(EARLY, RECTANGLES)
    cases = {
        "reference.gds": reference,
        "redated.gds": library(LATE, RECTANGLES),
        "moved.gds": library(LATE, [RECTANGLES[0], (2, (90, 0, 163, 270))]),
        "extra.gds": library(EARLY, RECTANGLES + [(3, (0, 0, 18, 18))]),
        "truncated.gds": reference[:reference.index(struct.pack(">i", 540)) + 2],
    }

    # One record length made odd, inside the library name.
    odd = bytearray(reference)
    name = odd.index(text("cases")) - 4
    odd[name:name + 2] = struct.pack(">H", struct.unpack_from(">H", odd, name)[0] - 1)
    cases["odd_length.gds"] = bytes(odd)

    for file_name, stream in cases.items():
        with open(os.path.join(folder, file_name), "wb") as output:
            output.write(stream)


if __name__ == "__main__":
    main()
