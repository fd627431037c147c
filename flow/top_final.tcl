source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/top_backend.tcl

# FINAL VIEWS
# The database and the DEF are written before extraction, which drops the router's patches.
read_db $out_dir/eco.odb
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v

# PARASITICS
read_top_corners $corner_names
read_constraints $::env(SDC_DIR)/${level}_func.sdc
set_partition_parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final.spef

# Each corner reads the SPEF again: annotated once, the fast corner's hold came out a few ps off sign-off's.
foreach corner $corner_names {
  read_spef -corner $corner $out_dir/final.spef
}
constrain_built_tree

# REPORTS
write_stage_report final
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out_dir/reports/final_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out_dir/reports/final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/final_electrical.rpt
utl::teeStringBegin
report_design_area
set area [utl::teeStringEnd]
set handle [open $out_dir/reports/final.txt a]
puts -nonewline $handle $area
close $handle
