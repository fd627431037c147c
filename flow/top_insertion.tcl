source $::env(FLOW_DIR)/setup.tcl

# A partition's insertion delay at one corner, as flat timing measures its level: the mean clock arrival at its
# flops, midway between early and late, counted from its clock pin with the view's own netlist, SPEF and
# constraints. The macros' clock pins are left out, as flat timing leaves them out.
set name $::env(PARTITION)
set corner $::env(CORNER)
set views $::env(VIEWS)
set suffix [string tolower $corner]

read_physical_views
read_timing_views $corner
read_verilog $views/$name.v
link_design $name
read_spef $views/${name}_$suffix.spef
set ::clock_tree_built 1
read_sdc $views/${name}_views_$suffix.sdc
set_propagated_clock [all_clocks]

set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
  if {![regexp {/(SDF|DFF)} $cell]} continue
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20} {
    error "[get_full_name $pin] gets no clock"
  }
  lappend arrivals [expr {($early + $late) / 2.0}]
}
if {![llength $arrivals]} {
  error "$name: no flop found"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set handle [open $::env(INSERTION_FILE) a]
puts $handle [format "%s %s %.1f %d %.1f %.1f" $name $corner $mean [llength $arrivals] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
close $handle
