#!/usr/bin/env bash
# Timing model against the flat block
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
handoff_dir="${HANDOFF_DIR:-$root/build/handoff}"
kit_dir="${PLATFORM_DIR:-$root/build/kit/asap7}"
log_dir="$root/build/own_checks"
# Judge each port without derates, which the model does not hold, to 1% of the core period
tolerance="${MODEL_TOLERANCE_PS:-11}"

fail() { echo "timing_model: $1"; echo "timing_model: FAIL"; exit 1; }

command -v openroad > /dev/null || fail "openroad is not installed"
[ -d "$kit_dir/lib" ] || fail "no kit copy at $kit_dir (run scripts/kit_setup.sh)"
for file in andijan_lsu.odb andijan_lsu.lef andijan_lsu.v andijan_lsu_ss.lib andijan_lsu_ff.lib andijan_lsu_ss.spef \
    andijan_lsu_ff.spef andijan_lsu_func.sdc; do
    [ -s "$handoff_dir/$file" ] || fail "no $file in $handoff_dir (run make handoff)"
done
mkdir -p "$log_dir"

# Time one design at one corner with one SDC; the log keeps the slack lines
run() {
    local log="$log_dir/timing_model_$1_$2_$3.log"
    SLACK_DESIGN="$1" SLACK_SDC="$4" VIEW_CORNER="$2" HANDOFF_DIR="$handoff_dir" \
        PLATFORM_DIR="$kit_dir" FLOW_ROOT="$root" WRAPPER_FILE="$log_dir/andijan_lsu_wrapper.v" \
        timeout 1200 openroad -exit -no_init -threads 2 "$root/scripts/port_slacks.tcl" > "$log" 2>&1
    local session=$?
    if [ $session -ne 0 ] || ! grep -q "^slacks: done" "$log"; then
        tail -5 "$log"
        fail "the $1 design at $2 with the $3 SDC did not finish (exit $session)"
    fi
    grep -q "WARNING STA" "$log" && { grep "WARNING STA" "$log" | head -5; fail "the $1 design at $2 gave warnings"; }
    grep "^slack: " "$log" | awk '{print $2, $3}'
}

# Compare the plain runs port by port: setup at SS, hold at FF
compare_ports() {
    awk -v column="$2" -v limit="$tolerance" -v corner="$1" '
        FNR == 1 { file++ }
        /^port: / { value[file, $2] = $(column + 2); names[$2] = 1 }
        END {
            worst = -1; count = 0; over = 0
            for (name in names) {
                a = value[1, name]; b = value[2, name]
                numeric_a = (a ~ /^-?[0-9.]+$/); numeric_b = (b ~ /^-?[0-9.]+$/)
                if (!numeric_a && !numeric_b || a == "unconnected") continue
                if (numeric_a != numeric_b) { printf "timing_model: %s %s timed in only one of block (%s) and model (%s)\n", corner, name, a, b; over++; continue }
                count++
                d = b - a; size = d < 0 ? -d : d
                if (size > limit) over++
                if (size > worst) { worst = size; worst_name = name; worst_block = a; worst_model = b }
            }
            printf "timing_model: %s %d ports compared, %d beyond %s ps; largest difference %s (block %s, model %s, %+.3f ps)\n", \
                corner, count, over, limit, worst_name, worst_block, worst_model, worst_model - worst_block
            exit (over > 0 || count == 0)
        }' "$log_dir/timing_model_flat_$1_plain.log" "$log_dir/timing_model_model_$1_plain.log"
}

# Drop the derates for the second comparison, since the model holds none
plain_sdc="$log_dir/andijan_lsu_func_no_derate.sdc"
grep -v "^set_timing_derate" "$handoff_dir/andijan_lsu_func.sdc" > "$plain_sdc"

value() { echo "$1" | awk -v label="$2" '$1 == label {print $2}'; }
difference() {
    awk -v a="$1" -v b="$2" 'BEGIN { if (a !~ /^-?[0-9.]+$/ || b !~ /^-?[0-9.]+$/) print "?"; else printf "%.3f\n", b - a }'
}

status=0
printf "timing_model: %-6s %-14s %10s %10s %8s %10s %10s %8s\n" corner slack block model diff "block-dr" "model-dr" diff
for corner in ss ff; do
    echo "timing_model: timing the block and the model at $corner, with and without derates"
    flat="$(run flat "$corner" derated "$handoff_dir/andijan_lsu_func.sdc")" || { echo "$flat"; exit 1; }
    model="$(run model "$corner" derated "$handoff_dir/andijan_lsu_func.sdc")" || { echo "$model"; exit 1; }
    flat_plain="$(run flat "$corner" plain "$plain_sdc")" || { echo "$flat_plain"; exit 1; }
    model_plain="$(run model "$corner" plain "$plain_sdc")" || { echo "$model_plain"; exit 1; }
    check=setup
    [ "$corner" = ff ] && check=hold
    for label in input_$check output_$check through_$check; do
        derated="$(difference "$(value "$flat" $label)" "$(value "$model" $label)")"
        plain="$(difference "$(value "$flat_plain" $label)" "$(value "$model_plain" $label)")"
        printf "timing_model: %-6s %-14s %10s %10s %8s %10s %10s %8s\n" "$corner" "$label" \
            "$(value "$flat" $label)" "$(value "$model" $label)" "$derated" \
            "$(value "$flat_plain" $label)" "$(value "$model_plain" $label)" "$plain"
    done
    compare_ports "$corner" "$([ "$corner" = ff ] && echo 2 || echo 1)" || status=1
done

[ $status -eq 0 ] && echo "timing_model: PASS" || echo "timing_model: FAIL"
exit $status
