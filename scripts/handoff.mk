# Hand-off of both levels to chip integration, included by the top-level
# Makefile after scripts/checks.mk

HANDOFF := build/handoff
HANDOFF_WORK := $(CHECKS)/handoff
HANDOFF_LEVELS := dmm_tile gorgonea_dmm
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast

# Final layouts
# Each level ends in its release 1.2 recovery, which writes final.def,
# final.v and final.spef beside its database.
TILE_FINAL_DB := $(RTILE)/eco.odb
TILE_FINAL := $(RTILE)/final
TOP_FINAL_DB := $(RTOP)/eco.odb
TOP_FINAL := $(RTOP)/final
$(TILE_FINAL).def $(TILE_FINAL).v $(TILE_FINAL).spef: $(TILE_FINAL_DB)
$(TOP_FINAL).def $(TOP_FINAL).v $(TOP_FINAL).spef: $(TOP_FINAL_DB)

# Copies, as hand-off name:source. One extraction serves every corner,
# because the kit has one set of RC rules.
HANDOFF_COPIES := \
  dmm_tile.odb:$(TILE_FINAL_DB) \
  dmm_tile.def:$(TILE_FINAL).def \
  dmm_tile.v:$(TILE_FINAL).v \
  dmm_tile.spef:$(TILE_FINAL).spef \
  dmm_tile.gds:$(RTILE)/final.gds \
  dmm_tile.lef:$(RTILE)/views/dmm_tile.lef \
  $(foreach corner,$(HANDOFF_CORNERS),dmm_tile_$(corner).lib:$(RTILE)/views/dmm_tile_$(corner).lib) \
  gorgonea_dmm.odb:$(TOP_FINAL_DB) \
  gorgonea_dmm.def:$(TOP_FINAL).def \
  gorgonea_dmm.v:$(TOP_FINAL).v \
  gorgonea_dmm.spef:$(TOP_FINAL).spef \
  gorgonea_dmm.gds:$(RTOP)/final.gds \
  gorgonea_dmm.lef:$(RTOP)/views/gorgonea_dmm.lef \
  $(foreach corner,$(HANDOFF_CORNERS),gorgonea_dmm_$(corner).lib:$(RTOP)/views/gorgonea_dmm_$(corner).lib)

handoff_name = $(word 1,$(subst :, ,$(1)))
handoff_source = $(word 2,$(subst :, ,$(1)))
HANDOFF_COPIED := $(foreach pair,$(HANDOFF_COPIES),$(HANDOFF)/$(call handoff_name,$(pair)))
$(foreach pair,$(HANDOFF_COPIES),$(eval $(HANDOFF)/$(call handoff_name,$(pair)): $(call handoff_source,$(pair))))

$(HANDOFF_COPIED):
	@mkdir -p $(@D)
	cp -p $< $@.part && mv $@.part $@

# Timing sessions
# The hand-off SDC is written, and checked, in the sign-off's own timer. The
# router picks another register as the reference of the port budgets and
# reads an output budget's reference otherwise (scripts/handoff_sdc.tcl), so
# its figures differ from sign-off's by up to some tens of ps. The sessions
# only time, so four threads leave room for layout runs.
HANDOFF_TIMER = openroad -exit -no_splash -threads 4 -log $(LOG)

# Each level by its netlist and extraction; the top reads the tile by its views
HANDOFF_LOAD_dmm_tile = HANDOFF_DESIGN=dmm_tile HANDOFF_LAYOUT=$(TILE_FINAL).v HANDOFF_SPEF=$(TILE_FINAL).spef
HANDOFF_LOAD_gorgonea_dmm = HANDOFF_DESIGN=gorgonea_dmm HANDOFF_LAYOUT=$(TOP_FINAL).v HANDOFF_SPEF=$(TOP_FINAL).spef \
  HANDOFF_BLOCK_LEF=$(RTILE)/views/dmm_tile.lef HANDOFF_BLOCK_LIB=$(RTILE)/views/dmm_tile_@CORNER@.lib
HANDOFF_INPUTS_dmm_tile = $(TILE_FINAL).v $(TILE_FINAL).spef
HANDOFF_INPUTS_gorgonea_dmm = $(TOP_FINAL).v $(TOP_FINAL).spef $(RTILE_VIEWS)
HANDOFF_SCRIPTS := scripts/handoff_load.tcl flow/common/platform.tcl

# Hand-off SDC
# One for each level, mode and timing corner, from the sign-off SDC on the
# final layout. The clock arrivals that the port budgets count from are a
# hundred ps shorter at the fast corner than at the slow one, so a file
# holds at its own corner only: setup is timed with the slow one and hold
# with the fast one, as at sign-off.
HANDOFF_SDC_CORNERS := slow fast
HANDOFF_SDCS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF)/$(level)_$(mode)_$(corner).sdc)))
HANDOFF_COMMIT = $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain), + uncommitted changes)
$(HANDOFF_SDCS): private LOG = $(HANDOFF_WORK)/$(basename $(notdir $@)).log

# handoff_sdc_rule: level, mode, corner
define handoff_sdc_rule
$(HANDOFF)/$(1)_$(2)_$(3).sdc: $(HANDOFF_INPUTS_$(1)) constraints/$(1).sdc scripts/handoff_sdc.tcl $(HANDOFF_SCRIPTS)
	@mkdir -p $(HANDOFF_WORK)
	$$(HANDOFF_LOAD_$(1)) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_SIGNOFF_SDC=constraints/$(1).sdc \
	  HANDOFF_OUT=$$@ HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_RUN="commit $$(HANDOFF_COMMIT)" \
	  $$(HANDOFF_TIMER) scripts/handoff_sdc.tcl > /dev/null || { tail -20 $$(LOG); false; }
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
  $(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

# Hand-off
.PHONY: handoff
handoff: $(HANDOFF)/MANIFEST.txt
$(HANDOFF)/MANIFEST.txt: $(HANDOFF_COPIED) $(HANDOFF_SDCS) scripts/handoff_manifest.py
	scripts/handoff_manifest.py $(HANDOFF) "commit $(HANDOFF_COMMIT)" $(HANDOFF_COPIES) \
	  $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
	    $(level)_$(mode)_$(corner).sdc:$(firstword $(HANDOFF_INPUTS_$(level)))))) \
	  > $@.part && mv $@.part $@
	@cat $@

# Hand-off SDC check
# Each level, mode and corner is timed under the sign-off SDC and under its
# hand-off SDC, and the slacks are compared.
.PHONY: check-handoff-sdc fault-handoff-sdc
check-handoff-sdc fault-handoff-sdc: private LOG = $$log
HANDOFF_CHECK_SCRIPTS := scripts/handoff_sdc_timing.tcl scripts/handoff_sdc_check.py $(HANDOFF_SCRIPTS)

# handoff_check: level, mode, corner, hand-off SDC, report folder
define handoff_check
for kind in signoff handoff; do \
  report=$(5)/$(1)_$(2)_$(3)_$$kind; log=$$report.log; \
  sdc=$$([ $$kind = signoff ] && echo constraints/$(1).sdc || echo $(4)); \
  rm -f $$report.summary $$report.setup $$report.hold; \
  env $(HANDOFF_LOAD_$(1)) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_SDC=$$sdc HANDOFF_REPORT=$$report \
    $(HANDOFF_TIMER) scripts/handoff_sdc_timing.tcl > /dev/null \
    || { echo "handoff $(1) $(2) $(3): FAIL the timer stopped under the $$kind SDC ($$log)"; status=1; }; \
done; \
scripts/handoff_sdc_check.py "$(1) $(2) $(3)" $(5)/$(1)_$(2)_$(3)_signoff $(5)/$(1)_$(2)_$(3)_handoff \
  --table $(5)/$(1)_$(2)_$(3).tsv || status=1
endef

check-handoff-sdc: $(HANDOFF_SDCS) $(HANDOFF_CHECK_SCRIPTS) $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_INPUTS_$(level)))
	@mkdir -p $(HANDOFF_WORK)/check
	@status=0; \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
	  $(call handoff_check,$(level),$(mode),$(corner),$(HANDOFF)/$(level)_$(mode)_$(corner).sdc,$(HANDOFF_WORK)/check);))) \
	exit $$status

# Bad input: the top's hand-off SDC in func at the slow corner with the east
# output budget at 40% of the period in place of 50%
HANDOFF_FAULT := $(FAULTS)/handoff_sdc
fault-handoff-sdc: $(HANDOFF)/gorgonea_dmm_func_slow.sdc scripts/handoff_sdc_fault.py $(HANDOFF_CHECK_SCRIPTS) \
    $(HANDOFF_INPUTS_gorgonea_dmm)
	@mkdir -p $(HANDOFF_FAULT)
	@scripts/handoff_sdc_fault.py $< $(HANDOFF_FAULT)/gorgonea_dmm_func_slow.sdc 'e_hit_*' 0.50 0.40
	@scripts/expect_failure.sh handoff_sdc_east_budget "FAIL port e_hit_[a-z_]+(\[[0-9]+\])? setup" -- \
	  bash -c 'status=0; $(call handoff_check,gorgonea_dmm,func,slow,$(HANDOFF_FAULT)/gorgonea_dmm_func_slow.sdc,$(HANDOFF_FAULT)); exit $$status'
