# Flat timing of the top with its eight tiles, included by the top-level
# Makefile after scripts/checks.mk

FLAT := $(CHECKS)/flat
FLAT_MODES := func shift
FLAT_CORNERS := slow fast

# Inputs
# The final layouts of both levels (their release 1.2 recovery), on their
# extracted wires. Where a top has no
# extraction, FLAT_TOP_SPEF= times it on wires estimated from FLAT_TOP_DB
# (the placed top: FLAT_TOP_NETLIST=$(TOP)/place.v FLAT_TOP_DB=$(TOP)/place.odb).
# With FLAT_CLOCKS=auto the clocks are propagated where the top netlist has a
# clock tree and ideal where it has none.
FLAT_TOP_NETLIST ?= $(RTOP)/final.v
FLAT_TOP_DB ?= $(RTOP)/eco.odb
FLAT_TOP_SPEF ?= $(RTOP)/final.spef
FLAT_TILE_NETLIST ?= $(RTILE)/final.v
FLAT_TILE_SPEF ?= $(RTILE)/final.spef
FLAT_CLOCKS ?= auto
FLAT_SCRIPTS := scripts/flat_timing.tcl scripts/flat_top_parasitics.tcl flow/common/platform.tcl
FLAT_ESTIMATE = $(FLAT)/$(basename $(notdir $(FLAT_TOP_DB)))_estimate.spef

FLAT_ENV = FLAT_OUT=$(FLAT) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  FLAT_TOP_SPEF=$(or $(FLAT_TOP_SPEF),$(FLAT_ESTIMATE)) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
  FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) FLAT_CLOCKS=$(FLAT_CLOCKS)

# The estimate is made again whenever the placement is newer. The build
# folders are read only here, so they are no prerequisites.
$(FLAT_ESTIMATE): LOG = $(FLAT_ESTIMATE:.spef=.log)
$(FLAT_ESTIMATE): THREADS = 4
$(FLAT_ESTIMATE): FORCE
	@mkdir -p $(@D)
	@[ -f $(FLAT_TOP_DB) ] || { echo "flat: FAIL missing input $(FLAT_TOP_DB)"; exit 1; }
	@[ $@ -nt $(FLAT_TOP_DB) ] || FLAT_TOP_DB=$(FLAT_TOP_DB) FLAT_TOP_ESTIMATE=$@ \
	  FLAT_TILE_LEF=$(RTILE)/views/dmm_tile.lef FLAT_TILE_LIB=$(RTILE)/views/dmm_tile_@CORNER@.lib \
	  $(ROUTER) scripts/flat_top_parasitics.tcl > /dev/null || { tail -20 $(LOG); false; }

# The sessions only time, so the thread count does not change their results.
# Four threads leave room for layout runs beside them.
.PHONY: flat-timing fault-flat
flat-timing fault-flat: THREADS = 4
check-faults: fault-flat

# One session for each mode and corner, as sign-off times them
flat-timing: LOG = $(FLAT)/$${mode}_$${corner}.log
flat-timing: $(FLAT_SCRIPTS) constraints/gorgonea_dmm.sdc $(if $(FLAT_TOP_SPEF),,$(FLAT_ESTIMATE))
	@mkdir -p $(FLAT)
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    $(FLAT_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner $(ROUTER) scripts/flat_timing.tcl > /dev/null || status=1; \
	    [ -s $(FLAT)/$${mode}_$${corner}.summary ] && cat $(FLAT)/$${mode}_$${corner}.summary \
	      || { echo "flat $$mode $$corner: FAIL the router stopped before a result ($(LOG))"; status=1; }; \
	  done; \
	done; \
	exit $$status

# Bad inputs: a tile's parasitics missing, and tile 2's read again in place
# of tile 3's
FLAT_WRONG_TILES := u_tile0 u_tile1 u_tile2 u_tile2 u_tile4 u_tile5 u_tile6 u_tile7

fault-flat: LOG = $(FAULTS)/flat/check.log
fault-flat: $(FLAT_SCRIPTS) $(if $(FLAT_TOP_SPEF),,$(FLAT_ESTIMATE))
	@mkdir -p $(FAULTS)/flat
	@scripts/expect_failure.sh flat_tile_spef_missing "FAIL missing input .*missing_slow\.spef" -- \
	  env $(FLAT_ENV) FLAT_OUT=$(FAULTS)/flat FLAT_TILE_SPEF=$(FAULTS)/flat/missing_@CORNER@.spef \
	  $(ROUTER) scripts/flat_timing.tcl
	@scripts/expect_failure.sh flat_tile_path_wrong "FAIL drivers without parasitics inside tiles \(.*u_tile3 [0-9]+" -- \
	  env $(FLAT_ENV) FLAT_OUT=$(FAULTS)/flat FLAT_TILES="$(FLAT_WRONG_TILES)" \
	  $(ROUTER) scripts/flat_timing.tcl
