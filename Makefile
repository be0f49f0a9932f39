# Gorgonea-DMM build: synthesis, layout and sign-off of the tile and the top

include tools/tools.mk

SHELL := /bin/bash
.DELETE_ON_ERROR:

# Sources
RTL_PACKAGE := rtl/dmm_pkg.sv
RTL_COMMON := $(sort $(wildcard rtl/common/*.sv))
RTL_TILE := $(sort $(wildcard rtl/tile/*.sv))
RTL_TOP := $(sort $(wildcard rtl/top/*.sv)) rtl/gorgonea_dmm.sv
COMMON_FLOW := flow/common/platform.tcl flow/common/setup.tcl

TILE := build/dmm_tile
TOP := build/gorgonea_dmm

.PHONY: all synth tile top sizing early check clean
all: tile top
synth: $(TILE)/synth/synth.v $(TOP)/synth/synth.v

# Reads the sources in this order: package, shared wrappers, level
define source_list
	@mkdir -p $(@D)
	@printf '%s\n' $(1) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

# Synthesis
# synth_run: level, folder, constraints, source list, further words
define synth_run
	@mkdir -p $(2)
	$(SYNTHESIZE) top=$(1) out=$(2) sdc=$(3) files=$(4) $(5) > $(2)/synth.log 2>&1 \
	  || { tail -20 $(2)/synth.log; false; }
	@grep -h -e '^cells' -e '^registers' -e '^area' -e '^worst' $(2)/results.txt | paste -sd' '
endef

.PHONY: FORCE
$(TILE)/sources.f: FORCE
	$(call source_list,$(RTL_PACKAGE) $(RTL_COMMON) $(RTL_TILE))

$(TILE)/synth/synth.v: $(TILE)/sources.f $(RTL_PACKAGE) $(RTL_COMMON) $(RTL_TILE) \
    constraints/dmm_tile.sdc tools/synth.tcl flow/common/platform.tcl
	$(call synth_run,dmm_tile,$(@D),constraints/dmm_tile.sdc,$<)

# The top reads the tile as a black box; it is hardened on its own.
$(TOP)/sources.f: FORCE
	$(call source_list,$(RTL_PACKAGE) $(RTL_COMMON) $(RTL_TILE) $(RTL_TOP))

$(TOP)/synth/synth.v: $(TOP)/sources.f $(RTL_PACKAGE) $(RTL_COMMON) $(RTL_TILE) $(RTL_TOP) \
    constraints/gorgonea_dmm.sdc tools/synth.tcl flow/common/platform.tcl
	$(call synth_run,gorgonea_dmm,$(@D),constraints/gorgonea_dmm.sdc,$<,blackbox=dmm_tile)

# Sizing
# The tile at one and two lanes, from a copy of the package with the lane
# count replaced, for choosing LANES_PER_TILE.
SIZING := build/sizing
sizing: $(SIZING)/lanes1/cells.txt $(SIZING)/lanes2/cells.txt
	@for lanes in 1 2; do echo "LANES_PER_TILE=$$lanes"; cat $(SIZING)/lanes$$lanes/cells.txt; done

$(SIZING)/lanes%/dmm_pkg.sv: $(RTL_PACKAGE)
	@mkdir -p $(@D)
	sed -E 's/(LANES_PER_TILE *= *)[0-9]+/\1$*/' $< > $@

$(SIZING)/lanes%/sources.f: $(SIZING)/lanes%/dmm_pkg.sv FORCE
	$(call source_list,$< $(RTL_COMMON) $(RTL_TILE))

$(SIZING)/lanes%/synth/synth.v: $(SIZING)/lanes%/sources.f $(RTL_COMMON) $(RTL_TILE) \
    constraints/dmm_tile.sdc tools/synth.tcl flow/common/platform.tcl
	$(call synth_run,dmm_tile,$(@D),constraints/dmm_tile.sdc,$<)

$(SIZING)/lanes%/cells.txt: LOG = $(@D)/cells.log
$(SIZING)/lanes%/cells.txt: $(SIZING)/lanes%/synth/synth.v flow/common/netlist_report.tcl $(COMMON_FLOW)
	NETLIST=$< DESIGN=dmm_tile REPORT=$@ $(ROUTER) flow/common/netlist_report.tcl > /dev/null
	@cat $@

%/synth/cells.txt: LOG = $(@D)/cells.log
%/synth/cells.txt: %/synth/synth.v flow/common/netlist_report.tcl $(COMMON_FLOW)
	NETLIST=$< DESIGN=$(notdir $*) REPORT=$@ $(ROUTER) flow/common/netlist_report.tcl > /dev/null
	@cat $@

clean:
	rm -rf $(TILE) $(TOP) $(SIZING)
