#!/usr/bin/env bash
# RAM clock gate scan test
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
rtl="${1:-$root/rtl}"
models_dir="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
sram_dir="$root/tb/sram"
work="$(mktemp -d)"
trap 'rm -rf "$work"' EXIT

fail() {
    echo "ram_gate_scan: $1"
    echo "ram_gate_scan: FAIL"
    exit 1
}

# Check the tools and inputs
for tool in iverilog vvp timeout; do
    command -v "$tool" >/dev/null 2>&1 || fail "$tool not found"
done
for file in "$rtl/lsu_ram_clock_gate.sv" "$rtl/lsu_sram_256x64.sv" "$rtl/lsu_sram_128x64.sv" \
            "$sram_dir/fakeram_256x64.sv" "$sram_dir/fakeram7_128x64.sv" "$models_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v"; do
    [ -r "$file" ] || fail "no file $file"
done

# Compile the two RAM wrappers with the kit's clock-gate model
echo "ram_gate_scan: compiling the RAM wrappers of $rtl"
iverilog -g2012 -o "$work/tb.vvp" -s ram_gate_scan_tb "$models_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    "$sram_dir/fakeram_256x64.sv" "$sram_dir/fakeram7_128x64.sv" "$rtl/lsu_ram_clock_gate.sv" \
    "$rtl/lsu_sram_256x64.sv" "$rtl/lsu_sram_128x64.sv" "$root/tests/ram_gate_scan_tb.sv" > "$work/compile.log" 2>&1 \
    || { cat "$work/compile.log"; fail "compilation failed"; }

# Run and take the verdict from the last line
echo "ram_gate_scan: running"
timeout 60 vvp -n "$work/tb.vvp" > "$work/sim.log" 2>&1
status=$?
grep -E "^ram_gate_scan:|Assertion|ERROR|Error" "$work/sim.log"
[ $status -eq 124 ] && fail "the simulation ran past 60 s"
[ $status -eq 0 ] || fail "the simulation stopped with status $status"
[ "$(grep -E '^ram_gate_scan: (PASS|FAIL)' "$work/sim.log" | tail -1)" = "ram_gate_scan: PASS" ] || exit 1
