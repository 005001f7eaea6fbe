#!/usr/bin/env python3
# =============================================================================
# scan_flush.py : chain table and cell models for the flush bench
# =============================================================================

import argparse
import pathlib
import re
import sys

CHAIN_LINE = re.compile(
    r"^chain (\d+) length (\d+) inverted ([01]) first (\S+) last (\S+)\s*$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);",
                      re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
PORT_WIDTH = re.compile(r"^\s*(?:input|output)\s+\[(\d+):(\d+)\]\s+(\w+)\s*;", re.MULTILINE)
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# Cells that pass a clock on unchanged or inverted, with their clock input
CLOCK_PATH = re.compile(r"^(BUF|INV|CKINV|HB|ICG)")
CLOCK_INPUT = {"ICG": "CLK"}
CLOCK_OUTPUT = ("Y", "GCLK")
CLOCK_PORTS = ("clk", "ring_clk")


def fail(message):
    print(f"FAIL scan_flush: {message}")
    sys.exit(1)


def plain(name):
    """A netlist or chain-list name without escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\$", "$")


def read_chains(path):
    chains = {}
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        match = CHAIN_LINE.match(line)
        if not match:
            fail(f"unreadable line in {path}: {line}")
        index, length, inverted, first, last = match.groups()
        chains[int(index)] = {
            "length": int(length),
            "inverted": int(inverted),
            "first": plain(first),
            "last": plain(last),
        }
    return chains


def read_netlist(path):
    text = path.read_text()
    widths = {}
    for msb, lsb, name in PORT_WIDTH.findall(text):
        widths[name] = abs(int(msb) - int(lsb)) + 1
    instances = {}
    drivers = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in PIN.findall(body)}
        instances[plain(name)] = (master, pins)
        for pin in CLOCK_OUTPUT:
            if pin in pins:
                drivers[pins[pin]] = plain(name)
    return widths, instances, drivers


def clock_of(flop, instances, drivers):
    """The clock port behind a flop, followed back through the clock path."""
    net = instances[flop][1].get("CLK", "")
    for _ in range(64):
        if net in CLOCK_PORTS:
            return net
        driver = drivers.get(net)
        if driver is None:
            fail(f"clock of {flop} ends on net '{net}' with no driver or port")
        master, pins = instances[driver]
        kind = CLOCK_PATH.match(master)
        if not kind:
            fail(f"clock of {flop} passes {driver} ({master}), which is no clock cell")
        net = pins.get(CLOCK_INPUT.get(kind.group(1), "A"), "")
    fail(f"clock of {flop} is more than 64 cells deep")


def write_table(path, chains, clocks):
    count = len(chains)
    order = range(count)

    def values(key):
        return ", ".join(str(chains[index][key]) for index in order)

    lines = [
        "// Written by scripts/scan_flush.py from the chain list and the netlist",
        f"localparam int CHAINS = {count};",
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{values('length')}}};",
        f"localparam bit CHAIN_INVERTED [CHAINS] = '{{{values('inverted')}}};",
        "localparam bit CHAIN_ON_RING [CHAINS] = '{"
        + ", ".join("1" if clocks[index] == "ring_clk" else "0" for index in order) + "};",
        "localparam int MAX_LENGTH = " + str(max(chains[index]["length"] for index in order)) + ";",
    ]
    path.write_text("\n".join(lines) + "\n")


def write_cells(folder, kit, flavors):
    """Flavor copies of the kit's typical models, which exist for RVT alone."""
    folder.mkdir(parents=True, exist_ok=True)
    files = []
    sources = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        fail(f"no cell models in {kit}")
    for source in sources:
        text = source.read_text()
        for flavor in sorted(flavors):
            target = folder / f"{source.stem}_{flavor}.v"
            target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text))
            files.append(target)
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--chains", required=True, type=pathlib.Path)
    parser.add_argument("--cells", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.chains, arguments.cells):
        if not path.exists():
            fail(f"{path} is missing")

    chains = read_chains(arguments.chains)
    widths, instances, drivers = read_netlist(arguments.netlist)

    # Chain list against the netlist's scan ports
    ports = widths.get("scan_in")
    if ports is None or widths.get("scan_out") != ports:
        fail("netlist has no matching scan_in and scan_out buses")
    if sorted(chains) != list(range(ports)):
        fail(f"chain list names chains {sorted(chains)}, netlist has {ports} scan ports")

    clocks = {}
    for index, chain in sorted(chains.items()):
        ends = []
        for end in ("first", "last"):
            flop = chain[end]
            if flop not in instances:
                fail(f"chain {index} {end} flop {flop} is not in the netlist")
            if not instances[flop][0].startswith("SDF"):
                fail(f"chain {index} {end} flop {flop} is a {instances[flop][0]}")
            ends.append(clock_of(flop, instances, drivers))
        if ends[0] != ends[1]:
            fail(f"chain {index} starts on {ends[0]} and ends on {ends[1]}")
        clocks[index] = ends[0]
        print(f"chain {index}: {chain['length']} flops, inverted {chain['inverted']}, clock {ends[0]}")

    arguments.out.mkdir(parents=True, exist_ok=True)
    write_table(arguments.out / "scan_chains.svh", chains, clocks)

    flavors = {FLAVOR.search(master).group(1)
               for master, _ in instances.values() if FLAVOR.search(master)}
    files = write_cells(arguments.out / "cells", arguments.cells, flavors)
    (arguments.out / "cells.f").write_text("".join(f"{path}\n" for path in files))
    print(f"{len(instances)} instances, flavors {' '.join(sorted(flavors))}, {len(files)} model files")


if __name__ == "__main__":
    main()
