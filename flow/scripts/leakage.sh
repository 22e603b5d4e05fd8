#!/bin/sh
# Andijan-LSU leakage recovery on the routed database

set -u
scripts=$(cd "$(dirname "$0")" && pwd)
sdc_dir=$(dirname "$FLOW_SDC")
clocked=$RESULT_DIR/5_4_clock.odb
spef=$RESULT_DIR/5_3_eco_out.spef
kit=$RESULT_DIR/5_5_leakage_kit
swaps=$RESULT_DIR/5_5_leakage_swaps.txt
written=$RESULT_DIR/5_5_leakage_work.odb
rm -f "$RESULT_DIR/5_5_leakage.odb" "$written" "$swaps" "$swaps.new"
echo "leakage: margins setup ${LEAKAGE_SETUP_MARGIN_PS:-$ECO_SETUP_MARGIN_PS} ps at SS in the search and $ECO_SETUP_MARGIN_PS ps in the verification, hold $ECO_HOLD_MARGIN_PS ps at FF," \
    "clock-pin slew $CLOCK_SLEW_LIMIT_PS ps at TT, batches of $LEAKAGE_BATCH, threads $FLOW_THREADS"
for file in "$clocked" "$spef"; do
    [ -s "$file" ] || { echo "leakage: no $file"; exit 1; }
done

# Build the timing libraries
"$scripts/timing_kit.sh" "$PLATFORM_DIR" "$kit" || exit 1

# Run one session, stop on failure
session() {
    name=$1
    shift
    log=$RESULT_DIR/logs/5_5_leakage_$name.log
    if ! env PLATFORM_DIR="$kit" "$@" openroad -exit -no_init "$scripts/leakage.tcl" > "$log" 2>&1; then
        tail -20 "$log"
        echo "leakage: session $name failed, see $log"
        rm -f "$written"
        exit 1
    fi
    grep '^leakage:' "$log"
}

# Search or check one corner and mode
step() {
    rm -f "$swaps.new"
    session "$1" LEAKAGE_ACTION="$2" LEAKAGE_STEP="$1" TIMING_CORNER="$3" TIMING_SDC="$sdc_dir/$4.sdc" \
        TIMING_DB="$clocked" TIMING_SPEF="$spef" LEAKAGE_SWAPS="$swaps" LEAKAGE_SWAPS_OUT="$swaps.new"
    [ -f "$swaps.new" ] && mv "$swaps.new" "$swaps"
}

# Swap at SS in the functional mode, then undo swaps where another corner or mode fails. Go round until every check
# has passed since the last change, at most three rounds.
: > "$swaps"
step search search ss func
quiet=1
round=1
while [ $round -le 3 ] && [ $quiet -lt 4 ]; do
    for check in ss:shift ff:func ff:shift ss:func; do
        corner=${check%:*}
        mode=${check#*:}
        if step "${round}_${corner}_$mode" check "$corner" "$mode"; then
            quiet=1
        else
            quiet=$((quiet + 1))
        fi
        [ $quiet -ge 4 ] && break
    done
    round=$((round + 1))
done
[ $quiet -ge 4 ] || echo "leakage: three rounds ended with an undo that no other check has seen"

# Write the swapped database
session write LEAKAGE_ACTION=write LEAKAGE_STEP=write TIMING_CORNER=tt TIMING_SDC="$sdc_dir/func.sdc" \
    TIMING_DB="$clocked" TIMING_SPEF="$spef" LEAKAGE_SWAPS="$swaps" LEAKAGE_DB_OUT="$written"

# Verify the written database in fresh sessions at every corner and mode. The port delays follow the mean clock
# arrival when the constraints are read, and swapped registers move it, so the sessions above saw the old delays.
for check in ss:func ss:shift ff:func ff:shift tt:func; do
    corner=${check%:*}
    mode=${check#*:}
    session "verify_${corner}_$mode" LEAKAGE_ACTION=verify LEAKAGE_STEP="verify_${corner}_$mode" TIMING_CORNER="$corner" \
        TIMING_SDC="$sdc_dir/$mode.sdc" TIMING_DB="$written" TIMING_SPEF="$spef"
done
mv "$written" "$RESULT_DIR/5_5_leakage.odb"
