# GDS of a level: its routed DEF merged with the kit's cell layouts and the
# layouts of its blocks, by KLayout with the flow scripts' merge
# Words: design, DEF, output GDS, block LEFs, block GDS

source flow/common/platform.tcl
lassign $argv design def out block_lefs block_gds

# The technology file names every LEF by its full path, so that the merge
# finds them wherever the DEF lies.
set lyt [file rootname $out].lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $lyt \
  --lef-files $tech_lef {*}$cell_lefs {*}$sram_lefs {*}$block_lefs \
  --reference-dir [file dirname $out] >@ stdout 2>@ stderr

# The kit has no layout of its SRAM stand-ins, which stay empty cells.
set ::env(GDS_ALLOW_EMPTY) fake.*
exec klayout -zz -rd design_name=$design -rd in_def=$def \
  -rd in_files=[join [concat $cell_gds $block_gds] " "] -rd seal_file= \
  -rd out_file=$out -rd tech_file=$lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
