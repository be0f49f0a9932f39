# Gorgonea-DMM build: synthesis, layout and sign-off of the tile and the top

include tools/tools.mk

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:

# Sources
RTL_PACKAGE := rtl/dmm_pkg.sv
RTL_COMMON := $(sort $(wildcard rtl/common/*.sv))
RTL_TILE := $(sort $(wildcard rtl/tile/*.sv))
RTL_TOP := $(sort $(wildcard rtl/top/*.sv)) rtl/gorgonea_dmm.sv
COMMON_FLOW := flow/common/platform.tcl flow/common/setup.tcl $(ROUTER_FILES)

TILE := build/dmm_tile
TOP := build/gorgonea_dmm
TRIM := build/gorgonea_dmm_trim
RTILE := build/dmm_tile_recover
RTOP := build/gorgonea_dmm_recover
TILE_VIEWS := $(TILE)/views/dmm_tile.lef $(foreach corner,slow typical fast,$(TILE)/views/dmm_tile_$(corner).lib)
RTILE_VIEWS := $(RTILE)/views/dmm_tile.lef $(foreach corner,slow typical fast,$(RTILE)/views/dmm_tile_$(corner).lib)
RTOP_VIEWS := $(RTOP)/views/gorgonea_dmm.lef $(foreach corner,slow typical fast,$(RTOP)/views/gorgonea_dmm_$(corner).lib)

.PHONY: all synth tile top views sizing early check clean signoff
.PHONY: tile-synth tile-floorplan tile-place tile-clock tile-route tile-eco top-synth top-floorplan top-place top-clock top-route
all: tile top
synth: tile-synth top-synth
tile: tile-eco views tile-gds
top: top-place
tile-synth: $(TILE)/synth/synth.v
tile-floorplan: $(TILE)/floorplan.odb
tile-place: $(TILE)/place.odb
tile-clock: $(TILE)/clock.odb
tile-route: $(TILE)/route.odb
top-synth: $(TOP)/synth/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-place: $(TOP)/place.odb
top-clock: $(TOP)/clock.odb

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
sizing: $(SIZING)/lanes1/counts.txt $(SIZING)/lanes2/counts.txt
	@for lanes in 1 2; do echo "LANES_PER_TILE=$$lanes"; cat $(SIZING)/lanes$$lanes/counts.txt; done

$(SIZING)/lanes%/dmm_pkg.sv: $(RTL_PACKAGE)
	@mkdir -p $(@D)
	sed -E 's/(LANES_PER_TILE *= *)[0-9]+/\1$*/' $< > $@

$(SIZING)/lanes%/sources.f: $(SIZING)/lanes%/dmm_pkg.sv FORCE
	$(call source_list,$< $(RTL_COMMON) $(RTL_TILE))

$(SIZING)/lanes%/synth/synth.v: $(SIZING)/lanes%/sources.f $(RTL_COMMON) $(RTL_TILE) \
    constraints/dmm_tile.sdc tools/synth.tcl flow/common/platform.tcl
	$(call synth_run,dmm_tile,$(@D),constraints/dmm_tile.sdc,$<)

$(SIZING)/lanes%/counts.txt: LOG = $(@D)/counts.log
$(SIZING)/lanes%/counts.txt: $(SIZING)/lanes%/synth/synth.v flow/common/netlist_report.tcl $(COMMON_FLOW)
	NETLIST=$< DESIGN=dmm_tile REPORT=$@ $(ROUTER) flow/common/netlist_report.tcl > /dev/null
	@cat $@

# Counts of a level's synthesized netlist; the top reads the tile's views
.PHONY: counts
counts: $(TILE)/synth/counts.txt $(TOP)/synth/counts.txt
$(TILE)/synth/counts.txt: LOG = $(@D)/counts.log
$(TILE)/synth/counts.txt: $(TILE)/synth/synth.v flow/common/netlist_report.tcl $(COMMON_FLOW)
	NETLIST=$< DESIGN=dmm_tile REPORT=$@ $(ROUTER) flow/common/netlist_report.tcl > /dev/null
	@cat $@
$(TOP)/synth/counts.txt: LOG = $(@D)/counts.log
$(TOP)/synth/counts.txt: $(TOP)/synth/synth.v $(TILE_VIEWS) flow/common/netlist_report.tcl $(COMMON_FLOW)
	NETLIST=$< DESIGN=gorgonea_dmm REPORT=$@ BLOCK_LEFS=$(TILE)/views/dmm_tile.lef \
	  BLOCK_LIBS=$(TILE)/views/dmm_tile_@CORNER@.lib $(ROUTER) flow/common/netlist_report.tcl > /dev/null
	@cat $@

# Tile layout
# Each stage reads the database of the one before and writes its own, with a
# DEF beside it for the open tools. The scripts take the tile's folder from
# TILE_BUILD, so that TILE given to make moves them too.
TILE_FLOW := $(COMMON_FLOW) flow/common/reports.tcl flow/dmm_tile/setup.tcl
export TILE_BUILD := $(TILE)

$(TILE)/floorplan.odb: LOG = $(TILE)/floorplan.log
$(TILE)/floorplan.odb: $(TILE)/synth/synth.v constraints/dmm_tile.sdc $(TILE_FLOW) flow/common/scan.tcl \
    flow/dmm_tile/floorplan.tcl flow/dmm_tile/pins.tcl flow/dmm_tile/pdn.tcl
	$(ROUTER) flow/dmm_tile/floorplan.tcl > /dev/null || { tail -20 $(LOG); false; }

$(TILE)/place.odb: LOG = $(TILE)/place.log
$(TILE)/place.odb: $(TILE)/floorplan.odb $(TILE_FLOW) flow/common/scan.tcl flow/dmm_tile/slice.tcl \
    flow/dmm_tile/place.tcl
	$(ROUTER) flow/dmm_tile/place.tcl > /dev/null || { tail -20 $(LOG); false; }
	@cat $(TILE)/place_timing.txt $(TILE)/place_cells.txt $(TILE)/place_area.txt

$(TILE)/clock.odb: LOG = $(TILE)/clock.log
$(TILE)/clock.odb: $(TILE)/place.odb $(TILE_FLOW) flow/dmm_tile/clock.tcl
	$(ROUTER) flow/dmm_tile/clock.tcl > /dev/null || { tail -20 $(LOG); false; }
	@cat $(TILE)/clock_timing.txt $(TILE)/clock_area.txt

$(TILE)/route.odb: LOG = $(TILE)/route.log
$(TILE)/route.odb: $(TILE)/clock.odb $(TILE_FLOW) flow/dmm_tile/route.tcl
	$(ROUTER) flow/dmm_tile/route.tcl > /dev/null || { tail -20 $(LOG); false; }
	@cat $(TILE)/route_timing.txt $(TILE)/route_area.txt
$(TILE)/route.spef: $(TILE)/route.odb ;

# ECO on the routed tile: repair on the route's extracted wires and the
# router again where it changed. It writes the tile's final DEF, netlist and
# SPEF, unchanged from the route where nothing needed repair.
.PHONY: tile-eco
tile-eco: $(TILE)/eco.odb
$(TILE)/eco.odb: LOG = $(TILE)/eco.log
$(TILE)/eco.odb: $(TILE)/route.odb $(TILE)/route.spef $(TILE_FLOW) flow/common/routing.tcl flow/dmm_tile/eco.tcl
	$(ROUTER) flow/dmm_tile/eco.tcl > /dev/null || { tail -20 $(LOG); false; }
	@cat $(TILE)/reports/eco_timing.txt

# GDS of the tile after its ECO
.PHONY: tile-gds
tile-gds: $(TILE)/final.gds
$(TILE)/final.gds: $(TILE)/eco.odb flow/common/gds.tcl flow/common/platform.tcl
	tclsh flow/common/gds.tcl dmm_tile $(TILE)/final.def $@ > $(TILE)/gds.log 2>&1 || { tail -20 $(TILE)/gds.log; false; }

# Timing of a stage at one corner a session, as sign-off reads it
$(TILE)/%_slow_timing.txt $(TILE)/%_fast_timing.txt: LOG = $(TILE)/$*_$$corner.log
$(TILE)/%_slow_timing.txt $(TILE)/%_fast_timing.txt: $(TILE)/%.odb $(TILE_FLOW) flow/dmm_tile/report.tcl
	@for corner in slow fast; do \
	  STAGE=$* FLOW_CORNER=$$corner $(ROUTER) flow/dmm_tile/report.tcl > /dev/null || exit 1; \
	  echo "$* $$corner: $$(paste -sd' ' $(TILE)/$*_$${corner}_timing.txt)"; \
	done

.PHONY: tile-timing
tile-timing: $(TILE)/eco_slow_timing.txt

# Tile views for the top: a LEF and one Liberty file a corner, each corner in
# a session of its own, from the routed tile
views: $(TILE_VIEWS)
$(TILE)/views/dmm_tile_%.lib: LOG = $(TILE)/views/abstract_$*.log
$(TILE)/views/dmm_tile_%.lib: $(TILE)/eco.odb $(TILE_FLOW) flow/dmm_tile/abstract.tcl
	@mkdir -p $(@D)
	FLOW_CORNER=$* $(ROUTER) flow/dmm_tile/abstract.tcl > /dev/null || { tail -20 $(LOG); false; }
$(TILE)/views/dmm_tile.lef: $(TILE)/views/dmm_tile_slow.lib

# Top layout
# Stage scripts in flow/gorgonea_dmm/, one database a stage, on the tile's
# current views.
$(TOP)/floorplan.odb: LOG = $(TOP)/floorplan.log
TOP_SETUP := $(COMMON_FLOW) flow/common/reports.tcl flow/gorgonea_dmm/setup.tcl constraints/gorgonea_dmm.sdc
$(TOP)/floorplan.odb: $(TOP)/synth/synth.v $(TILE_VIEWS) $(TOP_SETUP) \
    $(addprefix flow/gorgonea_dmm/,floorplan.tcl macros.tcl pins.tcl pdn.tcl)
	$(ROUTER) flow/gorgonea_dmm/floorplan.tcl > /dev/null || { tail -20 $(LOG); false; }

$(TOP)/place.odb: LOG = $(TOP)/place.log
$(TOP)/place.odb: $(TOP)/floorplan.odb $(TOP_SETUP) flow/common/scan.tcl flow/gorgonea_dmm/place.tcl
	$(ROUTER) flow/gorgonea_dmm/place.tcl > /dev/null || { tail -20 $(LOG); false; }

$(TOP)/clock.odb: LOG = $(TOP)/clock.log
$(TOP)/clock.odb: $(TOP)/place.odb $(TOP_SETUP) flow/gorgonea_dmm/clock.tcl
	$(ROUTER) flow/gorgonea_dmm/clock.tcl > /dev/null || { tail -20 $(LOG); false; }

# Floorplan and scan targets of the placed top and tile
.PHONY: check-floorplan
check-floorplan: LOG = $(TOP)/check_floorplan.log
check-floorplan: $(TOP)/place.odb $(TILE)/place.odb
	TILE_AREA=$(TILE)/place_area.txt $(ROUTER) scripts/check_floorplan.tcl

# Sign-off
# early: constraints and taps on the placed tile and the top's netlist.
# check: the sources and benches of both levels.
early: $(TILE)/place.odb $(TOP)/synth/synth.v
	signoff run signoff/dmm_tile.toml --early $(TILE)/place.def --out build/signoff/early_dmm_tile
	signoff run signoff/gorgonea_dmm.toml --early $(TOP)/synth/synth.v --out build/signoff/early_gorgonea_dmm

check:
	signoff run signoff/dmm_tile.toml --only lock,design,bench --out build/signoff/check_dmm_tile
	signoff run signoff/gorgonea_dmm.toml --only lock,design,bench --out build/signoff/check_gorgonea_dmm

# Every level from an empty build folder to GDS, the sign-off command on each
# and the project's own checks; outside CI. With RECORD=1 both sign-off runs
# write their figures into runs/signoff.csv, and with RELEASE=1 they judge
# the release bars.
signoff:
	RECORD=$(RECORD) RELEASE=$(RELEASE) scripts/signoff_all.sh

# Protocol models, outside CI
.PHONY: model
model:
	$(MAKE) -C model model

clean:
	rm -rf $(TILE) $(TOP) $(TRIM) $(RTILE) $(RTOP) $(SIZING)

# Own checks outside sign-off
include scripts/checks.mk
include tools/equivalence.mk
include scripts/flat.mk
include scripts/handoff.mk

.PHONY: top-route
top-route: $(TOP)/route.odb
$(TOP)/route.odb: LOG = $(TOP)/route.log
$(TOP)/route.odb: $(TOP)/clock.odb $(TOP_SETUP) flow/gorgonea_dmm/route.tcl flow/gorgonea_dmm/routing.tcl \
    flow/common/routing.tcl
	$(ROUTER) flow/gorgonea_dmm/route.tcl > /dev/null || { tail -20 $(LOG); false; }
	@cat $(TOP)/reports/route_timing.txt

# ECO on the routed top: repair on extracted wires and the router's last
# violations. Its database is the top's final layout.
.PHONY: top-eco
top-eco: $(TOP)/eco.odb
$(TOP)/eco.odb: LOG = $(TOP)/eco.log
$(TOP)/eco.odb: $(TOP)/route.odb $(TOP_SETUP) flow/gorgonea_dmm/eco.tcl flow/gorgonea_dmm/routing.tcl \
    flow/common/routing.tcl
	$(ROUTER) flow/gorgonea_dmm/eco.tcl > /dev/null || { tail -20 $(LOG); false; }
	@cat $(TOP)/reports/eco_timing.txt

# Hand-off views of the top: a LEF and one Liberty file a corner, each corner
# in a session of its own, from the final layout
TOP_VIEWS := $(TOP)/views/gorgonea_dmm.lef $(foreach corner,slow typical fast,$(TOP)/views/gorgonea_dmm_$(corner).lib)
.PHONY: top-views
top-views: $(TOP_VIEWS)
$(TOP)/views/gorgonea_dmm_%.lib: LOG = $(TOP)/views/abstract_$*.log
$(TOP)/views/gorgonea_dmm_%.lib: $(TOP)/eco.odb $(TOP_SETUP) flow/gorgonea_dmm/abstract.tcl
	@mkdir -p $(@D)
	FLOW_CORNER=$* $(ROUTER) flow/gorgonea_dmm/abstract.tcl > /dev/null || { tail -20 $(LOG); false; }
$(TOP)/views/gorgonea_dmm.lef: $(TOP)/views/gorgonea_dmm_slow.lib

# GDS of the routed top, with the tile's layout merged in
.PHONY: top-gds
top-gds: $(TOP)/final.gds
$(TOP)/final.gds: $(TOP)/eco.odb $(TILE)/final.gds $(TILE_VIEWS) flow/common/gds.tcl flow/common/platform.tcl
	tclsh flow/common/gds.tcl gorgonea_dmm $(TOP)/final.def $@ $(TILE)/views/dmm_tile.lef $(TILE)/final.gds \
	  > $(TOP)/gds.log 2>&1 || { tail -20 $(TOP)/gds.log; false; }

# Release 1.1 supply trim: a metal-only ECO on the final 1.0 top that cuts
# the M9 straps and supply pins back to the die and takes the grid's edge
# shapes off the supply pins. Its database, DEF, netlist, SPEF, views and GDS
# are the top's final layout from release 1.1 on; the 1.0 top stays in $(TOP).
.PHONY: top-trim trim-views trim-gds
top-trim: $(TRIM)/eco.odb
$(TRIM)/eco.odb: LOG = $(TRIM)/trim.log
$(TRIM)/eco.odb: $(TOP)/eco.odb $(TOP_SETUP) eco/gorgonea_dmm_trim.tcl
	@mkdir -p $(@D)
	TOP_OUT=$(TRIM) $(ROUTER) eco/gorgonea_dmm_trim.tcl > /dev/null || { tail -20 $(LOG); false; }
	@cat $(TRIM)/trim_report.txt
$(TRIM)/final.def $(TRIM)/final.v $(TRIM)/final.spef $(TRIM)/trim_report.txt: $(TRIM)/eco.odb ;

TRIM_VIEWS := $(TRIM)/views/gorgonea_dmm.lef $(foreach corner,slow typical fast,$(TRIM)/views/gorgonea_dmm_$(corner).lib)
trim-views: $(TRIM_VIEWS)
$(TRIM)/views/gorgonea_dmm_%.lib: LOG = $(TRIM)/views/abstract_$*.log
$(TRIM)/views/gorgonea_dmm_%.lib: $(TRIM)/eco.odb $(TOP_SETUP) flow/gorgonea_dmm/abstract.tcl
	@mkdir -p $(@D)
	TOP_OUT=$(TRIM) FLOW_CORNER=$* $(ROUTER) flow/gorgonea_dmm/abstract.tcl > /dev/null || { tail -20 $(LOG); false; }
$(TRIM)/views/gorgonea_dmm.lef: $(TRIM)/views/gorgonea_dmm_slow.lib

trim-gds: $(TRIM)/final.gds
$(TRIM)/final.gds: $(TRIM)/eco.odb $(TILE)/final.gds $(TILE_VIEWS) flow/common/gds.tcl flow/common/platform.tcl
	tclsh flow/common/gds.tcl gorgonea_dmm $(TRIM)/final.def $@ $(TILE)/views/dmm_tile.lef $(TILE)/final.gds \
	  > $(TRIM)/gds.log 2>&1 || { tail -20 $(TRIM)/gds.log; false; }

# Release 1.2 power and area recovery
# A scripted ECO on each level's 1.1 final layout, on sign-off's own
# parasitics and endpoint slacks of that layout, which a partial sign-off run
# writes first. The recovered tile's views and GDS feed the top's recovery,
# and both recovered levels are the final layouts from release 1.2 on.
RSTART := build/signoff/recover_start
.PHONY: tile-recover top-recover

$(RSTART)_dmm_tile/timing/func/FF/sta.tsv: $(TILE)/eco.odb $(TILE)/final.gds
	@mkdir -p $(dir $(RSTART))
	signoff run signoff/dmm_tile.toml --only parasitics,slack --out $(RSTART)_dmm_tile > $(RSTART)_dmm_tile.log 2>&1; \
	  test -s $(RSTART)_dmm_tile/parasitics/SS.spef -a -s $@ || { tail -20 $(RSTART)_dmm_tile.log; false; }

tile-recover: $(RTILE)/eco.odb $(RTILE_VIEWS) $(RTILE)/final.gds
$(RTILE)/eco.odb: LOG = $(RTILE)/recover.log
$(RTILE)/eco.odb: $(TILE)/eco.odb $(RSTART)_dmm_tile/timing/func/FF/sta.tsv $(TILE_FLOW) \
    eco/recover.tcl eco/dmm_tile_recover.tcl
	@mkdir -p $(@D)
	RECOVER_SIGNOFF=$(RSTART)_dmm_tile RECOVER_OUT=$(RTILE) $(ROUTER) eco/dmm_tile_recover.tcl > /dev/null \
	  || { tail -20 $(LOG); false; }
	@head -12 $(RTILE)/recover_report.txt
$(RTILE)/final.def $(RTILE)/final.v $(RTILE)/final.spef: $(RTILE)/eco.odb ;

$(RTILE)/views/dmm_tile_%.lib: LOG = $(RTILE)/views/abstract_$*.log
$(RTILE)/views/dmm_tile_%.lib: $(RTILE)/eco.odb $(TILE_FLOW) flow/dmm_tile/abstract.tcl
	@mkdir -p $(@D)
	TILE_BUILD=$(RTILE) FLOW_CORNER=$* $(ROUTER) flow/dmm_tile/abstract.tcl > /dev/null || { tail -20 $(LOG); false; }
$(RTILE)/views/dmm_tile.lef: $(RTILE)/views/dmm_tile_slow.lib

$(RTILE)/final.gds: $(RTILE)/eco.odb flow/common/gds.tcl flow/common/platform.tcl
	tclsh flow/common/gds.tcl dmm_tile $(RTILE)/final.def $@ > $(RTILE)/gds.log 2>&1 || { tail -20 $(RTILE)/gds.log; false; }

$(RSTART)_gorgonea_dmm/timing/func/FF/sta.tsv: $(TRIM)/eco.odb $(TRIM)/final.gds $(TILE_VIEWS)
	@mkdir -p $(dir $(RSTART))
	signoff run signoff/gorgonea_dmm_trim.toml --only parasitics,slack --out $(RSTART)_gorgonea_dmm \
	  > $(RSTART)_gorgonea_dmm.log 2>&1; \
	  test -s $(RSTART)_gorgonea_dmm/parasitics/SS.spef -a -s $@ || { tail -20 $(RSTART)_gorgonea_dmm.log; false; }

top-recover: $(RTOP)/eco.odb $(RTOP_VIEWS) $(RTOP)/final.gds
$(RTOP)/eco.odb: LOG = $(RTOP)/recover.log
$(RTOP)/eco.odb: $(TRIM)/eco.odb $(RSTART)_gorgonea_dmm/timing/func/FF/sta.tsv $(RTILE_VIEWS) $(TOP_SETUP) \
    eco/recover.tcl eco/gorgonea_dmm_recover.tcl
	@mkdir -p $(@D)
	TILE_LEF=$(RTILE)/views/dmm_tile.lef TILE_LIB=$(RTILE)/views/dmm_tile_@CORNER@.lib \
	  RECOVER_START=$(TRIM)/eco.odb RECOVER_SIGNOFF=$(RSTART)_gorgonea_dmm TOP_OUT=$(RTOP) \
	  $(ROUTER) eco/gorgonea_dmm_recover.tcl > /dev/null || { tail -20 $(LOG); false; }
	@head -12 $(RTOP)/recover_report.txt
$(RTOP)/final.def $(RTOP)/final.v $(RTOP)/final.spef: $(RTOP)/eco.odb ;

$(RTOP)/views/gorgonea_dmm_%.lib: LOG = $(RTOP)/views/abstract_$*.log
$(RTOP)/views/gorgonea_dmm_%.lib: $(RTOP)/eco.odb $(RTILE_VIEWS) $(TOP_SETUP) flow/gorgonea_dmm/abstract.tcl
	@mkdir -p $(@D)
	TILE_LEF=$(RTILE)/views/dmm_tile.lef TILE_LIB=$(RTILE)/views/dmm_tile_@CORNER@.lib TOP_OUT=$(RTOP) \
	  FLOW_CORNER=$* $(ROUTER) flow/gorgonea_dmm/abstract.tcl > /dev/null || { tail -20 $(LOG); false; }
$(RTOP)/views/gorgonea_dmm.lef: $(RTOP)/views/gorgonea_dmm_slow.lib

$(RTOP)/final.gds: $(RTOP)/eco.odb $(RTILE)/final.gds $(RTILE_VIEWS) flow/common/gds.tcl flow/common/platform.tcl
	tclsh flow/common/gds.tcl gorgonea_dmm $(RTOP)/final.def $@ $(RTILE)/views/dmm_tile.lef $(RTILE)/final.gds \
	  > $(RTOP)/gds.log 2>&1 || { tail -20 $(RTOP)/gds.log; false; }
