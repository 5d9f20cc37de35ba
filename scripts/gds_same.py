#!/usr/bin/env python3
# GDS files equal apart from their dates

import argparse
import hashlib
import struct
import sys

# Records whose data is a date: BGNLIB and BGNSTR
DATE_RECORDS = (0x01, 0x05)
ENDLIB = 0x04


def say(text):
    print(f"gds_same: {text}", flush=True)


# SHA-256 of the stream with the date records' data zeroed
def digest(path):
    try:
        data = open(path, "rb").read()
    except OSError as error:
        raise SystemExit(f"gds_same: FAIL cannot read {path}: {error}")
    hasher = hashlib.sha256()
    offset = 0
    dates = 0
    while True:
        if offset + 4 > len(data):
            raise SystemExit(f"gds_same: FAIL {path} ends without ENDLIB at byte {offset}")
        length = struct.unpack(">H", data[offset:offset + 2])[0]
        if length < 4 or offset + length > len(data):
            raise SystemExit(f"gds_same: FAIL {path} has a broken record at byte {offset}")
        record = bytearray(data[offset:offset + length])
        if record[2] in DATE_RECORDS:
            record[4:] = bytes(length - 4)
            dates += 1
        hasher.update(record)
        offset += length
        if record[2] == ENDLIB:
            break
    return hasher.hexdigest(), dates


def main():
    parser = argparse.ArgumentParser(description="Compare GDS files apart from their dates")
    parser.add_argument("first")
    parser.add_argument("second")
    arguments = parser.parse_args()

    # Hash both streams
    first, first_dates = digest(arguments.first)
    second, second_dates = digest(arguments.second)
    say(f"{arguments.first}: {first} ({first_dates} date records)")
    say(f"{arguments.second}: {second} ({second_dates} date records)")

    # Judge
    if first != second:
        say("FAIL, the files differ beyond their dates")
        return 1
    say("PASS, the files are equal apart from their dates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
