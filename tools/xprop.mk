# Simulator command of the four-state reset check (scripts/checks.mk).
# @SOURCES@ and @TOP@ are filled in by scripts/xprop.sh. Registers, memories
# and latches start unknown, which is the simulator's default with four states.
SIMULATE ?= poppy sim
XPROP_SIMULATE = $(SIMULATE) -f @SOURCES@ --top @TOP@ --seed 1
