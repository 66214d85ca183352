#!/usr/bin/env bash
# ============================================================================
# run.sh
# Supply pin order of flow/supply_order.tcl, and its own check failing on a
# reconnection in the wrong order
# ============================================================================
#
# Usage: tests/supply_order/run.sh [database]
# The database defaults to the flow's global-routing result.

set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

odb=${1:-build/flow/results/asap7/ifu/base/5_1_grt.odb}
work=build/supply_order_test
rm -rf "$work"
mkdir -p "$work"
if [ ! -s "$odb" ]; then
  echo "FAIL  no $odb, run make grt first"
  exit 1
fi

# The broken copy connects the pins in name order, so that the list comes out
# reversed.
sed 's/foreach entry \[lreverse \$keyed\]/foreach entry $keyed/' flow/supply_order.tcl > "$work/broken_order.tcl"
if cmp -s flow/supply_order.tcl "$work/broken_order.tcl"; then
  echo "FAIL  the broken copy equals flow/supply_order.tcl"
  exit 1
fi

cat > "$work/test.tcl" <<TCL
read_db $odb
source flow/supply_order.tcl
set moved [ifu_order_supply_pins]
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set names [lmap iterm [[\$block findNet \$name] getITerms] {string cat [[\$iterm getInst] getName] / [[\$iterm getMTerm] getName]}]
  if {\$names ne [lsort \$names]} {
    puts "FAIL  \$name pins not in name order"
    exit 1
  }
}
puts "pass  \$moved supply pins in name order"
source $work/broken_order.tcl
if {[catch {ifu_order_supply_pins} message]} {
  puts "pass  broken reconnection fails: \$message"
} else {
  puts "FAIL  broken reconnection passed its own check"
  exit 1
}
TCL
openroad -no_init -no_splash -exit "$work/test.tcl" 2>&1 | tee "$work/test.log" | grep -E '^(pass|FAIL)'
if grep -q '^FAIL' "$work/test.log" || [ "$(grep -c '^pass' "$work/test.log")" -ne 2 ]; then
  echo "SUPPLY ORDER TEST FAIL"
  exit 1
fi
echo "SUPPLY ORDER TEST PASS"
