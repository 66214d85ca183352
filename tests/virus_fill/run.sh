#!/usr/bin/env bash
# ============================================================================
# run.sh
# The virus check failing on bad inputs, and passing on good ones
# ============================================================================

set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
here=tests/virus_fill
work=build/virus_fill_test
python=${PYTHON_EXE:-python3}
rm -rf "$work"
mkdir -p "$work"

passed=0
failed=0

# expect NAME STATUS TEXT COMMAND...: the exit status and a line of the output
expect() {
  local name=$1 status=$2 text=$3
  shift 3
  "$@" > "$work/$name.log" 2>&1
  local got=$?
  local outcome=pass
  [ $got -eq 0 ] || outcome=fail
  if [ "$outcome" = "$status" ] && grep -qF -- "$text" "$work/$name.log"; then
    echo "ok    $name: $(grep -F -- "$text" "$work/$name.log" | head -n 1)"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: exit $got, expected $status with '$text', see $work/$name.log"
    failed=$((failed + 1))
  fi
}

# ----------------------------------------------------------------------------
# Runs and the fill window
# ----------------------------------------------------------------------------

expect fill_at_claim pass "fill rate 0.5 beats a cycle" \
  "$python" scripts/virus_fill.py runs $here/virus.log $here/fill.log --beats 0.50

# Run at the virus's L2 latency of 2, which streams below the claim
expect fill_slow fail "virus_fill: FAIL, the fill run streams 0.445 beats a cycle, below the 0.5 claimed" \
  "$python" scripts/virus_fill.py runs $here/virus.log $here/fill_slow.log --beats 0.50

expect fill_no_figure fail "prints no single fill_beats_per_cycle figure" \
  "$python" scripts/virus_fill.py runs $here/virus.log $here/fill_no_figure.log --beats 0.50

expect fill_as_virus fail "holds no line of run virus" \
  "$python" scripts/virus_fill.py runs $here/fill.log $here/fill.log --beats 0.50

# ----------------------------------------------------------------------------
# Drop per rail
# ----------------------------------------------------------------------------

mkdir -p "$work/drop_over" "$work/drop_within"
cp $here/drop_over/* "$work/drop_over/"
cp $here/drop_over/* "$work/drop_within/"
sed -i 's/,0\.610000$/,0.620000/' "$work/drop_within/VDD.voltage.csv"

expect drop_over fail "virus_fill: FAIL, drop over 2.4% on VDD 3.17%" \
  "$python" scripts/virus_fill.py judge "$work/drop_over" 0.63 --die 128.520 204.120 --limit 2.4

expect drop_within pass "VDD    10.00 mV   1.59%  limit 2.4%  pass" \
  "$python" scripts/virus_fill.py judge "$work/drop_within" 0.63 --die 128.520 204.120 --limit 2.4

# ----------------------------------------------------------------------------
# Inputs of the whole check
# ----------------------------------------------------------------------------

expect no_database fail "virus_fill: FAIL, no database $work/none.odb" \
  scripts/virus_fill.sh "$work/none.odb"

touch "$work/empty.odb"
expect no_signoff_run fail "virus_fill: FAIL, no sign-off IR run in $work" \
  env VIRUS_FILL_SIGNOFF="$work" scripts/virus_fill.sh "$work/empty.odb"

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
