#!/bin/sh
# Andijan-LSU timing ECO on the routed database

set -u
scripts=$(cd "$(dirname "$0")" && pwd)
sdc_dir=$(dirname "$FLOW_SDC")
routed=$RESULT_DIR/5_2_route.odb
work=$RESULT_DIR/5_3_eco_work.odb
repaired=$RESULT_DIR/5_3_eco_repaired.odb
nets=$RESULT_DIR/5_3_eco_nets.txt
spef_in=$RESULT_DIR/5_3_eco_in.spef
spef_out=$RESULT_DIR/5_3_eco_out.spef
echo "eco: margins setup $ECO_SETUP_MARGIN_PS ps at SS, hold $ECO_HOLD_MARGIN_PS ps at FF, threads $FLOW_THREADS"

# Run one OpenROAD session with the given settings, and stop the stage when it fails
session() {
    name=$1
    script=$2
    shift 2
    log=$RESULT_DIR/logs/5_3_eco_$name.log
    if ! env "$@" openroad -exit -no_init "$scripts/$script" > "$log" 2>&1; then
        tail -20 "$log"
        echo "eco: session $name failed, see $log"
        exit 1
    fi
    grep '^eco:' "$log"
}

# Judge one corner in one mode, and repair below the margin when asked; true when the database changed
timing() {
    rm -f "$repaired"
    session "$1" eco.tcl ECO_STEP="$1" TIMING_CORNER="$2" TIMING_SDC="$sdc_dir/$3.sdc" ECO_REPAIR="$4" \
        TIMING_DB="$5" TIMING_SPEF="$6" ECO_DB_OUT="$repaired" ECO_NETS="$nets"
    [ -f "$repaired" ] && mv "$repaired" "$work"
}

# Extract the routed database
rm -f "$work" "$RESULT_DIR/5_3_eco_routed.odb" "$RESULT_DIR/5_3_eco_unrouted.odb"
: > "$nets"
session extract_in eco_extract.tcl ECO_DB_IN="$routed" ECO_SPEF_OUT="$spef_in"

# Repair setup at SS in the functional mode, hold at FF with scan_en free (functional and shift paths together), and
# check hold at FF in the shift mode, whose port delays follow other registers. Go round until every step has seen the
# database meet its margin since the last repair, at most three rounds. Until the route, every session reads the
# routed wires' parasitics, and new nets have none.
database=$routed
quiet=0
round=1
while [ $round -le 3 ] && [ $quiet -lt 3 ]; do
    for step in ss:func ff:flow ff:shift; do
        corner=${step%:*}
        mode=${step#*:}
        if timing "${round}_${corner}_$mode" "$corner" "$mode" 1 "$database" "$spef_in"; then
            database=$work
            quiet=1
        else
            quiet=$((quiet + 1))
        fi
        [ $quiet -ge 3 ] && break
    done
    round=$((round + 1))
done
[ $quiet -ge 3 ] || echo "eco: three rounds ended with a repair that no other step has checked"

# Keep the routed database when nothing was repaired, or route the changed nets
if [ "$database" = "$routed" ]; then
    echo "eco: nothing to repair"
    cp "$routed" "$RESULT_DIR/5_3_eco_routed.odb"
    cp "$spef_in" "$spef_out"
else
    session route eco_route.tcl ECO_DB_IN="$work" ECO_DB_OUT="$RESULT_DIR/5_3_eco_routed.odb" ECO_NETS="$nets"
    session extract_out eco_extract.tcl ECO_DB_IN="$RESULT_DIR/5_3_eco_routed.odb" ECO_SPEF_OUT="$spef_out"
fi

# Judge the routed result at each corner in each mode on its own parasitics
for step in ss:func ff:func ff:shift; do
    corner=${step%:*}
    mode=${step#*:}
    timing "routed_${corner}_$mode" "$corner" "$mode" 0 "$RESULT_DIR/5_3_eco_routed.odb" "$spef_out"
done
mv "$RESULT_DIR/5_3_eco_routed.odb" "$RESULT_DIR/5_3_eco.odb"
rm -f "$work"
