import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description="a copy of a netlist with one scan flip-flop taken off its chain")
parser.add_argument("netlist", type=pathlib.Path)
parser.add_argument("output", type=pathlib.Path)
parser.add_argument("--mode", choices=("si", "se"), default="si",
                    help="si: the scan input takes the data net, as before stitching; se: scan enable tied low")
parser.add_argument("--index", type=int, default=1000, help="which scan flip-flop, in file order")
arguments = parser.parse_args()

text = arguments.netlist.read_text()
flops = list(re.finditer(r"^\s*SDF\w+_ASAP7_75t_\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S))
if arguments.index >= len(flops):
    sys.exit(f"only {len(flops)} scan flip-flops in {arguments.netlist}")
flop = flops[arguments.index]
connections = flop.group(2)
data = re.search(r"\.D\(([^()]*)\)", connections).group(1)
if arguments.mode == "si":
    changed = re.sub(r"\.SI\([^()]*\)", lambda match: f".SI({data})", connections)
else:
    changed = re.sub(r"\.SE\([^()]*\)", ".SE(1'b0)", connections)
if changed == connections:
    sys.exit(f"no change made to {flop.group(1)}")
start, end = flop.span(2)
arguments.output.write_text(text[:start] + changed + text[end:])
print(f"{flop.group(1).strip()}: {arguments.mode} changed, written to {arguments.output}")
