#!/usr/bin/env bash
# Scan shift simulation
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
input="${1:-$root/build/andijan_lsu/6_final.odb}"
work="${SCAN_WORK:-$root/build/own_checks/scan_shift}"
kit="${PLATFORM_DIR:-$root/build/kit/asap7}"
models="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
time_limit=900

fail() {
    echo "scan_shift: $1"
    echo "scan_shift: FAIL"
    exit 1
}

# Check the tools and inputs
for tool in openroad iverilog vvp timeout python3; do
    command -v "$tool" >/dev/null 2>&1 || fail "$tool not found"
done
[ -r "$input" ] || fail "no database or netlist at $input"
[ -d "$models" ] || fail "no cell models at $models"
[ -d "$kit/lef" ] || fail "no kit copy at $kit (run scripts/kit_setup.sh)"
rm -rf "$work"
mkdir -p "$work"

# Write the netlist from the database, without power pins
case "$input" in
    *.odb)
        echo "scan_shift: writing the netlist of $input"
        netlist="$work/netlist.v"
        cat > "$work/write_netlist.tcl" <<EOF
read_db {$input}
write_verilog {$netlist}
EOF
        openroad -exit -no_init -threads 1 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
            || { tail -5 "$work/write_netlist.log"; fail "openroad could not write the netlist"; }
        ;;
    *.v)
        netlist="$(cd "$(dirname "$input")" && pwd)/$(basename "$input")"
        ;;
    *)
        fail "$input is neither a database (.odb) nor a netlist (.v)"
        ;;
esac
[ -s "$netlist" ] || fail "the netlist $netlist is empty"

# Trace the chains from the netlist
echo "scan_shift: tracing the chains in $netlist"
SCAN_NETLIST="$netlist" SCAN_CHAIN_FILE="$work/chains.txt" PLATFORM_DIR="$kit" \
    openroad -exit -no_init -threads 1 "$root/scripts/scan_chains.tcl" > "$work/chains.log" 2>&1
status=$?
grep -E "^scan_chains:|^Error" "$work/chains.log"
[ $status -eq 0 ] && grep -q "^scan_chains: PASS" "$work/chains.log" || fail "the chain trace failed (log $work/chains.log)"
[ "$(wc -l < "$work/chains.txt")" -eq 9 ] || fail "the trace gave $(wc -l < "$work/chains.txt") chains, not 9"

# Drop the unconnected tap, fill and decap cells, which have no model
sed -E '/^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* +[^ ]+ +\(\);$/d' "$netlist" > "$work/netlist_sim.v"

# Compare each LVT and SLVT cell with its RVT twin, then write models named for each Vt
echo "scan_shift: checking the LVT and SLVT cells against their RVT twins"
python3 "$root/scripts/check_vt_twins.py" --models "$models" --write-models "$work/models" "$work/netlist_sim.v" \
    > "$work/vt_twins.log" 2>&1
status=$?
grep -vE "^vt_twins: read " "$work/vt_twins.log" | sed "s/^/  /"
[ $status -eq 0 ] || fail "the Vt twin check failed (log $work/vt_twins.log)"

# Compile the netlist with the cell and RAM models
echo "scan_shift: compiling"
model_files=("$models"/asap7sc7p5t_*_RVT_*.v)
[ ${#model_files[@]} -eq 5 ] || fail "expected five RVT model files in $models, found ${#model_files[@]}"
vt_model_files=("$work"/models/asap7sc7p5t_*_*LVT_*.v)
[ ${#vt_model_files[@]} -eq 10 ] || fail "expected ten LVT and SLVT model files in $work/models, found ${#vt_model_files[@]}"
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb "${model_files[@]}" "${vt_model_files[@]}" "$root"/tb/sram/*.sv \
    "$work/netlist_sim.v" "$root/tb/scan_shift_tb.sv" > "$work/compile.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$work/compile.log" | head -20
[ $status -eq 0 ] || fail "the netlist did not compile (log $work/compile.log)"

# Shift every chain at once
echo "scan_shift: shifting"
read -r -a plusargs <<< "$(tr '\n' ' ' < "$work/chains.txt")"
timeout "$time_limit" vvp -n "$work/scan_shift.vvp" "${plusargs[@]}" > "$work/sim.log" 2>&1
status=$?
grep -E "^scan:|^SCAN" "$work/sim.log"
[ $status -eq 124 ] && fail "the simulation ran past $time_limit s"
[ $status -eq 0 ] || fail "the simulation stopped with status $status (log $work/sim.log)"
[ "$(grep -E '^SCAN (PASS|FAIL)' "$work/sim.log" | tail -1)" = "SCAN PASS" ] || fail "a chain did not shift"
echo "scan_shift: PASS"
