#!/usr/bin/env bash
# RAM clock-gate duty on the workload
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
work="${GATE_DUTY_WORK:-$root/build/own_checks/gate_duty}"

fail() {
    echo "gate_duty: $1"
    echo "gate_duty: FAIL"
    exit 1
}

command -v verilator >/dev/null 2>&1 || fail "verilator not found"
command -v python3 >/dev/null 2>&1 || fail "python3 not found"
rm -rf "$work" && mkdir -p "$work"

# Count the open cycles of every RAM gate, and give the clock gates a latch model from their Liberty function
cat > "$work/duty.sv" <<'SV'
module gate_duty_counter (input logic clk, input logic enable);
  longint cycles = 0;
  longint open_cycles = 0;
  always @(posedge clk) begin
    cycles++;
    if (enable) open_cycles++;
  end
  final $display("gate_duty: %m %0d %0d", open_cycles, cycles);
endmodule

bind lsu_ram_clock_gate gate_duty_counter u_duty (.clk(clk), .enable(enable | scan_en));

module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic state;
  always_latch if (!CLK) state = ENA | SE;
  assign GCLK = CLK & state;
endmodule

module ICGx8DC_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic state;
  always_latch if (!CLK) state = ENA | SE;
  assign GCLK = CLK & state;
endmodule
SV

# Build the locked bench on the RTL of design.json
mapfile -t sources < <(python3 -c "
import json, sys
design = json.load(open(sys.argv[1]))
print('\n'.join(design['files'] + design['bench']['files']))
" "$root/design.json") || fail "cannot read design.json"
echo "gate_duty: building the bench with ${#sources[@]} sources"
(cd "$root" && verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --cc --main --exe --top-module andijan_lsu_tb -o bench --Mdir "$work/obj" \
    -Imodel -Itb -Irtl tb/sram/fakeram7_128x64.sv tb/sram/fakeram_256x64.sv "$work/duty.sv" "${sources[@]}") \
    > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "verilator failed"; }
make -s -C "$work/obj" -f Vandijan_lsu_tb.mk -j 4 OPT_FAST=-O1 > "$work/make.log" 2>&1 \
    || { tail -20 "$work/make.log"; fail "compile failed"; }

# Run the workload and print each gate's share of open cycles
echo "gate_duty: running +test=workload"
(cd "$root" && timeout 600 "$work/obj/bench" +test=workload +period_ns=1.111) > "$work/run.log" 2>&1
status=$?
[ $status -eq 0 ] || { tail -5 "$work/run.log"; fail "the workload run stopped with status $status"; }
grep -q "BENCH PASS" "$work/run.log" || fail "the workload run did not pass"
python3 - "$work/run.log" <<'PY' || fail "no gate counts in the run log"
import re, sys
rows = [m.groups() for m in re.finditer(r"gate_duty: \S*?dut\.(\S+)\.u_gate\.u_duty (\d+) (\d+)", open(sys.argv[1]).read())]
if len(rows) != 9:
    sys.exit(f"gate_duty: {len(rows)} RAM gates counted, expected 9")
for name, opened, cycles in rows:
    print(f"gate_duty: {name:24s} open {int(opened):6d} of {int(cycles):6d} cycles, {100 * int(opened) / int(cycles):5.1f}%")
PY
echo "gate_duty: PASS"
