# The changed unit's final database, DEF, netlist and extracted parasitics

source flow/lib/common.tcl
set eco_out $::env(ECO_OUT)
read_db $eco_out/routed.odb

write_db $eco_out/final.odb.tmp
file rename -force $eco_out/final.odb.tmp $eco_out/final.odb
write_def $eco_out/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $eco_out/final.v

# The kit has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_out/final.spef
