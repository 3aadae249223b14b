import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description="ASAP7 cell models for gate-level simulation at every threshold")
parser.add_argument("stdcell", type=pathlib.Path, help="folder of the kit's RVT cell models")
parser.add_argument("output", type=pathlib.Path)
parser.add_argument("--clock-to-output", default="0.01",
                    help="delay in ns on the outputs of flip-flops and latches")
arguments = parser.parse_args()

sources = sorted(arguments.stdcell.glob("asap7sc7p5t_*_RVT_*.v"))
if len(sources) < 5:
    sys.exit(f"cell models: expected the five RVT model files in {arguments.stdcell}, found {len(sources)}")

module_pattern = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b(.*?)^endmodule", re.M | re.S)
sequential_output = re.compile(r"^(\s*)buf\s*\((QN?),\s*(int_fwire_IQN?)\);", re.M)

# Flip-flop and latch outputs change 10 ps after their clock, so that no simulator's event
# order can let a zero-delay clock path (gated clocks, the pclk mux, a clock tree) race the data.
text = []
names = set()
delayed = 0
for source in sources:
    content = source.read_text()
    for match in module_pattern.finditer(content):
        name, body = match.group(1), match.group(2)
        if name in names:
            continue
        names.add(name)
        if re.search(r"altos_(dff|latch)", body) and not name.startswith("ICG"):
            body, count = sequential_output.subn(
                rf"\1buf #({arguments.clock_to_output}) (\2, \3);", body)
            if count != 1:
                sys.exit(f"cell models: no single output buffer in {name}")
            delayed += 1
        for flavour in ("R", "L", "SL"):
            text.append(f"`timescale 1ns/10ps\n`celldefine\nmodule {name}_ASAP7_75t_{flavour}{body}endmodule\n"
                        "`endcelldefine\n\n")
    primitives = re.findall(r"^`ifdef _udp_def_\w+_.*?^`endif", content, re.M | re.S)
    text.extend(primitive + "\n\n" for primitive in primitives)

# physical cells
for name in ("TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"):
    if name in names:
        continue
    for flavour in ("R", "L", "SL"):
        text.append(f"module {name}_ASAP7_75t_{flavour};\nendmodule\n")

arguments.output.write_text("".join(text))
print(f"cell models: {len(names)} cells at three thresholds, {delayed} sequential with "
      f"{arguments.clock_to_output} ns to the output, in {arguments.output}")
