#!/usr/bin/env bash
# Scan chains of an OpenROAD database: traced on its netlist, then shifted and captured in Icarus
set -u -o pipefail

fail() { echo "FAIL scan: $*"; exit 1; }

db=${1:-}
work=${2:-}
[[ -n $db && -n $work ]] || fail "usage: scan_check.sh DATABASE WORK_DIR"
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
openroad_cmd=${SIM_OPENROAD:-openroad -no_init -exit -threads 2}
timeout_s=${SIM_TIMEOUT:-3600}
kit=${SIM_KIT_VERILOG:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell}

for tool in ${openroad_cmd%% *} python3 iverilog vvp timeout; do
    command -v "$tool" > /dev/null || fail "no $tool on PATH"
done
[[ -f $db ]] || fail "no database $db"
kit_files=()
for group in AO INVBUF OA SEQ SIMPLE; do
    found=("$kit"/asap7sc7p5t_${group}_RVT_TT_*.v)
    [[ ${#found[@]} -eq 1 && -f ${found[0]} ]] || fail "expected one $group RVT Verilog model under $kit"
    kit_files+=("${found[0]}")
done
[[ -f $kit/empty.v ]] || fail "no $kit/empty.v (models of the physical-only cells)"
kit_files+=("$kit/empty.v")
for f in rtl/models/fakeram_256x64.sv rtl/models/fakeram7_128x64.sv; do
    [[ -f $root/$f ]] || fail "no $f"
done

rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"

SIM_DB=$db SIM_NETLIST=$work/netlist.v $openroad_cmd "$here/write_netlist.tcl" > "$work/write_netlist.log" 2>&1
status=$?
if [[ $status -ne 0 || ! -s $work/netlist.v ]]; then
    tail -20 "$work/write_netlist.log"
    fail "write_verilog failed (exit $status)"
fi
echo "scan: netlist of $db"

python3 "$here/scan_trace.py" --netlist "$work/netlist.v" --kit "${kit_files[@]}" --out "$work" \
    | tee "$work/trace.log"
[[ ${PIPESTATUS[0]} -eq 0 ]] || exit 1

defines=()
for name in ${SIM_DEFINES:-}; do
    defines+=("-D$name")
done
iverilog -g2012 "${defines[@]}" -s scan_shift_tb -I "$work" -o "$work/scan.vvp" \
    "$here/scan_shift_tb.sv" "$work/netlist_sim.v" "$here/scan_flop_cells.v" "$here/clock_gate_cell.v" \
    "$root/rtl/models/fakeram_256x64.sv" "$root/rtl/models/fakeram7_128x64.sv" "${kit_files[@]}" \
    > "$work/compile.log" 2>&1
status=$?
if [[ $status -ne 0 ]]; then
    grep -v 'sorry: ifnone with an edge-sensitive path' "$work/compile.log" | head -40
    fail "iverilog exited $status"
fi

timeout "$timeout_s" vvp -n "$work/scan.vvp" > "$work/sim.log" 2>&1
status=$?
cat "$work/sim.log"
[[ $status -ne 124 ]] || fail "simulation timed out after $timeout_s s"
[[ $status -eq 0 ]] || fail "vvp exited $status"
if grep -q '^FAIL' "$work/sim.log"; then
    # Name the first flop of each failed capture or unload
    grep -o '^FAIL \(capture\|unload\) chain [0-7]: .*flop [0-9]*' "$work/sim.log" | sed 's/^FAIL \([a-z]*\) chain \([0-7]\):.* \([0-9]*\)$/\1 \2 \3/' |
        while read -r step chain flop; do
            name=$(awk -v c="chain $chain" -v k="$flop" '$0 ~ "^"c" " {on = 1; n = 0; next} /^chain / {on = 0} on {if (n++ == k) print $1}' "$work/chain_order.txt")
            echo "$step chain $chain: flop $flop is $name"
        done
    exit 1
fi
for step in chain "capture chain" "unload chain"; do
    passed=$(grep -c "^PASS $step [0-7]:" "$work/sim.log")
    [[ $passed -eq 8 ]] || fail "$passed of 8 chains reported a pass in '$step'"
done
grep -q '^PASS test pins: ' "$work/sim.log" || fail "no pass from the check of scan_enable and test_mode against clk"
echo "PASS scan: 8 chains shift as traced, capture one cycle and shift it out"
exit 0
