#!/usr/bin/env bash
# Four-state reset check of the RTL in Icarus, on a copy with an optional fault patch
#
# Icarus 13 cannot read the RTL as written (a concurrent assertion with |->, enum and
# packed-array forms), so Yosys reads the copy with its slang front end, the one that
# synthesis uses, and writes it out as plain Verilog for Icarus. Assertions are dropped.
# Processes, memories and case statements become flops and multiplexers, so an X on a
# condition reaches the outputs as X instead of taking one branch.
set -u -o pipefail

fail() { echo "FAIL four-state: $*"; exit 1; }

work=${1:-}
case_patch=${2:-}
[[ -n $work ]] || fail "usage: four_state_check.sh WORK_DIR [CASE.patch]"
timeout_s=${SIM_TIMEOUT:-600}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

for tool in yosys iverilog vvp python3 timeout patch; do
    command -v $tool > /dev/null || fail "no $tool on PATH"
done
[[ -f $root/design.json ]] || fail "no design.json"

mapfile -t files < <(python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
    "$root/design.json") || fail "cannot read the file list of design.json"
[[ ${#files[@]} -gt 0 ]] || fail "design.json lists no RTL file"
top=$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["top"])' "$root/design.json") \
    || fail "cannot read the top of design.json"
models=(rtl/models/fakeram_256x64.sv rtl/models/fakeram7_128x64.sv)

rm -rf "$work"
mkdir -p "$work/rtl/models" || fail "cannot make $work"
for f in "${files[@]}" "${models[@]}"; do
    [[ -f $root/$f ]] || fail "no $f"
    cp "$root/$f" "$work/$f" || fail "cannot copy $f"
done

if [[ -n $case_patch ]]; then
    [[ -f $case_patch ]] || fail "no case $case_patch"
    patch -d "$work" -p1 --batch --forward --no-backup-if-mismatch < "$case_patch" > "$work/case.log" 2>&1 \
        || { cat "$work/case.log"; fail "case $case_patch does not apply to the RTL"; }
    echo "four-state: case $case_patch applied"
fi

# The macros and the kit clock gate stay instances, simulated by their models
sources=()
for f in "${files[@]}"; do sources+=("$work/$f"); done
cat > "$work/elaborate.ys" << EOF
read_verilog -sv -lib $work/${models[0]} $work/${models[1]} $here/clock_gate_cell.v
read_slang --top $top --ignore-assertions --ignore-timing ${sources[*]}
hierarchy -top $top
proc
memory
pmuxtree
bmuxmap
demuxmap
opt_clean
write_verilog -noattr $work/rtl_elaborated.v
EOF
timeout "$timeout_s" yosys -q -s "$work/elaborate.ys" > "$work/elaborate.log" 2>&1
status=$?
if [[ $status -ne 0 || ! -s $work/rtl_elaborated.v ]]; then
    tail -20 "$work/elaborate.log"
    fail "Yosys could not read the RTL (exit $status)"
fi
echo "four-state: RTL written out by Yosys as $work/rtl_elaborated.v"

iverilog -g2012 -s four_state_tb -o "$work/four_state.vvp" "$here/four_state_tb.sv" "$here/clock_gate_cell.v" \
    "$work/rtl_elaborated.v" "$work/${models[0]}" "$work/${models[1]}" > "$work/compile.log" 2>&1
status=$?
if [[ $status -ne 0 ]]; then
    cat "$work/compile.log"
    fail "iverilog exited $status"
fi

timeout "$timeout_s" vvp -n "$work/four_state.vvp" > "$work/sim.log" 2>&1
status=$?
cat "$work/sim.log"
[[ $status -ne 124 ]] || fail "simulation timed out after $timeout_s s"
[[ $status -eq 0 ]] || fail "vvp exited $status"
grep -q '^FAIL' "$work/sim.log" && exit 1
grep -q '^PASS four-state:' "$work/sim.log" || fail "the simulation printed no result line"
exit 0
