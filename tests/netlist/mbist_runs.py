import argparse
import concurrent.futures
import pathlib
import re
import shlex
import subprocess
import sys
import time

parser = argparse.ArgumentParser(description="MBIST bench runs on a netlist: one clean run and one run per faulty macro")
parser.add_argument("--simulate", required=True, help="simulator command for one run, ending in the top option")
parser.add_argument("--level", required=True)
parser.add_argument("--macros", choices=("all", "slices"), default="all")
parser.add_argument("--jobs", type=int, default=1)
parser.add_argument("--logs", type=pathlib.Path, required=True)
parser.add_argument("--plusargs", default="", help="extra plusargs of the clean run")
parser.add_argument("--runs", default=".", help="only the runs whose names match this expression")
parser.add_argument("--timeout", type=int, default=900)
parser.add_argument("files", nargs="+")
arguments = parser.parse_args()

# macro index, instance and depth, as the interface gives them
macros = []
for slice_index in range(4):
    units = [("u_tag.u_tag0", 64), ("u_tag.u_tag1", 64)] + [(f"u_data.u_lane{lane}", 256) for lane in range(4)]
    for offset, (unit, depth) in enumerate(units):
        macros.append((6 * slice_index + offset, f"u_slice{slice_index}.{unit}", depth))
if arguments.macros == "all":
    # the faulty word must stay out of the lookups that follow the run, so the park and
    # fill addresses are the last rows, which 24 lookups from an empty cache do not reach
    macros += [(24, "u_park.u_park_sram", 256), (25, "u_fill.u_sram", 64)]

runs = [("clean", ["+test=mbist"] + shlex.split(arguments.plusargs), None)]
for index, instance, depth in macros:
    if index < 24:
        address = (37 * index + 11) % depth
    else:
        address = depth - 1
    runs.append((f"macro{index:02d}", ["+test=bistfault", f"+sram_fault={instance}", f"+sram_fault_addr={address}",
                                      f"+bist_macro={index}"], (index, instance, address)))

runs = [item for item in runs if re.search(arguments.runs, item[0])]
if not runs:
    sys.exit(f"MBIST NETLIST FAIL {arguments.level}: no run matches {arguments.runs}")
arguments.logs.mkdir(parents=True, exist_ok=True)


def run(item):
    name, plusargs, fault = item
    log = arguments.logs / f"{name}.log"
    command = shlex.split(arguments.simulate) + ["sac_tb"] + arguments.files + plusargs + ["+period_ns=1.0"]
    start = time.monotonic()
    with log.open("w") as output:
        output.write(" ".join(command) + "\n")
        output.flush()
        try:
            code = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    seconds = time.monotonic() - start
    text = log.read_text()
    failures = re.findall(r"^BENCH FAIL.*$", text, re.M)
    ended = re.search(r"^FIGURE mbist_end_ns (\d+)", text, re.M)

    # the result as the TAP and APB reads gave it, against this table
    expected = (1, 0, None, None) if fault is None else (1, 1, fault[0], fault[2])
    wanted = " ".join(f"{field} {value}" for field, value in zip(("done", "fail", "macro", "address"), expected)
                      if value is not None)
    for port in ("TAP", "APB"):
        reads = re.findall(rf"^MBIST RESULT {port.lower()} done (\d+) fail (\d+) macro (\d+) address (\d+)$",
                           text, re.M)
        if not reads:
            failures.append(f"no MBIST result read at the {port} port")
            continue
        found = tuple(map(int, reads[-1]))
        if any(want is not None and value != want for value, want in zip(found, expected)):
            failures.append(f"{port} reads done {found[0]} fail {found[1]} macro {found[2]} address {found[3]}, "
                            f"expected {wanted}")
    passed = code == 0 and "\nBENCH PASS" in text and not failures and ended is not None
    return name, fault, passed, code, seconds, failures, log


failed = 0
with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
    for name, fault, passed, code, seconds, failures, log in pool.map(run, runs):
        if fault is None:
            what = "no fault, all 26 macros must pass"
        else:
            what = (f"fault in macro {fault[0]} ({fault[1]}) at address {fault[2]}, "
                    "to be reported at the TAP and APB")
        print(f"{arguments.level} {name}: {'pass' if passed else 'FAIL'} in {seconds:.0f} s, {what}")
        if not passed:
            failed += 1
            print(f"  exit {code}, log {log}")
            for line in failures[:5]:
                print(f"  {line}")

if failed:
    sys.exit(f"MBIST NETLIST FAIL {arguments.level}: {failed} of {len(runs)} runs")
print(f"MBIST NETLIST PASS {arguments.level}: {len(runs)} runs")
