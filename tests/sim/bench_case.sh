#!/usr/bin/env bash
# One run of the testbench in Verilator on a copy of the RTL with a fault patch
set -u -o pipefail

fail() { echo "FAIL bench case: $*"; exit 1; }

work=${1:-}
case_patch=${2:-}
test_name=${3:-}
[[ -n $work && -n $case_patch && -n $test_name ]] || fail "usage: bench_case.sh WORK_DIR CASE.patch TEST"
timeout_s=${SIM_TIMEOUT:-600}
threads=${SIM_THREADS:-4}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

for tool in verilator make python3 timeout patch; do
    command -v $tool > /dev/null || fail "no $tool on PATH"
done
[[ -f $root/design.json ]] || fail "no design.json"
[[ -f $case_patch ]] || fail "no case $case_patch"

mapfile -t files < <(python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
    "$root/design.json") || fail "cannot read the file list of design.json"
mapfile -t bench < <(python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
    "$root/design.json") || fail "cannot read the bench files of design.json"
period=$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$root/design.json") \
    || fail "cannot read the clock period of design.json"
models=(rtl/models/fakeram_256x64.sv rtl/models/fakeram7_128x64.sv)

rm -rf "$work"
mkdir -p "$work/rtl/models" || fail "cannot make $work"
for f in "${files[@]}" "${models[@]}"; do
    [[ -f $root/$f ]] || fail "no $f"
    cp "$root/$f" "$work/$f" || fail "cannot copy $f"
done
patch -d "$work" -p1 --batch --forward --no-backup-if-mismatch < "$case_patch" > "$work/case.log" 2>&1 \
    || { cat "$work/case.log"; fail "case $case_patch does not apply to the RTL"; }
echo "bench case: $case_patch applied"

sources=()
for f in "${models[@]}" "${files[@]}"; do sources+=("$work/$f"); done
for f in "${bench[@]}"; do sources+=("$root/$f"); done
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
    --top-module bipred_search_tb --Mdir "$work/obj" -o bench -j "$threads" -I"$root/model" -I"$root/tb" \
    "$here/clock_gate_cell.v" "${sources[@]}" > "$work/build.log" 2>&1 \
    || { tail -30 "$work/build.log"; fail "Verilator could not build the bench"; }

timeout "$timeout_s" "$work/obj/bench" "+test=$test_name" "+period_ns=$period" > "$work/run.log" 2>&1
status=$?
grep -v '^CHECK .* PASS$' "$work/run.log" | head -40
[[ $status -ne 124 ]] || fail "the run timed out after $timeout_s s"
grep -q '^CHECK ' "$work/run.log" || fail "the run printed no check verdicts (exit $status)"
[[ $status -eq 0 ]] && tail -1 "$work/run.log" | grep -q '^BENCH PASS' && exit 0
exit 1
