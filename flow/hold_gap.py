#!/usr/bin/env python3
# ============================================================================
# hold_gap.py  Hold gap between level views and flat timing
# ============================================================================
"""Compare the files of hold_gap.tcl.

Gives the hold slack that flat timing loses against each level timed alone
(the slice with its port delays, the top with the slice's view), and the
earliest arrival that the top gives each slice input, counted from the
slice's reference register, by port group. The slice session counts its
inputs from their minimum input delay, so that arrival is given less it: a
group whose figure is under 0 has a minimum input delay that the top does
not give.
"""

import argparse
import re
import sys

PORT_GROUPS = [
    ("reset", re.compile(r"^core_rst_n$")),
    ("A-scan link and shot control", re.compile(r"^(ascan_|ctl_)")),
    ("corner-turn link", re.compile(r"^ct_in_")),
    ("configuration bus", re.compile(r"^cfg_")),
    ("scan inputs", re.compile(r"^scan_in")),
]


def read(path):
    slack, arrival, reference = {}, [], None
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "slack" and len(fields) == 3:
                slack[fields[1]] = float(fields[2])
            elif fields[0] == "arrival" and len(fields) == 5:
                arrival.append((fields[1], fields[2], fields[3], float(fields[4])))
            elif fields[0] == "reference" and len(fields) == 2:
                reference = fields[1]
            else:
                raise SystemExit(f"hold_gap: unparsed line in {path}: {line.rstrip()}")
    return slack, arrival, reference


def port_group(port):
    for name, pattern in PORT_GROUPS:
        if pattern.search(port):
            return name
    raise SystemExit(f"hold_gap: port {port} belongs to no group")


def gap_table(label, alone, flat, window):
    """Alone minus flat for each endpoint that both time under the window."""
    gaps = sorted(alone[name] - flat[name] for name in alone if name in flat and alone[name] < window)
    if not gaps:
        raise SystemExit(f"hold_gap: no endpoint of {label} is timed in both sessions")
    worse = [gap for gap in gaps if gap > 0]
    high = gaps[-1]
    percentile = gaps[int(0.99 * (len(gaps) - 1))]
    print(f"{label:<34} {len(gaps):>8} {len(worse):>8} {percentile:>9.2f} {high:>9.2f}")
    return high


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--window", type=float, default=30.0,
                        help="endpoints whose slack alone is under this many ps")
    args = parser.parse_args()

    slice_slack, slice_arrival, _ = read(args.slice)
    top_slack, _, _ = read(args.top)
    flat_slack, flat_arrival, _ = read(args.flat)

    # Worst flat slack of each slice endpoint over the copies
    copies = {}
    top_flat = {}
    for name, value in flat_slack.items():
        match = re.match(r"^(u_slice_\d+)/(.*)$", name)
        if match:
            local = match.group(2)
            copies[local] = min(value, copies.get(local, value))
        else:
            top_flat[name] = value
    # The top session also times the slice pins, which flat timing sees inside
    top_own = {name: value for name, value in top_slack.items() if not name.startswith("u_slice_")}

    print("Hold slack lost in flat timing at FF (alone minus flat, ps)")
    print(f"{'Endpoints':<34} {'Compared':>8} {'Worse':>8} {'99th pct':>9} {'Largest':>9}")
    port_loads = {load for _, _, load, _ in slice_arrival}
    slice_internal = {name: value for name, value in slice_slack.items()
                      if not any(name.startswith(load.rsplit("/", 1)[0] + "/") for load in port_loads)}
    gap_table("slice endpoints, ports excluded", slice_internal, copies, args.window)
    gap_table("top endpoints", top_own, top_flat, args.window)

    # Earliest arrival from the top at each slice input
    alone = {(port, load): value for _, port, load, value in slice_arrival}
    groups = {}
    for copy, port, load, value in flat_arrival:
        if (port, load) not in alone:
            raise SystemExit(f"hold_gap: {port} {load} is not in the slice session")
        credit = value - alone[(port, load)]
        group = port_group(port)
        best = groups.get(group)
        if best is None or credit < best[0]:
            groups[group] = (credit, copy, port)
    print()
    print("Earliest arrival from the top at the slice inputs, FF, after the slice's reference clock,")
    print("less the minimum input delay of the slice's constraints (ps)")
    print(f"{'Group':<32} {'Arrival':>8}  Where")
    for name, _ in PORT_GROUPS:
        if name not in groups:
            print(f"{name:<32} {'-':>8}  not reached")
            continue
        credit, copy, port = groups[name]
        print(f"{name:<32} {credit:>8.2f}  {copy}/{port}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
