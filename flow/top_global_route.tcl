source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/top_backend.tcl

# Repair after a second global route in one session stops on EST-0104, so the balance has its own stage and this
# one routes once before repair and once after.
open_top_for_repair $out_dir/balance.odb

# CROSSING MARGIN
# The read-buffer nets run east along the margin north of the aligner to its page pins. Left open, M2 and M4
# there took the longest runs whole (175 um of M2 to rb_page_data[377]) and the far pins saw slews over the
# limit, so both layers are closed in that margin while the global router runs, and the runs take M6. They are
# closed by obstructions, taken out again before the database is written, because a region adjustment left M2
# open in the gcell row along the die edge. The area starts a micron inside the aligner, which blocks both
# layers there anyway, so that the gcells across its edge close too.
set block [ord::get_db_block]
set aligner_box [lindex [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "llrc_aligner" ? [$inst getBBox] : [continue]}
}] 0]
set margin_closed {}
foreach layer {M2 M4} {
  lappend margin_closed [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [$aligner_box xMin] \
    [expr {[$aligner_box yMax] - [$block getDbUnitsPerMicron]}] [$aligner_box xMax] [[$block getDieArea] yMax]]
}

# GLOBAL ROUTE
route_globally congestion
estimate_parasitics -global_routing
constrain_built_tree
write_stage_report global_route_start

# REPAIR
repair_design -slew_margin $slew_margin -cap_margin $slew_margin -max_wire_length $max_wire_length
trim_hold_buffers
# Without pin swaps, gate clones and buffer removal, which stop on ODB-0372 at the dont_touch nets of the dec_llr
# enable tree, as in the ECO stage.
repair_timing -setup -repair_tns 100 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $::legalize_displacement
check_placement -verbose
route_globally congestion_repair

# REPORTS
estimate_parasitics -global_routing
write_stage_report global_route
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out_dir/reports/global_route_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out_dir/reports/global_route_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/global_route_electrical.rpt

# The netlist and the router's estimate, one SPEF a corner, for flat timing at this stage (scripts/crossing_timing.sh).
write_verilog $out_dir/global_route.v
estimate_parasitics -global_routing -spef_file $out_dir/global_route.spef

# Worst setup slack at SS through each group of ports, and how many of the group's ports miss; every port's own
# slack goes to global_route_ports.tsv.
set port_table [open $out_dir/reports/global_route_ports.tsv w]
puts $port_table "port\tsetup_slack_ss_ps"
set handle [open $out_dir/reports/global_route_ports.txt w]
puts $handle "llrc after global_route: worst setup slack at SS through each port group, written by flow/[file tail [info script]]"
foreach {label pattern} {
  {rb_page inputs} {rb_page_valid rb_page_data* rb_page_last}
  {rb_sense inputs} {rb_sense_valid rb_sense_data* rb_sense_cfg rb_sense_last}
  {rb_page_ready} rb_page_ready
  {rb_sense_ready} rb_sense_ready
  {dec_llr_valid} dec_llr_valid
  {dec_llr_data and last} {dec_llr_data* dec_llr_last}
  {dec_llr_ready} dec_llr_ready
  {dec_bit inputs} {dec_bit_valid dec_bit_data* dec_bit_last dec_bit_fail}
  {dec_bit_ready} dec_bit_ready
} {
  set worst ""
  set missing 0
  set untimed {}
  set ports [get_ports $pattern]
  foreach port $ports {
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $side $port -path_delay max -scenes SS]
    if {![llength $paths]} {
      lappend untimed [get_full_name $port]
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    puts $port_table [format "%s\t%.1f" [get_full_name $port] $slack]
    if {$slack < 0} {
      incr missing
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name $port]]
    }
  }
  if {$worst eq ""} {
    set worst {- none}
  } else {
    lset worst 0 [format %.1f [lindex $worst 0]]
  }
  puts $handle [format "%-24s %4d ports, worst %8s ps at %s, %d below zero, no path through: %s" $label \
    [llength $ports] [lindex $worst 0] [lindex $worst 1] $missing [expr {[llength $untimed] ? $untimed : "none"}]]
}
close $handle
close $port_table

foreach obstruction $margin_closed {
  odb::dbObstruction_destroy $obstruction
}
write_db $out_dir/global_route.odb
