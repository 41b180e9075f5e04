#!/usr/bin/env python3
# ============================================================================
# listed.py  Passes a failed project check only if it is pending
# ============================================================================

import argparse
import sys
import tempfile
from pathlib import Path


def pending_keys(path):
    keys = set()
    for line in path.read_text().splitlines():
        text = line.strip()
        if text and not text.startswith("#"):
            keys.add(text.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("key", nargs="?")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    if args.self_test:
        with tempfile.TemporaryDirectory() as folder:
            pending = Path(folder) / "pending"
            pending.write_text("# open items\nflat_timing  a listed miss\n")
            listed = "flat_timing" in pending_keys(pending)
            unlisted = "slvt_share" in pending_keys(pending)
        if listed and not unlisted:
            print("self-test: PASS")
            return 0
        print("self-test: FAIL")
        return 1

    if not args.key or not args.pending.exists():
        print(f"FAIL no key given or {args.pending} is missing")
        return 1
    if args.key in pending_keys(args.pending):
        print(f"OPEN {args.key} failed and is listed in {args.pending}")
        return 0
    print(f"FAIL {args.key} failed and is not listed in {args.pending}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
