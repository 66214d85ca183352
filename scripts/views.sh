#!/bin/bash
# ============================================================================
# views.sh
# Hand-off views of the routed IFU, one corner a session
# ============================================================================

set -u -o pipefail
cd "$(dirname "$0")/.."

results=${IFU_VIEWS_RESULTS:-build/flow/results/asap7/ifu/base}
out=${IFU_VIEWS_OUT:-build/views}
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
libs=$platform/lib/NLDM
macros="fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeregfile_128x64 fakeram7_64x256"

fail() {
  echo "views: FAIL, $*"
  exit 1
}

for file in 6_final.odb 6_final.spef 6_final.gds 6_final.v; do
  [ -s "$results/$file" ] || fail "no $results/$file"
done
command -v openroad > /dev/null || fail "openroad is not on PATH"
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# With several corners loaded, a view takes the slow clock-to-output at the
# fast corner too, which hides hold misses at the next level. Each corner
# is therefore written in a session of its own, and the inputs get ideal
# drive, because the model would otherwise count the driving cell into
# every arc.
for corner in slow fast; do
  case $corner in
    slow) tag=SS ;;
    fast) tag=FF ;;
  esac
  script=$out/view_$corner.tcl
  {
    for vt in LVT SLVT; do
      echo "read_liberty $libs/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz"
      echo "read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz"
      echo "read_liberty $libs/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz"
      echo "read_liberty $libs/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz"
      echo "read_liberty $libs/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib"
    done
    for macro in $macros; do
      echo "read_liberty $libs/$macro.lib"
    done
    echo "read_db $results/6_final.odb"
    echo "read_spef $results/6_final.spef"
    echo "set ::clock_tree_built 1"
    echo "source constraints/ifu_func.sdc"
    echo "set_drive 0 [all_inputs]"
    echo "set_clock_latency -source 0 [all_clocks]"
    echo "write_timing_model -library_name ifu_$corner $out/ifu_$corner.lib"
    if [ $corner = slow ]; then
      echo "write_abstract_lef -bloat_occupied_layers $out/ifu.lef"
    fi
  } > "$script"
  timeout 3600 openroad -no_init -no_splash -exit "$script" > "$out/view_$corner.log" 2>&1 \
    || fail "openroad stopped writing the $corner view, see $out/view_$corner.log"
  [ -s "$out/ifu_$corner.lib" ] || fail "no $corner view written"
done
[ -s "$out/ifu.lef" ] || fail "no abstract LEF written"

# ----------------------------------------------------------------------------
# Layout, netlist, parasitics and constraints
# ----------------------------------------------------------------------------

cp "$results/6_final.gds" "$out/ifu.gds"
cp "$results/6_final.v" "$out/ifu.v"
cp "$results/6_final.spef" "$out/ifu.spef"
cp constraints/ifu_common.sdc constraints/ifu_func.sdc constraints/ifu_shift.sdc "$out/"

echo "views: PASS, $(ls "$out" | grep -v '\.\(tcl\|log\)$' | tr '\n' ' ')"
