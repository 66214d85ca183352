#!/usr/bin/env bash
# ============================================================================
# reset_4state.sh
# Four-state reset simulation of the IFU
# ============================================================================

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

work=build/reset_4state
mkdir -p "$work"

fail() {
  echo "reset_4state: FAIL, $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Tools and sources
# ----------------------------------------------------------------------------

for tool in iverilog vvp yosys python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ "${#rtl[@]}" -gt 0 ] || fail "no files in design.json"

# A file given on the command line stands in for the design file of its name
for replacement in "$@"; do
  [ -f "$replacement" ] || fail "no file $replacement"
  name=$(basename "$replacement")
  found=0
  for index in "${!rtl[@]}"; do
    if [ "$(basename "${rtl[$index]}")" = "$name" ]; then
      rtl[$index]=$replacement
      found=1
    fi
  done
  [ "$found" = 1 ] || fail "$name is not a design file"
  echo "reset_4state: $name taken from $replacement"
done

# ----------------------------------------------------------------------------
# Kit SRAM models
# ----------------------------------------------------------------------------

# The copies lose their specify blocks, whose edge-sensitive paths Icarus
# rejects. The kit model ORs write data into the old word, which would keep
# an unknown word unknown for ever, so the copies store the data as written.
for macro in fakeram_256x128 fakeram_256x64 fakeram7_256x32; do
  kit_model=$FLOW_HOME/platforms/asap7/verilog/$macro.v
  [ -f "$kit_model" ] || fail "no kit model $kit_model"
  sed -e '/^\s*specify/,/^\s*endspecify/d' \
      -e 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' \
      "$kit_model" > "$work/$macro.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$work/$macro.v" || fail "write of $macro.v not corrected"
done

models=(
  "$work/fakeram_256x128.v"
  "$work/fakeram_256x64.v"
  "$work/fakeram7_256x32.v"
  macros/fakeram7_64x256.sv
  macros/fakeregfile_128x64.sv
  tests/models/ICGx2_ASAP7_75t_L.sv
)

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

# Icarus 13 aborts on the RTL's member selects of unpacked struct array
# elements and part selects of struct members, so slang elaborates the design
# and Yosys writes it back as plain Verilog. Only processes are lowered. An
# if or case on an unknown condition then gives the merge of both arms, which
# is more pessimistic than the RTL's else arm.
yosys -q -l "$work/elaborate.log" -p "
  read_verilog -sv -lib ${models[*]}
  read_slang ${rtl[*]} --top ifu
  hierarchy -check -top ifu
  proc
  techmap -map tests/reset_4state/bwmux_map.v t:\$bwmux
  opt_clean
  write_verilog -noattr $work/ifu_elaborated.v
" > /dev/null 2>&1 || fail "elaboration, see $work/elaborate.log"

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------

iverilog -g2012 -o "$work/ifu_reset.vvp" -s ifu_reset_tb \
  "$work/ifu_elaborated.v" "${models[@]}" tests/reset_4state/ifu_reset_tb.sv \
  > "$work/compile.log" 2>&1 || fail "compile, see $work/compile.log"

timeout 900 vvp -n "$work/ifu_reset.vvp" > "$work/sim.log" 2>&1
status=$?
[ "$status" -ne 124 ] || fail "time-out after 900 s"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

grep '^RESET4 phase' "$work/sim.log"
grep '^UNKNOWN' "$work/sim.log"
grep '^RESET4 traffic' "$work/sim.log"

grep -q '^RESET4 END' "$work/sim.log" || fail "no end marker (exit $status), see $work/sim.log"

read -r core_samples ahb_samples unknown < <(awk '/^RESET4 samples/ {print $4, $6, $8}' "$work/sim.log")
dispatched=$(awk '/^RESET4 traffic/ {print $6}' "$work/sim.log")
# The kit models warn when an enabled macro sees an unknown address or write enable
macro_unknown=$(grep -c '^warning: ce_in=1' "$work/sim.log")

[ "${unknown:-x}" = 0 ] || fail "$unknown unknown control outputs in $core_samples core and $ahb_samples AHB samples"
[ "$macro_unknown" = 0 ] || fail "$macro_unknown SRAM accesses with an unknown address or write enable"
[ "${dispatched:-0}" -gt 0 ] || fail "no EP was dispatched"

echo "reset_4state: PASS, no unknown control output in $core_samples core and $ahb_samples AHB samples, $dispatched EPs dispatched"
