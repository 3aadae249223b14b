import argparse
import collections
import pathlib
import re
import sys

import structural

parser = argparse.ArgumentParser(description="scan chains of a flat gate-level design, traced from the netlists")
parser.add_argument("--top", default="sac_top")
parser.add_argument("--chains", type=int, default=16)
parser.add_argument("--slice-chains", type=int, default=4)
parser.add_argument("--slice-instance", default="u_slice{}")
parser.add_argument("--library", action="append", default=[], type=pathlib.Path,
                    help="cell or macro models, read for pin directions only")
parser.add_argument("--spread", type=float, default=5.0, help="largest length difference, percent of the shortest")
parser.add_argument("--description", type=pathlib.Path,
                    help="chain description for the tester: ports, length and every cell in shift order")
parser.add_argument("netlists", nargs="+", type=pathlib.Path)
arguments = parser.parse_args()

faults = []


def fail(message):
    sys.exit(f"SCAN CHAINS FAIL {message}")


try:
    outputs = structural.output_pins(arguments.library)
    modules = {}
    for netlist in arguments.netlists:
        if not netlist.is_file():
            fail(f"no netlist {netlist}")
        structural.read_netlist(netlist, modules)
    if arguments.top not in modules:
        fail(f"no module {arguments.top} in {' '.join(map(str, arguments.netlists))}")
    design = structural.Design(modules, arguments.top, outputs)
except structural.NetlistError as error:
    fail(str(error))

bits = structural.bits
find = design.find
loads = design.loads
output_net = design.output_net
cell_of = design.cell_of

top = modules[arguments.top]
port_of = {}
input_port_of = {}
for port, kind in top.ports.items():
    for name in bits(top, [port]):
        if kind == "output":
            port_of[find(name)] = name
        elif kind == "input":
            input_port_of[find(name)] = name

# hardened blocks inside this level, whose cells are named below their instance
blocks = [instance for cell, instance, connections in top.instances if cell in modules]


def is_scan_flop(cell):
    return cell.startswith("SDF")


def is_lockup(cell):
    return cell.startswith("DLL") or cell.startswith("DHL")


def is_repeater(cell):
    return re.match(r"(BUF|HB\d|INV|CKINV)", cell) is not None


def inverts(cell):
    return cell.startswith("INV") or cell.startswith("CKINV")


def level_of(name):
    head = name.split(".", 1)[0]
    return head if "." in name and head in blocks else "top"


def path_of(name):
    level = level_of(name)
    return name if level == "top" else f"{level}/{name[len(level) + 1:]}"


repeater_output = {}
driver = {}
for (instance, pin), net in output_net.items():
    driver[net] = (instance, pin)
    if is_repeater(cell_of[instance]):
        repeater_output[instance] = net


# Clock source of a clock pin, followed back through the tree, clock gates and the pclk mux.
# The mux passes A1 in functional modes and B1 in scan modes.
clock_cache = {}


def clock_source(net):
    net = find(net)
    if net not in clock_cache:
        clock_cache[net] = clock_driver(net)
    return clock_cache[net]


def clock_driver(net):
    if net in input_port_of:
        return input_port_of[net], input_port_of[net], 0
    if net not in driver:
        return f"undriven net {net}", f"undriven net {net}", 0
    instance, pin = driver[net]
    cell = cell_of[instance]
    if is_repeater(cell):
        functional, scan, inverted = clock_source(design.input_net[(instance, "A")])
        return functional, scan, inverted ^ inverts(cell)
    if cell.startswith("ICG"):
        return clock_source(design.input_net[(instance, "CLK")])
    if cell.startswith("AO22"):
        functional = clock_source(design.input_net[(instance, "A1")])
        scan = clock_source(design.input_net[(instance, "B1")])
        return functional[0], scan[1], functional[2]
    return f"{cell} {instance}", f"{cell} {instance}", 0


def clock_label(instance):
    functional, scan, inverted = clock_source(design.input_net[(instance, "CLK")])
    ports = set(input_port_of.values())
    if functional not in ports or scan not in ports:
        fail(f"the clock of {instance} comes from {functional}, in scan modes from {scan}, not from a port")
    label = functional if functional == scan else f"{functional} ({scan} in scan modes)"
    return label + (", inverted" if inverted else "")


# nets of the slices' own scan inputs
slice_inputs = {}
for cell, instance, connections in top.instances:
    if cell in modules:
        for name in bits(modules[cell], ["scan_in"]):
            slice_inputs[find(f"{instance}.{name}")] = f"{instance}.{name}"

# The chain element that a net feeds, through buffers and inverters. Every net may fan out to
# functional logic, but exactly one scan input, lockup latch or scan output may follow it.
def successors(net, passed):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in slice_inputs:
            passed.append(slice_inputs[net])
        if net in port_of and port_of[net].startswith("scan_out["):
            found.append(("port", port_of[net], inversions))
        for instance, pin in loads.get(net, []):
            cell = cell_of[instance]
            if is_scan_flop(cell) and pin == "SI":
                found.append(("flop", instance, inversions))
            elif is_lockup(cell) and pin == "D":
                found.append(("latch", instance, inversions))
            elif is_repeater(cell):
                if instance in repeater_output:
                    pending.append((repeater_output[instance], inversions + inverts(cell)))
    return found


all_flops = {instance for instance, cell in cell_of.items() if is_scan_flop(cell)}
chained = set()
lengths = []
report = []
traced = []
for chain in range(arguments.chains):
    net = find(f"scan_in[{chain}]")
    flops = collections.Counter()
    latches = []
    elements = []
    last = None
    inversions = 0
    slice_entry = None
    end = None
    while True:
        entries = []
        following = successors(net, entries)
        if entries and slice_entry is None:
            slice_entry = entries[0]
            if last is None or last[0] != "latch" or last[1].startswith("u_slice"):
                faults.append(f"chain {chain} enters {slice_entry} without a lockup latch of the top")
        if len(following) != 1:
            where = ", ".join(f"{kind} {name}" for kind, name, _ in following) or "nothing"
            fail(f"chain {chain} after {sum(flops.values())} flip-flops: net {net} feeds {where}")
        kind, name, through = following[0]
        inversions += through
        if kind == "port":
            end = name
            if blocks and (last is None or last[0] != "latch" or not last[1].startswith("u_slice")):
                faults.append(f"chain {chain} leaves its slice without a lockup latch")
            if not blocks and (last is None or last[0] != "latch"):
                faults.append(f"chain {chain} ends without a lockup latch")
            break
        if name in chained:
            fail(f"chain {chain} reaches {name} a second time")
        chained.add(name)
        elements.append((kind, name, inversions % 2))
        if kind == "flop":
            flops[level_of(name)] += 1
            inversions += 1
            net = output_net.get((name, "QN"))
        else:
            latches.append(name)
            net = output_net.get((name, "Q"))
        if net is None:
            fail(f"chain {chain}: {name} has no output net")
        last = (kind, name)
    if end != f"scan_out[{chain}]":
        faults.append(f"chain {chain} ends at {end}")
    if blocks:
        expected_slice = (arguments.slice_instance.format(chain // arguments.slice_chains)
                          + f".scan_in[{chain % arguments.slice_chains}]")
        if slice_entry != expected_slice:
            faults.append(f"chain {chain} passes through {slice_entry}, expected {expected_slice}")
    length = sum(flops.values())
    lengths.append((length, inversions % 2))
    traced.append(elements)
    segments = " + ".join(f"{count} {level}" for level, count in flops.items())
    entering = f", entering {slice_entry}" if blocks else ""
    report.append(f"chain {chain:2d}: {length} flip-flops ({segments}), {len(latches)} lockup latches, "
                  f"{'inverted' if inversions % 2 else 'true'} at scan_out[{chain}]{entering}")

print("\n".join(report))
unchained = sorted(all_flops - chained)
longest = max(length for length, _ in lengths)
shortest = min(length for length, _ in lengths)
print(f"scan flip-flops: {len(all_flops)}, in chains {len(chained & all_flops)}, off the chains {len(unchained)}")
spread = 100.0 * (longest - shortest) / shortest
print(f"chain lengths from {shortest} to {longest}, spread {spread:.2f}% (limit {arguments.spread:.1f}%)")
if spread > arguments.spread:
    faults.append(f"chain lengths differ by {spread:.2f}%")
if unchained:
    faults.append(f"{len(unchained)} scan flip-flops on no chain, such as {' '.join(unchained[:5])}")
if faults:
    fail("; ".join(faults))

# description
# A segment is a run of flip-flops of one level and one clock, and a lockup latch closes it.
if arguments.description:
    sources = " and ".join(str(path) for path in arguments.netlists)
    lines = [f"# generated by tests/netlist/scan_chains.py from {sources}",
             "# positions count flip-flops from scan_in, and a lockup latch takes no shift cycle",
             "# polarity: the value a cell takes against the bit shifted in at scan_in",
             f"design {arguments.top}",
             f"chains {arguments.chains}",
             ""]
    for chain, elements in enumerate(traced):
        length, inverted = lengths[chain]
        lines += [f"chain {chain}",
                  f"scan_in scan_in[{chain}]",
                  f"scan_out scan_out[{chain}] {'inverted' if inverted else 'true'}",
                  f"length {length}",
                  f"lockup_latches {sum(kind == 'latch' for kind, _, _ in elements)}"]
        segments = []
        for kind, name, polarity in elements:
            level = level_of(name)
            key = (arguments.top if level == "top" else level, clock_label(name))
            if kind == "flop" and (not segments or segments[-1]["closed"] or segments[-1]["key"] != key):
                segments.append({"key": key, "cells": [], "closed": False})
            if not segments:
                fail(f"chain {chain} starts with lockup latch {name}")
            segments[-1]["cells"].append((kind, name, polarity))
            if kind == "latch":
                segments[-1]["closed"] = True
        position = 0
        for number, segment in enumerate(segments, 1):
            level, clock = segment["key"]
            count = sum(kind == "flop" for kind, _, _ in segment["cells"])
            lines.append(f"segment {number} {level} clock {clock} positions {position + 1} to {position + count}")
            for kind, name, polarity in segment["cells"]:
                cell = cell_of[name]
                state = "inverted" if polarity else "true"
                if kind == "flop":
                    position += 1
                    lines.append(f"  {position} {path_of(name)} {cell} {state}")
                else:
                    lines.append(f"  lockup {path_of(name)} {cell} {state} clock {clock_label(name)}")
        lines += [f"end chain {chain}", ""]
    arguments.description.parent.mkdir(parents=True, exist_ok=True)
    arguments.description.write_text("\n".join(lines))
    print(f"description of {arguments.chains} chains written to {arguments.description}")
print("SCAN CHAINS PASS")
