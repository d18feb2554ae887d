# Four-state reset simulation

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from simulation import fail, flavoured_models, netlist_flavours, run_simulator

CHECK = "reset-sim"

parser = argparse.ArgumentParser(description="Check from an unknown start that the control outputs leave reset known.")
parser.add_argument("--design", action="append", required=True, metavar="NAME=FILE[,FILE...]",
                    help="a design to simulate: the RTL files or one netlist")
parser.add_argument("--simulator", required=True, help="simulator command line for RTL, without files and top")
parser.add_argument("--netlist-options", default="", help="simulator options added for netlists")
parser.add_argument("--cell-models", required=True, help="folder of the kit's Verilog cell models")
parser.add_argument("--macro-models", nargs="+", required=True, help="models of the SRAM macros")
parser.add_argument("--bench", default="tests/reset/reset_sim_tb.sv")
parser.add_argument("--work", required=True, help="build folder of this run")
parser.add_argument("--timeout", type=int, default=900, help="seconds before a simulator run is stopped")
arguments = parser.parse_args()

# Check the inputs
designs = []
for entry in arguments.design:
    name, _, files = entry.partition("=")
    paths = [path for path in files.split(",") if path]
    if not name or not paths:
        fail(CHECK, f"design '{entry}' names no files")
    for path in paths + [arguments.bench] + arguments.macro_models:
        if not Path(path).is_file():
            fail(CHECK, f"{path} of design {name} is missing")
    designs.append((name, paths))

# Simulate each design in both release orders
results = []
for name, paths in designs:
    work = Path(arguments.work) / name
    work.mkdir(parents=True, exist_ok=True)
    text = "".join(Path(path).read_text() for path in paths)
    if not re.search(r"^\s*module\s+voq_slice\b", text, re.MULTILINE):
        fail(CHECK, f"design {name} has no module voq_slice")
    netlist = len(paths) == 1
    models = flavoured_models(CHECK, arguments.cell_models, netlist_flavours(text) or ["R"], work)
    file_list = work / "files.f"
    file_list.write_text("\n".join([str(path) for path in models] + arguments.macro_models + paths +
                                   [arguments.bench]) + "\n")
    command = arguments.simulator + (" " + arguments.netlist_options if netlist else "")
    for order, plusargs in (("core_first", []), ("fab_first", ["+fab_first"])):
        print(f"{CHECK}: {name} ({'netlist ' + paths[0] if netlist else 'RTL'}), {order.replace('_', ' ')}", flush=True)
        status, log = run_simulator(CHECK, "reset sim:", command, file_list, "reset_sim_tb", work / f"{order}.log",
                                    arguments.timeout, plusargs)
        passed = status == 0 and re.search(r"^reset sim: PASS$", log, re.MULTILINE) is not None
        if status != 0 and not re.search(r"^reset sim: ", log, re.MULTILINE):
            for line in log.splitlines()[-15:]:
                print(f"    {line}")
        results.append((name, order, passed))
        print(f"{CHECK}: {name} {order.replace('_', ' ')} {'PASS' if passed else 'FAIL'}", flush=True)

# Give the verdict
failed = [f"{name} {order.replace('_', ' ')}" for name, order, passed in results if not passed]
print(f"{CHECK}: {len(results) - len(failed)} of {len(results)} runs pass")
if failed:
    fail(CHECK, "in " + ", ".join(failed))
print(f"{CHECK}: PASS, no control output unknown or off its reset value after reset")
