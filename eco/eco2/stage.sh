#!/usr/bin/env bash
# Metal-only ECO 2 stage
set -euo pipefail

dir="$ECO2_DIR"
mkdir -p "$dir"
layout() {
    $LAYOUT -threads "$ECO2_THREADS" -no_splash -exit "$@"
}

# Derive the scope from the patch: the units whose logic it changes and the readers of their new outputs
echo "eco2: scope of $ECO2_PATCH, log $dir/scope.log"
scope=$(python3 eco/eco2/scope.py --patch "$ECO2_PATCH" --rtl "$ECO2_SRC" --top voq_slice 2> "$dir/scope.log") || \
    { cat "$dir/scope.log"; echo "eco2: deriving the scope FAILED"; exit 1; }
echo "eco2: scope $scope"

# Compare the spare database without its spares with the patched synthesis, and plan the change
python3 eco/eco2/without_spares.py "$ECO2_BASE_NETLIST" "$dir/base.v"
echo "eco2: planning the change of $ECO2_SYNTH_NETLIST against $dir/base.v, log $dir/plan.log"
python3 eco/eco1/graft_plan.py --routed "$dir/base.v" --patched "$ECO2_SYNTH_NETLIST" --libs "$ECO2_LIBS" \
    --prefix eco2_ --seed eco2 --scope $scope --plan "$dir/plan.tsv" > "$dir/plan.log" 2>&1 || \
    { tail -n 20 "$dir/plan.log"; echo "eco2: planning FAILED"; exit 1; }
grep -v -E 'graft_plan: (changed|outside)' "$dir/plan.log"

# Map the plan's new logic onto the spare masters
python3 eco/eco2/spare_plan.py --plan "$dir/plan.tsv" --libs "$ECO2_LIBS" --out "$dir/spare_plan.tsv"

# Join the nearest usable spares into the logic, within the reach that the end points' slack allows, and route the
# changed nets with every other wire held
# A used spare at a rule marker of the route is left out, and the spares are chosen and routed again.
exclude="$dir/exclude.txt"
: > "$exclude"
rounds=8
for round in $(seq 1 $rounds); do
    echo "eco2: round $round, connecting the spares, log $dir/connect.log"
    ECO2_PLAN="$dir/spare_plan.tsv" ECO2_EXCLUDE="$exclude" layout eco/eco2/connect.tcl > "$dir/connect.log" 2>&1 || \
        { tail -n 20 "$dir/connect.log"; echo "eco2: connecting FAILED"; exit 1; }
    grep -E '^connect:' "$dir/connect.log"
    echo "eco2: round $round, routing the changed nets on $ECO2_LAYERS with every other wire held, log $dir/route.log"
    if HELD_DEF="$dir/connected.def" HELD_DIR="$dir/held" HELD_NETS="$dir/changed_nets.txt" HELD_LAYERS="$ECO2_LAYERS" \
        HELD_PROBE_PREFIX= layout eco/held_route.tcl > "$dir/route.log" 2>&1; then
        grep -E '^held route:' "$dir/route.log"
        break
    fi
    markers="$dir/held/held_route_markers.rpt"
    if ! grep -q 'design rule markers after routing' "$dir/route.log" || [ ! -s "$markers" ]; then
        tail -n 20 "$dir/route.log"; echo "eco2: routing FAILED"; exit 1
    fi
    spares=$(python3 eco/eco2/marker_spares.py --markers "$markers" --used "$dir/used_spares.tsv" \
        --map "$ECO2_SPARE_MAP") || { tail -n 20 "$dir/route.log"; echo "eco2: routing FAILED"; exit 1; }
    echo "$spares" | sed "s/^/eco2: round $round, a rule marker at the used spare /; s/\$/, which is left out/"
    echo "$spares" >> "$exclude"
    if [ "$round" -eq "$rounds" ]; then
        echo "eco2: FAILED, rule markers after $rounds rounds"; exit 1
    fi
done
python3 eco/splice_def.py --placed "$dir/connected.def" --routed "$dir/held/held_route.def" \
    --nets "$dir/changed_nets.txt" --out "$dir/routed.def"

# Write the database
echo "eco2: writing the database, log $dir/finish.log"
layout eco/eco2/finish.tcl > "$dir/finish.log" 2>&1 || { tail -n 20 "$dir/finish.log"; echo "eco2: FAILED"; exit 1; }
grep -E '^finish:' "$dir/finish.log"
