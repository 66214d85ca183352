#!/usr/bin/env bash
# ============================================================================
# run.sh
# Ids from the DEF alone (flow/renumber.tcl), and its own checks failing on
# a broken input
# ============================================================================
#
# Usage: tests/renumber/run.sh [database]
# The database defaults to the flow's placement result, which `make place`
# (and `make ci`) builds.
#
# Two copies of the database get the same new buffers and nets in freed
# slots taken in opposite orders (tests/renumber/permute.tcl): their DEFs
# are equal and their ids differ, so the id comparison is seen to fail.
# After flow/renumber.tcl both must hold the same ids. The script's
# signature check must then fail on a copy of its side file with one
# module member left out and on one without the routing layers, and its
# DEF check on a DEF with a line that reading drops.

set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
odb=${1:-build/flow/results/asap7/ifu/base/3_place.odb}
work=$root/build/renumber_test
rm -rf "$work"
mkdir -p "$work"
if [ ! -s "$odb" ]; then
  echo "FAIL  no $odb, run make place first"
  exit 1
fi

# The platform's LEF files, as the flow's run target sets them
for name in TECH_LEF SC_LEF ADDITIONAL_LEFS; do
  value=$(make --no-print-directory -s -f "$FLOW_HOME/Makefile" FLOW_HOME="$FLOW_HOME" \
            DESIGN_CONFIG="$root/flow/config.mk" WORK_HOME="$work/orfs" "print-$name" 2>/dev/null \
          | sed -n "s/^$name: //p")
  if [ -z "$value" ]; then
    echo "FAIL  the flow gives no $name"
    exit 1
  fi
  export "$name=$value"
done

passed=0
failed=0
check() {
  if [ "$1" -eq 0 ]; then
    echo "pass  $2"
    passed=$((passed + 1))
  else
    echo "FAIL  $2"
    failed=$((failed + 1))
  fi
}
run_or() {
  openroad -no_init -no_splash -exit "$@"
}

# Two copies with other ids
for order in up down; do
  IFU_PERMUTE_IN=$odb IFU_PERMUTE_OUT=$work/$order.odb IFU_PERMUTE_COUNT=40 IFU_PERMUTE_ORDER=$order \
    run_or tests/renumber/permute.tcl > "$work/permute_$order.log" 2>&1
  check $? "copy with spare slots freed $order"
  IFU_IDS_ODB=$work/$order.odb IFU_IDS_OUT=$work/$order.ids run_or scripts/db_ids.tcl > /dev/null 2>&1
  check $? "ids of the $order copy"
done
cmp -s "$work/up.ids" "$work/down.ids"
check $(( $? == 0 )) "the two copies' ids differ (the comparison fails on them)"

# Renumbered copies
for order in up down; do
  IFU_RENUMBER_MODE=write IFU_RENUMBER_IN=$work/$order.odb IFU_RENUMBER_BASE=$work/$order \
    run_or flow/renumber.tcl > "$work/write_$order.log" 2>&1
  check $? "renumber, write mode, $order copy"
  IFU_RENUMBER_MODE=read IFU_RENUMBER_BASE=$work/$order IFU_RENUMBER_OUT=$work/${order}_rn.odb \
    run_or flow/renumber.tcl > "$work/read_$order.log" 2>&1
  check $? "renumber, read mode, $order copy"
  IFU_IDS_ODB=$work/${order}_rn.odb IFU_IDS_OUT=$work/${order}_rn.ids run_or scripts/db_ids.tcl > /dev/null 2>&1
  check $? "ids of the renumbered $order copy"
done
cmp -s "$work/up.def" "$work/down.def"
check $? "the two copies' DEFs are equal"
[ -s "$work/up_rn.ids" ] && cmp -s "$work/up_rn.ids" "$work/down_rn.ids"
check $? "the renumbered copies' ids are equal"

# Broken side file: one module member left out
awk '/^member / && !done { done = 1; next } { print }' "$work/up.rest" > "$work/broken_rest.rest"
cmp -s "$work/up.rest" "$work/broken_rest.rest"
check $(( $? == 0 )) "broken side file differs"
cp "$work/up.def" "$work/broken_rest.def"
cp "$work/up.signature" "$work/broken_rest.signature"
IFU_RENUMBER_MODE=read IFU_RENUMBER_BASE=$work/broken_rest IFU_RENUMBER_OUT=$work/broken_rest.odb \
  run_or flow/renumber.tcl > "$work/read_broken_rest.log" 2>&1
status=$?
check $(( status == 0 )) "read mode fails on the broken side file (status $status)"
grep -q 'FLW-0998' "$work/read_broken_rest.log"
check $? "the failure is the signature check"
[ ! -e "$work/broken_rest.odb" ]
check $? "no database written from the broken side file"

# Broken side file: the routing layers left out, so that the new database
# keeps the technology's full range (the loss that the first renumbered
# pass showed as signal wires on M8, M9 and Pad)
grep -v '^routing_layers ' "$work/up.rest" > "$work/broken_layers.rest"
cp "$work/up.def" "$work/broken_layers.def"
cp "$work/up.signature" "$work/broken_layers.signature"
IFU_RENUMBER_MODE=read IFU_RENUMBER_BASE=$work/broken_layers IFU_RENUMBER_OUT=$work/broken_layers.odb \
  run_or flow/renumber.tcl > "$work/read_broken_layers.log" 2>&1
status=$?
check $(( status == 0 )) "read mode fails without the routing layers (status $status)"
grep -q 'FLW-0998' "$work/read_broken_layers.log"
check $? "the failure is the signature check"
diff "$work/broken_layers.signature" "$work/broken_layers.signature_new" > "$work/broken_layers.diff"
grep -q 'routing_layers' "$work/broken_layers.diff"
check $? "the signatures differ in the routing layers"

# Broken DEF: a property line that reading keeps nowhere
{ cat "$work/up.def"; echo "# a line that write_def does not give back"; } > "$work/broken_def.def"
cp "$work/up.rest" "$work/broken_def.rest"
cp "$work/up.signature" "$work/broken_def.signature"
IFU_RENUMBER_MODE=read IFU_RENUMBER_BASE=$work/broken_def IFU_RENUMBER_OUT=$work/broken_def.odb \
  run_or flow/renumber.tcl > "$work/read_broken_def.log" 2>&1
status=$?
check $(( status == 0 )) "read mode fails on the broken DEF (status $status)"
grep -q 'FLW-0999' "$work/read_broken_def.log"
check $? "the failure is the DEF check"
[ ! -e "$work/broken_def.odb" ]
check $? "no database written from the broken DEF"

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ] || [ "$passed" -ne 23 ]; then
  echo "RENUMBER TEST FAIL"
  exit 1
fi
echo "RENUMBER TEST PASS"
