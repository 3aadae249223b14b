import argparse
import re

# Every delay table of one output pin of a Liberty timing model is made later by a fixed delay,
# early and late groups alike, as if the model had been written from the wrong corner.

parser = argparse.ArgumentParser()
parser.add_argument("liberty")
parser.add_argument("output")
parser.add_argument("--pin", required=True)
parser.add_argument("--delay", type=float, required=True, help="ps")
arguments = parser.parse_args()

NUMBER = re.compile(r"-?\d+(\.\d+)?(e[-+]?\d+)?")


def later(match):
    return "%.2f" % (float(match.group(0)) + arguments.delay)


def shift_quoted(line):
    return re.sub(r'"[^"]*"', lambda quoted: NUMBER.sub(later, quoted.group(0)), line)


lines = open(arguments.liberty).read().split("\n")
output = []
depth = None
table = None
changed = 0
for line in lines:
    stripped = line.strip()
    if depth is None and stripped.startswith(f'pin("{arguments.pin}")'):
        depth = 0
    if depth is not None:
        if table is None and re.match(r"cell_(rise|fall)\s*\(", stripped):
            table = depth
        if table is not None and (stripped.startswith("values") or stripped.startswith('"')):
            line = shift_quoted(line)
            changed += 1
        depth += line.count("{") - line.count("}")
        if table is not None and depth <= table:
            table = None
        if depth <= 0 and "}" in line:
            depth = None
    output.append(line)

if not changed:
    raise SystemExit(f"no delay table of pin {arguments.pin} in {arguments.liberty}")
open(arguments.output, "w").write("\n".join(output))
print(f"{changed} lines of the delay tables of {arguments.pin} made {arguments.delay} ps later")
