#!/usr/bin/env bash
set -u -o pipefail

mode=${1:-}
build=${2:-}
repo=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell
bench=$repo/tests/cases/four_state/gab_four_state_tb.sv

fail() {
  echo "four-state $mode: FAIL ($*)"
  exit 1
}

[[ $mode == rtl || $mode == netlist ]] || fail "usage: four_state.sh rtl BUILD [SOURCE_ROOT] | netlist BUILD NETLIST"
[[ -n $build ]] || fail "no build folder given"
command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
[[ -d $cells ]] || fail "no ASAP7 cell models in $cells"

work=$build/four_state/$mode
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)

# sources
sources=()
if [[ $mode == rtl ]]; then
  root=$(cd "${3:-$repo}" && pwd) || fail "no source root"
  [[ -f $root/design.json ]] || fail "no design.json in $root"
  while read -r file; do
    sources+=("$root/$file")
  done < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
  sources+=("$root"/sim/*.sv)
  sources+=("$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v")
  timeout_seconds=120
else
  netlist=${3:-}
  [[ -f $netlist ]] || fail "netlist '$netlist' not found"
  sources+=("$netlist" "$repo"/sim/*.sv)

  # the kit has RVT models only, so the L and SL cells get the RVT function under their own
  # names; the UDPs are guarded by ifdef and are defined once
  for model in "$cells"/asap7sc7p5t_*_RVT_*.v; do
    sources+=("$model")
    for flavour in L SL; do
      alias=$work/$(basename "$model" .v)_$flavour.v
      sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" > "$alias"
      sources+=("$alias")
    done
  done
  timeout_seconds=900
fi

for file in "${sources[@]}"; do
  [[ -f $file ]] || fail "missing source $file"
done

# compile
start=$SECONDS
timeout "$timeout_seconds" iverilog -g2012 -o "$work/four_state.vvp" -s gab_four_state_tb \
  "${sources[@]}" "$bench" > "$work/compile.log" 2>&1
status=$?
grep -v -E "sorry: (ifnone with an edge-sensitive path|constant selects in always_\* processes)|System task .* cannot be synthesized" \
  "$work/compile.log" | head -40
[[ $status -eq 0 ]] || fail "compile exit status $status, see $work/compile.log"
echo "compiled in $((SECONDS - start)) s"

# simulate
start=$SECONDS
timeout "$timeout_seconds" vvp -n "$work/four_state.vvp" > "$work/run.log" 2>&1
status=$?
cat "$work/run.log"
[[ $status -eq 0 ]] || fail "simulation exit status $status, see $work/run.log"
echo "simulated in $((SECONDS - start)) s"

grep -q -E "^(ERROR|FATAL)" "$work/run.log" && fail "assertion or run error, see $work/run.log"
grep -q "^FOUR-STATE PASS" "$work/run.log" || fail "see $work/run.log"
echo "four-state $mode: PASS"
