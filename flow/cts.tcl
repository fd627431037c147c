source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/backend.tcl

open_for_repair $out_dir/place.odb
set block [ord::get_db_block]

# MEMORY CLOCK PINS
# The tree builder would put the memories on a macro tree of their own, clocked well before the flops. Their clock
# pins leave the net here and join the register tree once it stands.
set memory_clocks {}
foreach inst [macro_instances] {
  set pin [$inst findITerm clk]
  lappend memory_clocks [list $pin [$pin getNet]]
  $pin disconnect
}

# CLOCK TREE
# Dummy loads are left out, since the tree builder finds no layout for the fast corner's cells.
if {$channel_taps} {
  source $::env(FLOW_DIR)/channel_clock.tcl
  clock_tree_synthesis -clk_nets [join [lmap net $tree_nets {$net getName}] " "] -root_buf $clock_buffer_cell \
    -buf_list $clock_buffer_cell -sink_clustering_enable -dont_use_dummy_load -repair_clock_nets
  foreach entry $above_taps {
    lassign $entry inst x y
    $inst setLocation $x $y
  }
} else {
  clock_tree_synthesis -root_buf $clock_buffer_cell -buf_list $clock_buffer_cell -sink_clustering_enable \
    -dont_use_dummy_load -repair_clock_nets
}

# BRANCH BALANCE
# The port budgets wait for the balanced tree, so the clock is only propagated here.
set_propagated_clock [all_clocks]
set buffer_master [[ord::get_db] findMaster $clock_buffer_cell]
balance_clock_tree
global_connect

# MEMORY CLOCKS
# Each memory gets a buffer of its own at its clock pin, fed from the net of its branch that brings the clock there
# nearest a set lead ahead of the registers' mean at SS, among the nets within reach. The early clock gives the
# memory inputs their 50 ps of hold, and the read data, which leaves the memory late, more of the cycle. A net out
# of reach lies in another channel between the banks, and its routed wire detours through the south band.
estimate_parasitics -placement
set register_mean [sta::time_sta_ui [dict get [lindex [::clock_arrival::measure clk] 2] SS]]
set wanted [expr {$register_mean - $memory_clock_lead - $memory_buffer_delay}]
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set arrival [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk SS]]
      lappend candidates [list $net $iterm $arrival [branch_root $net]]
    }
  }
}
foreach entry $memory_clocks {
  lassign $entry pin branch
  set memory [$pin getInst]
  lassign [$pin getAvgXY] found x y
  set best ""
  foreach candidate $candidates {
    lassign $candidate net driver arrival root
    if {$root ne $branch} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    set error [expr {abs($arrival - $wanted)}]
    set cost [expr {[microns $distance] > $memory_clock_reach ? 1e6 + $distance : $error}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_distance $distance
      set best_arrival $arrival
    }
  }
  if {$best eq ""} {
    error "no net of [$branch getName] for [$memory getName]"
  }
  set buffer [odb::dbInst_create $block $buffer_master memory_clock_buffer_[$memory getId]]
  set memory_net [odb::dbNet_create $block memory_clock_[$memory getId]]
  $memory_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $memory_net
  $pin connect $memory_net
  set box [$memory getBBox]
  $buffer setLocation [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - 3000 : [$box xMax] + 1000}] $y
  $buffer setPlacementStatus PLACED
  puts [format "memory clock: %s from %s (%.1f ps, register mean %.1f ps), %.1f um away" [$memory getName] \
    [$best getName] $best_arrival $register_mean [microns $best_distance]]
}
global_connect

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# REPORTS
constrain_built_tree
estimate_parasitics -placement
write_stage_report cts
report_clock_skew -setup > $out_dir/reports/cts_skew.rpt

write_db $out_dir/cts.odb
