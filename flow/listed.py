#!/usr/bin/env python3
# ============================================================================
# listed.py  Passes a failed project check only if it is pending
# ============================================================================

import argparse
import json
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


def report_misses(path, keys):
    """Failed checks of a sign-off report that have no pending row."""
    report = json.loads(path.read_text())
    name = report["name"]
    failed = [check for check, result in report["checks"].items() if result["status"] in ("fail", "error")]
    return name, failed, [check for check in failed if f"{name}:{check}" not in keys]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("key", nargs="?")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    parser.add_argument("--report", type=Path)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    if args.self_test:
        with tempfile.TemporaryDirectory() as folder:
            pending = Path(folder) / "pending"
            pending.write_text("# open items\nflat_timing  a listed miss\n")
            listed = "flat_timing" in pending_keys(pending)
            unlisted = "slvt_share" in pending_keys(pending)
            report = Path(folder) / "report.json"
            report.write_text(json.dumps({"name": "blk", "checks": {"sdc": {"status": "fail"},
                                                                     "lock": {"status": "pass"}}}))
            pending.write_text("blk:sdc  listed\n")
            covered = not report_misses(report, pending_keys(pending))[2]
            pending.write_text("blk:lock  listed for another check\n")
            uncovered = report_misses(report, pending_keys(pending))[2] == ["sdc"]
        if listed and not unlisted and covered and uncovered:
            print("self-test: PASS")
            return 0
        print("self-test: FAIL")
        return 1

    if args.report:
        if not args.report.exists() or not args.pending.exists():
            print(f"FAIL {args.report} or {args.pending} is missing")
            return 1
        name, failed, misses = report_misses(args.report, pending_keys(args.pending))
        if not failed:
            print(f"FAIL {args.report} shows no failed check, so the run failed for another reason")
            return 1
        for check in failed:
            print(f"{'FAIL' if check in misses else 'OPEN'} {name}:{check}")
        return 1 if misses else 0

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
