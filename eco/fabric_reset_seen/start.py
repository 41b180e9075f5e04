#!/usr/bin/env python3
# ============================================================================
# start.py  Start layout against release 1.3's hand-off checksums
# ============================================================================

import argparse
import hashlib
import struct
import sys
from pathlib import Path

# Release 1.3 hand-off of the top: SHA-256 of each file, and of the GDS also
# without the dates that every stream carries in its library and cell
# headers, since a rebuild writes the same shapes on another day.
BGNLIB = 0x01
BGNSTR = 0x05


def file_digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def gds_digest_without_dates(path):
    data = Path(path).read_bytes()
    digest = hashlib.sha256()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: stream ends inside a record header")
        length, record = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record of length {length} at {offset}")
        chunk = data[offset:offset + length]
        if record in (BGNLIB, BGNSTR):
            chunk = chunk[:4] + bytes(length - 4)
        digest.update(chunk)
        offset += length
    return digest.hexdigest()


def read_release(path):
    release = {}
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            digest, name = line.split()
            release[name] = digest
    return release


def main():
    parser = argparse.ArgumentParser(description="Compare the start layout with release 1.3's hand-off.")
    parser.add_argument("--release", required=True, help="release checksum list")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    release = read_release(args.release)
    rows = [
        ("tfm_top.def", file_digest(args.def_file)),
        ("tfm_top.v", file_digest(args.netlist)),
        ("tfm_top.spef", file_digest(args.spef)),
        ("tfm_top.gds", file_digest(args.gds)),
        ("tfm_top.gds:content", gds_digest_without_dates(args.gds)),
    ]
    faults = 0
    lines = [f"{'view':<22} {'release 1.3':<64}  {'start':<64}  result"]
    for name, digest in rows:
        if name not in release:
            raise SystemExit(f"{args.release} has no entry for {name}")
        if digest == release[name]:
            result = "equal"
        elif name == "tfm_top.gds":
            result = "differs in dates only" if rows[-1][1] == release["tfm_top.gds:content"] else "differs"
        else:
            result = "differs"
        if result == "differs":
            faults += 1
        lines.append(f"{name:<22} {release[name]:<64}  {digest:<64}  {result}")
    lines.append("start PASS" if not faults else f"start FAIL ({faults} views differ)")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
