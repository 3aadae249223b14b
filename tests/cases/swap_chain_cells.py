import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description="a copy of a chain description with two neighbouring cells swapped")
parser.add_argument("description", type=pathlib.Path)
parser.add_argument("output", type=pathlib.Path)
parser.add_argument("--chain", type=int, default=5)
parser.add_argument("--position", type=int, default=300, help="the first of the two cells")
arguments = parser.parse_args()

lines = arguments.description.read_text().split("\n")
chain = None
found = {}
for number, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["chain"]:
        chain = int(words[1])
    elif chain == arguments.chain and words and re.fullmatch(r"\d+", words[0]):
        if int(words[0]) in (arguments.position, arguments.position + 1):
            found[int(words[0])] = number
if len(found) != 2:
    sys.exit(f"no positions {arguments.position} and {arguments.position + 1} in chain {arguments.chain} "
             f"of {arguments.description}")

# the cells change places, the positions stay
first, second = found[arguments.position], found[arguments.position + 1]
head_first, rest_first = lines[first].split(maxsplit=1)
head_second, rest_second = lines[second].split(maxsplit=1)
lines[first] = f"  {head_first} {rest_second}"
lines[second] = f"  {head_second} {rest_first}"
arguments.output.write_text("\n".join(lines))
print(f"chain {arguments.chain}: {rest_first.split()[0]} and {rest_second.split()[0]} swapped, "
      f"written to {arguments.output}")
