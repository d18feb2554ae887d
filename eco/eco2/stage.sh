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

# Join the nearest usable spares into the logic, within the reach that the end points' slack allows
echo "eco2: connecting the spares, log $dir/connect.log"
ECO2_PLAN="$dir/spare_plan.tsv" layout eco/eco2/connect.tcl > "$dir/connect.log" 2>&1 || \
    { tail -n 20 "$dir/connect.log"; echo "eco2: connecting FAILED"; exit 1; }
grep -E '^connect:' "$dir/connect.log"

# Route the changed nets with every other wire held, and splice them into the connected layout
echo "eco2: routing the changed nets on $ECO2_LAYERS with every other wire held, log $dir/route.log"
HELD_DEF="$dir/connected.def" HELD_DIR="$dir/held" HELD_NETS="$dir/changed_nets.txt" HELD_LAYERS="$ECO2_LAYERS" \
    HELD_PROBE_PREFIX= layout eco/held_route.tcl > "$dir/route.log" 2>&1 || \
    { tail -n 20 "$dir/route.log"; echo "eco2: routing FAILED"; exit 1; }
grep -E '^held route:' "$dir/route.log"
python3 eco/splice_def.py --placed "$dir/connected.def" --routed "$dir/held/held_route.def" \
    --nets "$dir/changed_nets.txt" --out "$dir/routed.def"

# Write the database
echo "eco2: writing the database, log $dir/finish.log"
layout eco/eco2/finish.tcl > "$dir/finish.log" 2>&1 || { tail -n 20 "$dir/finish.log"; echo "eco2: FAILED"; exit 1; }
grep -E '^finish:' "$dir/finish.log"
