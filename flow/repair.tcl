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

size_port_hold repair -placement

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
