# Project checks outside sign-off, included by the top-level Makefile after
# its own variables. check-faults runs each check on its deliberate bad input
# from tests/cases/ and fails if a check passes there.

include tools/xprop.mk

TILE ?= build/dmm_tile
TOP ?= build/gorgonea_dmm
TRIM ?= build/gorgonea_dmm_trim
RTILE ?= build/dmm_tile_recover
RTOP ?= build/gorgonea_dmm_recover
CHECKS := build/checks
FAULTS := $(CHECKS)/faults

.PHONY: checks check-faults
checks: check-xprop
check-faults: fault-xprop

# Four-state reset
# Both levels at both lane counts, each from a copy of the package with the
# lane count replaced.
.PHONY: check-xprop fault-xprop
XPROP_LANES := 1 2

$(CHECKS)/xprop/lanes%/dmm_pkg.sv: rtl/dmm_pkg.sv
	@mkdir -p $(@D)
	@sed -E 's/(LANES_PER_TILE *= *)[0-9]+/\1$*/' $< > $@

check-xprop: $(foreach lanes,$(XPROP_LANES),$(CHECKS)/xprop/lanes$(lanes)/dmm_pkg.sv)
	@status=0; \
	for lanes in $(XPROP_LANES); do \
	  for design in gorgonea_dmm dmm_tile; do \
	    scripts/xprop.sh $$design $(CHECKS)/xprop/lanes$$lanes/dmm_pkg.sv rtl $(CHECKS)/xprop/lanes$$lanes/$$design \
	      -- $(XPROP_SIMULATE) || status=1; \
	  done; \
	done; \
	exit $$status

# Each case is a patch on a copy of rtl/, for the level named after it
XPROP_FAULTS := north_read_valid:gorgonea_dmm tile_result_valid:dmm_tile

fault-xprop:
	@status=0; \
	for fault in $(XPROP_FAULTS); do \
	  name=xprop_$${fault%%:*}; design=$${fault#*:}; copy=$(FAULTS)/$$name; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r rtl $$copy/rtl; \
	  if patch -s -p1 -d $$copy < tests/cases/$$name.patch > $$copy/patch.log 2>&1; then \
	    scripts/expect_failure.sh $$name "is unknown" -- \
	      scripts/xprop.sh $$design $$copy/rtl/dmm_pkg.sv $$copy/rtl $$copy -- $(XPROP_SIMULATE) || status=1; \
	  else \
	    echo "fault $$name: FAIL the patch no longer applies ($$copy/patch.log)"; status=1; \
	  fi; \
	done; \
	exit $$status

# Stream latency
# The top bench with its stream probes on, in every test of the bench. The
# probes reach inside the design, which sign-off's bench rules forbid, so
# sign-off runs the bench without them. The bad input adds a register
# between tile 3 and the turn register.
.PHONY: check-stream fault-stream
checks: check-stream
check-faults: fault-stream
STREAM_TESTS := workload mixed east_stall errors core_reset cfg_reset reg_in_reset ray_late reuse flush \
  short_batches many_requests

check-stream:
	@status=0; \
	for test in $(STREAM_TESTS); do \
	  scripts/stream_check.sh rtl $(CHECKS)/stream/$$test $$test -- $(STREAM_SIMULATE) || status=1; \
	done; \
	exit $$status

fault-stream:
	@copy=$(FAULTS)/stream_extra_stage; \
	rm -rf $$copy; mkdir -p $$copy; cp -r rtl $$copy/rtl; \
	if patch -s -p1 -d $$copy < tests/cases/stream_extra_stage.patch > $$copy/patch.log 2>&1; then \
	  scripts/expect_failure.sh stream_extra_stage "stream: .* was not in tile 7 within 9 cycles" -- \
	    scripts/stream_check.sh $$copy/rtl $$copy workload -- $(STREAM_SIMULATE); \
	else \
	  echo "fault stream_extra_stage: FAIL the patch no longer applies ($$copy/patch.log)"; exit 1; \
	fi

# SLVT share
# Each placed level alone, and the top with its eight tiles
.PHONY: check-vt fault-vt
checks: check-vt
check-faults: fault-vt

check-vt: $(TILE)/place.odb $(TOP)/place.odb
	@scripts/vt_share.py $(TILE)/place.def $(TOP)/place.def

fault-vt:
	@scripts/expect_failure.sh vt_share_slvt_heavy "SLVT 3 \(30\.0%\)" -- scripts/vt_share.py tests/cases/vt_share_slvt_heavy.v

# Tile slices
# The routed tile. SLICE_DB=$(TILE)/place.odb SLICE_DEF=$(TILE)/place.def
# checks the placed one; the bad input is made from SLICE_DEF.
.PHONY: check-slices fault-slices
checks: check-slices
check-faults: fault-slices
SLICE_DB ?= $(RTILE)/eco.odb
SLICE_DEF ?= $(RTILE)/final.def

check-slices: LOG = $(CHECKS)/slices/check.log
check-slices: $(SLICE_DB) scripts/check_slices.tcl flow/dmm_tile/slice.tcl
	@mkdir -p $(CHECKS)/slices
	@rm -f $(CHECKS)/slices/result.txt
	@SLICE_LAYOUT=$(SLICE_DB) SLICE_OUT=$(CHECKS)/slices $(ROUTER) scripts/check_slices.tcl > /dev/null; \
	status=$$?; \
	[ -s $(CHECKS)/slices/result.txt ] && cat $(CHECKS)/slices/result.txt \
	  || { echo "slices: FAIL the router stopped before a result ($(LOG))"; status=1; }; \
	exit $$status

fault-slices: LOG = $(FAULTS)/slices/check.log
fault-slices: $(SLICE_DB) scripts/check_slices.tcl flow/dmm_tile/slice.tcl
	@mkdir -p $(FAULTS)/slices
	@tests/cases/slice_moved_register.py $(SLICE_DEF) $(FAULTS)/slices/moved.def > /dev/null
	@scripts/expect_failure.sh slice_moved_register "1 of [0-9]+ registers more than 2 rows" -- \
	  env SLICE_LAYOUT=$(FAULTS)/slices/moved.def SLICE_OUT=$(FAULTS)/slices $(ROUTER) scripts/check_slices.tcl

# Floorplan check on a bad input: a tile area report above the ceiling
.PHONY: fault-floorplan
check-faults: fault-floorplan
fault-floorplan: LOG = $(FAULTS)/floorplan/check.log
fault-floorplan: $(TOP)/place.odb
	@mkdir -p $(FAULTS)/floorplan
	@scripts/expect_failure.sh floorplan_tile_area_high "FAIL tile utilization: 86\.0%" -- \
	  env TILE_AREA=tests/cases/floorplan_tile_area_high.txt $(ROUTER) scripts/check_floorplan.tcl

# Scan shift
# Every chain of the routed tile alone, then of the top with the routed tile
# netlist in each tile. The top is its final netlist; SCAN_TOP_NETLIST=$(TOP)/place.v
# takes the placed one.
# The hooks are variables, so that either can be left out (SCAN_CHECK=).
.PHONY: check-scan fault-scan
SCAN_CHECK ?= check-scan
SCAN_FAULT ?= fault-scan
checks: $(SCAN_CHECK)
check-faults: $(SCAN_FAULT)
SCAN := $(CHECKS)/scan
SCAN_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_TILE_NETLIST ?= $(RTILE)/final.v
SCAN_TOP_NETLIST ?= $(RTOP)/final.v

check-scan:
	@status=0; \
	scripts/scan_check.sh dmm_tile $(SCAN)/dmm_tile $(SCAN_CELLS) $(SCAN_TILE_NETLIST) \
	  -- $(SCAN_SIMULATE) || status=1; \
	scripts/scan_check.sh gorgonea_dmm $(SCAN)/gorgonea_dmm $(SCAN_CELLS) $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST) \
	  -- $(SCAN_SIMULATE) || status=1; \
	exit $$status

# Bad inputs, written by tests/cases/scan_fault.py from the good netlists.
# On the tile the netlist trace catches a cut and a swap, and the simulation
# a scan enable and a clock pin tied low. On the top two spine chains are
# crossed.
SCAN_FAULTS := $(SCAN)/faults
define scan_fault
	tests/cases/scan_fault.py $(1) $(2) $(3) $(SCAN_FAULTS)/$(1).v $(4) > $(SCAN_FAULTS)/$(1).log 2>&1 \
	  && scripts/expect_failure.sh scan_$(1) "$(5)" -- \
	    scripts/scan_check.sh $(2) $(SCAN_FAULTS)/$(1) $(SCAN_CELLS) $(SCAN_FAULTS)/$(1).v $(4) -- $(SCAN_SIMULATE) \
	  || { echo "fault scan_$(1): FAIL see $(SCAN_FAULTS)/$(1).log"; status=1; }
endef

fault-scan:
	@mkdir -p $(SCAN_FAULTS)
	@status=0; \
	$(call scan_fault,link_cut,dmm_tile,$(SCAN_TILE_NETLIST),,is broken after [0-9]+ flops); \
	$(call scan_fault,links_swapped,dmm_tile,$(SCAN_TILE_NETLIST),,[0-9]+ of [0-9]+ scan flops are on no chain); \
	$(call scan_fault,enable_low,dmm_tile,$(SCAN_TILE_NETLIST),,SCAN FAIL chain 0: ); \
	$(call scan_fault,clock_stuck,dmm_tile,$(SCAN_TILE_NETLIST),,SCAN FAIL chain 0: scan_out stays unknown); \
	$(call scan_fault,chains_crossed,gorgonea_dmm,$(SCAN_TOP_NETLIST),$(SCAN_TILE_NETLIST),ends at scan_out\[[0-9]+\]); \
	exit $$status

# Outline
# Every shape of the LEF, DEF and GDS of each level inside its outline: the
# tile's and the top's final views, which the hand-off copies. The DEF is
# read with the kit's LEFs for wire widths, vias and cell sizes, and the
# top's also with the SRAM and tile abstracts. The views are read as they
# lie, and make does not rebuild them here; OUTLINE_VIEWS=build/handoff
# reads the hand-off's copies instead.
.PHONY: check-outline fault-outline fault-outline-1.0
checks: check-outline
check-faults: fault-outline
OUTLINE_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
OUTLINE_LEFS := $(OUTLINE_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(OUTLINE_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
OUTLINE_SRAM_LEFS := $(foreach name,fakeram_256x128 fakeram7_64x256 fakeregfile_128x64,$(OUTLINE_LEF_DIR)/$(name).lef)
OUTLINE_CHECK := scripts/check_outline.py --gds-layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
ifdef OUTLINE_VIEWS
outline_views = --lef $(OUTLINE_VIEWS)/$(1).lef --def $(OUTLINE_VIEWS)/$(1).def --gds $(OUTLINE_VIEWS)/$(1).gds
OUTLINE_TILE := $(call outline_views,dmm_tile)
OUTLINE_TOP := $(call outline_views,gorgonea_dmm)
OUTLINE_TILE_LEF := $(OUTLINE_VIEWS)/dmm_tile.lef
else
OUTLINE_TILE := --lef $(RTILE)/views/dmm_tile.lef --def $(RTILE)/final.def --gds $(RTILE)/final.gds
OUTLINE_TOP := --lef $(RTOP)/views/gorgonea_dmm.lef --def $(RTOP)/final.def --gds $(RTOP)/final.gds
OUTLINE_TILE_LEF := $(RTILE)/views/dmm_tile.lef
endif

check-outline:
	@status=0; \
	$(OUTLINE_CHECK) $(OUTLINE_TILE) --lef-lib $(OUTLINE_LEFS) || status=1; \
	$(OUTLINE_CHECK) $(OUTLINE_TOP) --lef-lib $(OUTLINE_LEFS) $(OUTLINE_SRAM_LEFS) $(OUTLINE_TILE_LEF) || status=1; \
	exit $$status

# The release 1.0 top, whose M9 straps and supply pins end 9 nm past its
# south and north edges: the check must fail on each of its three views.
fault-outline-1.0:
	@status=0; \
	for view in lef def gds; do \
	  case $$view in \
	    lef) files="--lef $(TOP)/views/gorgonea_dmm.lef";; \
	    def) files="--def $(TOP)/final.def";; \
	    gds) files="--gds $(TOP)/final.gds --def $(TOP)/final.def";; \
	  esac; \
	  scripts/expect_failure.sh outline_release_1.0_$$view "outline [^ ]+\.$$view: FAIL [0-9]+ shapes outside" -- \
	    $(OUTLINE_CHECK) $$files --lef-lib $(OUTLINE_LEFS) $(OUTLINE_SRAM_LEFS) $(OUTLINE_TILE_LEF) || status=1; \
	done; \
	exit $$status

# Bad input: a small block written by tests/cases/outline_pin_moved.py, with
# its north pin 9 nm past the edge in one view at a time and the other two
# views clean
OUTLINE_FAULT := $(FAULTS)/outline

fault-outline: tests/cases/outline_pin_moved.py scripts/check_outline.py
	@mkdir -p $(OUTLINE_FAULT)
	@tests/cases/outline_pin_moved.py $(OUTLINE_FAULT) > /dev/null
	@status=0; \
	$(OUTLINE_CHECK) $(foreach view,lef def gds,--$(view) $(OUTLINE_FAULT)/outline_clean.$(view)) --lef-lib $(OUTLINE_LEFS) \
	  > $(OUTLINE_FAULT)/clean.log 2>&1 \
	  || { echo "fault outline_pin_moved: FAIL the clean block fails too ($(OUTLINE_FAULT)/clean.log)"; status=1; }; \
	for view in lef def gds; do \
	  files=; \
	  for kind in lef def gds; do \
	    name=outline_clean; [ $$kind = $$view ] && name=outline_moved; \
	    files="$$files --$$kind $(OUTLINE_FAULT)/$$name.$$kind"; \
	  done; \
	  scripts/expect_failure.sh outline_pin_moved_$$view "outline outline_moved\.$$view: FAIL 1 shape outside" -- \
	    $(OUTLINE_CHECK) $$files --lef-lib $(OUTLINE_LEFS) || status=1; \
	done; \
	exit $$status
