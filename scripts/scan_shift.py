# Scan shift simulation

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from simulation import fail, flavoured_models, netlist_flavours, run_simulator

CHECK = "scan-shift"

parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
parser.add_argument("--netlist", required=True, help="netlist with the chains stitched")
parser.add_argument("--chains", required=True, help="chain list written by the stitching step")
parser.add_argument("--simulator", required=True, help="simulator command line, without files and top")
parser.add_argument("--cell-models", required=True, help="folder of the kit's Verilog cell models")
parser.add_argument("--macro-models", nargs="+", required=True, help="models of the SRAM macros")
parser.add_argument("--bench", default="tests/scan/scan_shift_tb.sv")
parser.add_argument("--work", required=True, help="build folder of this run")
parser.add_argument("--margin", type=int, default=128, help="shift cycles beyond the longest chain")
parser.add_argument("--timeout", type=int, default=1800, help="seconds before the simulator is stopped")
arguments = parser.parse_args()

# Read the netlist
for path in [arguments.netlist, arguments.chains, arguments.bench] + arguments.macro_models:
    if not Path(path).is_file():
        fail(CHECK, f"{path} is missing")
netlist_text = Path(arguments.netlist).read_text()
instances = {}
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", netlist_text, re.MULTILINE):
    instances[match.group(2).lstrip("\\")] = match.group(1)
scan_in_width = re.search(r"^\s*input\s*\[(\d+):0\]\s*scan_in\s*;", netlist_text, re.MULTILINE)
if not scan_in_width:
    fail(CHECK, f"{arguments.netlist} has no scan_in bus")
port_count = int(scan_in_width.group(1)) + 1
print(f"{CHECK}: {arguments.netlist}, {len(instances)} instances, {port_count} scan ports")

# Read the chains, one header line each with its flops on the lines below, or one line each
chains = {}
for line in Path(arguments.chains).read_text().splitlines():
    fields = line.split()
    if not fields or fields[0].startswith("#"):
        continue
    if fields[0] == "chain":
        index, clock, scan_in, scan_out, length = fields[1:6]
        chains[int(index)] = {"clock": clock, "scan_in": scan_in, "scan_out": scan_out, "stated": int(length), "flops": []}
    elif line[0].isspace() and chains:
        chains[max(chains)]["flops"].append(fields[0].replace("\\", ""))
    elif fields[0].isdigit() and len(fields) >= 5:
        chains[int(fields[0])] = {"clock": fields[1], "scan_in": fields[2], "scan_out": fields[-1],
                                  "stated": len(fields) - 4, "flops": [name.replace("\\", "") for name in fields[3:-1]]}
    else:
        fail(CHECK, f"{arguments.chains} has a line that is no chain: {line.strip()[:80]}")

# Check the list against the netlist
if sorted(chains) != list(range(port_count)):
    fail(CHECK, f"{arguments.chains} lists chains {sorted(chains)}, the netlist has {port_count} scan ports")
problems = []
for index, chain in sorted(chains.items()):
    if chain["stated"] != len(chain["flops"]):
        problems.append(f"chain {index} states {chain['stated']} flops and lists {len(chain['flops'])}")
    if chain["scan_in"] != f"scan_in[{index}]" or chain["scan_out"] != f"scan_out[{index}]":
        problems.append(f"chain {index} runs from {chain['scan_in']} to {chain['scan_out']}")
    unknown = [name for name in chain["flops"] if name not in instances]
    if unknown:
        problems.append(f"chain {index} lists {len(unknown)} flops that the netlist lacks, such as {unknown[0]}")
if problems:
    fail(CHECK, "; ".join(problems))

# Derive each chain's inversion from its flops' outputs
# A flop whose cell model has only QN inverts the bit that it passes on.
model_dir = Path(arguments.cell_models)
outputs = {}
for model in model_dir.glob("asap7sc7p5t_*_RVT_*.v"):
    for match in re.finditer(r"module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;\s*output\s+([\w\s,]+);", model.read_text()):
        outputs[match.group(1)] = [name.strip() for name in match.group(3).split(",")]
inverts = {}
probes = []
for index, chain in sorted(chains.items()):
    inversions = 0
    for position, name in enumerate(chain["flops"], start=1):
        cell = re.sub(r"_ASAP7_75t_[A-Z]+$", "", instances[name])
        if cell not in outputs:
            fail(CHECK, f"chain {index}: {name} is a {instances[name]}, which has no cell model")
        if outputs[cell] == ["QN"]:
            inversions += 1
        elif outputs[cell] != ["Q"]:
            fail(CHECK, f"chain {index}: {name} is a {instances[name]} with outputs {outputs[cell]}")

        # Expect the flop's output to hold the bit sent that many shifts ago, inverted by the flops up to it
        probes.append(f"    if (dut.\\{name} .{outputs[cell][0]} !== (sent[{index}][SHIFT_CYCLES - {position}] ^ "
                      f"1'b{inversions % 2})) wrong[{index}]++;")
    inverts[index] = inversions % 2
    print(f"{CHECK}: chain {index} on {chain['clock']}, {len(chain['flops'])} flops, "
          f"{'inverting' if inverts[index] else 'not inverting'}")

# Write the chain table and the file list
work = Path(arguments.work)
work.mkdir(parents=True, exist_ok=True)
shift_cycles = max(len(chain["flops"]) for chain in chains.values()) + arguments.margin
lengths = ", ".join(str(len(chains[index]["flops"])) for index in sorted(chains))
polarities = ", ".join(f"1'b{inverts[index]}" for index in sorted(chains))
(work / "scan_chains.svh").write_text(
    f"localparam int CHAIN_COUNT = {len(chains)};\n"
    f"localparam int SHIFT_CYCLES = {shift_cycles};\n"
    f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n"
    f"localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{{{polarities}}};\n")
(work / "scan_order.svh").write_text(
    "task automatic count_order_faults(inout int wrong [CHAIN_COUNT]);\n" + "\n".join(probes) + "\nendtask\n")
models = flavoured_models(CHECK, model_dir, netlist_flavours(netlist_text), work)
file_list = work / "files.f"
file_list.write_text("\n".join([f"+incdir+{work}"] + [str(path) for path in models] + arguments.macro_models +
                               [arguments.netlist, arguments.bench]) + "\n")

# Shift and judge
status, log = run_simulator(CHECK, "scan shift:", arguments.simulator, file_list, "scan_shift_tb", work / "sim.log",
                            arguments.timeout)
verdicts = re.findall(r"^scan shift: chain (\d+) (PASS|FAIL)", log, re.MULTILINE)
passed = sum(1 for _, verdict in verdicts if verdict == "PASS")
if status != 0 or len(verdicts) != len(chains) or passed != len(chains):
    for line in log.splitlines():
        if re.search(r"error|fatal", line, re.IGNORECASE) and not line.startswith("scan shift:"):
            print(f"  {line}")
    fail(CHECK, f"{passed} of {len(chains)} chains pass, {len(verdicts)} judged, simulator status {status}")
print(f"{CHECK}: PASS, all {len(chains)} chains shift their pattern through after exactly their length, "
      "every flop at its listed place")
