#!/usr/bin/env bash
# ============================================================================
# compare_builds.sh
# Where two builds of the flow agree, stage by stage
# ============================================================================
#
# Usage: scripts/compare_builds.sh FLOW_WORK_A FLOW_WORK_B [--deep]
#
# For each stage's result in both work folders: the first 12 digits of its
# SHA-1 and whether the two are equal. Databases that differ are, with
# --deep, compared again by their ids (scripts/db_ids.tcl) and their DEF,
# which tells a difference in content from one in ids or in data that DEF
# does not hold. Also compared: the route guides, the flow's path-class and
# hold-class reports, and the detailed router's violations after each pass.
# A result that one folder lacks is reported as missing and makes the exit
# status 2; any difference makes it 1.

set -u -o pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 FLOW_WORK_A FLOW_WORK_B [--deep]" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
a=$1/results/asap7/ifu/base
b=$2/results/asap7/ifu/base
ra=$1/reports/asap7/ifu/base
rb=$2/reports/asap7/ifu/base
la=$1/logs/asap7/ifu/base
lb=$2/logs/asap7/ifu/base
deep=${3:-}
work=$(mktemp -d /tmp/compare_builds.XXXXXX)
trap 'rm -rf "$work"' EXIT

status=0
note() {
  [ "$status" -lt "$1" ] && status=$1
}

sha() {
  sha1sum < "$1" | cut -c1-12
}

ids_and_def() {
  # $1 database, $2 output stem
  IFU_IDS_ODB=$1 IFU_IDS_OUT=$2.ids openroad -no_init -no_splash -exit "$root/scripts/db_ids.tcl" > /dev/null 2>&1 || return 1
  echo "read_db $1; write_def $2.def" > "$2.tcl"
  openroad -no_init -no_splash -exit "$2.tcl" > /dev/null 2>&1 || return 1
}

printf "%-28s %-13s %-13s %s\n" result A B verdict
for file in 1_synth.v 2_floorplan.odb 3_place.odb 4_1_cts.odb 4_cts.sdc 4_2_1_balance.odb \
            4_2_renumber.def 4_2_renumber.rest 4_2_balance.odb 5_1_grt.odb route.guide \
            5_route.odb 6_final.odb 6_final.v 6_final.gds; do
  if [ ! -f "$a/$file" ] || [ ! -f "$b/$file" ]; then
    printf "%-28s %-13s %-13s %s\n" "$file" "$([ -f "$a/$file" ] && sha "$a/$file" || echo -)" \
      "$([ -f "$b/$file" ] && sha "$b/$file" || echo -)" missing
    note 2
    continue
  fi
  sa=$(sha "$a/$file")
  sb=$(sha "$b/$file")
  if [ "$sa" = "$sb" ]; then
    printf "%-28s %-13s %-13s %s\n" "$file" "$sa" "$sb" same
    continue
  fi
  verdict=differ
  note 1
  case "$file" in
    *.sdc)
      if cmp -s <(sort "$a/$file") <(sort "$b/$file"); then
        verdict="differ in line order only"
      fi
      ;;
    *.odb)
      if [ "$deep" = "--deep" ]; then
        if ids_and_def "$a/$file" "$work/a" && ids_and_def "$b/$file" "$work/b"; then
          ids=$(cmp -s "$work/a.ids" "$work/b.ids" && echo "same ids" || echo "other ids")
          def=$(cmp -s "$work/a.def" "$work/b.def" && echo "same DEF" || echo "other DEF")
          verdict="differ: $ids, $def"
        else
          verdict="differ; ids and DEF could not be written"
          note 2
        fi
      fi
      ;;
  esac
  printf "%-28s %-13s %-13s %s\n" "$file" "$sa" "$sb" "$verdict"
done

echo
for report in ifu_paths_grt.rpt ifu_hold_classes_grt.txt ifu_clock_balance.txt; do
  if [ ! -f "$ra/$report" ] || [ ! -f "$rb/$report" ]; then
    printf "%-28s missing\n" "$report"
    note 2
  elif cmp -s "$ra/$report" "$rb/$report"; then
    printf "%-28s same\n" "$report"
  else
    printf "%-28s differ\n" "$report"
    note 1
  fi
done

# Violations after each pass of detailed routing, from the stage's log (or
# its log in progress)
passes() {
  local log=$1/5_2_route.log
  [ -f "$log" ] || log=$1/5_2_route.tmp.log
  [ -f "$log" ] || return 1
  grep -o 'Number of violations = [0-9]*' "$log" | awk '{print $NF}' | paste -sd' '
}
echo
pa=$(passes "$la" || echo missing)
pb=$(passes "$lb" || echo missing)
echo "detailed routing, violations after each pass"
echo "  A: $pa"
echo "  B: $pb"
if [ "$pa" = missing ] || [ "$pb" = missing ]; then
  note 2
elif [ "${pa# }" != "" ] && { [ "${pa} " != "${pa#"$pb "}" ] || [ "${pb} " != "${pb#"$pa "}" ] || [ "$pa" = "$pb" ]; }; then
  echo "  the passes that both have ended agree"
  [ "$pa" = "$pb" ] || note 1
else
  echo "  the passes differ"
  note 1
fi
exit $status
