import argparse
import json

# a before-and-after table of two sign-off reports of one level, as reStructuredText

parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--names", nargs=2, default=["before", "after"])
arguments = parser.parse_args()

reports = [json.load(open(path)) for path in (arguments.before, arguments.after)]
figures = [report["figures"] for report in reports]


def figure(index, key, scale=1.0, digits=1, sign=False):
    value = figures[index].get(key)
    if value is None:
        return "n/a"
    text = f"{value * scale:+.{digits}f}" if sign else f"{value * scale:,.{digits}f}"
    return text


rows = []
for mode in ("func", "mbist", "jtag", "shift", "capture"):
    for corner in ("SS", "FF"):
        for side in ("setup", "hold"):
            key = f"{side}_slack_{mode}_{corner}_ns"
            rows.append((f"{side} {mode} {corner} (ps)", *(figure(index, key, 1000.0, 1, True) for index in (0, 1))))
for label, key, digits in (
    ("synthesis cells", "synth_cells", 0),
    ("placed cells", "placed_cells", 0),
    ("cell area (um2)", "cell_area_um2", 1),
    ("wire length (um)", "wire_length_um", 0),
    ("vias", "vias", 0),
    ("router violations", "router_violations", 0),
    ("DRC violations", "drc_violations", 0),
    ("DRC markers in stock rules", "drc_stock_markers", 0),
    ("drop (% of VDD)", "ir_drop_pct", 4),
    ("power (mW)", "power_mw", 1),
    ("lines covered (%)", "lines_percent", 2),
    ("branches covered (%)", "branches_percent", 2),
    ("mutants caught (%)", "mutants_percent", 1),
    ("control mutants caught (%)", "control_mutants_percent", 1),
    ("cells added", "cells_added", 0),
    ("cells removed", "cells_removed", 0),
    ("cells moved", "cells_moved", 0),
    ("nets rerouted", "nets_rerouted", 0),
):
    rows.append((label, *(figure(index, key, 1.0, digits) for index in (0, 1))))

widths = [max(len(row[column]) for row in rows + [("Figure", *arguments.names)]) for column in range(3)]
rule = "  ".join("=" * width for width in widths)
print(rule)
print("  ".join(text.ljust(width) for text, width in zip(("Figure", *arguments.names), widths)).rstrip())
print(rule)
for row in rows:
    print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
print(rule)
