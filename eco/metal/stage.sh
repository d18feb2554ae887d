#!/usr/bin/env bash
# Metal-only ECO stage on spare cells
set -euo pipefail

dir="$ECO_DIR"
mkdir -p "$dir"
layout() {
    $LAYOUT -threads "$ECO_THREADS" -no_splash -exit "$@"
}

# Derive the scope from the patch: the units whose logic it changes and the readers of their new outputs
echo "$ECO_NAME: scope of $ECO_PATCH, log $dir/scope.log"
scope=$(python3 eco/metal/scope.py --patch "$ECO_PATCH" --rtl "$ECO_SRC" --top voq_slice 2> "$dir/scope.log") || \
    { cat "$dir/scope.log"; echo "$ECO_NAME: deriving the scope FAILED"; exit 1; }
echo "$ECO_NAME: scope $scope"

# Take the spares that earlier ECOs use as working logic, and leave them out of the choice
used="$dir/earlier_used.txt"
: > "$used"
for file in $ECO_EARLIER_USED; do
    [ -s "$file" ] || { echo "$ECO_NAME: FAILED, the earlier ECO's list of used spares $file is missing"; exit 1; }
    grep -v '^#' "$file" | cut -f 3 >> "$used"
done
echo "$ECO_NAME: $(wc -l < "$used") spares used by earlier ECOs are working logic"

# Compare the spare database without its unused spares with the patched synthesis, and plan the change
python3 eco/metal/without_spares.py --keep "$used" "$ECO_BASE_NETLIST" "$dir/base.v"
echo "$ECO_NAME: planning the change of $ECO_SYNTH_NETLIST against $dir/base.v, log $dir/plan.log"
python3 eco/eco1/graft_plan.py --routed "$dir/base.v" --patched "$ECO_SYNTH_NETLIST" --libs "$ECO_LIBS" \
    --prefix "${ECO_NAME}_" --seed "$ECO_NAME" --scope $scope --plan "$dir/plan.tsv" > "$dir/plan.log" 2>&1 || \
    { tail -n 20 "$dir/plan.log"; echo "$ECO_NAME: planning FAILED"; exit 1; }
grep -v -E 'graft_plan: (changed|outside)' "$dir/plan.log"

# Map the plan's new logic onto the spare masters
python3 eco/metal/spare_plan.py --plan "$dir/plan.tsv" --libs "$ECO_LIBS" --prefix "${ECO_NAME}_" --out "$dir/spare_plan.tsv"

# Join the nearest usable spares into the logic, within the reach that the end points' slack allows, and route the
# changed nets among the other nets' wires, which may make way (ECO_ROUTE=changed), or every signal net anew
# (ECO_ROUTE=full), on the kept placement
if [ "${ECO_ROUTE:-held}" = full ] || [ "${ECO_ROUTE:-held}" = changed ]; then
    slack_files=
    if [ -n "${ECO_ISOLATE_PS:-}" ]; then
        for mode in func shift; do
            sdc=$FUNC_SDC
            [ "$mode" = shift ] && sdc=$SHIFT_SDC
            echo "$ECO_NAME: setup slack of the plan's routed nets in $mode mode, log $dir/net_slack_$mode.log"
            ECO_PLAN="$dir/spare_plan.tsv" SLACK_SDC="$sdc" SLACK_MODE=$mode SLACK_OUT="$dir/net_slack_$mode.tsv" \
                SLACK_CRITICAL_PS="$ECO_ISOLATE_PS" SLACK_CRITICAL_OUT="$dir/critical_$mode.txt" \
                layout eco/metal/net_slack.tcl > "$dir/net_slack_$mode.log" 2>&1 || \
                { tail -n 20 "$dir/net_slack_$mode.log"; echo "$ECO_NAME: net slack FAILED"; exit 1; }
            grep -E '^net slack:' "$dir/net_slack_$mode.log"
            slack_files="$slack_files $dir/net_slack_$mode.tsv"
        done
    fi
    echo "$ECO_NAME: connecting the spares, log $dir/connect.log"
    ECO_PLAN="$dir/spare_plan.tsv" ECO_EXCLUDE="$used" ECO_NET_SLACK="$slack_files" layout eco/metal/connect.tcl > "$dir/connect.log" 2>&1 || \
        { tail -n 20 "$dir/connect.log"; echo "$ECO_NAME: connecting FAILED"; exit 1; }
    grep -E '^connect:' "$dir/connect.log"
    nets=
    [ "$ECO_ROUTE" = changed ] && nets="$dir/changed_nets.txt"
    echo "$ECO_NAME: routing the $ECO_ROUTE nets on $ECO_LAYERS, log $dir/route.log"
    critical=
    if [ -n "${ECO_ISOLATE_PS:-}" ]; then
        critical="$dir/critical_nets.txt"
        sort -u "$dir/critical_func.txt" "$dir/critical_shift.txt" > "$critical"
    fi
    FULL_DEF="$dir/connected.def" FULL_NETS="$nets" FULL_FIRST="$critical" FULL_DIR="$dir/full" layout eco/metal/full_route.tcl > "$dir/route.log" 2>&1 || \
        { tail -n 20 "$dir/route.log"; echo "$ECO_NAME: routing FAILED"; exit 1; }
    grep -E '^full route:' "$dir/route.log"
    cp "$dir/full/full_route.def" "$dir/routed.def"
    echo "$ECO_NAME: writing the database, log $dir/finish.log"
    layout eco/metal/finish.tcl > "$dir/finish.log" 2>&1 || { tail -n 20 "$dir/finish.log"; echo "$ECO_NAME: FAILED"; exit 1; }
    grep -E '^finish:' "$dir/finish.log"
    exit 0
fi

# Otherwise route the changed nets with every other wire held (ECO_ROUTE=held)
# A used spare at a rule marker of the route is left out, and the spares are chosen and routed again.
exclude="$dir/exclude.txt"
cp "$used" "$exclude"
extra="$dir/extra_nets.txt"
: > "$extra"
rounds=8
for round in $(seq 1 $rounds); do
    echo "$ECO_NAME: round $round, connecting the spares, log $dir/connect.log"
    ECO_PLAN="$dir/spare_plan.tsv" ECO_EXCLUDE="$exclude" layout eco/metal/connect.tcl > "$dir/connect.log" 2>&1 || \
        { tail -n 20 "$dir/connect.log"; echo "$ECO_NAME: connecting FAILED"; exit 1; }
    grep -E '^connect:' "$dir/connect.log"
    if [ -s "$extra" ]; then
        sort -u "$dir/changed_nets.txt" "$extra" -o "$dir/changed_nets.txt"
        echo "$ECO_NAME: round $round, $(wc -l < "$extra") nets at earlier markers are routed again with the changed nets"
    fi
    echo "$ECO_NAME: round $round, routing the changed nets on $ECO_LAYERS with every other wire held, log $dir/route.log"
    if HELD_DEF="$dir/connected.def" HELD_DIR="$dir/held" HELD_NETS="$dir/changed_nets.txt" HELD_LAYERS="$ECO_LAYERS" \
        HELD_PROBE_PREFIX= layout eco/held_route.tcl > "$dir/route.log" 2>&1; then
        grep -E '^held route:' "$dir/route.log"
        break
    fi
    markers="$dir/held/held_route_markers.rpt"
    if ! grep -q 'design rule markers after routing' "$dir/route.log" || [ ! -s "$markers" ]; then
        tail -n 20 "$dir/route.log"; echo "$ECO_NAME: routing FAILED"; exit 1
    fi
    if spares=$(python3 eco/metal/marker_spares.py --markers "$markers" --used "$dir/used_spares.tsv" \
        --map "$ECO_SPARE_MAP" 2> "$dir/marker_spares.log"); then
        echo "$spares" | sed "s/^/$ECO_NAME: round $round, a rule marker at the used spare /; s/\$/, which is left out/"
        echo "$spares" >> "$exclude"
    elif [ "${ECO_FREE_MARKER_NETS:-0}" = 1 ]; then
        # A marker away from the used spares lies among held wires, so the nets that it names are freed
        python3 eco/metal/marker_nets.py --markers "$markers" >> "$extra" || \
            { echo "$ECO_NAME: routing FAILED"; exit 1; }
        sort -u "$extra" -o "$extra"
        echo "$ECO_NAME: round $round, $(grep -c '^violation type:' "$markers") markers, $(wc -l < "$extra") nets at them freed"
    else
        cat "$dir/marker_spares.log"; tail -n 20 "$dir/route.log"; echo "$ECO_NAME: routing FAILED"; exit 1
    fi
    if [ "$round" -eq "$rounds" ]; then
        echo "$ECO_NAME: FAILED, rule markers after $rounds rounds"; exit 1
    fi
done
python3 eco/splice_def.py --placed "$dir/connected.def" --routed "$dir/held/held_route.def" \
    --nets "$dir/changed_nets.txt" --out "$dir/routed.def"

# Write the database
echo "$ECO_NAME: writing the database, log $dir/finish.log"
layout eco/metal/finish.tcl > "$dir/finish.log" 2>&1 || { tail -n 20 "$dir/finish.log"; echo "$ECO_NAME: FAILED"; exit 1; }
grep -E '^finish:' "$dir/finish.log"
