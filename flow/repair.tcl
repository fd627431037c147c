source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/backend.tcl

open_for_repair $out_dir/stitch.odb
constrain_built_tree
estimate_parasitics -placement

# PORT HOLD MARGINS
# Flat timing loses more hold at some ports than the partition's SDC shows, so where the settings give a margin,
# those ports take a larger minimum delay for this stage only. Sign-off still times the SDC as written.
if {[info exists port_hold_margins]} {
  set outside [at_mean_arrival clk]
  foreach {ports margin} $port_hold_margins {
    foreach port [get_ports $ports] {
      set command [expr {[get_property $port direction] eq "input" ? "set_input_delay" : "set_output_delay"}]
      $command {*}$outside -min [expr {-$margin}] $port
    }
  }
}

# SCAN NETS
# The stitch added the scan_in buffers and the links to the chain ends.
repair_design -slew_margin $slew_margin -cap_margin $slew_margin

write_stage_report repair_start

# SIZED HOLD DELAY AT PORTS
# Where the settings name port_hold_ports, each endpoint of those inputs gets its hold delay here, one delay cell a
# round in front of the endpoint while the path from the input falls short: the smallest cell that covers the
# shortfall at every corner, or the largest while none does. The delays in port_hold_cells are each cell's at its
# corner on a short net, on the low side, so a round that falls short adds a small cell. repair_timing -hold chains
# its one delay cell until the margin is met, which left two HB4xp67 (82 ps at FF, 243 ps at SS) where 58 ps at FF
# were needed, and the surplus falls on the setup path that the top's wire across the partition shares (run record
# Aligner floorplan, Sized hold delay at the page inputs).
if {[info exists port_hold_ports]} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set targets {}
  foreach port [get_ports $port_hold_ports] {
    if {[get_property $port direction] ne "input"} continue
    foreach load [sta::get_fanout -from $port -endpoints_only -flat] {
      lappend targets [list $port [get_full_name $load]]
    }
  }
  set sized_cells [dict create]
  for {set round 1} {$round <= 4} {incr round} {
    set inserted 0
    foreach target $targets {
      lassign $target port pin_name
      set pin [get_pins $pin_name]
      set needs [dict create]
      set short 0
      foreach corner $corner_names {
        set paths [find_timing_paths -through $port -to $pin -path_delay min -scenes $corner]
        if {![llength $paths]} {
          error "no hold path from [get_full_name $port] to $pin_name at $corner"
        }
        set need [expr {$hold_margin - [get_property [lindex $paths 0] slack]}]
        dict set needs $corner $need
        if {$need > 0.0} {
          set short 1
        }
      }
      if {!$short} continue
      set choice [lindex $port_hold_cells end 0]
      foreach entry $port_hold_cells {
        lassign $entry cell delays
        set covers 1
        dict for {corner need} $needs {
          if {[dict get $delays $corner] < $need} {
            set covers 0
          }
        }
        if {$covers} {
          set choice $cell
          break
        }
      }
      set register [sta::sta_to_db_inst [$pin instance]]
      lassign [$register getLocation] x y
      insert_buffer -buffer_cell $choice -net [get_full_name [get_nets -of_objects $pin]] -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name port_hold_[incr ::port_hold_count]
      dict incr sized_cells $choice
      incr inserted
    }
    estimate_parasitics -placement
    puts "sized hold delay, round $round: $inserted cells at [llength $targets] endpoints"
    if {!$inserted} break
  }
  puts "sized hold delay: $sized_cells"
}

# SETUP AND HOLD
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
write_stage_report repair
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/repair_electrical.rpt

write_db $out_dir/repair.odb
