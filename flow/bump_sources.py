import csv
import sys

# The feed points under the bumps' pads, which the top's power stage writes, become the drop
# analysis' sources in the sign-off configuration, between the two marker lines, which are kept.
bumps_file, config_file = sys.argv[1:3]
begin = "# bump sources: written by flow/bump_sources.py from the power stage's bump list\n"
end = "# end of bump sources\n"

sources = {}
with open(bumps_file) as bumps:
    for row in csv.DictReader(bumps):
        sources.setdefault(row["net"], []).append((row["layer"], float(row["x_um"]), float(row["y_um"])))
if sorted(sources) != ["VDD", "VSS"]:
    sys.exit(f"{bumps_file}: bumps for {sorted(sources)}, not VDD and VSS")

lines = [begin]
for net in ("VDD", "VSS"):
    points = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in sources[net])
    lines.append(f"sources.{net} = [{points}]\n")
lines.append(end)

with open(config_file) as config:
    text = config.readlines()
if begin not in text or end not in text:
    sys.exit(f"{config_file}: no bump source markers")
first = text.index(begin)
last = text.index(end)
text[first:last + 1] = lines
with open(config_file, "w") as config:
    config.writelines(text)
print(f"{config_file}: {len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS feed points")
