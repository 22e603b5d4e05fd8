#!/usr/bin/env bash
# Mutant 92 equivalence proof
#
# Usage: scripts/prove_mutant_92.sh [MUTATION.sed]
# With no argument it proves formal/mutant_92/mutant_92.sed, the survivor itself.

set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
mutation="${1:-$root/formal/mutant_92/mutant_92.sed}"
name="$(basename "$mutation" .sed)"
work="$root/build/formal/mutant_92/$name"

fail() {
    echo "prove_mutant_92: $name: $1"
    echo "prove_mutant_92: FAIL"
    exit 1
}

# Check the tools and inputs
for tool in yosys yosys-abc sby sed cmp timeout python3; do
    command -v "$tool" >/dev/null 2>&1 || fail "$tool not found"
done
[ -r "$mutation" ] || fail "no mutation script at $mutation"
for file in formal/mutant_92/mutant_92.sby formal/mutant_92/gather_path.sv formal/mutant_92/icg_model.sv rtl/lsu_issue.sv; do
    [ -r "$root/$file" ] || fail "$file is missing"
done

# Build the mutated copy of the issue stage
rm -rf "$work"
mkdir -p "$work/mutant"
ln -s "$root/rtl" "$work/rtl"
ln -s "$root/formal" "$work/formal"
cp "$root/formal/mutant_92/mutant_92.sby" "$work/"
sed -f "$mutation" "$root/rtl/lsu_issue.sv" > "$work/mutant/lsu_issue.sv" || fail "sed could not apply $mutation"
cmp -s "$root/rtl/lsu_issue.sv" "$work/mutant/lsu_issue.sv" && fail "$mutation changes nothing in rtl/lsu_issue.sv"
echo "prove_mutant_92: $name: mutated rtl/lsu_issue.sv"
diff "$root/rtl/lsu_issue.sv" "$work/mutant/lsu_issue.sv" | sed 's/^/  /'

# Prove the miter
time_limit=1200
echo "prove_mutant_92: $name: proving the miter of the issue, gather and response path (limit $time_limit s)"
start=$SECONDS
(cd "$work" && timeout "$time_limit" sby -f -j 1 -d prove mutant_92.sby) 2>&1 \
    | tee "$work/sby.log" \
    | grep --line-buffered -E '\] (base|prep|aig): finished|RBeg|Property proved|Assert failed|summary: +(engine|failed|counterexample)|DONE' \
    | sed -u -E 's/^SBY [0-9:]+ \[prove\] /  /'
status=${PIPESTATUS[0]}
seconds=$((SECONDS - start))
[ $status -eq 124 ] && fail "the proof ran past $time_limit s, undecided"
verdict="$(cut -d' ' -f1 "$work/prove/status" 2>/dev/null)"

# Name the outputs that differ in a counterexample
if [ "$verdict" = "FAIL" ]; then
    trace="$work/prove/engine_0/trace.vcd"
    [ -r "$trace" ] || fail "the prover found a counterexample but wrote no trace"
    python3 - "$trace" <<'PY'
import sys

names = {}
values = {}
depth = 0
step = 0
for line in open(sys.argv[1]):
    words = line.split()
    if not words:
        continue
    if words[0] == "$scope":
        depth += 1
    elif words[0] == "$upscope":
        depth -= 1
    elif words[0] == "$var" and depth == 1:
        names.setdefault(words[3], []).append(words[4])
    elif words[0].startswith("#"):
        step += 1
    elif words[0][0] == "b":
        for name in names.get(words[1], []):
            values[name] = words[0][1:]
    elif words[0][0] in "01xz":
        for name in names.get(words[0][1:], []):
            values[name] = words[0][0]

differ = sorted(name[5:] for name in values
                if name.startswith("gold_") and values.get("gate_" + name[5:]) != values[name])
print("  outputs that differ at the end of the trace: " + (", ".join(differ) or "none"))
PY
    echo "  trace: $trace"
fi

[ "$verdict" = "PASS" ] && [ $status -eq 0 ] || fail "the prover says ${verdict:-nothing} (sby status $status, log $work/sby.log)"
echo "prove_mutant_92: $name: proved equivalent at the path's outputs in $seconds s"
echo "prove_mutant_92: PASS"
