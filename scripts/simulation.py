# Shared steps of the gate-level simulations

import re
import shlex
import subprocess
import sys
import threading
import time
from pathlib import Path


def fail(check, message):
    print(f"{check}: FAIL, {message}", flush=True)
    sys.exit(1)


def netlist_flavours(netlist_text):
    """Return the threshold flavours that the netlist's cells use, such as L, R and SL."""
    return sorted(set(re.findall(r"\b\w+_ASAP7_75t_([A-Z]+)\b", netlist_text)))


def delay_flop_outputs(match):
    """Give the output buffer of a flop model a clock-to-output delay."""
    module = match.group(1)
    if "altos_dff (" not in module:
        return module
    return re.sub(r"\bbuf\s*\((QN?)\s*,", r"buf #(0.01) (\1,", module)


def flavoured_models(check, model_dir, flavours, work_dir):
    """Write copies of the kit's cell models for each flavour, renamed from the RVT ones, and return their paths."""
    sources = sorted(Path(model_dir).glob("asap7sc7p5t_*_RVT_*.v")) + [Path(model_dir) / "empty.v"]
    missing = [str(source) for source in sources if not source.is_file()]
    if len(sources) < 2 or missing:
        fail(check, f"the kit's cell models are missing in {model_dir}")

    # Copy the models once a flavour
    # The primitives inside are guarded by defines, so the copies can be read together. A flop's output gets a delay
    # of 10 ps in the copies: without timing, the clock tree's buffers pass the edge in zero time but in later steps,
    # so a flop behind more buffers would take its neighbour's new value.
    cell_dir = Path(work_dir) / "cells"
    cell_dir.mkdir(parents=True, exist_ok=True)
    paths = []
    for flavour in flavours:
        for source in sources:
            text = re.sub(r"(module\s+\w+.*?endmodule)", delay_flop_outputs, source.read_text(), flags=re.DOTALL)
            if flavour != "R":
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            target = cell_dir / f"{source.stem}_{flavour}.v"
            target.write_text(text)
            paths.append(target)
    return paths


def run_simulator(check, prefix, command, file_list, top, log_path, timeout_s, plusargs=()):
    """Run the simulator, echo the bench's own lines as they come, and return its exit status and log text."""
    arguments = shlex.split(command) + ["-f", str(file_list), "--top", top] + list(plusargs)
    print(f"{check}: running {' '.join(arguments)}", flush=True)
    print(f"{check}: log {log_path}", flush=True)
    start = time.time()
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(arguments, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            fail(check, f"the simulator did not start ({error})")

        # Stop a run that hangs
        watchdog = threading.Timer(timeout_s, process.kill)
        watchdog.start()
        try:
            for line in process.stdout:
                log.write(line)
                if line.startswith(prefix):
                    print(f"  {line.rstrip()}", flush=True)
            status = process.wait()
        finally:
            watchdog.cancel()
    if time.time() - start >= timeout_s:
        fail(check, f"the simulator ran past {timeout_s} s and was stopped")
    print(f"{check}: the simulator ended with status {status} after {time.time() - start:.0f} s", flush=True)
    return status, Path(log_path).read_text()
