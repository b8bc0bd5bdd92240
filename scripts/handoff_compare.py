#!/usr/bin/env python3
"""Hand-off files against the checksums of an earlier release"""

import argparse
import hashlib
import os
import struct
import sys

# GDSII records whose data begin with the stream's modification and access dates
DATED_RECORDS = {0x01, 0x05}
DATE_BYTES = 24


def gds_digest(path):
    """SHA-256 of a GDSII stream with the dates of its library and structures zeroed."""
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        data = file.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: the stream ends inside a record header at byte {position}")
        length, record = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            if length == 0 and not data[position:].strip(b"\0"):
                break
            raise ValueError(f"{path}: a record of {length} bytes at byte {position} does not fit")
        chunk = data[position:position + length]
        if record in DATED_RECORDS and length >= 4 + DATE_BYTES:
            chunk = chunk[:4] + bytes(DATE_BYTES) + chunk[4 + DATE_BYTES:]
        digest.update(chunk)
        position += length
    return digest.hexdigest()


def spef_digest(path):
    """SHA-256 of a SPEF without its *DATE header line, which the extraction writes on each run."""
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for line in file:
            if not line.startswith(b"*DATE"):
                digest.update(line)
    return digest.hexdigest()


# Digest of each kind of 'content' line, by the date that it leaves out
CONTENT_DIGESTS = {"gds-content": gds_digest, "spef-content": spef_digest}


def content_kind(path):
    return "spef-content" if path.endswith(".spef") else "gds-content"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--digest", help="print the date-free digest of this GDS or SPEF and stop")
    parser.add_argument("handoff", nargs="?", help="hand-off folder")
    parser.add_argument("reference", nargs="?", help="the earlier release's checksums, with 'gds-content' and 'spef-content' lines")
    parser.add_argument("--skip", nargs="*", default=["COMMIT.txt", "SHA256SUMS"], help="files that name the commit")
    args = parser.parse_args()
    if args.digest:
        kind = content_kind(args.digest)
        print(f"{CONTENT_DIGESTS[kind](args.digest)}  {kind} {os.path.basename(args.digest)}")
        return 0
    if not args.handoff or not args.reference:
        parser.error("give the hand-off folder and the reference checksums")

    # Read the reference
    expected = {}
    content = {}
    for number, line in enumerate(open(args.reference), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) == 2:
            expected[words[1]] = words[0]
        elif len(words) == 3 and words[1] in CONTENT_DIGESTS:
            content[words[2]] = (words[1], words[0])
        else:
            print(f"MISS {args.reference}:{number} can't be read: {line.strip()}")
            return 1

    # Compare each file, and each GDS by its content too
    same = differ = 0
    present = set(os.listdir(args.handoff))
    for name in sorted(set(expected) | present):
        if name in args.skip:
            continue
        if name not in present or name not in expected:
            print(f"MISS {name} is {'missing from the hand-off' if name not in present else 'not in the reference'}")
            differ += 1
            continue
        path = os.path.join(args.handoff, name)
        if sha256(path) == expected[name]:
            print(f"handoff_compare: {name} equal")
            same += 1
        elif name in content and CONTENT_DIGESTS[content[name][0]](path) == content[name][1]:
            print(f"handoff_compare: {name} equal but for the {'stream' if content[name][0] == 'gds-content' else 'header'}'s dates")
            same += 1
        else:
            print(f"MISS {name} differs")
            differ += 1
    print(f"FIGURE handoff_files_equal {same}")
    print(f"FIGURE handoff_files_different {differ}")
    print(f"handoff_compare: {'PASS' if not differ and same else 'FAIL'}")
    return 1 if differ or not same else 0


if __name__ == "__main__":
    sys.exit(main())
