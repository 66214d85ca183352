# ============================================================================
# flow.mk
# Synthesis, floorplan and placement targets of the IFU
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
FLOW_CORES   ?= 8
FLOW_WORK    ?= build/flow
FLOW_VARIANT ?= base
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/ifu/$(FLOW_VARIANT)
FLOW_REPORTS  = $(FLOW_WORK)/reports/asap7/ifu/$(FLOW_VARIANT)

SYNTH_NETLIST = $(FLOW_RESULTS)/1_synth.v
PLACED_ODB    = $(FLOW_RESULTS)/3_place.odb
FLOW_SDC      = constraints/ifu_flow.sdc

# The platform assigns DONT_USE_CELLS outright, so the list goes on the command
# line. DFFHQx4 is barred because it has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(FLOW_CORES) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"

FLOOR_CHECK = IFU_CHECK_ODB=$(PLACED_ODB) IFU_CHECK_REPORT=$(FLOW_REPORTS)/ifu_floorplan_check.rpt \
  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

.PHONY: synth floorplan place floorplan-check flow-clean

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

# The flow tracks the RTL and libraries but not the hook scripts, so a change
# to a script removes the results of its stage and of every later one.
SYNTH_SCRIPTS     = flow/config.mk flow/synth.tcl
FLOORPLAN_SCRIPTS = flow/outline.tcl flow/floorplan.tcl flow/macro_place.tcl \
                    flow/pins.tcl flow/scan_replace.tcl flow/pdn.tcl flow/bumps.tcl flow/units.tcl \
                    $(FLOW_SDC) constraints/ifu_common.sdc
PLACE_SCRIPTS     = flow/scan_stitch.tcl flow/repair_timing.tcl flow/legalize_setup.tcl \
                    flow/path_report.tcl \
                    flow/placement_map.tcl flow/place_reports.tcl

$(FLOW_RESULTS)/synth.stamp: $(SYNTH_SCRIPTS)
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/[123]_*
	touch $@

$(FLOW_RESULTS)/floorplan.stamp: $(FLOORPLAN_SCRIPTS) $(FLOW_RESULTS)/synth.stamp
	rm -f $(FLOW_RESULTS)/[23]_*
	touch $@

$(FLOW_RESULTS)/place.stamp: $(PLACE_SCRIPTS) $(FLOW_RESULTS)/floorplan.stamp
	rm -f $(FLOW_RESULTS)/3_*
	touch $@

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

synth: $(FLOW_RESULTS)/synth.stamp
	$(ORFS) synth
	cp $(FLOW_RESULTS)/1_2_yosys.v $(SYNTH_NETLIST)

floorplan: synth $(FLOW_RESULTS)/floorplan.stamp
	$(ORFS) floorplan

place: floorplan $(FLOW_RESULTS)/place.stamp
	$(ORFS) place

floorplan-check: place
	$(FLOOR_CHECK)

flow-clean:
	rm -rf $(FLOW_WORK)
