source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/backend.tcl

open_for_repair $out_dir/repair.odb

# GLOBAL ROUTE
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_layer_adjustment
pin_access
global_route -congestion_iterations 100 -congestion_report_file $out_dir/reports/congestion.rpt -verbose

# The port budgets are read once the routes are in, so that they count from the routed mean.
estimate_parasitics -global_routing
constrain_built_tree
write_stage_report global_route_start

# REPAIR
# Each repair leaves cells to legalize and nets to route again.
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -repair_tns 100
size_port_hold global_route -global_routing
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_repair.rpt

# SURPLUS PORT HOLD DELAY
# The new cells' nets had no route while the port hold delay was sized, so it was sized short of wire. With every
# net routed, the cells that are no longer needed go.
if {[info exists port_hold_ports]} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  trim_surplus_port_hold -global_routing
  detailed_placement
  global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_trim.rpt
}

# ANTENNAS
repair_antennas
check_antennas -report_file $out_dir/reports/global_route_antennas.rpt

# REPORTS
estimate_parasitics -global_routing
write_stage_report global_route
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/global_route_electrical.rpt

write_db $out_dir/global_route.odb
