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
parser.add_argument("--table", type=pathlib.Path, help="chain lengths and inversions for the shift bench")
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
for port, kind in top.ports.items():
    if kind == "output":
        for name in bits(top, [port]):
            port_of[find(name)] = name


def is_scan_flop(cell):
    return cell.startswith("SDF")


def is_lockup(cell):
    return cell.startswith("DLL") or cell.startswith("DHL")


def is_repeater(cell):
    return re.match(r"(BUF|HB\d|INV|CKINV)", cell) is not None


def inverts(cell):
    return cell.startswith("INV") or cell.startswith("CKINV")


repeater_output = {}
for (instance, pin), net in output_net.items():
    if is_repeater(cell_of[instance]):
        repeater_output[instance] = net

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
for chain in range(arguments.chains):
    net = find(f"scan_in[{chain}]")
    flops = collections.Counter()
    latches = []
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
            if last is None or last[0] != "latch" or not last[1].startswith("u_slice"):
                faults.append(f"chain {chain} leaves its slice without a lockup latch")
            break
        if name in chained:
            fail(f"chain {chain} reaches {name} a second time")
        chained.add(name)
        level = name.split(".", 1)[0] if "." in name and name.startswith("u_slice") else "top"
        if kind == "flop":
            flops[level] += 1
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
    expected_slice = (arguments.slice_instance.format(chain // arguments.slice_chains)
                      + f".scan_in[{chain % arguments.slice_chains}]")
    if slice_entry != expected_slice:
        faults.append(f"chain {chain} passes through {slice_entry}, expected {expected_slice}")
    length = sum(flops.values())
    lengths.append((length, inversions % 2))
    segments = " + ".join(f"{count} {level}" for level, count in flops.items())
    report.append(f"chain {chain:2d}: {length} flip-flops ({segments}), {len(latches)} lockup latches, "
                  f"{'inverted' if inversions % 2 else 'true'} at scan_out[{chain}], entering {slice_entry}")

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

if arguments.table:
    lines = [f"{chain} {length} {inverted}" for chain, (length, inverted) in enumerate(lengths)]
    arguments.table.write_text("\n".join(lines) + "\n")
print("SCAN CHAINS PASS")
