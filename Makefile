# ============================================================================
# Makefile
# Build, test and sign-off targets of the IFU
# ============================================================================

SHELL        := /bin/bash
FLOW_HOME    ?= /opt/orfs/flow
CONFIG       := signoff/ifu.toml
CORES        ?= 8
export FLOW_HOME

.PHONY: all ci bench mutants depth early check-floorplan signoff clean

all: place

# Function
bench:
	signoff run $(CONFIG) -j $(CORES) --only lock,design,bench,goals --out build/signoff/bench

mutants:
	signoff run $(CONFIG) -j $(CORES) --only mutants --out build/signoff/mutants

depth:
	scripts/ibuf_depth.sh

# Physical flow
include flow/flow.mk

early: place
	signoff run $(CONFIG) -j $(CORES) --early $(PLACED_ODB) --out build/signoff/early

check-floorplan: place
	$(FLOOR_CHECK)

# Continuous integration
ci: bench early check-floorplan

# Whole sign-off
signoff: final
	signoff run $(CONFIG) -j $(CORES)

clean:
	rm -rf build/*
