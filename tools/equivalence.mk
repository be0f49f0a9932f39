# Equivalence of each level's last netlist with its RTL, by eqcheck through
# tools/equivalence.py, included from the Makefile after its own variables.

TILE ?= build/dmm_tile
TOP ?= build/gorgonea_dmm
TRIM ?= build/gorgonea_dmm_trim
RTILE ?= build/dmm_tile_recover
RTOP ?= build/gorgonea_dmm_recover
EQUIVALENCE_DIR := build/checks/eq

# Netlists
# Each level's final netlist, from its release 1.2 recovery.
EQ_TILE_NETLIST ?= $(RTILE)/final.v
EQ_TOP_NETLIST ?= $(RTOP)/final.v
EQ_TILE_HINTS ?= $(TILE)/synth/stages
EQ_TOP_HINTS ?= $(TOP)/synth/stages

# Budgets
EQ_THREADS ?= 4
EQ_WALL_S ?= 900
EQUIVALENCE_RUN = python3 tools/equivalence.py --threads $(EQ_THREADS) --wall $(EQ_WALL_S)

# Levels
# Scan is held off in the functional mode of both constraint files, and the
# scan outputs are compared nowhere, because the layout stitches them.
EQ_TILE_OPTIONS = --top dmm_tile --clock clk --hold scan_en=0 --scan-output scan_out
# The top's clocks are asynchronous to each other, so the control rule is off
# (glitches and crossings stay unchecked). An x of the reference is free.
EQ_TOP_OPTIONS = --top gorgonea_dmm --blackbox dmm_tile --clock clk --clock cfg_clk --hold scan_en=0 \
  --scan-output scan_out --control-rule off --golden-x free

.PHONY: check-equivalence check-equivalence-tile check-equivalence-top
.PHONY: fault-equivalence fault-equivalence-tile fault-equivalence-top
check-equivalence: check-equivalence-tile check-equivalence-top

# Source lists in synthesis order
$(EQUIVALENCE_DIR)/%/sources.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_PACKAGE) $(RTL_COMMON) $(RTL_TILE) $(if $(filter gorgonea_dmm,$*),$(RTL_TOP)) > $@

check-equivalence-tile: $(EQUIVALENCE_DIR)/dmm_tile/sources.f
	@$(EQUIVALENCE_RUN) $(EQ_TILE_OPTIONS) --netlist $(EQ_TILE_NETLIST) --hints $(EQ_TILE_HINTS) \
	  --sources $< --out $(EQUIVALENCE_DIR)/dmm_tile

check-equivalence-top: $(EQUIVALENCE_DIR)/gorgonea_dmm/sources.f
	@$(EQUIVALENCE_RUN) $(EQ_TOP_OPTIONS) --netlist $(EQ_TOP_NETLIST) --hints $(EQ_TOP_HINTS) \
	  --sources $< --out $(EQUIVALENCE_DIR)/gorgonea_dmm

# Bad inputs
# The tile netlist with one XOR2 turned into an XNOR2, and the top netlist
# with two bits of a tile's load bus swapped at its pins
FAULT_DIR := $(EQUIVALENCE_DIR)/faults

fault-equivalence: fault-equivalence-tile fault-equivalence-top

fault-equivalence-tile: $(EQUIVALENCE_DIR)/dmm_tile/sources.f
	@mkdir -p $(FAULT_DIR)/inverted_gate
	@tests/cases/netlist_inverted_gate.py $(EQ_TILE_NETLIST) $(FAULT_DIR)/inverted_gate/netlist.v
	@scripts/expect_failure.sh netlist_inverted_gate "FAIL not equivalent" -- \
	  $(EQUIVALENCE_RUN) $(EQ_TILE_OPTIONS) --netlist $(FAULT_DIR)/inverted_gate/netlist.v \
	  --hints $(EQ_TILE_HINTS) --sources $< --out $(FAULT_DIR)/inverted_gate

fault-equivalence-top: $(EQUIVALENCE_DIR)/gorgonea_dmm/sources.f
	@mkdir -p $(FAULT_DIR)/swapped_pins
	@tests/cases/netlist_swapped_pins.py $(EQ_TOP_NETLIST) $(FAULT_DIR)/swapped_pins/netlist.v u_tile0 ld_data
	@scripts/expect_failure.sh netlist_swapped_pins "FAIL not equivalent" -- \
	  $(EQUIVALENCE_RUN) $(EQ_TOP_OPTIONS) --netlist $(FAULT_DIR)/swapped_pins/netlist.v \
	  --hints $(EQ_TOP_HINTS) --sources $< --out $(FAULT_DIR)/swapped_pins
