#!/usr/bin/env bash
# Four-state simulation of the RTL
set -uo pipefail

root=${XCHECK_ROOT:-.}
out=${XCHECK_BUILD:-build/checks/xcheck}
here=$(cd "$(dirname "$0")" && pwd)
icg_model=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tie_model=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

fail() {
  echo "xcheck: $*"
  echo "xcheck: FAIL"
  exit 1
}

# check the tools and inputs
command -v iverilog >/dev/null || fail "iverilog is not on PATH"
command -v vvp >/dev/null || fail "vvp is not on PATH"
command -v python3 >/dev/null || fail "python3 is not on PATH"
[ -f "$icg_model" ] || fail "no ASAP7 sequential cell model at $icg_model (is FLOW_HOME set?)"
[ -f "$tie_model" ] || fail "no ASAP7 tie cell model at $tie_model (is FLOW_HOME set?)"
[ -f "$root/design.json" ] || fail "no design.json in $root"
mkdir -p "$out"

# list the RTL from design.json, then the SRAM models
sources=$(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$root/design.json") \
  || fail "cannot read the file list from $root/design.json"
files=("$icg_model" "$tie_model")
while read -r source; do
  files+=("$root/$source")
done <<< "$sources"
files+=("$root"/sim/*.v "$here/xcheck_tb.sv")

# compile
echo "xcheck: compiling ${#files[@]} files with $(iverilog -V 2>&1 | head -n 1)"
iverilog -g2012 -s xcheck_tb -o "$out/xcheck.vvp" "${files[@]}" > "$out/compile.log" 2>&1
status=$?
echo "xcheck: $(grep -c 'sorry\|warning' "$out/compile.log") compiler warnings in $out/compile.log"
grep -i 'error' "$out/compile.log" | head -n 20
[ $status -eq 0 ] || fail "compilation failed, see $out/compile.log"

# simulate with a time limit
echo "xcheck: simulating"
start=$(date +%s)
timeout 120 vvp -n "$out/xcheck.vvp" > "$out/sim.log" 2>&1
status=$?
cat "$out/sim.log"
echo "xcheck: simulation took $(( $(date +%s) - start )) s"
[ $status -eq 124 ] && fail "simulation ran past 120 s"
[ $status -eq 0 ] || fail "vvp exited with status $status"
grep -qx 'xcheck: PASS' "$out/sim.log" || fail "the testbench did not pass"
echo "xcheck: PASS"
