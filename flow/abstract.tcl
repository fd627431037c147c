source $::env(FLOW_DIR)/setup.tcl

set corner $::env(CORNER)
set suffix [string tolower $corner]
set view_dir $out_dir/views
file mkdir $view_dir
read_db $out_dir/final.odb
read_timing_views $corner

# PARASITICS
# The platform has one set of extraction rules, so the corners' SPEF files differ only in their header.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/${level}_$suffix.spef
read_spef $view_dir/${level}_$suffix.spef

# CONSTRAINTS WITHOUT PORT DRIVERS
# write_timing_model would count the clock port's driving cell into every arc, so the views are written from a copy
# of the functional SDC without set_driving_cell.
set source_sdc $::env(SDC_DIR)/${level}_func.sdc
set view_sdc $view_dir/${level}_views_$suffix.sdc
set handle [open $source_sdc]
set lines [split [read $handle] \n]
close $handle
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines] || [llength [lsearch -all -regexp $kept set_driving_cell]]} {
  error "$source_sdc: expected set_driving_cell on a line of its own"
}
set handle [open $view_sdc w]
puts $handle "# $source_sdc without set_driving_cell, written by flow/abstract.tcl"
puts -nonewline $handle [join $kept \n]
close $handle
set ::clock_tree_built 1
read_constraints $view_sdc

# VIEWS
# One corner a session, so that each Liberty view has its own corner's clock-to-output.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
  write_verilog $view_dir/$level.v
}
write_timing_model -library_name ${level}_$suffix -cell_name $level $view_dir/${level}_$suffix.lib

# PIN LIMITS
# The settings' limits are the slews and loads that the partition's own timing uses at its pins.
source $::env(FLOW_DIR)/pin_limits.tcl
add_pin_limits $view_dir/${level}_$suffix.lib $pin_max_transition $pin_max_load
