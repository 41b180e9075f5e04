#!/usr/bin/env python3
# ============================================================================
# change.py  STATUS[5] and revision 03 on spare cells, metal only
# ============================================================================

import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "lib"))
import def_wiring as dw  # noqa: E402

# Layers that the change may draw on, as the LEF spells them
CHANGE_LAYERS = ("M1", "V1", "M2", "V2", "M3", "V3", "M4")
BUFFERS = re.compile(r"^(BUF|HB)")
HELD_SUFFIX = "__held"


# ----------------------------------------------------------------------------
# Netlist queries on the DEF
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, layout):
        self.layout = layout
        self.library = layout.library
        self.net_of = {}
        for net in layout.nets.values():
            for pin in net.pins:
                self.net_of[pin] = net.name

    def master(self, instance):
        return self.layout.components[instance][0]

    def pins(self, net):
        return self.layout.nets[net].pins

    def driver(self, net):
        for instance, pin in self.pins(net):
            if instance == "PIN":
                continue
            if self.library.is_output(self.master(instance), pin):
                return instance, pin
        return None

    def loads(self, net):
        return [(i, p) for i, p in self.pins(net)
                if i != "PIN" and not self.library.is_output(self.master(i), p)]

    def inputs(self, instance):
        master = self.master(instance)
        return {pin: self.net_of.get((instance, pin)) for pin in self.library.pins[master]
                if self.library.pin_directions[master].get(pin) == "INPUT"}

    def output_net(self, instance):
        master = self.master(instance)
        for pin in self.library.pins[master]:
            if self.library.is_output(master, pin) and (instance, pin) in self.net_of:
                return self.net_of[(instance, pin)]
        return None

    def register(self, rtl_name):
        pattern = re.compile(re.escape(rtl_name) + r"\$")
        found = [i for i in self.layout.components if pattern.match(i)]
        if len(found) != 1:
            raise LookupError(f"register {rtl_name}: {len(found)} matches")
        return found[0]

    def qn(self, rtl_name):
        return self.net_of[(self.register(rtl_name), "QN")]

    def inverted(self, net):
        """Net driven by an inverter of net."""
        for instance, pin in self.loads(net):
            if self.master(instance).startswith("INV") and pin == "A":
                return self.output_net(instance)
        raise LookupError(f"no inverter on {net}")

    def gate_of(self, kind, inputs):
        """Output net of the one gate of a kind whose inputs are exactly these nets."""
        wanted = sorted(inputs)
        found = set()
        for instance, _ in self.loads(inputs[0]):
            if self.master(instance).startswith(kind) and sorted(self.inputs(instance).values()) == wanted:
                found.add(self.output_net(instance))
        if len(found) != 1:
            raise LookupError(f"{kind} of {inputs}: {len(found)} gates")
        return found.pop()

    def buffer_tree(self, net):
        """Net and every net behind buffers on it."""
        tree = [net]
        for current in tree:
            for instance, pin in self.loads(current):
                if BUFFERS.match(self.master(instance)):
                    tree.append(self.output_net(instance))
        return tree

    def source_behind_buffers(self, net):
        while True:
            instance, _ = self.driver(net)
            if not BUFFERS.match(self.master(instance)):
                return instance, net
            net = self.inputs(instance)["A"]


# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------
def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1]) / 1000.0


def read_record(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


def find_nets(netlist, revision_netlist):
    """Nets of the base layout that the change joins, found from RTL names."""
    found = {}
    found["fabric_reset"] = netlist.qn("u_host_if/u_fabric_reset_sync.stage2")

    # The clear of STATUS[4] decodes the same write as that of STATUS[5]
    seen = netlist.register("u_host_if/u_fabric.reset_seen")
    next_state = netlist.net_of[(seen, "D")]
    gate, _ = netlist.driver(next_state)
    if not netlist.master(gate).startswith("OAI21"):
        raise LookupError(f"reset_seen next state from {netlist.master(gate)}")
    gate_inputs = netlist.inputs(gate)
    if gate_inputs["A1"] != netlist.qn("u_host_if/u_fabric.reset_seen"):
        raise LookupError("reset_seen holds through another pin")
    decode, _ = netlist.driver(gate_inputs["A2"])
    terms = set(netlist.inputs(decode).values())
    address = {
        "address_0": netlist.inverted(netlist.qn("u_host_if/u_fabric.data_addr[0]")),
        "address_1_low": netlist.qn("u_host_if/u_fabric.data_addr[1]"),
        "address_2_low": netlist.qn("u_host_if/u_fabric.data_addr[2]"),
    }
    if not set(address.values()) <= terms:
        raise LookupError("STATUS[4] clear does not decode index 1")
    terms -= set(address.values())
    write_data_4 = set(netlist.buffer_tree(netlist.net_of[("PIN", "ahb_hwdata[4]")]))
    data_terms = terms & write_data_4
    push_terms = terms - write_data_4
    if len(data_terms) != 1 or len(push_terms) != 1:
        raise LookupError(f"STATUS[4] clear terms not told apart: {terms}")
    found.update(address)
    found["push_register"] = push_terms.pop()

    found["write_data_5"] = netlist.buffer_tree(netlist.net_of[("PIN", "ahb_hwdata[5]")])
    found["select_status"] = netlist.gate_of("AND3", [
        netlist.qn("u_host_if/u_fabric.read_sel[0]"),
        netlist.qn("u_host_if/u_fabric.read_sel[2]"),
        netlist.inverted(netlist.qn("u_host_if/u_fabric.read_sel[1]")),
    ])

    # Read data of bit 5: the last gate of the fabric's read mux
    mux, _ = netlist.source_behind_buffers(netlist.net_of[("PIN", "ahb_hrdata[5]")])
    if not netlist.master(mux).startswith("AO221"):
        raise LookupError(f"read data bit 5 from {netlist.master(mux)}")
    found["read_mux"] = mux
    found["read_term"] = netlist.inputs(mux)["C"]

    text = Path(revision_netlist).read_text()
    module = re.search(r"^\s*module revision\b(.*?)^\s*endmodule", text, re.S | re.M)
    bits = dict(re.findall(r"\b(_\d+_)\s*\(\s*\.[HL]\(rev\[(\d+)\]\)", module.group(1)))
    tie_0 = [name for name, bit in bits.items() if bit == "0"]
    found["revision_tie"] = "u_host_if/u_fabric.u_revision/" + tie_0[0]
    return found


def nearest_pin(layout, pins, point):
    return min(pins, key=lambda p: distance(layout.pin_centre(*p), point))


def plan(netlist, record, found):
    """Connections of the change: for each taken spare pin the net it joins,
    and the new nets between spares."""
    layout = netlist.layout
    by_role = {}
    for row in record:
        name = row["instance"]
        if name not in layout.components:
            raise LookupError(f"record names {name}, which the layout lacks")
        if layout.components[name][0] != row["cell"]:
            raise LookupError(f"{name} is {layout.components[name][0]}, the record says {row['cell']}")
        by_role[name.split("_", 2)[2] if row["role"] != "revision" else "revision"] = name

    register = by_role["sdf0"]
    clear_decode = by_role["and4"]
    clear = by_role["and2"]
    hold = by_role["nor2a"]
    next_state = by_role["or2"]
    true_copy = by_role["inv0"]
    read = by_role["ao21"]
    tie_high = by_role["revision"]

    # Clock leaf of the host registers nearest the register
    flop_point = layout.pin_centre(register, "CLK")
    leaves = [n for n in layout.nets if n.startswith("clknet_leaf_") and n.endswith("_fabric_clk")]
    leaf = min(leaves, key=lambda n: min(distance(layout.pin_centre(*p), flop_point)
                                         for p in netlist.loads(n)))

    data_point = layout.pin_centre(clear, "B")
    data_net = min(found["write_data_5"], key=lambda n: min(
        [distance(layout.pin_centre(*p), data_point) for p in netlist.loads(n)] or [1e9]))

    joins = [
        # pin of a spare              existing net
        ((register, "CLK"),           leaf),
        ((clear_decode, "A"),         found["push_register"]),
        ((clear_decode, "B"),         found["address_0"]),
        ((clear_decode, "C"),         found["address_1_low"]),
        ((clear_decode, "D"),         found["address_2_low"]),
        ((clear, "B"),                data_net),
        ((next_state, "B"),           found["fabric_reset"]),
        ((read, "A1"),                found["select_status"]),
        ((read, "B"),                 found["read_term"]),
        ((tie_high, "H"),             found["revision_term"]),
    ]
    new_nets = {
        "fabric_seen_clear_decode": [(clear_decode, "Y"), (clear, "A")],
        "fabric_seen_clear":        [(clear, "Y"), (hold, "B")],
        "fabric_seen_n":            [(register, "QN"), (hold, "A"), (true_copy, "A")],
        "fabric_seen_hold":         [(hold, "Y"), (next_state, "A")],
        "fabric_seen_next":         [(next_state, "Y"), (register, "D")],
        "fabric_seen":              [(true_copy, "Y"), (read, "A2")],
        "status_read_5":            [(read, "Y"), (found["read_mux"], "C")],
    }
    # Pins that leave their base net: the taken inputs leave the island's tie,
    # the read mux's C leaves the old term, the old revision tie leaves bit 0
    leaves_net = [(found["read_mux"], "C"), (found["revision_tie"], "L")]
    return joins, new_nets, leaves_net, register


def apply(layout, netlist, record, joins, new_nets, leaves_net, prefix, avoid=()):
    """Edits the connections, prunes the wiring that served removed pins and
    returns the nets to route, each with its pins for the router."""
    removed = defaultdict(list)
    tied = {row["instance"]: set((row["tied_pins"] or "").split()) for row in record}
    taken = {row["instance"] for row in record}
    for (instance, pin), net in netlist.net_of.items():
        if instance in taken and pin not in tied.get(instance, set()):
            if net.startswith("spare_") and net.endswith("_lo"):
                removed[net].append((instance, pin))
    for pin in leaves_net:
        removed[netlist.net_of[pin]].append(pin)

    pruned = {}
    for net, pins in removed.items():
        pruned[net] = dw.prune(layout, layout.nets[net], pins)

    routes = {}
    for (instance, pin), net in joins:
        target = layout.nets[net]
        existing = [p for p in target.pins if p[0] != "PIN" and (net, p) not in avoid]
        if not existing:
            raise RuntimeError(f"{net}: every pin was refused as the source of a branch")
        source = dw_nearest(layout, existing, layout.pin_centre(instance, pin))
        target.pins.append((instance, pin))
        routes.setdefault(net, [source]).append((instance, pin))
    for name, pins in new_nets.items():
        full = prefix + name
        if full in layout.nets:
            raise RuntimeError(f"net {full} already stands in the layout")
        layout.nets[full] = dw.Net(full, list(pins), "+ USE SIGNAL", [], "")
        layout.order.append(full)
        routes[full] = list(pins)

    connected = {pin for net in layout.nets.values() for pin in net.pins}
    for instance in taken:
        master = layout.components[instance][0]
        for pin in library_pins(layout, master):
            if (instance, pin) not in connected:
                raise RuntimeError(f"{instance}/{pin} is left open")
    return routes, pruned, removed


def library_pins(layout, master):
    return [p for p in layout.library.pins[master] if p not in ("VDD", "VSS")]


def dw_nearest(layout, pins, point):
    return min(pins, key=lambda p: distance(layout.pin_centre(*p), point))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def lef_files(platform, slice_lef):
    lef = Path(platform) / "lef"
    return [lef / "asap7_tech_1x_201209.lef", lef / "asap7sc7p5t_28_L_1x_220121a.lef",
            lef / "asap7sc7p5t_28_SL_1x_220121a.lef", Path(slice_lef)]


def edit(args):
    library = dw.Library(lef_files(args.platform, args.slice_lef))
    layout = dw.Layout(args.start, library)
    netlist = Netlist(layout)
    record = read_record(args.record)
    found = find_nets(netlist, args.synth)
    found["revision_term"] = netlist.net_of[(found["revision_tie"], "L")]
    joins, new_nets, leaves_net, register = plan(netlist, record, found)
    avoid = read_avoid(args.avoid)
    routes, pruned, removed = apply(layout, netlist, record, joins, new_nets, leaves_net, args.prefix, avoid)
    layout.write(args.out_def)

    # Scratch copy: a base net that gains a branch stays whole, with its
    # wiring, under a name of its own and is held; a net of the base name
    # carries the branch alone, from the existing pin nearest the new one.
    for name, pins in routes.items():
        net = layout.nets[name]
        if not net.elements:
            net.pins = list(pins)
            continue
        held = dw.Net(name + HELD_SUFFIX, [p for p in net.pins if p not in pins], net.head_rest,
                      net.elements, net.tail, raw_pins=net.raw_pins)
        layout.nets[held.name] = held
        layout.order.append(held.name)
        layout.nets[name] = dw.Net(name, list(pins), net.head_rest, [], "", net.raw_name, net.raw_pins)
    layout.write(args.scratch_def)
    Path(args.route_list).write_text("\n".join(sorted(routes)) + "\n")
    with open(args.branches, "w") as out:
        for name, pins in sorted(routes.items()):
            instance, pin = pins[0]
            out.write(f"{name} {instance} {pin}\n")

    with open(args.report, "w") as out:
        out.write("# Base nets that the change found from RTL names\n")
        for key, value in found.items():
            if key != "write_data_5":
                out.write(f"found {key} {value}\n")
        out.write("# Joins: spare pin, base net, branch source, distance um\n")
        for (instance, pin), net in joins:
            source = routes[net][0]
            out.write(f"join {instance}/{pin} {net} {source[0]}/{source[1]} "
                      f"{distance(layout.pin_centre(instance, pin), layout.pin_centre(*source)):.2f}\n")
        out.write("# New nets\n")
        for name, pins in new_nets.items():
            out.write(f"new {args.prefix}{name} " + " ".join(f"{i}/{p}" for i, p in pins) + "\n")
        out.write("# Pins removed from base nets, and wiring elements taken off\n")
        for net, pins in removed.items():
            layers = sorted({l for e in pruned[net] for l in dw.element_layers(e, library)})
            out.write(f"removed {net} {' '.join(f'{i}/{p}' for i, p in pins)} "
                      f"elements {len(pruned[net])} layers {','.join(layers) or '-'}\n")
            outside = set(layers) - set(CHANGE_LAYERS)
            if outside:
                raise RuntimeError(f"{net}: pruned wiring on {sorted(outside)}")
    return 0


def read_avoid(path):
    """Branch sources refused after an earlier round, one 'net instance pin' a line."""
    avoid = set()
    if path and Path(path).exists():
        for line in Path(path).read_text().splitlines():
            if line.strip():
                net, instance, pin = line.split()
                avoid.add((net, (instance, pin)))
    return avoid


VIOLATION = re.compile(r"violation type: (.+)\n\s*srcs: (.*)\n\s*bbox = (.*)")
NO_ACCESS = re.compile(r"DRT-007[34]\] No access point for (\S+)/(\w+) ")

# Markers that the scratch split makes at a branch's source pin: the held
# copy's pin access touches the pin that the branch takes, and alone its
# via landing is below the minimum area. Both vanish once the branch and
# its copy are one net again.
SPLIT_MARKERS = ("Short", "Metal Spacing", "Min Area")


def classify(args):
    """Router markers of a scratch round that concern the change. Every
    other marker on a routed net, and a source pin that the router found no
    way into, refuses that branch's source for the next round. Exits 1
    while such markers remain, 2 when the round left no routed layout for
    another reason."""
    sources = {}
    for line in Path(args.branches).read_text().splitlines():
        words = line.split()
        sources[words[0]] = (words[1], words[2])
    refused = []
    log = Path(args.log).read_text()
    shut = set(NO_ACCESS.findall(log))
    for net, pin in sources.items():
        if pin in shut:
            refused.append((net, "no access to the source pin"))
    if not refused and not Path(args.routed_def).exists():
        sys.stderr.write(f"{args.routed_def}: the round wrote no layout\n")
        return 2
    text = Path(args.drc).read_text() if Path(args.drc).exists() else ""
    markers = VIOLATION.findall(text)
    for kind, nets_text, box in markers:
        nets = [n[4:] for n in nets_text.split() if n.startswith("net:")]
        bases = {n.removesuffix(HELD_SUFFIX) for n in nets}
        routed = [n for n in bases if n in sources]
        if not routed:
            continue
        if kind in SPLIT_MARKERS and len(bases) == 1 and any(n.endswith(HELD_SUFFIX) for n in nets):
            continue
        for net in routed:
            refused.append((net, f"{kind} {' '.join(nets)} {box}"))
    avoid = Path(args.avoid)
    lines = avoid.read_text().splitlines() if avoid.exists() else []
    for net, _ in refused:
        line = f"{net} {sources[net][0]} {sources[net][1]}"
        if line not in lines:
            lines.append(line)
    avoid.write_text("".join(line + "\n" for line in lines))
    with open(args.report, "a") as out:
        out.write(f"round markers {len(markers)} refused {len(refused)}\n")
        for net, why in refused:
            out.write(f"refused {net} {sources[net][0]}/{sources[net][1]} {why}\n")
    return 1 if refused else 0


def splice(args):
    library = dw.Library(lef_files(args.platform, args.slice_lef))
    layout = dw.Layout(args.change_def, library)
    routed = dw.Layout(args.routed_def, library)
    names = Path(args.route_list).read_text().split()
    lines = []
    for name in names:
        if name not in routed.nets or not routed.nets[name].elements:
            raise RuntimeError(f"{name} has no wiring in the routed scratch layout")
        layers = dw.splice(layout.nets[name], routed.nets[name], library, CHANGE_LAYERS)
        lines.append(f"spliced {name} elements {len(routed.nets[name].elements)} layers {','.join(sorted(layers))}")
    layout.write(args.out_def)
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Metal-only change of the top on its spare cells.")
    sub = parser.add_subparsers(dest="step", required=True)
    first = sub.add_parser("edit")
    first.add_argument("--start", required=True)
    first.add_argument("--synth", required=True, help="base synthesis netlist, for the revision bits")
    first.add_argument("--record", required=True)
    first.add_argument("--out-def", required=True)
    first.add_argument("--scratch-def", required=True)
    first.add_argument("--route-list", required=True)
    first.add_argument("--report", required=True)
    first.add_argument("--prefix", default="u_host_if/")
    first.add_argument("--branches", required=True, help="source pin of each branch, written")
    first.add_argument("--avoid", help="branch sources refused by earlier rounds")
    third = sub.add_parser("classify")
    third.add_argument("--drc", required=True)
    third.add_argument("--log", required=True)
    third.add_argument("--routed-def", required=True)
    third.add_argument("--branches", required=True)
    third.add_argument("--avoid", required=True)
    third.add_argument("--report", required=True)
    second = sub.add_parser("splice")
    second.add_argument("--change-def", required=True)
    second.add_argument("--routed-def", required=True)
    second.add_argument("--route-list", required=True)
    second.add_argument("--out-def", required=True)
    second.add_argument("--report", required=True)
    for step in (first, second):
        step.add_argument("--platform", default="build/platform/asap7")
        step.add_argument("--slice-lef", default="build/tfm_slice/views/tfm_slice.lef")
    args = parser.parse_args()
    return {"edit": edit, "splice": splice, "classify": classify}[args.step](args)


if __name__ == "__main__":
    sys.exit(main())
