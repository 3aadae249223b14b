import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description="a copy of a netlist with one output bit of a module tied low")
parser.add_argument("netlist", type=pathlib.Path)
parser.add_argument("output", type=pathlib.Path)
parser.add_argument("--module", default="sac_slice")
parser.add_argument("--port", default="bist_fail[3]")
arguments = parser.parse_args()

text = arguments.netlist.read_text()
match = re.search(rf"^module\s+{arguments.module}\b.*?^endmodule", text, re.M | re.S)
if not match:
    sys.exit(f"no module {arguments.module} in {arguments.netlist}")
body = match.group(0)

# the cells keep their connections on a new net, and the port is tied low
free = re.sub(r"\W", "_", arguments.port) + "_free"
pattern = re.compile(rf"\(\s*{re.escape(arguments.port)}\s*\)")
body, count = pattern.subn(f"({free})", body)
if count == 0:
    sys.exit(f"{arguments.port} is connected to no cell in {arguments.module}")
header = body.index(";") + 1
body = body[:header] + f"\n wire {free};" + body[header:]
body = body.replace("\nendmodule", f"\n assign {arguments.port} = 1'b0;\nendmodule", 1)
arguments.output.write_text(text[:match.start()] + body + text[match.end():])
print(f"{arguments.module}.{arguments.port} tied low ({count} connections moved to {free}), written to {arguments.output}")
