#!/usr/bin/env bash
# Spare cell stage
set -euo pipefail

dir="$SPARES_DIR"
exclude="$dir/exclude.txt"
mkdir -p "$dir"
: > "$exclude"
rounds=16
layout() {
    $LAYOUT -threads "$SPARES_THREADS" -no_splash -exit "$@"
}

# Place the groups and route their ties with every other wire held, until every spare pin can be reached
# A spare whose pin the router can't reach, or that a rule marker of the route names, is kept off that place, and the
# groups are placed again.
for round in $(seq 1 $rounds); do
    echo "spares: round $round, placing the groups, log $dir/place.log"
    SPARES_EXCLUDE="$exclude" layout eco/spares/place.tcl > "$dir/place.log" 2>&1 || \
        { tail -n 20 "$dir/place.log"; echo "spares: placing FAILED"; exit 1; }
    grep -E '^spares:' "$dir/place.log"
    echo "spares: round $round, routing the ties with every other wire held, log $dir/route.log"
    if HELD_DEF="$dir/placed.def" HELD_DIR="$dir/held" HELD_NETS="$dir/route_nets.txt" HELD_LAYERS="$SPARES_LAYERS" \
        HELD_PROBE_PREFIX=spare_ layout eco/held_route.tcl > "$dir/route.log" 2>&1; then
        grep -E '^held route:' "$dir/route.log"
        break
    fi
    pin=$(grep -oE "$NO_ACCESS_PATTERN" "$dir/route.log" | head -n 1 | awk '{print $NF}') || true
    markers="$dir/held/held_route_markers.rpt"
    if [ -n "$pin" ]; then
        instance=${pin%/*}
        place=$(awk -F'\t' -v name="$instance" '$4 == name {print $5, $6}' "$dir/spare_cells.tsv")
        if [ -z "$place" ]; then
            tail -n 20 "$dir/route.log"; echo "spares: routing the ties FAILED, $pin is no spare pin"; exit 1
        fi
        echo "spares: round $round, no access to $pin at ($place), which is kept off that place"
        echo "$instance $place" >> "$exclude"
    elif grep -q 'design rule markers after routing' "$dir/route.log" && [ -s "$markers" ]; then
        places=$(python3 eco/spares/marker_places.py --markers "$markers" --spares "$dir/spare_cells.tsv") || \
            { tail -n 20 "$dir/route.log"; echo "spares: routing the ties FAILED"; exit 1; }
        echo "$places" | sed "s/^/spares: round $round, a rule marker at the spare /; s/\$/, which is kept off that place/"
        echo "$places" >> "$exclude"
    else
        tail -n 20 "$dir/route.log"; echo "spares: routing the ties FAILED"; exit 1
    fi
    if [ "$round" -eq "$rounds" ]; then
        echo "spares: FAILED, pins without access after $rounds rounds"; exit 1
    fi
done

# Splice the routed ties into the placed layout and write the database
python3 eco/splice_def.py --placed "$dir/placed.def" --routed "$dir/held/held_route.def" --nets "$dir/route_nets.txt" \
    --out "$dir/routed.def"
echo "spares: writing the database, log $dir/finish.log"
layout eco/spares/finish.tcl > "$dir/finish.log" 2>&1 || { tail -n 20 "$dir/finish.log"; echo "spares: FAILED"; exit 1; }
grep -E '^finish:' "$dir/finish.log"
