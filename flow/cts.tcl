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
proc memory_pin_arrival {pin} {
  set sta_pin [sta::find_pin [[$pin getInst] getName]/[[$pin getMTerm] getName]]
  return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$sta_pin vertices] 0] rise] clk SS]]
}

proc add_memory_buffer {name x y input_net} {
  global buffer_master
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

estimate_parasitics -placement
set register_mean [sta::time_sta_ui [dict get [lindex [::clock_arrival::measure clk] 2] SS]]
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend candidates [list $net $iterm [pin_arrival $iterm] [branch_root $net]]
    }
  }
}

if {[info exists memory_clock_chain] && $memory_clock_chain} {
  # CHAIN UP EACH CHANNEL
  # In the aligner the banks of the north row have their clock pins at the north edge, 90 um up their channel from
  # the band, where no net of the free clock comes near. So each channel gets its own memory clock: a buffer at its
  # mouth drives one buffer for each row, between the row's two clock pins. The mouth buffer then takes the band's
  # net that makes the memories' arrival nearest the lead.
  set memory_floor ""
  set channels {}
  foreach entry $memory_clocks {
    lassign $entry pin branch
    lassign [$pin getAvgXY] found x y
    set box [[$pin getInst] getBBox]
    if {$memory_floor eq "" || [$box yMin] < $memory_floor} {
      set memory_floor [$box yMin]
    }
    set placed 0
    for {set index 0} {$index < [llength $channels]} {incr index} {
      lassign [lindex $channels $index] channel_x pins
      if {abs([microns [expr {$x - $channel_x}]]) < 2 * $pair_channel} {
        lappend pins $entry
        lset channels $index [list [expr {min($channel_x, $x)}] $pins]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend channels [list $x [list $entry]]
    }
  }
  set mouth_y [expr {$memory_floor - round(2.0 * [$block getDbUnitsPerMicron])}]
  set chains {}
  foreach channel $channels {
    lassign $channel channel_x pins
    set xs [lmap entry $pins {lindex [[lindex $entry 0] getAvgXY] 1}]
    set center_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set branch [lindex $pins 0 1]
    set mouth [add_memory_buffer memory_clock_mouth_[llength $chains] $center_x $mouth_y $branch]
    set rows [dict create]
    foreach entry $pins {
      lassign [[lindex $entry 0] getAvgXY] found x y
      dict lappend rows $y $entry
    }
    dict for {row_y row_pins} $rows {
      set buffer [add_memory_buffer memory_clock_row_[llength $chains]_[expr {$row_y / 1000}] $center_x $row_y \
        [[$mouth findITerm Y] getNet]]
      foreach entry $row_pins {
        [lindex $entry 0] connect [[$buffer findITerm Y] getNet]
      }
    }
    lappend chains [list $mouth $pins $branch]
  }
  global_connect

  # The chain's own delay, from the mouth buffer's input to the mean of its memories, decides the source.
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  foreach chain $chains {
    lassign $chain mouth pins branch
    set source_arrival [pin_arrival [$mouth findITerm A]]
    set total 0.0
    foreach entry $pins {
      set total [expr {$total + [memory_pin_arrival [lindex $entry 0]]}]
    }
    set chain_delay [expr {$total / [llength $pins] - $source_arrival}]
    set wanted [expr {$register_mean - $memory_clock_lead - $chain_delay}]
    lassign [[$mouth findITerm A] getAvgXY] found x y
    set best ""
    foreach candidate $candidates {
      lassign $candidate net driver arrival root
      if {$root ne $branch} continue
      lassign [$driver getAvgXY] found driver_x driver_y
      if {$driver_y >= $memory_floor} continue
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
      error "no net of the free clock in the band for [$mouth getName]"
    }
    if {$best_cost >= 1e6} {
      puts "WARNING: no net within reach for [$mouth getName]; it takes [$best getName], [format %.1f [microns $best_distance]] um away"
    }
    [$mouth findITerm A] disconnect
    [$mouth findITerm A] connect $best
    puts [format "memory clock: %s, %d memories, from %s (%.1f ps, chain %.1f ps, register mean %.1f ps), %.1f um away" \
      [$mouth getName] [llength $pins] [$best getName] $best_arrival $chain_delay $register_mean [microns $best_distance]]
  }
} else {
  set wanted [expr {$register_mean - $memory_clock_lead - $memory_buffer_delay}]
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
