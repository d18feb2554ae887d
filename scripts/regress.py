# Seed regression of the testbench

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

CHECK = "regress"
FAILURE = re.compile(r"BENCH FAIL|BENCH ERROR|%Error|%Fatal|Assertion failed")

parser = argparse.ArgumentParser(description="Run every test of the sign-off bench over many seeds and periods.")
parser.add_argument("--bench", required=True, help="the built testbench")
parser.add_argument("--design", default="design.json", help="design description that names the bench's runs")
parser.add_argument("--seeds", type=int, default=32, help="run seeds 1 to this number")
parser.add_argument("--periods", default="0.943 0.833", help="core_clk periods in ns, separated by spaces")
parser.add_argument("--jobs", type=int, default=8, help="runs at once")
parser.add_argument("--timeout", type=float, default=300, help="seconds before a run is stopped")
parser.add_argument("--tests", default="", help="run only these tests, separated by spaces")
parser.add_argument("--out", required=True, help="folder for the logs and summary.txt")
arguments = parser.parse_args()


def fail(message):
    print(f"{CHECK}: FAIL, {message}", flush=True)
    sys.exit(1)


# Check the inputs
bench = Path(arguments.bench)
if not bench.is_file():
    fail(f"the testbench {bench} is missing")
try:
    entries = json.loads(Path(arguments.design).read_text())["bench"]["plusargs"]
except (OSError, ValueError, KeyError, TypeError) as error:
    fail(f"the bench's runs can't be read from {arguments.design} ({error})")
if arguments.seeds < 1 or arguments.jobs < 1 or arguments.timeout <= 0:
    fail("seeds, jobs and the time-out must be positive")
try:
    periods = [f"{float(period):g}" for period in arguments.periods.split()]
except ValueError:
    fail(f"the periods '{arguments.periods}' are not numbers")
if not periods:
    fail("no period is given")

# Take the test names from the bench's runs
tests = []
for entry in entries:
    names = re.findall(r"(?:^|\s)\+test=(\S+)", entry)
    if len(names) != 1:
        fail(f"the run '{entry}' of {arguments.design} names no single test")
    if names[0] not in tests:
        tests.append(names[0])
if arguments.tests:
    unknown = [name for name in arguments.tests.split() if name not in tests]
    if unknown:
        fail(f"{', '.join(unknown)} is not a test of {arguments.design}")
    tests = [name for name in tests if name in arguments.tests.split()]
if not tests:
    fail(f"{arguments.design} names no test")

# Start from an empty log folder
out = Path(arguments.out)
logs = out / "logs"
shutil.rmtree(logs, ignore_errors=True)
logs.mkdir(parents=True)
(out / "summary.txt").unlink(missing_ok=True)


def judge(log_text, status, timed_out):
    """Return the kind of a run (pass, fail or no verdict) and its first error line."""
    lines = [line for line in log_text.splitlines() if line.strip()]
    errors = [line for line in lines if FAILURE.search(line)]
    verdict_lines = [line for line in lines if not line.startswith("- ")]
    last = verdict_lines[-1].strip() if verdict_lines else ""
    first_error = errors[0].strip() if errors else ""

    # Stopped or crashed runs reached no verdict, whatever they printed
    if timed_out:
        return "no verdict", f"time-out after {arguments.timeout:g} s" + (f", after {first_error}" if first_error else "")
    if status < 0:
        return "no verdict", f"crash on signal {-status}" + (f", after {first_error}" if first_error else "")
    if errors:
        return "fail", first_error
    if last == "BENCH PASS" and status == 0:
        return "pass", ""
    if last == "BENCH PASS":
        return "no verdict", f"BENCH PASS but exit status {status}"
    return "no verdict", f"no verdict, last line: {last}" if last else "no verdict, empty log"


def run(test, seed, period):
    """Run one test at one seed and period, and judge its log."""
    log = logs / f"test={test},seed={seed},period_ns={period}.log"
    command = [str(bench), "+verilator+seed+1", f"+test={test}", f"+seed={seed}", f"+period_ns={period}"]
    timed_out = False
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            status = -9
            timed_out = True
        except OSError as error:
            handle.write(f"the testbench can't be started: {error}\n")
            status = -1
    kind, reason = judge(log.read_text(errors="replace"), status, timed_out)
    return test, seed, period, kind, reason, log


# Run every test at every seed and period
runs = [(test, seed, period) for period in periods for seed in range(1, arguments.seeds + 1) for test in tests]
print(f"{CHECK}: {len(runs)} runs of {bench}: {len(tests)} tests, seeds 1 to {arguments.seeds}, "
      f"periods {', '.join(periods)} ns, {arguments.jobs} at once, time-out {arguments.timeout:g} s", flush=True)
start = time.monotonic()
results = []
step = max(1, len(runs) // 20)
with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
    futures = [pool.submit(run, *entry) for entry in runs]
    for future in as_completed(futures):
        result = future.result()
        results.append(result)
        test, seed, period, kind, reason, log = result
        if kind != "pass":
            print(f"{CHECK}: {kind.upper()} test={test} seed={seed} period_ns={period}: {reason}", flush=True)
        if len(results) % step == 0 or len(results) == len(runs):
            missed = sum(1 for entry in results if entry[3] != "pass")
            print(f"{CHECK}: {len(results)}/{len(runs)} runs done, {missed} not passed, "
                  f"{time.monotonic() - start:.0f} s", flush=True)

# Count passes by test and period
passes = {(test, period): 0 for test in tests for period in periods}
for test, seed, period, kind, reason, log in results:
    if kind == "pass":
        passes[(test, period)] += 1
width = max(len(name) for name in tests + ["total"]) + 2
columns = [f"{period} ns" for period in periods]
table = [f"{'test':<{width}}" + "".join(f"{column:>12}" for column in columns)]
for test in tests:
    table.append(f"{test:<{width}}" + "".join(f"{passes[(test, period)]}/{arguments.seeds}".rjust(12) for period in periods))
totals = [sum(passes[(test, period)] for test in tests) for period in periods]
table.append(f"{'total':<{width}}" + "".join(f"{total}/{arguments.seeds * len(tests)}".rjust(12) for total in totals))

# List the runs that did not pass
order = {name: index for index, name in enumerate(tests)}
missed = sorted((entry for entry in results if entry[3] != "pass"),
                key=lambda entry: (order[entry[0]], periods.index(entry[2]), entry[1]))
failed = sum(1 for entry in missed if entry[3] == "fail")
no_verdict = len(missed) - failed
listing = [f"{test} seed {seed} at {period} ns: {kind}, {reason} ({log})"
           for test, seed, period, kind, reason, log in missed]
verdict = (f"{CHECK}: {'FAIL' if missed else 'PASS'}, {len(results) - len(missed)} of {len(results)} runs passed, "
           f"{failed} failed, {no_verdict} with no verdict")

# Print and keep the summary
print("\n".join(table))
if listing:
    print(f"{CHECK}: runs that did not pass")
    print("\n".join(f"  {line}" for line in listing))
print(verdict, flush=True)
(out / "summary.txt").write_text("\n".join(table + ([""] + listing if listing else []) + ["", verdict]) + "\n")
sys.exit(1 if missed else 0)
