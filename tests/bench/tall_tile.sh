#!/usr/bin/env bash
# Tall-tile run at several column counts
set -uo pipefail

out=${TALL_TILE_BUILD:-build/bench_columns}
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
top_file=rtl/munia_me.sv
columns_list=("$@")
[ ${#columns_list[@]} -gt 0 ] || columns_list=(16)

fail() {
  echo "tall_tile: $*"
  echo "tall_tile: FAIL"
  exit 1
}

# check the tools and inputs
for tool in verilator python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done
for model in asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v; do
  [ -f "$cells/$model" ] || fail "no ASAP7 cell model $cells/$model (is FLOW_HOME set?)"
done
[ -f design.json ] || fail "run from the repository's root, where design.json is"
[ "$(grep -c '^ *parameter int COLUMNS = [0-9]*$' "$top_file")" -eq 1 ] \
  || fail "$top_file does not declare COLUMNS with a default on one line"
default=$(sed -n 's/^ *parameter int COLUMNS = \([0-9]*\)$/\1/p' "$top_file")

# list the sources from design.json
mapfile -t sources < <(python3 -c "import json; design = json.load(open('design.json')); \
print('\n'.join(design['files'] + design['bench']['files']))") || fail "cannot read the file list from design.json"
period_ns=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])") \
  || fail "cannot read the clock period from design.json"

failed=""
for columns in "${columns_list[@]}"; do
  dir=$out/columns_$columns
  rm -rf "$dir"
  mkdir -p "$dir"
  echo "tall_tile: $columns columns, in $dir"

  # The bench's top is munia_me_tb, so -G cannot reach the design, and the bench may not
  # override its parameters. A copy of the top's file with another default is compiled instead.
  top=$top_file
  if [ "$columns" != "$default" ]; then
    top=$dir/munia_me.sv
    sed "s/^\( *parameter int COLUMNS = \)$default\$/\1$columns/" "$top_file" > "$top"
    changed=$(diff "$top_file" "$top" | grep -c '^[<>]')
    if [ "$changed" -ne 2 ] || ! grep -q "^ *parameter int COLUMNS = $columns\$" "$top"; then
      echo "tall_tile: the copy of $top_file does not set COLUMNS to $columns ($changed lines differ)"
      failed="$failed $columns"
      continue
    fi
    echo "tall_tile: compiling a copy of $top_file with COLUMNS = $columns"
  fi
  files=("$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" sim/*.v)
  for source in "${sources[@]}"; do
    if [ "$source" = "$top_file" ]; then files+=("$top"); else files+=("$source"); fi
  done

  # build at -O1, because a run takes seconds and the C++ compile takes minutes
  start=$(date +%s)
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
       -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j 4 --output-groups 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
       --top-module munia_me_tb --Mdir "$dir/obj" -o bench "${files[@]}" > "$dir/build.log" 2>&1; then
    grep -m 20 '%Error' "$dir/build.log"
    echo "tall_tile: the build at $columns columns failed, see $dir/build.log"
    failed="$failed $columns"
    continue
  fi
  echo "tall_tile: built in $(( $(date +%s) - start )) s"

  # run
  start=$(date +%s)
  timeout 600 "$dir/obj/bench" +test=tall_tile +period_ns="$period_ns" > "$dir/run.log" 2>&1
  status=$?
  grep -E '^(FIGURE|BENCH)|\] order [ab]' "$dir/run.log"
  echo "tall_tile: ran in $(( $(date +%s) - start )) s"
  if [ $status -eq 124 ]; then
    echo "tall_tile: the run at $columns columns passed 600 s"
    failed="$failed $columns"
  elif grep -q 'BENCH FAIL' "$dir/run.log" || ! grep -qx 'BENCH PASS' "$dir/run.log" || [ $status -ne 0 ]; then
    echo "tall_tile: the run at $columns columns failed (status $status), see $dir/run.log"
    failed="$failed $columns"
  elif ! grep -qx "FIGURE columns $columns" "$dir/run.log"; then
    echo "tall_tile: ID does not report $columns columns"
    failed="$failed $columns"
  elif [ "$(grep -cE '^FIGURE tall_tile_[ab]_cycles [0-9]+$' "$dir/run.log")" -ne 2 ]; then
    echo "tall_tile: the run at $columns columns did not print the cycles of both orders"
    failed="$failed $columns"
  fi
done

if [ -n "$failed" ]; then
  echo "tall_tile: failed at columns:$failed"
  echo "tall_tile: FAIL"
  exit 1
fi
echo "tall_tile: PASS"
