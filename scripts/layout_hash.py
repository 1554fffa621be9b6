#!/usr/bin/env python3
import argparse
import hashlib
import struct
import sys

DATED_RECORDS = {0x0102, 0x0502}  # BGNLIB, BGNSTR


def def_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# The GDS carries the time at which it was written in its library and structure headers, so those
# dates are zeroed before hashing. Everything else is hashed as written.
def gds_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: record of {length} bytes at byte {position} runs past the file")
        record = data[position:position + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        position += length
        if kind == 0x0400:  # ENDLIB; the rest is padding
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    return digest.hexdigest()


def layout_hash(path):
    return gds_hash(path) if path.endswith(".gds") else def_hash(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+", help="LABEL=PATH")
    parser.add_argument("--check", help="recorded list: one 'HASH LABEL' a line")
    arguments = parser.parse_args()

    recorded = {}
    if arguments.check:
        for number, line in enumerate(open(arguments.check), 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 2 or len(words[0]) != 64:
                sys.exit(f"{arguments.check}:{number}: not 'HASH LABEL': {line.strip()}")
            recorded[words[1]] = words[0]

    failures = 0
    for item in arguments.files:
        label, _, path = item.partition("=")
        if not path:
            sys.exit(f"'{item}' is not LABEL=PATH")
        try:
            value = layout_hash(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {label}: {error}")
            failures += 1
            continue
        if not arguments.check:
            print(f"{value} {label}")
        elif label not in recorded:
            print(f"FAIL {label}: no recorded hash in {arguments.check}")
            failures += 1
        elif recorded[label] != value:
            print(f"FAIL {label}: {path} hashes to {value}, the recorded base is {recorded[label]}")
            failures += 1
        else:
            print(f"base {label} matches: {value}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
