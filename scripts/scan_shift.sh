#!/usr/bin/env bash
set -u -o pipefail

netlist=${1:-}
chains=${2:-}
build=${3:-}
repo=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell
openroad=${OPENROAD:-openroad}

fail() {
  echo "scan shift: FAIL ($*)"
  exit 1
}

[[ -n $netlist && -n $chains && -n $build ]] || fail "usage: scan_shift.sh NETLIST SCAN_CHAINS BUILD"
[[ -f $netlist ]] || fail "netlist '$netlist' not found"
[[ -f $chains ]] || fail "chain list '$chains' not found"
command -v "$openroad" > /dev/null || fail "openroad not found"
command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
[[ -d $cells ]] || fail "no ASAP7 cell models in $cells"

work=$build/scan_shift
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
chains=$(cd "$(dirname "$chains")" && pwd)/$(basename "$chains")
start=$SECONDS

# chains traced in the netlist against the stitch stage's list
GAB_BUILD=$work GAB_SCAN_NETLIST=$netlist GAB_SCAN_CHAINS=$chains GAB_SCAN_LENGTHS=$work/lengths.txt \
  timeout 300 "$openroad" -no_init -no_splash -exit -threads 1 "$repo/scripts/scan_shift_trace.tcl" \
  > "$work/trace.log" 2>&1
trace_status=$?
grep -E "^(FAIL|ERROR|trace:)" "$work/trace.log" | head -40
[[ -s $work/lengths.txt ]] || fail "trace exit status $trace_status, see $work/trace.log"

# cell models
# The kit has RVT models only, so the L and SL cells get the RVT function under their own
# names. The timing checks are dropped and their delayed pins read the pins directly,
# which saves a third of the run time. QN gets 10 ps of delay, because with zero-delay
# models a register behind a deeper clock branch would take its neighbour's new value at
# the same edge.
models=()
for model in "$cells"/asap7sc7p5t_*_RVT_*.v "$cells/empty.v"; do
  for flavour in R L SL; do
    copy=$work/$(basename "$model" .v)_$flavour.v
    sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
      -e '/\/\/ Timing/,/endspecify/d' \
      -e 's/delayed_//g' \
      -e 's/^(\s*)buf \(QN, int_fwire_IQN\);/\1buf #0.01 (QN, int_fwire_IQN);/' "$model" > "$copy"
    models+=("$copy")
  done
done

# compile
timeout 600 iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
  "$netlist" "${models[@]}" "$repo"/sim/*.sv "$repo/scripts/scan_shift_tb.sv" > "$work/compile.log" 2>&1
status=$?
head -20 "$work/compile.log"
[[ $status -eq 0 ]] || fail "compile exit status $status, see $work/compile.log"
echo "traced and compiled in $((SECONDS - start)) s"
start=$SECONDS

# simulate
timeout 900 vvp -n "$work/scan_shift.vvp" +lengths="$work/lengths.txt" > "$work/run.log" 2>&1
status=$?
grep -v "\$finish called" "$work/run.log" | head -60
[[ $status -eq 0 ]] || fail "simulation exit status $status, see $work/run.log"
echo "simulated in $((SECONDS - start)) s"

registers=$(awk '{ sum += $2 } END { print sum }' "$work/lengths.txt")
grep -q "^SHIFT PASS" "$work/run.log" || fail "$(grep -m 1 "^SHIFT" "$work/run.log" || echo "no result"), see $work/run.log"
[[ $trace_status -eq 0 ]] || fail "chain trace, see $work/trace.log"
echo "scan shift: PASS 31 chains, $registers registers, every bit out after its chain's length"
