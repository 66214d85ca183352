# ============================================================================
# flow.mk
# Flow stages of the IFU, synthesis to GDS
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
# Thread count of every stage. Routing results depend on it, so it is pinned:
# run r10 and later use 12, runs up to r09 used 8.
FLOW_CORES   ?= 12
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

.PHONY: synth floorplan place cts balance grt route final eco eco-extracted eco-hold floorplan-check flow-clean

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

# Each stamp holds a hash of its stage's inputs and of the stamp before it.
# A stage reruns when the content of an input changes, not its date: a stale
# stamp removes the results of its stage and of every later one, and the
# results that remain are then dated alike so that the flow keeps them.
RTL_FILES         = $(sort $(wildcard rtl/*.sv))
SYNTH_INPUTS      = $(RTL_FILES) flow/config.mk flow/synth.mk flow/synth.tcl
FLOORPLAN_INPUTS  = flow/floorplan.mk flow/outline.tcl flow/floorplan.tcl flow/macro_place.tcl \
                    flow/pins.tcl flow/scan_replace.tcl flow/pdn.tcl flow/bumps.tcl flow/units.tcl \
                    $(FLOW_SDC) constraints/ifu_common.sdc
PLACE_INPUTS      = flow/place.mk flow/scan_stitch.tcl flow/scan_nets.tcl flow/repair_timing.tcl flow/legalize_setup.tcl \
                    flow/path_report.tcl flow/placement_map.tcl flow/place_reports.tcl
CTS_INPUTS        = flow/cts.mk flow/cts_setup.tcl flow/cts_finish.tcl flow/clock_nets.tcl flow/scan_nets.tcl \
                    flow/clock_spacing.tcl flow/hold_classes.tcl
BALANCE_INPUTS    = flow/route.mk flow/grt_setup.tcl flow/clock_balance_stage.tcl flow/clock_balance.tcl \
                    flow/renumber.tcl
GRT_INPUTS        = flow/route.mk flow/route_reports.tcl flow/grt_setup.tcl
ROUTE_INPUTS      =
FINAL_INPUTS      = flow/final.mk flow/layer_rc.tcl

FLOW_SETTINGS = $(FLOW_DONT_USE) $(VERILOG_TOP_PARAMS)
STAMP_REMOVE ?= rm -f

# $(call stage_stamp,STAGE,PREVIOUS,INPUTS,SETTINGS,RESULTS)
define stage_stamp
	@mkdir -p $(FLOW_RESULTS)
	@hash=$$( { cat $(FLOW_RESULTS)/$(2).stamp 2>/dev/null; echo '$(4)'; cat $(3) /dev/null; } | sha1sum | cut -d' ' -f1); \
	if [ "$$(cat $(FLOW_RESULTS)/$(1).stamp 2>/dev/null)" != "$$hash" ]; then \
	  echo "flow: $(1) inputs changed, removing its results"; \
	  $(STAMP_REMOVE) $(5); \
	  echo "$$hash" > $(FLOW_RESULTS)/$(1).stamp; \
	fi; \
	now=$$(date +%s); find $(FLOW_WORK) -type f -exec touch -h -d "@$$now" {} +
endef

.PHONY: synth-stamp floorplan-stamp place-stamp cts-stamp balance-stamp grt-stamp route-stamp final-stamp flow-restamp

synth-stamp:
	$(call stage_stamp,synth,,$(SYNTH_INPUTS),$(FLOW_SETTINGS),$(FLOW_RESULTS)/[1-6]_*)

# The grid switch of the IR comparison (flow/pdn.tcl, flow/clock_spacing.tcl)
# is part of the floorplan's settings; unset, it adds nothing to the stamp.
floorplan-stamp:
	$(call stage_stamp,floorplan,synth,$(FLOORPLAN_INPUTS),$(IFU_IR_FIXES),$(FLOW_RESULTS)/[2-6]_*)

place-stamp:
	$(call stage_stamp,place,floorplan,$(PLACE_INPUTS),,$(FLOW_RESULTS)/[3-6]_*)

cts-stamp:
	$(call stage_stamp,cts,place,$(CTS_INPUTS),,$(FLOW_RESULTS)/[4-6]_*)

balance-stamp:
	$(call stage_stamp,balance,cts,$(BALANCE_INPUTS),,$(FLOW_RESULTS)/4_2_* $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*)

grt-stamp:
	$(call stage_stamp,grt,balance,$(GRT_INPUTS),,$(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*)

route-stamp:
	$(call stage_stamp,route,grt,$(ROUTE_INPUTS),,$(FLOW_RESULTS)/5_[2-9]* $(FLOW_RESULTS)/5_route* $(FLOW_RESULTS)/6_*)

final-stamp:
	$(call stage_stamp,final,route,$(FINAL_INPUTS),,$(FLOW_RESULTS)/6_*)

# Writes every stamp anew and keeps the results as they stand, for a change
# that is known to leave them alone, such as a comment or a later stage's
# setting moved between files.
flow-restamp:
	$(MAKE) --no-print-directory STAMP_REMOVE=: synth-stamp floorplan-stamp place-stamp \
	  cts-stamp balance-stamp grt-stamp route-stamp final-stamp

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

synth:
	$(MAKE) --no-print-directory synth-stamp
	$(ORFS) synth
	cp $(FLOW_RESULTS)/1_2_yosys.v $(SYNTH_NETLIST)

floorplan: synth
	$(MAKE) --no-print-directory floorplan-stamp
	$(ORFS) floorplan

place: floorplan
	$(MAKE) --no-print-directory place-stamp
	$(ORFS) place

cts: place
	$(MAKE) --no-print-directory cts-stamp
	$(ORFS) cts

# The clock balance on global routes writes the tree database that routing
# starts from (flow/clock_balance_stage.tcl). That database is then written
# as DEF and read into a new one, whose ids follow the DEF alone
# (flow/renumber.tcl): the detailed router works in id order, and the tree
# stage's repair gave the same cells other ids from run to run (run r19).
BALANCED_RAW = $(FLOW_RESULTS)/4_2_1_balance.odb
BALANCED_ODB = $(FLOW_RESULTS)/4_2_balance.odb
RENUMBER_BASE = $(abspath $(FLOW_RESULTS))/4_2_renumber

balance: cts
	$(MAKE) --no-print-directory balance-stamp
	[ -f $(BALANCED_RAW) ] || $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_balance_stage.tcl RUN_LOG_NAME_STEM=4_2_balance
	[ -f $(BALANCED_ODB) ] || { \
	  IFU_RENUMBER_MODE=write IFU_RENUMBER_IN=$(abspath $(BALANCED_RAW)) IFU_RENUMBER_BASE=$(RENUMBER_BASE) \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/renumber.tcl RUN_LOG_NAME_STEM=4_3_renumber_write && \
	  IFU_RENUMBER_MODE=read IFU_RENUMBER_BASE=$(RENUMBER_BASE) IFU_RENUMBER_OUT=$(abspath $(BALANCED_ODB)).part \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/renumber.tcl RUN_LOG_NAME_STEM=4_3_renumber_read && \
	  mv $(BALANCED_ODB).part $(BALANCED_ODB); }
	cmp -s $(BALANCED_ODB) $(FLOW_RESULTS)/4_cts.odb || cp $(BALANCED_ODB) $(FLOW_RESULTS)/4_cts.odb

grt: balance
	$(MAKE) --no-print-directory grt-stamp
	$(ORFS) grt

route: grt
	$(MAKE) --no-print-directory route-stamp
	$(ORFS) route

final: route
	$(MAKE) --no-print-directory final-stamp
	$(ORFS) finish

# The ECO starts again from the final results, in a work folder of its own
# that the sign-off command reads with -D flow=$(ECO_WORK).
ECO_WORK ?= build/flow_eco
# The hold margin covers the cells that the ECO adds, whose nets have no
# extracted parasitics in its session: r13 met +3.0 ps there with a margin of
# 3 ps, and sign-off read -4.8 ps at FF on the same hops.
export IFU_ECO_HOLD_MARGIN ?= 10
export IFU_ECO_SETUP_MARGIN ?= 10
export IFU_ECO_LEAF_SETUP_PS ?= 30
# SRAM clock pins (flow/sram_clocks.tcl): a pin moves when it lies more than
# IFU_ECO_SRAM_PS from its target, and every target lies within
# IFU_ECO_SRAM_WINDOW_PS of the register mean (the clock report allows 30).
export IFU_ECO_SRAM_PS     ?= 8
export IFU_ECO_SRAM_WINDOW_PS ?= 25
export IFU_ECO_SLEW_MARGIN ?= 10
export IFU_ECO_CLOCK_WINDOW_PS ?= 50
# A chain's new last register lies within this of the register mean, half
# of sign-off's port window (55.5 ps), since the ECO's own changes still move
# it.
export IFU_ECO_CHAIN_END_PS ?= 25
# Registers over this clock slew at SS get a clock buffer of their own in the
# hold stage; sign-off allows 60 ps at TT, about 65 ps at SS.
export IFU_ECO_CLOCK_SLEW_PS ?= 55
# The extracted stage copies the enable logic of a gate whose enable misses
# the setup margin, from the enable back to signals this much earlier, when
# it holds at most this many cells (flow/enable_copies.tcl).
export IFU_ECO_CONE_WINDOW_PS ?= 300
export IFU_ECO_CONE_CELLS ?= 7
export IFU_ECO_CONE_TAP_CELL ?= BUFx6f_ASAP7_75t_SL

# A stage whose router stopped on a pin without an access point (DRT-1231)
# runs again with that pin's net unrouted, at most three times. Any other
# failure, or a third stop, fails the stage.
ECO_STRIP = f() { pins=$$(grep -oE 'DRT-1231\] Pin [^ ]+ does not' "$$1" | cut -d' ' -f3); \
  if [ -z "$$pins" ] || [ "$$3" -ge 3 ]; then echo "flow: ECO stage failed, see $$1"; exit 1; fi; \
  echo "$$pins" >> "$$2"; echo "flow: DRT-1231 at $$pins, running the stage again"; }; f

# Each ECO stage keeps a stamp as the flow's stages do: a hash of the final
# stage's stamp (or the ECO stage's), its scripts and its settings. A stage
# whose stamp still matches keeps its results, so that a pass that was
# stopped starts again at the stage that did not end. The clock ECO's final
# results are kept in eco_stage/, since the stage on their extraction
# writes its own over them.
ECO_RESULTS  = $(ECO_WORK)/results/asap7/ifu/base
ECO_SETTINGS = $(IFU_ECO_HOLD_MARGIN) $(IFU_ECO_SETUP_MARGIN) $(IFU_ECO_LEAF_SETUP_PS) $(IFU_ECO_SRAM_PS) \
               $(IFU_ECO_SLEW_MARGIN) $(IFU_ECO_CLOCK_WINDOW_PS) $(IFU_ECO_CHAIN_END_PS) $(IFU_ECO_SRAM_WINDOW_PS)
ECO_INPUTS   = flow/eco.tcl flow/eco_route.tcl flow/clock_nets.tcl flow/useful_skew.tcl flow/hold_classes.tcl \
               flow/units.tcl flow/scan_nets.tcl flow/sram_clocks.tcl \
               $(FLOW_SDC) constraints/ifu_common.sdc
ECO_EXTRACTED_INPUTS = flow/eco_extracted.tcl flow/eco_route.tcl flow/vt_swap.tcl flow/hold_classes.tcl \
               flow/clock_nets.tcl flow/sram_clocks.tcl flow/enable_copies.tcl \
               $(FLOW_SDC) constraints/ifu_common.sdc
ECO_HOLD_INPUTS = flow/eco_hold.tcl flow/eco_route.tcl flow/hold_classes.tcl flow/vt_swap.tcl \
               $(FLOW_SDC) constraints/ifu_common.sdc

eco: final
	@hash=$$( { cat $(FLOW_RESULTS)/final.stamp; echo '$(ECO_SETTINGS)'; cat $(ECO_INPUTS); } | sha1sum | cut -d' ' -f1); \
	if [ "$$(cat $(ECO_RESULTS)/eco.stamp 2>/dev/null)" = "$$hash" ] && [ -d $(ECO_RESULTS)/eco_stage ]; then \
	  echo "flow: eco inputs unchanged, its results kept"; \
	else \
	  echo "flow: eco inputs changed, running it again"; \
	  set -e; \
	  rm -rf $(ECO_WORK); \
	  for folder in results reports logs objects; do \
	    mkdir -p $(ECO_WORK)/$$folder/asap7/ifu; \
	    cp -a $(FLOW_WORK)/$$folder/asap7/ifu/$(FLOW_VARIANT) $(ECO_WORK)/$$folder/asap7/ifu/base; \
	  done; \
	  rm -f $(ECO_RESULTS)/eco_extracted.stamp; \
	  $(ORFS) WORK_HOME=$(CURDIR)/$(ECO_WORK) FLOW_VARIANT=base run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco; \
	  $(ORFS) WORK_HOME=$(CURDIR)/$(ECO_WORK) FLOW_VARIANT=base do-6_report do-gds; \
	  mkdir -p $(ECO_RESULTS)/eco_stage.part; \
	  cp -a $(ECO_RESULTS)/6_* $(ECO_RESULTS)/eco_stage.part/; \
	  mv $(ECO_RESULTS)/eco_stage.part $(ECO_RESULTS)/eco_stage; \
	  echo "$$hash" > $(ECO_RESULTS)/eco.stamp; \
	fi
	$(MAKE) --no-print-directory eco-extracted ECO_WORK=$(ECO_WORK)
	$(MAKE) --no-print-directory eco-hold ECO_WORK=$(ECO_WORK)

# Slew, setup and hold ECO on the extraction of the clock ECO's routes
# (flow/eco_extracted.tcl). It starts from the clock ECO's results as kept
# in eco_stage/ when there are any.
eco-extracted:
	@hash=$$( { cat $(ECO_RESULTS)/eco.stamp 2>/dev/null; echo '$(IFU_ECO_CONE_WINDOW_PS) $(IFU_ECO_CONE_CELLS) $(IFU_ECO_CONE_TAP_CELL)'; \
	  cat $(ECO_EXTRACTED_INPUTS); } | sha1sum | cut -d' ' -f1); \
	if [ "$$(cat $(ECO_RESULTS)/eco_extracted.stamp 2>/dev/null)" = "$$hash" ]; then \
	  echo "flow: eco-extracted inputs unchanged, its results kept"; \
	else \
	  set -e; \
	  for attempt in 1 2 3; do \
	    if [ -d $(ECO_RESULTS)/eco_stage ]; then cp -a $(ECO_RESULTS)/eco_stage/6_* $(ECO_RESULTS)/; fi; \
	    if $(ORFS) WORK_HOME=$(CURDIR)/$(ECO_WORK) FLOW_VARIANT=base run RUN_SCRIPT=$(CURDIR)/flow/eco_extracted.tcl RUN_LOG_NAME_STEM=6_0_eco_extracted; then break; fi; \
	    $(ECO_STRIP) $(ECO_WORK)/logs/asap7/ifu/base/6_0_eco_extracted.log $(ECO_RESULTS)/eco_extracted_strip_pins.txt $$attempt; \
	  done; \
	  $(ORFS) WORK_HOME=$(CURDIR)/$(ECO_WORK) FLOW_VARIANT=base do-6_report do-gds; \
	  rm -rf $(ECO_RESULTS)/eco_extracted_stage; \
	  mkdir -p $(ECO_RESULTS)/eco_extracted_stage.part; \
	  cp -a $(ECO_RESULTS)/6_* $(ECO_RESULTS)/eco_extracted_stage.part/; \
	  mv $(ECO_RESULTS)/eco_extracted_stage.part $(ECO_RESULTS)/eco_extracted_stage; \
	  echo "$$hash" > $(ECO_RESULTS)/eco_extracted.stamp; \
	fi

# Hold ECO on the extraction of the extracted stage's routes
# (flow/eco_hold.tcl), from that stage's results as kept in
# eco_extracted_stage/.
eco-hold:
	@hash=$$( { cat $(ECO_RESULTS)/eco_extracted.stamp 2>/dev/null; echo '$(IFU_ECO_CLOCK_SLEW_PS)'; \
	  cat $(ECO_HOLD_INPUTS); } | sha1sum | cut -d' ' -f1); \
	if [ "$$(cat $(ECO_RESULTS)/eco_hold.stamp 2>/dev/null)" = "$$hash" ]; then \
	  echo "flow: eco-hold inputs unchanged, its results kept"; \
	else \
	  set -e; \
	  for attempt in 1 2 3; do \
	    if [ -d $(ECO_RESULTS)/eco_extracted_stage ]; then cp -a $(ECO_RESULTS)/eco_extracted_stage/6_* $(ECO_RESULTS)/; fi; \
	    if $(ORFS) WORK_HOME=$(CURDIR)/$(ECO_WORK) FLOW_VARIANT=base run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco_hold; then break; fi; \
	    $(ECO_STRIP) $(ECO_WORK)/logs/asap7/ifu/base/6_0_eco_hold.log $(ECO_RESULTS)/eco_hold_strip_pins.txt $$attempt; \
	  done; \
	  $(ORFS) WORK_HOME=$(CURDIR)/$(ECO_WORK) FLOW_VARIANT=base do-6_report do-gds; \
	  echo "$$hash" > $(ECO_RESULTS)/eco_hold.stamp; \
	fi

floorplan-check: place
	$(FLOOR_CHECK)

flow-clean:
	rm -rf $(FLOW_WORK)
