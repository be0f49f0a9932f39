# Estimated wires of the placed top, for flat timing until the top is routed

set block_lefs [list $::env(FLAT_TILE_LEF)]
set block_libs [list $::env(FLAT_TILE_LIB)]
source flow/common/setup.tcl

read_db $::env(FLAT_TOP_DB)
source $rc_script

# ASAP7 has one set of wire values, so one estimate serves both corners.
estimate_parasitics -placement -spef_file $::env(FLAT_TOP_ESTIMATE)
