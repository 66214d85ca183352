# ============================================================================
# Makefile
# Build, test and sign-off targets of the IFU
# ============================================================================

SHELL     := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
CONFIG    := signoff/ifu.toml
CORES     ?= 6
PYTHON_EXE ?= python3
export FLOW_HOME

.PHONY: all ci bench function depth reset-4state scan-shift \
        place-global early early-global check-global check-floorplan signoff clock-report views ir-maps layout-picture \
        ir-before ir-compare virus-fill views-check renumber-test clean

all: place

include flow/flow.mk

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

# The goals include the die area, which only a run on the layout measures,
# so these runs leave the goals check to the whole sign-off.
bench:
	signoff run $(CONFIG) -j $(CORES) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(CONFIG) -j $(CORES) --only lock,design,bench,coverage,mutants --out build/signoff/function

depth:
	scripts/ibuf_depth.sh

reset-4state:
	scripts/reset_4state.sh

# The chains are stitched again after the clock tree, so the shift runs on
# the final netlist.
scan-shift: final
	scripts/scan_shift.sh $(FLOW_RESULTS)/6_final.v $(FLOW_REPORTS)/ifu_scan_chains_cts.txt

# ----------------------------------------------------------------------------
# Placement checks
# ----------------------------------------------------------------------------

GLOBAL_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb

place-global: floorplan
	$(ORFS) $(CURDIR)/$(GLOBAL_ODB)

early-global: place-global
	signoff run $(CONFIG) -j $(CORES) --early $(GLOBAL_ODB) --out build/signoff/early_global

check-global: place-global
	IFU_CHECK_ODB=$(GLOBAL_ODB) IFU_CHECK_REPORT=$(FLOW_REPORTS)/ifu_floorplan_check_global.rpt \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

early: place
	signoff run $(CONFIG) -j $(CORES) --early $(PLACED_ODB) --out build/signoff/early

check-floorplan: place
	$(FLOOR_CHECK)

# Ids from the DEF alone (flow/renumber.tcl) on two copies of the placement
# with other ids, and the script's own checks failing on broken inputs
renumber-test: place
	tests/renumber/run.sh $(PLACED_ODB)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The bench and mutants share the machine with the flow: six cores for the
# simulations and eight for the flow, whose pinned count (twelve) is for
# the whole pass. The floorplan check needs legal
# placement and connected supplies, so the flow runs through detailed
# placement.
ci:
	mkdir -p build
	$(MAKE) --no-print-directory function > build/ci_function.log 2>&1 & function_job=$$!; \
	status=0; \
	$(MAKE) --no-print-directory early check-floorplan renumber-test FLOW_CORES=8 || status=1; \
	wait $$function_job || status=1; \
	cat build/ci_function.log; \
	exit $$status

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------

# Rebuilds every stage to GDS at a fixed thread count, with the clock and
# hold ECO on the routed database, then runs the command and the project's
# own scripts on the ECO's results. The views are built first, because the
# sign-off compares the committed ones with them. Every step runs, and the
# target fails if any of them does.
#
# The scripts that read the RTL only (the four-state reset and the depths)
# run beside the flow's first stages, and those that read the final database
# beside the sign-off run, whose timing check alone takes its last 17
# minutes: in run r18 the scripts after the run took 37 minutes of its
# 7 hours 1 minute. Neither changes a result, since each reads only
# committed files or the final database. Their logs are printed at the end.
SIGNED_WORK   = build/flow_eco
FINAL_RESULTS = $(SIGNED_WORK)/results/asap7/ifu/base

signoff:
	mkdir -p build
	status=0; \
	( s=0; scripts/reset_4state.sh || s=1; scripts/ibuf_depth.sh || s=1; exit $$s ) \
	  > build/signoff_rtl_scripts.log 2>&1 & rtl_scripts=$$!; \
	$(MAKE) --no-print-directory eco FLOW_WORK=build/flow ECO_WORK=$(SIGNED_WORK) FLOW_CORES=$(FLOW_CORES) || status=1; \
	if [ $$status = 0 ]; then \
	  $(MAKE) --no-print-directory views || status=1; \
	  ( s=0; \
	    $(MAKE) --no-print-directory views-check || s=1; \
	    $(MAKE) --no-print-directory clock-report || s=1; \
	    scripts/scan_shift.sh $(FINAL_RESULTS)/6_final.v $(SIGNED_WORK)/reports/asap7/ifu/base/ifu_scan_chains_eco.txt || s=1; \
	    exit $$s ) > build/signoff_layout_scripts.log 2>&1 & layout_scripts=$$!; \
	  signoff run $(CONFIG) -j $(CORES) -D flow=$(SIGNED_WORK) --out build/signoff/ifu || status=1; \
	  wait $$layout_scripts || status=1; \
	  cat build/signoff_layout_scripts.log; \
	  $(MAKE) --no-print-directory ir-maps layout-picture || status=1; \
	  $(MAKE) --no-print-directory virus-fill VIRUS_FILL_SIGNOFF=build/signoff/ifu || status=1; \
	fi; \
	wait $$rtl_scripts || status=1; \
	cat build/signoff_rtl_scripts.log; \
	exit $$status

# ----------------------------------------------------------------------------
# IR maps and layout pictures
# ----------------------------------------------------------------------------

# Drop maps of both rails from a sign-off run's IR check (IR_SIGNOFF, its
# --out folder). The die is the frozen outline's; runs up to r10 were made in
# a die of 127.224 x 202.500 um (IR_DIE="127.224 202.500").
IR_SIGNOFF ?= build/signoff/ifu
IR_SUPPLY  ?= 0.63
IR_DIE     ?= 128.520 204.120
ir-maps:
	for net in VDD VSS; do \
	  $(PYTHON_EXE) scripts/ir_map.py $(IR_SIGNOFF)/ir/$$net.voltage.csv $(IR_SIGNOFF)_ir_$$net.png \
	    $$net $(IR_SUPPLY) --die $(IR_DIE) || exit 1; \
	done

# The README picture leaves out the power grid and colours the main buses,
# from the routed DEF, since the GDS holds no net names.
layout-picture:
	$(PYTHON_EXE) scripts/layout_picture.py build/signoff/ifu_layout.png --gds $(FINAL_RESULTS)/6_final.gds \
	  --layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
	$(PYTHON_EXE) scripts/layout_picture.py build/signoff/ifu_layout_readme.png --def $(FINAL_RESULTS)/6_final.def \
	  --lef $(wildcard $(FLOW_HOME)/platforms/asap7/lef/fake*.lef) --width 700

# ----------------------------------------------------------------------------
# IR drop before and after the hot-spot fixes
# ----------------------------------------------------------------------------

# The grid without the hot-spot straps (IFU_IR_FIXES=0) is built from the
# same synthesized netlist as IR_SOURCE_WORK, in a work folder of its own and
# up to IR_STAGE. The synthesis stamp and results are copied rather than
# remade, so that an RTL edit in the checkout does not change the netlist.
IR_SOURCE_WORK ?= $(FLOW_WORK)
IR_BEFORE_WORK ?= build/flow_ir_before
IR_STAGE       ?= 4_cts
IR_AFTER_ODB   ?= $(IR_SOURCE_WORK)/results/asap7/ifu/base/$(IR_STAGE).odb
IR_BEFORE_ODB   = $(IR_BEFORE_WORK)/results/asap7/ifu/base/$(IR_STAGE).odb
IR_OUT         ?= build/ir_compare
IR_BEFORE_ORFS  = IFU_IR_FIXES=0 $(ORFS) WORK_HOME=$(CURDIR)/$(IR_BEFORE_WORK)

ir-before:
	source=$(IR_SOURCE_WORK)/results/asap7/ifu/base; target=$(IR_BEFORE_WORK)/results/asap7/ifu/base; \
	if ! cmp -s $$source/1_synth.v $$target/1_synth.v; then \
	  rm -rf $(IR_BEFORE_WORK); \
	  mkdir -p $$target $(IR_BEFORE_WORK)/objects/asap7/ifu; \
	  cp -a $$source/1_* $$source/synth.stamp $$source/clock_period.txt $$source/mem.json $$target/; \
	  cp -a $(IR_SOURCE_WORK)/objects/asap7/ifu/$(FLOW_VARIANT) $(IR_BEFORE_WORK)/objects/asap7/ifu/base; \
	fi
	$(MAKE) --no-print-directory FLOW_WORK=$(IR_BEFORE_WORK) floorplan-stamp
	$(IR_BEFORE_ORFS) floorplan
	$(MAKE) --no-print-directory FLOW_WORK=$(IR_BEFORE_WORK) place-stamp
	$(IR_BEFORE_ORFS) place
	$(MAKE) --no-print-directory FLOW_WORK=$(IR_BEFORE_WORK) cts-stamp
	$(IR_BEFORE_ORFS) cts

# Both databases get the sign-off power run's per-instance virus power, with
# the SRAM power of the sign-off configuration on top, scaled to the same
# total, and are fed at the committed bump points.
ir-compare: ir-before
	mkdir -p $(IR_OUT)/before $(IR_OUT)/after
	for side in before after; do \
	  odb=$(IR_BEFORE_ODB); [ $$side = after ] && odb=$(IR_AFTER_ODB); \
	  for net in VDD VSS; do \
	    IFU_IR_ODB=$$odb IFU_IR_NET=$$net IFU_IR_SUPPLY=$(IR_SUPPLY) IFU_IR_SIGNOFF=$(IR_SIGNOFF) IFU_IR_CONFIG=$(CONFIG) \
	      IFU_IR_SOURCES=signoff/ifu_power_sources.toml IFU_IR_OUT=$(IR_OUT)/$$side \
	      openroad -no_init -no_splash -threads 1 -exit scripts/ir_compare.tcl > $(IR_OUT)/$$side/$$net.log 2>&1 & \
	  done; \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	[ $$status = 0 ] || { tail -n 5 $(IR_OUT)/*/*.log; exit 1; }
	$(PYTHON_EXE) scripts/ir_compare.py $(IR_OUT) $(IR_SUPPLY) --die $(IR_DIE) \
	  --before "$(IR_BEFORE_ODB)" --after "$(IR_AFTER_ODB)"

# ----------------------------------------------------------------------------
# Power virus with the fill path
# ----------------------------------------------------------------------------

# The fill unit idles while the loop buffer replays, so the fill path's
# activity comes from the +test=fill run. Both runs are simulated on the
# final netlist, each instance counts at the greater of its two powers with
# the SRAM power on top, and both rails are solved at that power with the
# layer resistances of the sign-off run VIRUS_FILL_SIGNOFF.
VIRUS_FILL_ODB     ?= $(FINAL_RESULTS)/6_final.odb
VIRUS_FILL_SPEF    ?= $(FINAL_RESULTS)/6_final.spef
VIRUS_FILL_SIGNOFF ?= $(IR_SIGNOFF)
VIRUS_FILL_JOBS    ?= 3

virus-fill:
	VIRUS_FILL_SIGNOFF=$(VIRUS_FILL_SIGNOFF) VIRUS_FILL_JOBS=$(VIRUS_FILL_JOBS) PYTHON_EXE=$(PYTHON_EXE) \
	  scripts/virus_fill.sh $(VIRUS_FILL_ODB) $(VIRUS_FILL_SPEF)

# Utilization, SLVT share, clock latency and skew, SRAM clock pins
clock-report:
	IFU_REPORT_ODB=$(FINAL_RESULTS)/6_final.odb IFU_REPORT_SPEF=$(FINAL_RESULTS)/6_final.spef \
	  IFU_REPORT_OUT=build/signoff/ifu_clock_report.rpt scripts/clock_report.sh

# GDS, abstract LEF, Liberty and constraints by corner, pin order, netlist and
# parasitics of the sign-off database. The small views are committed under
# views/ and compared with these at sign-off.
VIEWS_OUT = build/views

views:
	IFU_VIEWS_RESULTS=$(FINAL_RESULTS) IFU_VIEWS_OUT=$(VIEWS_OUT) IFU_VIEWS_THREADS=3 scripts/views.sh

# LEF, Liberty and SDC read back into a test design and held to the block's
# own port timing
views-check:
	IFU_VIEWS_RESULTS=$(FINAL_RESULTS) IFU_VIEWS_OUT=$(VIEWS_OUT) IFU_VIEWS_THREADS=3 scripts/views_check.sh

clean:
	rm -rf build/*
