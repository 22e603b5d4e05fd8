#!/usr/bin/env bash
# Timing model against the flat block
# A wrapper that instantiates andijan_lsu from its LEF and each corner's Liberty is timed with the hand-off functional
# SDC, and so is the routed block on its extracted parasitics, one corner to a session. Setup is compared at SS and
# hold at FF, on the paths from the inputs and to the outputs. The model must not read more than MODEL_TOLERANCE_PS
# (5 ps) better than the block.
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
handoff_dir="${HANDOFF_DIR:-$root/build/handoff}"
kit_dir="${PLATFORM_DIR:-$root/build/kit/asap7}"
log_dir="$root/build/own_checks"
tolerance="${MODEL_TOLERANCE_PS:-5}"

fail() { echo "timing_model: $1"; echo "timing_model: FAIL"; exit 1; }

command -v openroad > /dev/null || fail "openroad is not installed"
[ -d "$kit_dir/lib" ] || fail "no kit copy at $kit_dir (run scripts/kit_setup.sh)"
for file in andijan_lsu.odb andijan_lsu.lef andijan_lsu.v andijan_lsu_ss.lib andijan_lsu_ff.lib andijan_lsu_ss.spef \
    andijan_lsu_ff.spef andijan_lsu_func.sdc; do
    [ -s "$handoff_dir/$file" ] || fail "no $file in $handoff_dir (run make handoff)"
done
mkdir -p "$log_dir"

# Time one design at one corner; the log keeps the slack lines
run() {
    local log="$log_dir/timing_model_$1_$2.log"
    SLACK_DESIGN="$1" SLACK_SDC="$handoff_dir/andijan_lsu_func.sdc" VIEW_CORNER="$2" HANDOFF_DIR="$handoff_dir" \
        PLATFORM_DIR="$kit_dir" FLOW_ROOT="$root" WRAPPER_FILE="$log_dir/andijan_lsu_wrapper.v" \
        timeout 1200 openroad -exit -no_init -threads 2 "$root/scripts/port_slacks.tcl" > "$log" 2>&1
    local session=$?
    if [ $session -ne 0 ] || ! grep -q "^slacks: done" "$log"; then
        tail -5 "$log"
        fail "the $1 design at $2 did not finish (exit $session)"
    fi
    grep -q "WARNING STA" "$log" && { grep "WARNING STA" "$log" | head -5; fail "the $1 design at $2 gave warnings"; }
    grep "^slacks: " "$log" | grep -v done | awk '{print $2, $3}'
}

status=0
printf "timing_model: %-6s %-14s %10s %10s %8s\n" corner slack block model diff
for corner in ss ff; do
    echo "timing_model: timing the block and the model at $corner"
    flat="$(run flat "$corner")" || { echo "$flat"; exit 1; }
    model="$(run model "$corner")" || { echo "$model"; exit 1; }
    labels="input_setup output_setup"
    [ "$corner" = ff ] && labels="input_hold output_hold"
    for label in $labels; do
        block_value="$(echo "$flat" | awk -v label="$label" '$1 == label {print $2}')"
        model_value="$(echo "$model" | awk -v label="$label" '$1 == label {print $2}')"
        verdict="$(awk -v a="$block_value" -v b="$model_value" -v limit="$tolerance" 'BEGIN {
            if (a !~ /^-?[0-9.]+$/ || b !~ /^-?[0-9.]+$/) { print "? FAIL"; exit }
            d = b - a; printf "%.3f %s\n", d, (d <= limit) ? "ok" : "FAIL" }')"
        printf "timing_model: %-6s %-14s %10s %10s %8s %s\n" "$corner" "$label" "$block_value" "$model_value" $verdict
        [[ "$verdict" == *FAIL ]] && status=1
    done
done

[ $status -eq 0 ] && echo "timing_model: PASS" || echo "timing_model: FAIL"
exit $status
