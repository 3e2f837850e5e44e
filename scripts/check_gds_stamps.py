#!/usr/bin/env python3
import argparse
import json
import os
import struct
import sys
import tempfile

HEADER, BGNLIB, LIBNAME, BGNSTR, STRNAME, ENDSTR, ENDLIB = 0x0002, 0x0102, 0x0206, 0x0502, 0x0606, 0x0700, 0x0400
STAMPED = {BGNLIB: "BGNLIB", BGNSTR: "BGNSTR"}


def records(data):
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"record header cut off at byte {position}")
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4 or position + length > len(data):
            raise ValueError(f"record of length {length} at byte {position} runs past the file")
        yield kind, data[position + 4:position + length]
        position += length
        if kind == ENDLIB:
            return
    raise ValueError("no ENDLIB record")


# A GDS written twice from the same layout is equal byte for byte only if its library and structure dates
# are fixed, so every BGNLIB and BGNSTR must carry zeros.
def check(path):
    with open(path, "rb") as stream:
        data = stream.read()
    counts = {name: 0 for name in STAMPED.values()}
    stamped = []
    for kind, body in records(data):
        if kind in STAMPED:
            counts[STAMPED[kind]] += 1
            if len(body) != 24:
                raise ValueError(f"{STAMPED[kind]} with {len(body)} bytes of dates")
            if any(body):
                stamped.append((STAMPED[kind], struct.unpack(">12h", body)))
    if counts["BGNLIB"] != 1 or counts["BGNSTR"] == 0:
        raise ValueError(f"{counts['BGNLIB']} BGNLIB and {counts['BGNSTR']} BGNSTR records")
    return counts, stamped


def report(path):
    try:
        counts, stamped = check(path)
    except (OSError, ValueError) as error:
        print(f"GDS stamps {path}: unreadable, {error}")
        return 1
    print(f"GDS stamps {path}: {counts['BGNLIB']} library and {counts['BGNSTR']} structure date records, "
          f"{len(stamped)} not zero")
    for name, date in stamped[:5]:
        print(f"  {name} dated {date}")
    return 1 if stamped else 0


# SELF-TEST
def record(kind, body=b""):
    return struct.pack(">HH", 4 + len(body), kind) + body


def library(case):
    dates = case["dates"]
    data = record(HEADER, struct.pack(">h", 600))
    data += record(BGNLIB, struct.pack(">12h", *dates[0])) + record(LIBNAME, b"LIB\0")
    for index, date in enumerate(dates[1:]):
        data += record(BGNSTR, struct.pack(">12h", *date)) + record(STRNAME, f"CELL{index}".encode())
        data += record(ENDSTR)
    data += record(ENDLIB)
    return data[:case["cut"]] if "cut" in case else data


def selftest(folder):
    with open(os.path.join(folder, "cases.json")) as stream:
        cases = json.load(stream)
    failed = 0
    with tempfile.TemporaryDirectory() as scratch:
        for case in cases:
            path = os.path.join(scratch, case["name"] + ".gds")
            with open(path, "wb") as stream:
                stream.write(library(case))
            result = "pass" if report(path) == 0 else "fail"
            if result != case["expect"]:
                print(f"selftest {case['name']}: expected {case['expect']}, got {result}")
                failed += 1
    print(f"{len(cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="?")
    parser.add_argument("--selftest")
    args = parser.parse_args()
    if args.selftest:
        return selftest(args.selftest)
    if not args.gds:
        parser.error("a GDS file or --selftest is needed")
    return report(args.gds)


if __name__ == "__main__":
    sys.exit(main())
