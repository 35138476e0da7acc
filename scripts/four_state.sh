#!/usr/bin/env bash
set -u -o pipefail

fail() {
  echo "FOUR-STATE FAIL: $*"
  exit 1
}

# The first argument is rtl or a gate netlist, and the rest are plusargs for the testbench.
target=${1:-}
[ -n "$target" ] || fail "no design given (rtl, or the path of a gate netlist)"
shift
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# TOOLS AND INPUTS
for tool in iverilog python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# Icarus 12 leaves the delayed signals of the cells' timing checks undriven, which leaves every flop
# unknown, so version 13 or later is needed. vvp must come from the same installation.
icarus_version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
[ -n "$icarus_version" ] && [ "$icarus_version" -ge 13 ] \
  || fail "Icarus Verilog 13 or later is needed, $(command -v iverilog) is version ${icarus_version:-unknown}"
vvp=$(dirname "$(command -v iverilog)")/vvp
[ -x "$vvp" ] || fail "$vvp not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit_verilog=$FLOW_HOME/platforms/asap7/verilog
cell_models=("$kit_verilog"/stdcell/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v
             "$kit_verilog"/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
             "$kit_verilog"/stdcell/empty.v)
for file in "${cell_models[@]}" "$kit_verilog/fakeram_256x64.v" model/fakeregfile_128x64.v \
            tests/four_state_tb.sv design.json; do
  [ -r "$file" ] || fail "missing $file"
done

if [ "$target" = rtl ]; then
  name=rtl
  design_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || fail "design.json has no file list"
  for file in $design_files; do
    [ -r "$file" ] || fail "missing $file"
  done
else
  [ -r "$target" ] || fail "missing netlist $target"
  name=$(basename "$target" .v)
fi
work=build/checks/four_state/$name
mkdir -p "$work"

# MACRO MODELS
# The kit's fakeram_256x64 model ORs a write into the old word, so a word that starts as X keeps X in
# every bit written as 0, and its specify block does not parse in Icarus. The copy written here stores
# the word and has no specify block.
sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' -e '/^ *specify/,/^ *endspecify/d' \
  "$kit_verilog/fakeram_256x64.v" > "$work/fakeram_256x64.v"
grep -q 'mem\[addr_in\] <= wd_in;' "$work/fakeram_256x64.v" && ! grep -q specify "$work/fakeram_256x64.v" \
  || fail "the kit's fakeram_256x64 model has changed, the write could not be corrected"

# NETLIST CELLS
# The kit ships behavioural models for the RVT cells only. LVT and SLVT cells have the same function, so
# a copy of the netlist names them as RVT.
if [ "$target" = rtl ]; then
  sources=($design_files)
else
  sed -E 's/\b([A-Za-z0-9_]+_ASAP7_75t)_(L|SL)\b/\1_R/g' "$target" > "$work/netlist.v"
  sources=("$work/netlist.v")
fi

# BUILD
start=$(date +%s)
iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb tests/four_state_tb.sv "${sources[@]}" \
  "$work/fakeram_256x64.v" model/fakeregfile_128x64.v "${cell_models[@]}" > "$work/iverilog.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path\|sorry: constant selects in always_" "$work/iverilog.log" \
  | head -20
[ $status -eq 0 ] || fail "iverilog could not build the $name simulation (log in $work/iverilog.log)"

# RUN
"$vvp" -n "$work/four_state.vvp" "$@" > "$work/run.log" 2>&1
status=$?
grep -v "^warning: ce_in=1" "$work/run.log" | tail -30
echo "four-state $name: $(grep -c "^warning: ce_in=1" "$work/run.log") macro accesses with an unknown address or write enable"
echo "four-state $name: $(( $(date +%s) - start )) s to build and run"
[ $status -eq 0 ] || fail "vvp exited with $status"
grep -q "FOUR-STATE FAIL" "$work/run.log" && exit 1
grep -qx "FOUR-STATE PASS" "$work/run.log" || fail "the run did not finish (log in $work/run.log)"
exit 0
