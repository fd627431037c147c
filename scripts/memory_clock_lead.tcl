set platform_dir $::env(PLATFORM_DIR)
set corner $::env(LEAD_CORNER)
set out_dir $::env(LEAD_OUT)
file mkdir $out_dir

# LIBRARIES
set nldm_dir $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} date {220122 211120 211120 211120} {
    read_liberty $nldm_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
  }
  read_liberty $nldm_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $nldm_dir/fakeram_256x64.lib

# DESIGN
read_verilog $::env(LEAD_NETLIST)
link_design llrc_aligner
read_spef $::env(LEAD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LEAD_SDC)
set_propagated_clock [all_clocks]

proc midpoint {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

# A search frees the paths of the one before, so each slack is read at once.
proc path_slack {args} {
  set paths [find_timing_paths {*}$args]
  if {![llength $paths]} {
    error "no path for $args"
  }
  return [get_property [lindex $paths 0] slack]
}

# LEAD
# The registers' mean arrival, midway between early and late, less each memory's clock pin arrival.
set values {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[regexp {/(SDF|DFF)} [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]]} {
    lappend values [midpoint $pin]
  }
}
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set memories [get_cells -hierarchical -filter "ref_name =~ fakeram_*"]
set lines [list [format "registers %d, mean arrival %.1f ps" [llength $values] $mean]]
foreach memory $memories {
  set name [get_full_name $memory]
  set clock [get_pins -of_objects $memory -filter "lib_pin_name == clk"]
  set inputs [get_pins -of_objects $memory -filter "direction == input && lib_pin_name != clk"]
  lappend lines [format "%s lead %.1f ps, read data hold %.1f ps, write hold %.1f ps, write setup %.1f ps" $name \
    [expr {$mean - [midpoint $clock]}] [path_slack -from $clock -path_delay min] [path_slack -to $inputs -path_delay min] \
    [path_slack -to $inputs -path_delay max]]
}
report_checks -path_delay min -from [get_pins -of_objects $memories -filter "lib_pin_name == clk"] -format full_clock_expanded \
  -digits 1 > $out_dir/read_hold_$corner.rpt
report_checks -path_delay min -to [get_pins -of_objects $memories -filter "direction == input && lib_pin_name != clk"] \
  -format full_clock_expanded -digits 1 > $out_dir/write_hold_$corner.rpt
set handle [open $out_dir/lead_$corner.txt w]
puts $handle "# memory clock lead of llrc_aligner at $corner, written by scripts/memory_clock_lead.tcl"
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
