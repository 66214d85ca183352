#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh
# Scan shift simulation through every chain
# ============================================================================

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

work=build/scan_shift
results=build/flow/results/asap7/ifu/base
chain_report=${2:-build/flow/reports/asap7/ifu/base/ifu_scan_chains.txt}
mkdir -p "$work"

fail() {
  echo "scan_shift: FAIL, $*"
  exit 1
}

for tool in openroad iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# A netlist given on the command line replaces the one from the database
if [ $# -ge 1 ]; then
  netlist=$1
  [ -f "$netlist" ] || fail "no netlist $netlist"
  echo "scan_shift: netlist $netlist"
else
  database=
  for stage in 3_place 3_5_place_dp 3_4_place_resized 3_3_place_gp; do
    if [ -f "$results/$stage.odb" ]; then
      database=$results/$stage.odb
      break
    fi
  done
  [ -n "$database" ] || fail "no stitched database in $results"
  echo "scan_shift: netlist from $database"

  netlist=$work/ifu_scan.v
  rm -f "$netlist"
  cat > "$work/write_netlist.tcl" << EOF
read_db $database
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [\$master getName]]} {
      lappend physical_only [\$master getName]
    }
  }
}
write_verilog -remove_cells \$physical_only $netlist
EOF
  openroad -no_init -no_splash -exit -threads 1 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
    || fail "netlist not written, see $work/write_netlist.log"
  [ -s "$netlist" ] || fail "netlist not written, see $work/write_netlist.log"
fi

# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------

[ -f "$chain_report" ] || fail "no chain report $chain_report"

declare -a expected
while read -r chain clock length _; do
  expected[$chain]=$length
done < <(awk 'NR > 1 && NF == 0 {exit} NR > 1 {print}' "$chain_report")
[ "${#expected[@]}" = 8 ] || fail "chain report lists ${#expected[@]} chains, not 8"

report_flops=0
for chain in 0 1 2 3 4 5 6 7; do
  [ -n "${expected[$chain]:-}" ] || fail "chain $chain missing from the report"
  report_flops=$((report_flops + expected[chain]))
done

netlist_flops=$(grep -cE '^\s*SDFH\w+ ' "$netlist")
[ "$netlist_flops" = "$report_flops" ] \
  || fail "netlist holds $netlist_flops scan flops, the chains $report_flops"

# The report states that every SDFH stage inverts, so a chain of odd length
# shows the inverse of its input.
inverting=0
grep -q 'inverted once per flop' "$chain_report" && inverting=1

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit ships RVT models only, so each flavour in the netlist gets renamed
# copies. Flop outputs get 20 ps so that a flop behind a clock gate, whose
# clock rises a delta later, does not take the new value of its neighbour.
rm -rf "$work/cells"
mkdir -p "$work/cells"
flavours=$(grep -oE '_ASAP7_75t_[A-Z]+ ' "$netlist" | sort -u | sed -e 's/_ASAP7_75t_//' -e 's/ //')
[ -n "$flavours" ] || fail "no ASAP7 cells in $netlist"
for flavour in $flavours; do
  for model in "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v; do
    name=$(basename "$model")
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e 's/^\(\s*\)buf (\(QN\?\),/\1buf #(0.02) (\2,/' \
        "$model" > "$work/cells/${name/_RVT_/_${flavour}_}"
  done
done

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------

iverilog -g2012 -o "$work/ifu_scan.vvp" -s ifu_scan_tb \
  "$netlist" "$work"/cells/*.v tests/scan_shift/macro_stubs.v tests/scan_shift/ifu_scan_tb.sv \
  > "$work/compile.log" 2>&1 || fail "compile, see $work/compile.log"

lengths=()
for chain in 0 1 2 3 4 5 6 7; do
  lengths+=("+length$chain=${expected[$chain]}")
done

timeout 900 vvp -n "$work/ifu_scan.vvp" "${lengths[@]}" > "$work/sim.log" 2>&1
status=$?
[ "$status" -ne 124 ] || fail "time-out after 900 s"
grep '^SCAN ERROR' "$work/sim.log" && fail "bench error"
grep -q '^SCAN END' "$work/sim.log" || fail "no end marker (exit $status), see $work/sim.log"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

printf '%-5s %-9s %8s %8s %-9s %10s %7s  %s\n' chain clock report measured polarity mismatches toggles result
failures=0
while read -r _ _ chain _ clock _ length _ measured _ polarity _ mismatches _ toggles; do
  expected_polarity=either
  if [ "$inverting" = 1 ]; then
    expected_polarity=copy
    [ $((length % 2)) = 1 ] && expected_polarity=inverted
  fi
  result=ok
  if [ "$measured" != "$length" ]; then
    result="length differs"
  elif [ "$mismatches" != 0 ]; then
    result="data differs"
  elif [ "$toggles" = 0 ]; then
    result="no toggle"
  elif [ "$expected_polarity" != either ] && [ "$polarity" != "$expected_polarity" ]; then
    result="polarity differs from the report"
  fi
  [ "$result" = ok ] || failures=$((failures + 1))
  printf '%-5s %-9s %8s %8s %-9s %10s %7s  %s\n' \
    "$chain" "$clock" "$length" "$measured" "$polarity" "$mismatches" "$toggles" "$result"
done < <(grep '^SCAN chain' "$work/sim.log")

checked=$(grep -c '^SCAN chain' "$work/sim.log")
[ "$checked" = 8 ] || fail "$checked of 8 chains simulated"
[ "$failures" = 0 ] || fail "$failures of 8 chains"
echo "scan_shift: PASS, 8 chains with $report_flops flops shift as the chain report states"
