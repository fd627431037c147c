source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/top_backend.tcl

# Repair after a second global route in one session stops on EST-0104, so the balance has its own stage and this
# one routes once before repair and once after.
open_top_for_repair $out_dir/balance.odb

# GLOBAL ROUTE
route_globally congestion
estimate_parasitics -global_routing
constrain_built_tree
write_stage_report global_route_start

# REPAIR
repair_design -slew_margin $slew_margin -cap_margin $slew_margin -max_wire_length $max_wire_length
repair_timing -setup -repair_tns 100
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

write_db $out_dir/global_route.odb
