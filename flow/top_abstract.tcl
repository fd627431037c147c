source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/top_backend.tcl
source $::env(FLOW_DIR)/settings/llrc_views.tcl
source $::env(FLOW_DIR)/pin_limits.tcl

# The abstract of llrc as a whole for chip integration: its LEF and one Liberty view a corner, each written in a
# session of its own, with the partitions read through their views of the same corner.
set corner $::env(CORNER)
set suffix [string tolower $corner]
set view_dir $out_dir/views
file mkdir $view_dir
read_db $out_dir/final.odb
read_timing_views $corner
dict for {name folder} $partition_views {
  read_liberty $folder/${name}_$suffix.lib
}
read_spef $out_dir/final.spef

# CONSTRAINTS WITHOUT PORT DRIVERS
# write_timing_model would count the clock port's driving cell into every arc.
set source_sdc $::env(SDC_DIR)/${level}_func.sdc
set view_sdc $view_dir/${level}_views_$suffix.sdc
set handle [open $source_sdc]
set lines [split [read $handle] \n]
close $handle
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
set drivers [lsearch -all -inline -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
  error "$source_sdc: expected set_driving_cell on a line of its own"
}
set handle [open $view_sdc w]
puts $handle "# $source_sdc without set_driving_cell, written by flow/top_abstract.tcl"
puts -nonewline $handle [join $kept \n]
close $handle
set ::clock_tree_built 1
read_constraints $view_sdc

# VIEWS
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
write_timing_model -library_name ${level}_$suffix -cell_name $level $view_dir/${level}_$suffix.lib

# PIN LIMITS
# The limits hold only if the block's own timing covers them: with the functional SDC's driving cells back on the
# inputs, each input's slew must lie within its max_transition. The slow session, whose slews are the largest,
# writes them to llrc_pin_slews.txt.
set report [expr {$corner eq "SS" ? "$view_dir/${level}_pin_slews.txt" : ""}]
check_input_slews $drivers $pin_max_transition $report
add_pin_limits $view_dir/${level}_$suffix.lib $pin_max_transition $pin_max_load
