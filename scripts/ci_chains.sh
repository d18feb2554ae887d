#!/usr/bin/env bash
# Continuous integration chains
set -uo pipefail

if [ $# -lt 2 ]; then
    echo "ci: usage: ci_chains.sh LOG_DIR 'FIRST STEPS' 'NAME|SETTINGS|STEPS'..." >&2
    exit 2
fi
log_dir="$1"
first_steps="$2"
shift 2
make_command="${MAKE:-make}"
start=$(date +%s)

# Refuse a chain without a name or steps
for chain in "$@"; do
    IFS='|' read -r name settings steps <<< "$chain"
    if [ -z "$name" ] || [ -z "$steps" ]; then
        echo "ci: FAIL, the chain '$chain' has no name or no steps"
        exit 1
    fi
done
mkdir -p "$log_dir"
rm -f "$log_dir"/*.log "$log_dir"/*.steps "$log_dir"/*.result "$log_dir"/*.status "$log_dir"/*.part "$log_dir"/load.tsv

# Print a line with the seconds since the start
say() {
    printf 'ci: [%5d s] %s\n' "$(( $(date +%s) - start ))" "$*"
}

# Run one step into an output file, report its verdict and time, and keep them in STATUS
run_step() {
    local name="$1" settings="$2" step="$3" output="$4" status_file="$5"
    local step_start status verdict elapsed
    say "$name: make ${settings:+$settings }$step started"
    step_start=$(date +%s)
    # shellcheck disable=SC2086
    $make_command --no-print-directory $settings "$step" < /dev/null >> "$output" 2>&1
    status=$?
    elapsed=$(( $(date +%s) - step_start ))
    verdict=PASS
    [ $status -eq 0 ] || verdict=FAIL
    echo "$verdict $elapsed" > "$status_file"
    say "$name: make ${settings:+$settings }$step $verdict in $elapsed s"
}

# Run the steps of one chain in order, every step even after a failure
# Steps joined by '+' run side by side, each into a part file that joins the chain's log when all have ended. Each
# step's verdict, time and lines of the log go to NAME.steps, the chain's to NAME.result.
run_chain() {
    local name="$1" settings="$2" steps="$3"
    local log="$log_dir/$name.log"
    local chain_start group step first_line verdict elapsed failed=""
    local group_steps group_pids
    : > "$log"
    : > "$log_dir/$name.steps"
    chain_start=$(date +%s)
    for group in $steps; do
        IFS='+' read -ra group_steps <<< "$group"

        # Write a lone step straight into the chain's log
        if [ ${#group_steps[@]} -eq 1 ]; then
            step="${group_steps[0]}"
            echo "ci: make ${settings:+$settings }$step" >> "$log"
            first_line=$(( $(wc -l < "$log") + 1 ))
            run_step "$name" "$settings" "$step" "$log" "$log_dir/$name.$step.status"
            read -r verdict elapsed < "$log_dir/$name.$step.status"
            echo "$step $verdict $elapsed $first_line $(wc -l < "$log")" >> "$log_dir/$name.steps"
            [ "$verdict" = PASS ] || failed="$failed $name:$step"
            continue
        fi

        # Run steps side by side, then join their outputs in order
        group_pids=()
        for step in "${group_steps[@]}"; do
            : > "$log_dir/$name.$step.part"
            run_step "$name" "$settings" "$step" "$log_dir/$name.$step.part" "$log_dir/$name.$step.status" &
            group_pids+=($!)
        done
        wait "${group_pids[@]}"
        for step in "${group_steps[@]}"; do
            echo "ci: make ${settings:+$settings }$step (beside the other steps of $group)" >> "$log"
            first_line=$(( $(wc -l < "$log") + 1 ))
            cat "$log_dir/$name.$step.part" >> "$log"
            rm -f "$log_dir/$name.$step.part"
            if [ -f "$log_dir/$name.$step.status" ]; then
                read -r verdict elapsed < "$log_dir/$name.$step.status"
            else
                verdict=FAIL
                elapsed=0
            fi
            echo "$step $verdict $elapsed $first_line $(wc -l < "$log")" >> "$log_dir/$name.steps"
            [ "$verdict" = PASS ] || failed="$failed $name:$step"
        done
    done
    rm -f "$log_dir/$name".*.status
    elapsed=$(( $(date +%s) - chain_start ))
    if [ -n "$failed" ]; then
        echo "FAIL $elapsed$failed" > "$log_dir/$name.result"
    else
        echo "PASS $elapsed" > "$log_dir/$name.result"
    fi
    say "$name: chain ended in $elapsed s"
}

# Sample the machine's load and memory in use every 10 s
sample_load() {
    local load memory_total memory_available
    while true; do
        load=$(cut -d' ' -f1 /proc/loadavg)
        memory_total=$(awk '/^MemTotal:/ {print $2}' /proc/meminfo)
        memory_available=$(awk '/^MemAvailable:/ {print $2}' /proc/meminfo)
        echo "$(( $(date +%s) - start )) $load $(( (memory_total - memory_available) / 1024 ))" >> "$log_dir/load.tsv"
        sleep 10
    done
}

# Stop the chains when CI is interrupted, and the sampler whenever CI ends
# Each runs in a process group of its own, so that the group takes the tools with it.
pids=()
sampler=""
stop_sampler() {
    [ -n "$sampler" ] && kill -- "-$sampler" 2>/dev/null
}
stop() {
    say "interrupted, stopping the chains" 2>/dev/null
    for pid in "${pids[@]}"; do
        kill -- "-$pid" 2>/dev/null
    done
    exit 1
}
trap stop_sampler EXIT
trap stop INT TERM HUP PIPE

set -m
sample_load &
sampler=$!
set +m

# Run the shared first steps alone, ahead of the chains that use them
if [ -n "$first_steps" ]; then
    run_chain prepare "" "$first_steps"
fi

# Start every chain in a process group of its own
chains=()
set -m
for chain in "$@"; do
    IFS='|' read -r name settings steps <<< "$chain"
    say "$name: started with settings '$settings', steps: $steps, log $log_dir/$name.log"
    run_chain "$name" "$settings" "$steps" &
    pids+=($!)
    chains+=("$name")
done
set +m
wait "${pids[@]}"
stop_sampler
wait "$sampler" 2>/dev/null
sampler=""

# Show each chain's summary lines, and the end of each failed step's output
if [ -n "$first_steps" ]; then
    chains=(prepare "${chains[@]}")
fi
summary='^(PASS|FAIL|N/A|SIGNOFF|figures:) |^ +fail |^[a-z0-9-]+: .*(PASS|FAIL)|^floorplan check|\*\*\*'
for name in "${chains[@]}"; do
    log="$log_dir/$name.log"
    echo "ci: summary of $log"
    grep -E "$summary" "$log" | head -n 60 | sed 's/^/    /'
    while read -r step verdict elapsed first_line last_line; do
        if [ "$verdict" = FAIL ]; then
            echo "ci: end of the failed step $name:$step (lines $first_line to $last_line of $log)"
            sed -n "${first_line},${last_line}p" "$log" | tail -n 15 | sed 's/^/    /'
        fi
    done < "$log_dir/$name.steps"
done

# Table of the times of every step and chain
failed=""
echo "ci: times"
printf '    %-18s %-20s %-7s %s\n' chain step verdict seconds
for name in "${chains[@]}"; do
    while read -r step verdict elapsed first_line last_line; do
        printf '    %-18s %-20s %-7s %s\n' "$name" "$step" "$verdict" "$elapsed"
    done < "$log_dir/$name.steps"
    if [ -f "$log_dir/$name.result" ]; then
        read -r verdict elapsed steps_failed < "$log_dir/$name.result"
        printf '    %-18s %-20s %-7s %s\n' "$name" "(chain)" "$verdict" "$elapsed"
        failed="$failed${steps_failed:+ $steps_failed}"
    else
        printf '    %-18s %-20s %-7s\n' "$name" "(chain)" "FAIL, no result"
        failed="$failed $name"
    fi
done

# Peak load and memory of the machine over the run
if [ -s "$log_dir/load.tsv" ]; then
    awk '{ if ($2 > load) load = $2; if ($3 > memory) memory = $3 }
         END { printf "ci: peak load %.1f, peak memory in use %.1f GB (whole machine, sampled every 10 s in %s)\n", load, memory / 1024, FILENAME }' \
        "$log_dir/load.tsv"
fi
say "all chains ended, total $(( $(date +%s) - start )) s"

if [ -n "$failed" ]; then
    echo "ci: FAIL in$failed"
    exit 1
fi
echo "ci: PASS"
