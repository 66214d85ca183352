#!/usr/bin/env bash
# ============================================================================
# ibuf_depth.sh
# Cache and loop throughput at each instruction buffer depth
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${OUT:-$root/build/ibuf_depth}
platform=$FLOW_HOME/platforms/asap7/verilog
cache_least=0.9
loop_least=1.0
status=0

rtl=$(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))")
bench=$(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['bench']['files']))")

# Run-time copies of the kit's SRAM models, whose writes OR into the old word
mkdir -p "$out/kit"
for model in fakeram_256x128.v fakeram_256x64.v fakeram7_256x32.v; do
  sed -E 's/mem\[addr_in\] <= \(wd_in\) \| \(mem\[addr_in\]\);/mem[addr_in] <= wd_in;/' "$platform/$model" >"$out/kit/$model"
  grep -q 'mem\[addr_in\] <= wd_in;' "$out/kit/$model" || { echo "$model: write statement not found"; exit 1; }
done

# Prints the figure of one bench run, or "-" if it gives none, and fails
# unless the run ends in BENCH PASS
bench_figure() {
  local test=$1 name=$2 log=$work/$1.log figure passed failed
  (cd "$root" && "$work/obj/ifu_tb" +test=$test +period_ns=1.111 >"$log" 2>&1) || true
  figure=$(awk -v name="$name" '$1 == "FIGURE" && $2 == name {print $3}' "$log" | tail -1)
  # Verilator prints its own report after the bench's last line.
  passed=$(grep -v '^- ' "$log" | grep -v '^$' | tail -1 | grep -c '^BENCH PASS' || true)
  failed=$(grep -c 'BENCH FAIL' "$log" || true)
  echo "${figure:--}"
  [[ -n "$figure" && "$passed" == 1 && "$failed" == 0 ]]
}

at_least() {
  awk -v value="$1" -v least="$2" 'BEGIN {exit !(value != "-" && value >= least)}'
}

printf '%-6s %-10s %-10s %s\n' depth cache loop verdict
for depth in 4 5 6 7 8; do
  work=$out/depth_$depth
  rm -rf "$work"
  mkdir -p "$work/rtl"

  # The bench may not override parameters, so each depth gets its own copy of the top.
  # The bench inlines its test tasks into one long process, which the compiler
  # takes many minutes to optimize, so the build is left unoptimized.
  sources=()
  for file in $rtl; do
    cp "$root/$file" "$work/rtl/"
    sources+=("$work/rtl/$(basename "$file")")
  done
  sed -i -E "s/(parameter[[:space:]]+int[[:space:]]+IBUF_DEPTH[[:space:]]*=[[:space:]]*)[0-9]+/\1$depth/" "$work/rtl/ifu.sv"
  grep -q "IBUF_DEPTH *= *$depth" "$work/rtl/ifu.sv" || { echo "depth $depth: IBUF_DEPTH not found in ifu.sv"; exit 1; }

  (cd "$root" && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module ifu_tb \
      --timescale 1ns/1ps --output-groups 4 --output-split-cfuncs 1000 --build-jobs 4 \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir "$work/obj" -o ifu_tb \
      "${sources[@]}" macros/*.sv tests/models/*.sv \
      "$out/kit/fakeram_256x128.v" "$out/kit/fakeram_256x64.v" "$out/kit/fakeram7_256x32.v" \
      $bench >"$work/build.log" 2>&1) || { echo "depth $depth: build failed, see $work/build.log"; exit 1; }

  # Workload from the cache, then the loop run from the loop buffer
  fault=""
  cache=$(bench_figure workload cache_ep_per_cycle) || fault+="workload run failed, see $work/workload.log; "
  at_least "$cache" "$cache_least" || fault+="cache_ep_per_cycle below $cache_least; "
  loop=$(bench_figure loop loop_ep_per_cycle) || fault+="loop run failed, see $work/loop.log; "
  at_least "$loop" "$loop_least" || fault+="loop_ep_per_cycle below $loop_least; "

  verdict=pass
  if [[ -n $fault ]]; then
    verdict="FAIL (${fault%; })"
    status=1
  fi
  printf '%-6s %-10s %-10s %s\n' "$depth" "$cache" "$loop" "$verdict"
done
exit $status
