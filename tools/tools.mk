# Commands of the synthesis tool, the router, the simulator and the
# equivalence checker, included by the top-level Makefile.

# Thread count is fixed: the router's results repeat only at the same count.
THREADS := 8

# Synthesis: gatesyn running tools/synth.tcl, NAME=VALUE words follow
SYNTHESIZE = gatesyn tools/synth.tcl threads=$(THREADS)

# Router: laypnr running one stage script; LOG names its log. The stages call
# laypnr's own settings from the hook file.
ROUTER = laypnr -exit -no_splash -threads $(THREADS) -log $(LOG)
export FLOW_HOOKS := tools/router_hooks.tcl
ROUTER_FILES := tools/router_hooks.tcl

# Simulator and equivalence checker
SIMULATE = poppy sim
EQUIVALENCE = eqcheck --config

# Simulator command of the scan shift check (scripts/checks.mk), on gate
# netlists with the kit's cell models and their path delays off. @SOURCES@
# and @TOP@ are filled in by scripts/scan_check.sh.
SCAN_SIMULATE = $(SIMULATE) -f @SOURCES@ --top @TOP@ -nospecify --threads 4 --build-threads 4 --seed 1

# Simulator command of the stream latency check (scripts/checks.mk): the top
# bench with its stream probes. @SOURCES@ and @TEST@ are filled in by
# scripts/stream_check.sh.
STREAM_SIMULATE = $(SIMULATE) -f @SOURCES@ --top gorgonea_dmm_tb -D STREAM_CHECK --threads 4 --build-threads 4 --seed 1 +test=@TEST@

# Tool versions, for the run records
TOOL_VERSIONS = gatesyn --version; laypnr -version; poppy --version; eqcheck --version
