#!/usr/bin/env bash
# ============================================================================
# virus_fill.sh
# Power virus with the fill path's activity, and its IR drop
# ============================================================================

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

usage="usage: scripts/virus_fill.sh DATABASE [SPEF] [NETLIST]"
database=${1:?$usage}
spef=${2:-}
netlist=${3:-}
signoff_run=${VIRUS_FILL_SIGNOFF:-}
work=${VIRUS_FILL_OUT:-build/virus_fill}
jobs=${VIRUS_FILL_JOBS:-3}
python=${PYTHON_EXE:-python3}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
config=signoff/ifu.toml
sources=signoff/ifu_power_sources.toml
supply=0.63
limit=2.4
die="128.520 204.120"

# The fill unit keeps two reads in flight and takes four cycles of miss
# handling for each FP, so a stream cannot exceed 0.5 beats a cycle.
fill_beats=0.50

fail() {
  echo "virus_fill: FAIL, $*"
  exit 1
}

started=$(date +%s)
elapsed() {
  echo "$(( $(date +%s) - started )) s"
}

for tool in verilator openroad "$python" timeout make; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[ -f "$database" ] || fail "no database $database"
[ -z "$spef" ] || [ -f "$spef" ] || fail "no parasitics $spef"
[ -z "$netlist" ] || [ -f "$netlist" ] || fail "no netlist $netlist"
[ -z "$signoff_run" ] || [ -f "$signoff_run/ir/VDD.tcl" ] || fail "no sign-off IR run in $signoff_run"
for file in $config $sources constraints/ifu_func.sdc tb/ifu_tb.sv model/ifu_model.sv; do
  [ -f "$file" ] || fail "no $file"
done

rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)
source "$root/scripts/platform_files.sh"
echo "virus_fill: database $database, parasitics ${spef:-estimated from placement}"

# ----------------------------------------------------------------------------
# Netlist and cell models
# ----------------------------------------------------------------------------

if [ -z "$netlist" ]; then
  netlist=$work/ifu.v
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
  openroad -no_init -no_splash -exit -threads 1 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1
  [ -s "$netlist" ] || fail "netlist not written, see $work/write_netlist.log"
fi

# Combinational cells come from the kit's RVT models, renamed for each
# flavour and without their specify blocks, sequential ones from the
# project's own models.
kit=$flow_home/platforms/asap7/verilog
models=$work/cells.v
: > "$models"
grep -oE '^\s*[A-Za-z0-9]+_ASAP7_75t_[A-Z]+ ' "$netlist" | tr -d ' ' | sort -u > "$work/masters.txt"
[ -s "$work/masters.txt" ] || fail "no ASAP7 cells in $netlist"
while read -r master; do
  base=${master%_ASAP7_75t_*}
  flavour=${master##*_ASAP7_75t_}
  source_file=$(grep -l "^module ${base}_ASAP7_75t_R\b" tests/virus_fill/cells.sv \
    "$kit"/stdcell/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_*.v 2> /dev/null | head -n 1)
  [ -n "$source_file" ] || fail "no model of $master"
  awk -v name="${base}_ASAP7_75t_R" '
    $1 == "module" && ($2 == name || index($2, name "(") == 1) { keep = 1 }
    keep && /^[ \t]*specify/ { skip = 1 }
    keep && !skip { print }
    keep && /^[ \t]*endspecify/ { skip = 0 }
    keep && /^endmodule/ { keep = 0 }' "$source_file" | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/" >> "$models"
done < "$work/masters.txt"

# The kit's SRAM models lose their specify blocks and store the write data
# as written instead of ORing it into the old word.
for macro in fakeram_256x128 fakeram_256x64 fakeram7_256x32; do
  sed -e '/^\s*specify/,/^\s*endspecify/d' -e 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' \
    "$kit/$macro.v" > "$work/$macro.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$work/$macro.v" || fail "write of $macro.v not corrected"
done

# ----------------------------------------------------------------------------
# Bench on the netlist
# ----------------------------------------------------------------------------

# Cells, macros and packages are not traced, so the netlist's own nets are
# the design's part of the file. Every pin on a net shares its activity, and
# tracing each cell's ports would double the build time. The bench stays
# traced, since turning it off also turns off the design below it.
untraced=("$models" "$work"/fakeram*.v macros/fakeram7_64x256.sv macros/fakeregfile_128x64.sv
          rtl/ifu_pkg.sv model/ifu_model.sv)
{
  echo '`verilator_config'
  for file in "${untraced[@]}"; do
    echo "tracing_off -file \"$file\""
  done
} > "$work/tracing.vlt"

echo "virus_fill: building the bench on the netlist ($(elapsed))"
# The runs take seconds, so the build is not optimized: the bench's own
# sequence compiles into one function that -O1 takes a quarter of an hour on.
verilator --cc --exe --build --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module ifu_tb -j "$jobs" -Mdir "$work/obj" -o ifu_netlist_tb \
  --output-split 20000 --output-split-cfuncs 2000 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "$work/tracing.vlt" "${untraced[@]}" "$netlist" tb/ifu_tb.sv tests/virus_fill/main.cpp \
  > "$work/build.log" 2>&1 || fail "Verilator build, see $work/build.log"

period=$(awk '/"period_ns"/ {gsub(/[^0-9.]/, "", $2); print $2; exit}' design.json)
[[ "$period" =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "no clock period in design.json"
echo "virus_fill: runs virus and fill ($(elapsed))"
for run in virus fill; do
  timeout 3600 "$work/obj/ifu_netlist_tb" +test=$run +period_ns="$period" +saif="$work/$run.saif" \
    > "$work/$run.log" 2>&1 &
done
wait
"$python" scripts/virus_fill.py runs "$work/virus.log" "$work/fill.log" --beats $fill_beats || exit 1
for run in virus fill; do
  "$python" scripts/virus_fill.py activity "$work/$run.saif" ifu_tb/dut "$netlist" "$work/$run.activity.tsv" || exit 1
done

# ----------------------------------------------------------------------------
# Power of each run at SS
# ----------------------------------------------------------------------------

echo "virus_fill: power ($(elapsed))"
for run in virus fill; do
  IFU_VF_STEP=power IFU_VF_ODB=$database IFU_VF_OUT=$work/$run.power.tsv IFU_VF_LIBERTY="$slow_liberty" \
    IFU_VF_SDC=constraints/ifu_func.sdc IFU_VF_RC=$rc_script IFU_VF_SPEF=$spef IFU_VF_ACTIVITY=$work/$run.activity.tsv \
    timeout 3600 openroad -no_init -no_splash -exit -threads 1 scripts/virus_fill.tcl \
    > "$work/$run.power.log" 2>&1 &
done
wait
for run in virus fill; do
  grep -q '^power [0-9]* instances' "$work/$run.power.log" || fail "no power of run $run, see $work/$run.power.log"
  grep '^power ' "$work/$run.power.log" | sed "s/^/$run: /"
done

"$python" scripts/virus_fill.py superpose "$work/virus.power.tsv" "$work/fill.power.tsv" $config \
  "$work/superposed.tsv" "$work/virus_alone.tsv" "$work/power.txt" ${signoff_run:+--signoff "$signoff_run"} || exit 1

# ----------------------------------------------------------------------------
# Static drop of each rail
# ----------------------------------------------------------------------------

# The virus run alone is solved too, as a check of the grid model against
# the drop that sign-off gives.
echo "virus_fill: static drop ($(elapsed))"
for case in superposed virus_alone; do
  mkdir -p "$work/ir_$case"
  for net in VDD VSS; do
    IFU_VF_STEP=ir IFU_VF_ODB=$database IFU_VF_OUT=$work/ir_$case IFU_VF_NET=$net IFU_VF_SUPPLY=$supply \
      IFU_VF_TABLE=$work/$case.tsv IFU_VF_SOURCES=$sources IFU_VF_SIGNOFF=$signoff_run \
      timeout 3600 openroad -no_init -no_splash -exit -threads 1 scripts/virus_fill.tcl \
      > "$work/ir_$case/$net.log" 2>&1 &
  done
  wait
  for net in VDD VSS; do
    [ -s "$work/ir_$case/$net.summary" ] || fail "no drop of $net for the $case power, see $work/ir_$case/$net.log"
  done
done
# shellcheck disable=SC2086
"$python" scripts/virus_fill.py judge "$work/ir_virus_alone" $supply --die $die --limit $limit --report-only \
  --title "virus run alone" ${signoff_run:+--signoff "$signoff_run"} || exit 1
echo
# shellcheck disable=SC2086
"$python" scripts/virus_fill.py judge "$work/ir_superposed" $supply --die $die --limit $limit || exit 1

[ -n "$signoff_run" ] || fail "no sign-off run given (VIRUS_FILL_SIGNOFF), so the drops use the flow's layer resistances"
echo "virus_fill: PASS, drops within $limit% ($(elapsed))"
