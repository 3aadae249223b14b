import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "netlist"))
import structural

parser = argparse.ArgumentParser(description="a copy of a netlist whose flip-flop behind an output keeps its state")
parser.add_argument("netlist", type=pathlib.Path)
parser.add_argument("output", type=pathlib.Path)
parser.add_argument("--port", default="apb_irq")
parser.add_argument("--top", default="sac_top")
parser.add_argument("--library", action="append", default=[], type=pathlib.Path)
arguments = parser.parse_args()

outputs = structural.output_pins(arguments.library)
module = structural.read_netlist(arguments.netlist, {})[arguments.top]

driver = {}
inputs = {}
for cell, instance, connections in module.instances:
    for pin, words in connections.items():
        nets = structural.bits(module, words)
        if pin in outputs.get(cell, ()) and len(nets) == 1:
            driver[nets[0]] = (cell, instance)
        elif len(nets) == 1:
            inputs[(instance, pin)] = nets[0]
aliases = {structural.bits(module, left)[0]: structural.bits(module, right)[0]
           for left, right in module.assigns if len(structural.bits(module, left)) == 1}

# back from the port through buffers and inverters to the flip-flop
net = aliases.get(arguments.port, arguments.port)
path = []
while True:
    if net not in driver:
        sys.exit(f"no driver of {net}")
    cell, instance = driver[net]
    path.append(instance)
    if re.match(r"(SDF|DFF)", cell):
        break
    if not re.match(r"(BUF|INV|CKINV|HB)", cell):
        sys.exit(f"{arguments.port} is driven through {cell} {instance}, not a buffer or a flip-flop")
    net = inputs[(instance, "A")]

# the flip-flop takes its own output, so it keeps whatever it starts with and no reset reaches it
text = arguments.netlist.read_text()
name = re.escape(instance if not re.search(r"[^\w]", instance) else "\\" + instance)
match = re.search(rf"^\s*\w+\s+{name}\s*\((.*?)\);", text, re.M | re.S)
state = next(words for pin, words in next(c for _, i, c in module.instances if i == instance).items() if pin == "QN")
connections = re.sub(r"\.D\([^()]*\)", f".D({' '.join(state)} )", match.group(1))
start, end = match.span(1)
arguments.output.write_text(text[:start] + connections + text[end:])
print(f"{arguments.port} driven by {' <- '.join(path)}: its D now takes its own QN, written to {arguments.output}")
