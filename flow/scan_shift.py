#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  Inputs of the scan shift simulation
# ============================================================================

import argparse
import gzip
import re
import sys
from pathlib import Path

MAX_LENGTH = 1000

# The flavours of the technology set-up; a cell of any other flavour in a
# netlist fails to elaborate.
FLAVOURS   = ("LVT", "SLVT")
FAMILIES   = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")


# ----------------------------------------------------------------------------
# Cell models from Liberty
# ----------------------------------------------------------------------------
GROUP     = re.compile(r"^(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r'^(\w+)\s*:\s*"?([^";]*)"?\s*;')


def liberty_groups(lines):
    """Yield (path, attributes) for every group, path as [(kind, name), ...].
    The timing tables are skipped line by line, which is many times faster
    than a full parse."""
    stack = []
    for line in lines:
        line = line.strip()
        group = GROUP.match(line)
        if group:
            stack.append((group.group(1), group.group(2).strip().strip('"'), {}))
            if line.endswith("}"):
                kind, name, attributes = stack.pop()
                yield [(k, n) for k, n, _ in stack] + [(kind, name)], attributes
            continue
        attribute = ATTRIBUTE.match(line)
        if attribute and stack:
            stack[-1][2][attribute.group(1)] = attribute.group(2).strip()
            continue
        for _ in range(line.count("}") - line.count("{")):
            if stack:
                kind, name, attributes = stack.pop()
                yield [(k, n) for k, n, _ in stack] + [(kind, name)], attributes


def expression(function: str) -> str:
    text = function.replace("\\", " ").strip()
    if "'" in text or re.search(r"[\w)]\s+[\w(!]", text):
        raise ValueError(f"unsupported Liberty function: {function}")
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def read_cells(lib_file: Path) -> dict:
    opener = gzip.open if lib_file.suffix == ".gz" else open
    cells = {}
    with opener(lib_file, "rt") as stream:
        groups = list(liberty_groups(stream))
    for path, attributes in groups:
        if len(path) < 2 or path[1][0] != "cell":
            continue
        cell = cells.setdefault(path[1][1], {"pins": {}, "ff": None, "other": False})
        if len(path) == 3 and path[2][0] == "pin":
            cell["pins"][path[2][1]] = attributes
        elif len(path) == 3 and path[2][0] == "ff":
            cell["ff"] = (path[2][1], attributes)
        elif len(path) == 3 and path[2][0] in ("latch", "statetable"):
            cell["other"] = True
    return cells


def cell_model(name: str, cell: dict) -> str:
    pins = cell["pins"]
    ports = ", ".join(pins)
    lines = [f"module {name} ({ports});"]
    for pin, attributes in pins.items():
        lines.append(f"  {attributes.get('direction', 'input')} {pin};")
    if cell["ff"]:
        state, complement = [word.strip() for word in cell["ff"][0].split(",")]
        attributes = cell["ff"][1]
        clock = attributes["clocked_on"].strip()
        edge = "negedge" if clock.startswith("!") else "posedge"
        lines.append(f"  reg {state};")
        lines.append(f"  wire {complement} = ~{state};")
        lines.append(f"  always @({edge} {clock.lstrip('!').strip()}) {state} <= {expression(attributes['next_state'])};")
    for pin, attributes in pins.items():
        if attributes.get("direction") == "output" and "function" in attributes:
            lines.append(f"  assign {pin} = {expression(attributes['function'])};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_models(platform: Path, target: Path):
    """Combinational cells and plain flops. Cells with latches, state tables,
    or asynchronous set and clear are left out: no netlist of the design uses
    them, and a netlist that did would then fail to elaborate."""
    models = {}
    for flavour in FLAVOURS:
        for family in FAMILIES:
            for lib_file in sorted(platform.glob(f"lib/NLDM/asap7sc7p5t_{family}_{flavour}_TT_nldm_*.lib*")):
                for name, cell in read_cells(lib_file).items():
                    if name in models or cell["other"]:
                        continue
                    if cell["ff"] and ({"clear", "preset"} & set(cell["ff"][1])):
                        continue
                    models[name] = cell_model(name, cell)
    if not models:
        raise SystemExit(f"scan shift: no Liberty cells found under {platform}")
    target.write_text("".join(models[name] for name in sorted(models)))
    return len(models)


# ----------------------------------------------------------------------------
# Chain reports
# ----------------------------------------------------------------------------
def read_chains(report: Path) -> dict:
    """Chain index -> (domain, length or None for a block chain, first, last)."""
    chains = {}
    for line in report.read_text().splitlines()[1:]:
        words = line.split()
        if not words:
            continue
        match = re.fullmatch(r"scan_in\[(\d+)\]", words[0])
        if not match or len(words) != 5:
            raise SystemExit(f"scan shift: {report}: cannot read '{line}'")
        length = None if words[2] == "-" else int(words[2])
        chains[int(match.group(1))] = (words[1], length, words[3], words[4])
    if not chains or sorted(chains) != list(range(len(chains))):
        raise SystemExit(f"scan shift: {report}: chains are not numbered 0 to {len(chains) - 1}")
    return chains


def chain_lengths(chains: dict, block_chains: dict) -> list:
    lengths = []
    for index in sorted(chains):
        domain, length, first, _ = chains[index]
        if length is None:
            match = re.fullmatch(r".+/scan_in\[(\d+)\]", first)
            if not block_chains or not match or int(match.group(1)) not in block_chains:
                raise SystemExit(f"scan shift: chain {index} runs through {first}, whose length is unknown")
            length = block_chains[int(match.group(1))][1]
        if not 0 < length <= MAX_LENGTH:
            raise SystemExit(f"scan shift: chain {index} holds {length} flops")
        lengths.append(length)
    return lengths


# ----------------------------------------------------------------------------
# Damaged chain
# ----------------------------------------------------------------------------
# Instances of a flat netlist as written by the router: name -> (cell,
# {pin: (start, end, net)}), with the text offsets of each connection.
INSTANCE   = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^(),{}]*?)\s*\)")

# Spare cells stand on no chain: every input is on a tie and every output is
# open, so they are passed over by name.
SPARE      = re.compile(r"^spare_")
SPARE_CELL = re.compile(r"^\s*(\w+)\s+\\?(spare_\S+)\s*\(", re.M)


def plain(name: str) -> str:
    return name.strip().lstrip("\\").replace("\\", "")


def read_instances(text: str) -> dict:
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin in CONNECTION.finditer(body):
            start = match.start(3) + pin.start(2)
            pins[pin.group(1)] = (start, start + len(pin.group(2)), plain(pin.group(2)))
        instances[plain(name)] = (cell, pins)
    return instances


def chain_flops(instances: dict, first: str) -> list:
    readers = {}
    for name, (cell, pins) in instances.items():
        if SPARE.match(name):
            continue
        for pin in ("SI", "A"):
            if pin in pins:
                readers.setdefault(pins[pin][2], []).append((name, pin, cell))

    def next_flop(net, depth=0):
        for name, pin, _ in readers.get(net, []):
            if pin == "SI":
                return name
        for name, pin, cell in readers.get(net, []):
            if pin == "A" and depth < 8 and re.match(r"(BUF|HB)", cell) and "Y" in instances[name][1]:
                found = next_flop(instances[name][1]["Y"][2], depth + 1)
                if found:
                    return found
        return None

    flops = [plain(first)]
    while len(flops) <= MAX_LENGTH:
        flop = next_flop(instances[flops[-1]][1]["QN"][2])
        if not flop:
            break
        flops.append(flop)
    return flops


def spare_cells(netlist: Path) -> tuple:
    cells = [cell for cell, _ in SPARE_CELL.findall(netlist.read_text())]
    return len(cells), sum(1 for cell in cells if re.match(r"(DFF|SDF|DHL|DLL)", cell))


def damage_chain(netlist: Path, first: str, fault: str, target: Path) -> str:
    """Writes a copy of the netlist with one fault in the middle of a chain:
    'cut' ties that flop's scan input to 0, 'skip' lets the next flop take
    the same scan input, so that the chain is one flop short."""
    text = netlist.read_text()
    instances = read_instances(text)
    if plain(first) not in instances:
        raise SystemExit(f"scan shift: {first} is not in {netlist}")
    flops = chain_flops(instances, first)
    if len(flops) < 3:
        raise SystemExit(f"scan shift: the chain from {first} holds {len(flops)} flops")
    victim = flops[len(flops) // 2]
    start, end, _ = instances[victim][1]["SI"]
    if fault == "cut":
        target.write_text(text[:start] + "1'b0" + text[end:])
    else:
        next_start, next_end, _ = instances[flops[len(flops) // 2 + 1]][1]["SI"]
        target.write_text(text[:next_start] + text[start:end] + text[next_end:])
    return victim


# ----------------------------------------------------------------------------
# Simulation inputs
# ----------------------------------------------------------------------------
def main() -> int:
    parser = argparse.ArgumentParser(description="Write the cell models, chain lengths and file list of a scan "
                                                 "shift simulation.")
    parser.add_argument("--platform", type=Path, required=True, help="platform copy with lib/NLDM")
    parser.add_argument("--out", type=Path, required=True, help="folder for the generated files")
    parser.add_argument("--netlist", type=Path, required=True, help="stitched netlist of the level")
    parser.add_argument("--chains", type=Path, required=True, help="scan_chains.rpt of the level")
    parser.add_argument("--block-netlist", type=Path, help="stitched netlist of the hardened slice")
    parser.add_argument("--block-chains", type=Path, help="scan_chains.rpt of the hardened slice")
    parser.add_argument("--top", action="store_true", help="the level is tfm_top")
    parser.add_argument("--fault", choices=("cut", "skip"), help="damage one chain: cut it, or skip one flop")
    parser.add_argument("--chain", type=int, default=0, help="chain to damage")
    options = parser.parse_args()

    options.out.mkdir(parents=True, exist_ok=True)
    models = options.out / "cells.v"
    count = write_models(options.platform, models)

    chains = read_chains(options.chains)
    block_chains = read_chains(options.block_chains) if options.block_chains else {}
    lengths = chain_lengths(chains, block_chains)
    lengths_file = options.out / "lengths.hex"
    lengths_file.write_text("".join(f"{length:x}\n" for length in lengths))

    netlist = options.netlist
    if options.fault:
        if options.chain not in chains or chains[options.chain][1] is None:
            raise SystemExit(f"scan shift: chain {options.chain} is not a chain of this level")
        netlist = options.out / f"{options.fault}.v"
        victim = damage_chain(options.netlist, chains[options.chain][2], options.fault, netlist)
        print(f"scan shift: chain {options.chain} damaged ({options.fault}) at {victim}")

    files = [f"+define+SCAN_CHAINS={len(lengths)}"]
    if options.top:
        files.append("+define+SCAN_TOP")
    files += [f"+scan_lengths={lengths_file}", str(models), "tb/models/icg_cell.sv",
              "-y rtl/macros", "+libext+.sv"]
    if options.block_netlist:
        files.append(str(options.block_netlist))
    files += [str(netlist), "tb/scan_tb.sv"]
    (options.out / "scan.f").write_text("\n".join(files) + "\n")
    print(f"scan shift: {count} cell models, {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops")
    for level_netlist in filter(None, (options.netlist, options.block_netlist)):
        spares, spare_flops = spare_cells(level_netlist)
        print(f"scan shift: {level_netlist}: {spares} spare cells passed over, {spare_flops} of them flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
