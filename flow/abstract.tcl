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
# write_timing_model gives no pin a slew or load limit, so the top's sign-off would pass any slew into the
# partition and any load on it. Each signal pin of the written view gets max_transition (inputs) or
# max_capacitance (outputs) from the settings.
proc pin_limit {limits port} {
  regsub {\[\d+\]$} $port {} name
  foreach entry $limits {
    if {[llength $entry] != 2 || ![string is double -strict [lindex $entry 1]]} {
      error "pin limit entry '$entry' is not a pattern and a number"
    }
    if {[string match [lindex $entry 0] $name]} {
      return [lindex $entry 1]
    }
  }
  error "port $port matches no pin limit entry"
}

set limits {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set port [$bterm getName]
  switch [$bterm getIoType] {
    INPUT {dict set limits $port [list input max_transition [pin_limit $pin_max_transition $port]]}
    OUTPUT {dict set limits $port [list output max_capacitance [pin_limit $pin_max_load $port]]}
    default {error "port $port is [$bterm getIoType], which has no pin limit"}
  }
}

set view $view_dir/${level}_$suffix.lib
set handle [open $view]
set text [read $handle]
close $handle
if {![regexp {time_unit\s*:\s*"1ps"} $text] || ![regexp {capacitive_load_unit\s*\(1,\s*fF\)} $text]} {
  error "$view: expected units of 1ps and 1fF"
}
set written {}
set lines {}
set pin ""
foreach line [split $text \n] {
  lappend lines $line
  if {[regexp {^(\s*)pin\("([^"]+)"\)\s*\{$} $line match indent name]} {
    set pin $name
    continue
  }
  if {$pin ne "" && [dict exists $limits $pin] && [regexp {^(\s*)direction\s*:\s*(\w+);$} $line match indent direction]} {
    lassign [dict get $limits $pin] expected attribute value
    if {$direction ne $expected} {
      error "$view: pin $pin is $direction, the database's port is $expected"
    }
    lappend lines "$indent$attribute : $value;"
    dict set written $pin $value
  }
  set pin ""
}
set missing {}
foreach port [dict keys $limits] {
  if {![dict exists $written $port]} {
    lappend missing $port
  }
}
if {[llength $missing]} {
  error "$view: no pin group with a direction for [llength $missing] ports, [lindex $missing 0] among them"
}
set handle [open $view w]
puts -nonewline $handle [join $lines \n]
close $handle
puts "pin limits: [dict size $written] pins of $view"
