import argparse
import re

RECT = re.compile(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")


def rectangle(line):
    match = RECT.match(line)
    return tuple(float(value) for value in match.groups()) if match else None


def touches(first, second):
    across = min(first[2], second[2]) - max(first[0], second[0])
    along = min(first[3], second[3]) - max(first[1], second[1])
    return (across > 0 and along >= 0) or (across >= 0 and along > 0)


def inside(inner, outer):
    return (inner[0] >= outer[0] and inner[1] >= outer[1] and inner[2] <= outer[2]
            and inner[3] <= outer[3])


parser = argparse.ArgumentParser()
parser.add_argument("drawn")
parser.add_argument("output")
parser.add_argument("--edge-detail", type=float, default=1.0)
parser.add_argument("--cuts", help="cut shapes near the edge, one 'LAYER x0 y0 x1 y1' a line")
arguments = parser.parse_args()

lines = open(arguments.drawn).read().split("\n")

# signal pin shapes by layer
# Supply pins keep their drawn shapes, since the drop analysis feeds a block over them.
pins = {}
pin = None
layer = None
for index, line in enumerate(lines):
    words = line.split()
    if not words:
        continue
    if words[0] == "PIN":
        pin = words[1]
    elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
        pin = None
    elif words[0] == "OBS":
        pin = None
    elif words[0] == "LAYER":
        layer = words[1]
    elif words[0] == "RECT" and pin:
        pins.setdefault(layer, []).append((rectangle(line), index))

# obstruction shapes on a pin
# The abstract lists the router's wire on a pin as an obstruction too. A top wire that ends on
# an M5 pin then meets that obstruction inside its end-of-line keep-out, though both are one
# piece of metal in the merged layout. Two nets' metal never touch, so a shape that touches a
# pin is written as part of the pin, or left out where the pin covers it. Shapes that reach
# the edge-detail limit stay obstructions, or the closed layer beyond would abut the pin.
joined = {}
moved = set()
obstruction = False
for index, line in enumerate(lines):
    words = line.split()
    if not words:
        continue
    if words[0] == "OBS":
        obstruction = True
    elif obstruction and words[0] == "END":
        obstruction = False
    elif obstruction and words[0] == "LAYER":
        layer = words[1]
    elif obstruction and words[0] == "RECT":
        shape = rectangle(line)
        if shape is None:
            raise SystemExit(f"unparsed line {index + 1}: {line}")
        if max(shape[2] - shape[0], shape[3] - shape[1]) >= arguments.edge_detail - 0.001:
            continue
        for pin_shape, where in pins.get(layer, []):
            if touches(shape, pin_shape):
                if not inside(shape, pin_shape):
                    joined.setdefault(where, []).append(line)
                moved.add(index)
                break

if not pins:
    raise SystemExit(f"no pin shapes in {arguments.drawn}")

# cuts near the edge, as obstructions on their cut layers
cut_lines = []
if arguments.cuts:
    by_layer = {}
    for number, line in enumerate(open(arguments.cuts), 1):
        words = line.split()
        if len(words) != 5:
            raise SystemExit(f"{arguments.cuts}:{number}: unparsed line: {line.rstrip()}")
        by_layer.setdefault(words[0], set()).add(tuple(words[1:]))
    for layer in sorted(by_layer):
        cut_lines.append(f"      LAYER {layer} ;")
        cut_lines.extend(f"        RECT  {' '.join(box)} ;" for box in sorted(by_layer[layer]))

output = []
obstruction = False
placed = not cut_lines
for index, line in enumerate(lines):
    words = line.split()
    if index in moved:
        continue
    if words and words[0] == "OBS":
        obstruction = True
    elif obstruction and words and words[0] == "END":
        output.extend(cut_lines)
        obstruction = False
        placed = True
    output.append(line)
    output.extend(joined.get(index, []))
if not placed:
    raise SystemExit(f"no obstruction section in {arguments.drawn} for the cuts")
open(arguments.output, "w").write("\n".join(output))
print(f"{len(moved)} obstruction shapes on signal pins, {sum(map(len, joined.values()))} of them beyond the pin, "
      f"{sum(1 for line in cut_lines if 'RECT' in line)} cuts near the edge")
