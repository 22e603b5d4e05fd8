#!/usr/bin/env bash
# Timing model against the flat block
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
handoff_dir="${HANDOFF_DIR:-$root/build/handoff}"
kit_dir="${PLATFORM_DIR:-$root/build/kit/asap7}"
timing_lib_dir="${TIMING_LIB_DIR:-}"
log_dir="${CHECK_LOG_DIR:-$root/build/own_checks}"

# Each port of the model must be within 1% of the core period of the block and never better than it. The tolerance
# can be tightened, not widened. Better means by more than 0.001 ps, the resolution at which the arcs are written.
limit=11
tolerance="${MODEL_TOLERANCE_PS:-$limit}"
optimism=0.001
corners="${MODEL_CORNERS:-ss ff}"

fail() { echo "timing_model: $1"; echo "timing_model: FAIL"; exit 1; }

for corner in $corners; do [[ "$corner" == ss || "$corner" == ff ]] || fail "unknown corner '$corner' in MODEL_CORNERS"; done
awk -v t="$tolerance" -v l="$limit" 'BEGIN { exit !(t ~ /^[0-9.]+$/ && t + 0 <= l + 0) }' \
    || fail "MODEL_TOLERANCE_PS=$tolerance is not a number of at most $limit ps"
command -v openroad > /dev/null || fail "openroad is not installed"
[ -d "$kit_dir/lib" ] || fail "no kit copy at $kit_dir (run scripts/kit_setup.sh)"
for file in andijan_lsu.odb andijan_lsu.lef andijan_lsu.v andijan_lsu_ss.lib andijan_lsu_ff.lib andijan_lsu_ss.spef \
    andijan_lsu_ff.spef andijan_lsu_func_ss.sdc andijan_lsu_func_ff.sdc; do
    [ -s "$handoff_dir/$file" ] || fail "no $file in $handoff_dir (run make handoff)"
done
mkdir -p "$log_dir"

# Free the clock gates' fall arcs of their enable condition, as the sign-off command times them
if [ -z "$timing_lib_dir" ]; then
    timing_kit="$(mktemp -d "$log_dir/timing_kit.XXXXXX")"
    "$root/flow/scripts/timing_kit.sh" "$kit_dir" "$timing_kit" > /dev/null || fail "cannot write the timing libraries"
    timing_lib_dir="$timing_kit/lib/NLDM"
fi
[ -d "$timing_lib_dir" ] || fail "no timing libraries at $timing_lib_dir"

# Time one design at one corner; the log keeps the slack lines
run() {
    local log="$log_dir/timing_model_$1_$2.log"
    SLACK_DESIGN="$1" SLACK_SDC="$handoff_dir/andijan_lsu_func_$2.sdc" VIEW_CORNER="$2" HANDOFF_DIR="$handoff_dir" \
        PLATFORM_DIR="$kit_dir" TIMING_LIB_DIR="$timing_lib_dir" FLOW_ROOT="$root" WRAPPER_FILE="$log_dir/andijan_lsu_wrapper_$2.v" \
        timeout 1200 openroad -exit -no_init -threads 2 "$root/scripts/port_slacks.tcl" > "$log" 2>&1
    local session=$?
    if [ $session -ne 0 ] || ! grep -q "^slacks: done" "$log"; then
        tail -5 "$log"
        fail "the $1 design at $2 did not finish (exit $session)"
    fi
    grep -q "WARNING STA" "$log" && { grep "WARNING STA" "$log" | head -5; fail "the $1 design at $2 gave warnings"; }
    grep "^slack: " "$log" | awk '{print $2, $3}'
}

# Compare every port: setup at SS, hold at FF
compare_ports() {
    awk -v column="$2" -v limit="$tolerance" -v optimism="$optimism" -v corner="$1" -v check="$3" '
        FNR == 1 { file++ }
        /^port: / { value[file, $2] = $(column + 2); names[$2] = 1 }
        END {
            worst = -1; count = 0; over = 0; better = 0; skipped = 0
            for (name in names) {
                a = value[1, name]; b = value[2, name]
                numeric_a = (a ~ /^-?[0-9.]+$/); numeric_b = (b ~ /^-?[0-9.]+$/)
                if (a == "unconnected" || (!numeric_a && !numeric_b)) { skipped++; continue }
                if (numeric_a != numeric_b) {
                    printf "timing_model: %s %s timed in only one of block (%s) and model (%s)\n", corner, name, a, b
                    over++
                    continue
                }
                count++
                d = b - a; size = d < 0 ? -d : d
                if (d > optimism) {
                    better++
                    printf "timing_model: %s %s %s reads %.3f ps better in the model (block %s, model %s)\n", \
                        corner, check, name, d, a, b
                }
                if (size > limit) {
                    over++
                    printf "timing_model: %s %s %s lies %.3f ps from the block (block %s, model %s)\n", \
                        corner, check, name, d, a, b
                }
                if (size > worst) { worst = size; worst_name = name; worst_block = a; worst_model = b }
            }
            printf "timing_model: %s %s at %d ports (%d untimed in both), %d beyond %s ps, %d better in the model; " \
                "largest difference %s (block %s, model %s, %+.3f ps)\n", corner, check, count, skipped, over, limit, \
                better, worst_name, worst_block, worst_model, worst_model - worst_block
            exit (over > 0 || better > 0 || count == 0)
        }' "$log_dir/timing_model_flat_$1.log" "$log_dir/timing_model_model_$1.log"
}

value() { echo "$1" | awk -v label="$2" '$1 == label {print $2}'; }
difference() {
    awk -v a="$1" -v b="$2" 'BEGIN { if (a !~ /^-?[0-9.]+$/ || b !~ /^-?[0-9.]+$/) print "?"; else printf "%.3f\n", b - a }'
}

status=0
printf "timing_model: %-6s %-14s %10s %10s %8s\n" corner slack block model diff
for corner in $corners; do
    check=setup
    [ "$corner" = ff ] && check=hold
    echo "timing_model: timing the block and the model at $corner with andijan_lsu_func_$corner.sdc, $check judged"
    flat="$(run flat "$corner")" || { echo "$flat"; exit 1; }
    model="$(run model "$corner")" || { echo "$model"; exit 1; }
    for label in input_$check output_$check through_$check; do
        printf "timing_model: %-6s %-14s %10s %10s %8s\n" "$corner" "$label" "$(value "$flat" $label)" \
            "$(value "$model" $label)" "$(difference "$(value "$flat" $label)" "$(value "$model" $label)")"
    done
    compare_ports "$corner" "$([ "$corner" = ff ] && echo 2 || echo 1)" "$check" || status=1
done

[ $status -eq 0 ] && echo "timing_model: PASS" || echo "timing_model: FAIL"
exit $status
