#!/usr/bin/env bash
# Equivalence of a netlist against the RTL with eqcheck
set -uo pipefail

if [ $# -lt 7 ]; then
    echo "eqcheck: usage: run.sh NETLIST WORK NUM_BANKS HINTS THREADS VERSIONS RTL..." >&2
    exit 2
fi
netlist="$1"
work="$2"
num_banks="$3"
hints="$4"
threads="$5"
versions="$6"
shift 6
root="$(pwd)"
job="$root/tools/eqcheck/job.yaml"
lib_dir=/opt/orfs/flow/platforms/asap7/lib/NLDM

# Skip a proof that passed on the same inputs
settings="NUM_BANKS=$num_banks $versions"
stamp="$work/pass.stamp"
inputs=("$netlist" "$job" "$root/tools/eqcheck/run.sh" "$@")
if [ -d "$hints" ]; then
    while IFS= read -r file; do inputs+=("$file"); done < <(find "$hints" -type f | sort)
fi
if scripts/stamp.sh check "$stamp" "$settings" "${inputs[@]}" > /dev/null 2>&1; then
    echo "eqcheck: PASS (unchanged inputs, proved before; $stamp)"
    exit 0
fi

# Work in the real folder, with the inputs one folder below, since eqcheck refuses links and inputs beside it
mkdir -p "$work"
real="$(realpath "$work")"
rm -rf "$real/in" "$real/report.json" "$real/eqcheck.log" "$stamp"
mkdir -p "$real/in"
echo "eqcheck: working in $real"

# Write the reference without the scan outputs
echo "eqcheck: writing the reference from ${#} RTL files"
gatesyn ref --top voq_slice -G "NUM_BANKS=$num_banks" \
    --lib "$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" \
    --lib "$lib_dir/fakeram7_64x256.lib" --lib "$lib_dir/fakeregfile_128x64.lib" \
    --remove-port scan_out --findings "$real/in/ref.findings" -o "$real/in/ref.v" "$@" \
    > "$real/ref.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
    tail -n 20 "$real/ref.log"
    echo "eqcheck: FAIL, the reference could not be written (exit $status)"
    exit 1
fi
grep -E '^(x|z|undriven|full_case|parallel_case|latch|async) ' "$real/in/ref.findings" | head -n 20 || true

# Copy the netlist with scan_out turned into an inner wire
echo "eqcheck: copying $netlist without the port scan_out"
python3 - "$netlist" "$real/in/net.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
match = re.search(r'\bmodule\s+voq_slice\s*\(', text)
if not match:
    sys.exit("eqcheck: no module voq_slice in " + sys.argv[1])
head_end = text.index(');', match.end())
head = re.sub(r'\bscan_out\s*,\s*|,\s*scan_out\b', '', text[match.end():head_end], count=1)
body = text[head_end:]
body, count = re.subn(r'\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;', lambda found: 'wire ' + (found.group(1) or '') + 'scan_out;', body, count=1)
if count != 1:
    sys.exit("eqcheck: no output scan_out in " + sys.argv[1])
open(sys.argv[2], 'w').write(text[:match.end()] + head + body)
EOF
[ $? -eq 0 ] || { echo "eqcheck: FAIL, the netlist copy could not be made"; exit 1; }

# Copy the hints of synthesis
if [ -d "$hints" ]; then
    cp -r "$hints" "$real/in/hints"
else
    echo "eqcheck: FAIL, no hints folder $hints"
    exit 1
fi

# Run the job
sed -e "s/^threads: .*/threads: $threads/" "$job" > "$real/job.yaml"
echo "eqcheck: proving, $threads threads, log $real/eqcheck.log"
start=$(date +%s)
( cd "$real" && eqcheck --config job.yaml ) > "$real/run.log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
grep -E 'Verdict|diagnosis|ERROR|error' "$real/run.log" | head -n 20

# Judge by the exit code alone
case $status in
    0)
        scripts/stamp.sh write "$stamp" "$settings" "${inputs[@]}" > /dev/null
        echo "eqcheck: PASS, $netlist equals the RTL (${elapsed} s)"
        exit 0
        ;;
    1) echo "eqcheck: FAIL, not equivalent (exit 1, ${elapsed} s)" ;;
    2) echo "eqcheck: FAIL, no answer (exit 2, ${elapsed} s)" ;;
    3) echo "eqcheck: FAIL, the netlist was refused (exit 3, ${elapsed} s)" ;;
    4) echo "eqcheck: FAIL, the job, a library or the reference was refused (exit 4, ${elapsed} s)" ;;
    *) echo "eqcheck: FAIL, the tool could not run (exit $status, ${elapsed} s)" ;;
esac
exit 1
