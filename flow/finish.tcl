source flow/common.tcl
source flow/backend_settings.tcl
set ::clock_tree_built 1
# the chip has no repair stage on its routed wires yet
load_stage [dict get {slice_engine 6_4_eco similaun_tr 6_3_route} $level] {test_mode scan_en}

# database and DEF first, since extraction drops the router's patches
save_stage 6_final
write_def $build/6_final.def
write_verilog -remove_cells $physical_cells $build/6_final.v

extract_parasitics -ext_model_file $extraction_rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef

report_stage 6_final
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
report_design_area
