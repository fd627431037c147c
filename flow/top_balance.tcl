source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/top_backend.tcl

open_top_for_repair $out_dir/cts.odb

# ROUTED CLOCK
# Routed clock nets came out up to 90 ps apart from the tree's placement estimate, mostly on the partitions' taps
# and the gated trunks. One global route measures the groups again, and each tap gets whole delay cells towards
# the latest group. The rounds route again in between, so that each measures the cells of the one before.
route_globally congestion_balance
estimate_parasitics -global_routing
constrain_built_tree
write_stage_report balance_start
balance_tree {0} $balance_rounds {
  detailed_placement -max_displacement $::legalize_displacement
  route_globally congestion_balance
  estimate_parasitics -global_routing
}

# DETAILED PLACEMENT
detailed_placement -max_displacement $::legalize_displacement
check_placement -verbose

write_db $out_dir/balance.odb
