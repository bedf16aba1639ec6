#!/usr/bin/env python3
import argparse
import mmap
import os
import struct
import sys

# RECORD TYPES
NAMES = [
    "HEADER", "BGNLIB", "LIBNAME", "UNITS", "ENDLIB", "BGNSTR", "STRNAME", "ENDSTR", "BOUNDARY", "PATH",
    "SREF", "AREF", "TEXT", "LAYER", "DATATYPE", "WIDTH", "XY", "ENDEL", "SNAME", "COLROW", "TEXTNODE",
    "NODE", "TEXTTYPE", "PRESENTATION", "SPACING", "STRING", "STRANS", "MAG", "ANGLE", "UINTEGER",
    "USTRING", "REFLIBS", "FONTS", "PATHTYPE", "GENERATIONS", "ATTRTABLE", "STYPTABLE", "STRTYPE",
    "ELFLAGS", "ELKEY", "LINKTYPE", "LINKKEYS", "NODETYPE", "PROPATTR", "PROPVALUE", "BOX", "BOXTYPE",
    "PLEX", "BGNEXTN", "ENDEXTN", "TAPENUM", "TAPECODE", "STRCLASS", "RESERVED", "FORMAT", "MASK",
    "ENDMASKS", "LIBDIRSIZE", "SRFNAME", "LIBSECUR",
]
HEADER, BGNLIB, ENDLIB, BGNSTR = 0x00, 0x01, 0x04, 0x05
DATED = (BGNLIB, BGNSTR)


class Unreadable(Exception):
    pass


def name_of(record_type):
    return NAMES[record_type] if record_type < len(NAMES) else f"type 0x{record_type:02x}"


def fail(message):
    print(f"FAIL gds_compare {message}")
    sys.exit(1)


# STREAM READER
# Yields (offset, record type, data type, length) for every record up to ENDLIB. Only zero bytes may follow
# ENDLIB, because writers pad the stream to a whole block.
def records(path, data):
    size = len(data)
    offset = 0
    unpack = struct.Struct(">HBB").unpack_from
    first = True
    while True:
        if offset + 4 > size:
            raise Unreadable(f"{path}: ends at byte {size:,} without ENDLIB")
        length, record_type, data_type = unpack(data, offset)
        if length < 4 or length % 2:
            raise Unreadable(f"{path}: record length {length} at byte {offset:,}")
        if offset + length > size:
            raise Unreadable(f"{path}: {name_of(record_type)} record at byte {offset:,} runs past the end "
                             f"({length} bytes, {size - offset} left)")
        if first and record_type != HEADER:
            raise Unreadable(f"{path}: starts with {name_of(record_type)}, not HEADER")
        first = False
        yield offset, record_type, data_type, length
        offset += length
        if record_type == ENDLIB:
            break
    tail = data[offset:]
    if tail.count(0) != len(tail):
        raise Unreadable(f"{path}: {len(tail)} bytes after ENDLIB that are not padding")


def describe(data, offset, record_type, data_type, length):
    body = data[offset + 4:offset + length]
    if data_type == 2:
        values = struct.unpack(f">{len(body) // 2}h", body)
    elif data_type == 3:
        values = struct.unpack(f">{len(body) // 4}i", body)
    elif data_type == 6:
        values = [body.rstrip(b"\0").decode("ascii", "replace")]
    else:
        values = [body.hex()] if body else []
    text = " ".join(str(value) for value in values[:12])
    if len(values) > 12:
        text += f" ... ({len(values)} values)"
    return f"{name_of(record_type)} at byte {offset:,}: {text}"


def open_stream(path):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    try:
        with open(path, "rb") as stream:
            if os.path.getsize(path) == 0:
                fail(f"{path}: empty file")
            return mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ)
    except OSError as error:
        fail(f"{path}: {error.strerror}")


class Parser(argparse.ArgumentParser):
    def error(self, message):
        fail(message)


def main():
    parser = Parser(description="Compares two GDSII streams record by record.")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--show", type=int, default=5, help="differing records printed")
    args = parser.parse_args()

    data = [open_stream(args.first), open_stream(args.second)]
    streams = [records(args.first, data[0]), records(args.second, data[1])]
    counts = [0, 0]
    dated = {BGNLIB: 0, BGNSTR: 0}
    other = 0
    shown = []

    # LOCKSTEP WALK
    try:
        while True:
            pair = [next(stream, None) for stream in streams]
            for side in (0, 1):
                if pair[side] is not None:
                    counts[side] += 1
            if pair[0] is None and pair[1] is None:
                break
            if pair[0] is None or pair[1] is None:
                other += 1
                continue
            (offset_a, type_a, data_type_a, length_a), (offset_b, type_b, data_type_b, length_b) = pair
            if length_a == length_b and data[0][offset_a:offset_a + length_a] == data[1][offset_b:offset_b + length_b]:
                continue
            if type_a == type_b and type_a in DATED:
                dated[type_a] += 1
                continue
            other += 1
            if len(shown) < args.show:
                shown.append((counts[0], describe(data[0], *pair[0]), describe(data[1], *pair[1])))
    except Unreadable as error:
        fail(str(error))

    # VERDICT
    print(f"records: {counts[0]:,} in {args.first}, {counts[1]:,} in {args.second}")
    print(f"differing records: BGNLIB {dated[BGNLIB]:,}, BGNSTR {dated[BGNSTR]:,}, other {other:,}")
    for index, first, second in shown:
        print(f"record {index:,}")
        print(f"  {first}")
        print(f"  {second}")
    if counts[0] != counts[1]:
        fail(f"record counts differ: {counts[0]:,} and {counts[1]:,}")
    if other:
        fail(f"{other:,} {'record differs' if other == 1 else 'records differ'} beyond the BGNLIB and BGNSTR dates")
    print(f"PASS gds_compare {counts[0]:,} records, only BGNLIB and BGNSTR differ "
          f"({dated[BGNLIB]:,} and {dated[BGNSTR]:,})")


if __name__ == "__main__":
    main()
