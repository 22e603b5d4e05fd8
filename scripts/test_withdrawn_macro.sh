#!/usr/bin/env bash
# Withdrawn macro test
# Passes only if both synthesis and linking stop on the missing fakeram_256x128 in the given platform
# (default: the run-time kit copy).
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
platform="${1:-$root/build/kit/asap7}"
case_file="$root/tests/cases/withdrawn_macro.sv"
work="$(mktemp -d "${TMPDIR:-/tmp}/withdrawn_macro.XXXXXX")"
trap 'rm -rf "$work"' EXIT
failed=0

[ -d "$platform/lef" ] || { echo "withdrawn: no platform at $platform"; exit 1; }
echo "withdrawn: platform $platform"

# Synthesize against every macro view in the platform
{
    for lib in "$platform"/lib/NLDM/fakeram*.lib; do
        echo "read_liberty -lib $lib"
    done
    echo "read_slang --top withdrawn_macro $case_file"
    echo "hierarchy -check -top withdrawn_macro"
} > "$work/synth.ys"
if yosys -s "$work/synth.ys" > "$work/synth.log" 2>&1; then
    echo "withdrawn: FAIL synthesis accepted fakeram_256x128"
    failed=1
elif grep -iE "error|unknown" "$work/synth.log" | grep -q "fakeram_256x128"; then
    echo "withdrawn: ok   synthesis stopped: $(grep -iE "error|unknown" "$work/synth.log" | grep -m1 "fakeram_256x128")"
else
    echo "withdrawn: FAIL synthesis stopped for another reason"
    tail -5 "$work/synth.log"
    failed=1
fi

# Link against every LEF in the platform
{
    echo "read_lef $platform/lef/asap7_tech_1x_201209.lef"
    for lef in "$platform"/lef/*.lef; do
        [ "$(basename "$lef")" = asap7_tech_1x_201209.lef ] || echo "read_lef $lef"
    done
    echo "read_verilog $case_file"
    echo "link_design withdrawn_macro"
} > "$work/link.tcl"
if openroad -exit -no_init "$work/link.tcl" > "$work/link.log" 2>&1 && ! grep -q "ERROR" "$work/link.log"; then
    echo "withdrawn: FAIL linking accepted fakeram_256x128"
    failed=1
elif grep -E "ERROR|Error" "$work/link.log" | grep -q "fakeram_256x128"; then
    echo "withdrawn: ok   linking stopped: $(grep -E "ERROR|Error" "$work/link.log" | grep -m1 "fakeram_256x128")"
else
    echo "withdrawn: FAIL linking stopped for another reason"
    tail -5 "$work/link.log"
    failed=1
fi

if [ "$failed" -ne 0 ]; then
    echo "withdrawn: FAIL"
    exit 1
fi
echo "withdrawn: PASS"
