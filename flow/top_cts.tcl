source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/top_backend.tcl

open_top_for_repair $out_dir/stitch.odb
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# SCAN NETS
# The stitch added the scan_in buffers and the long links at the chain ends.
repair_design -slew_margin $slew_margin -cap_margin $slew_margin -max_wire_length $max_wire_length

# SINKS
# Every sink leaves the port's net: the partitions' clock pins, the clock gates and the free clock's flops.
set clock_net [[$block findBTerm clk] getNet]
set partition_pins {}
set gate_pins {}
set flop_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    lappend partition_pins $iterm
  } elseif {[string match ICG* [$master getName]]} {
    lappend gate_pins $iterm
  } else {
    lappend flop_pins $iterm
  }
}
foreach iterm [concat $partition_pins $gate_pins $flop_pins] {
  $iterm disconnect
}
puts "clock sinks: [llength $partition_pins] partitions, [llength $gate_pins] clock gates, [llength $flop_pins] flops"

# TRUNK
# The pin feeds the middle of the band through a chain of buffers. From there a balanced binary trunk spreads
# east and west, every leaf the same number of buffers and the same length of wire from the middle, so that its
# taps line up at every corner. The trunk is built down to the band's two ends, where the last taps lie.
set band_low 0
set band_high 0
set low_x [$block getDieArea]
set low_x [$low_x xMax]
set high_x 0
foreach iterm $partition_pins {
  set box [[$iterm getInst] getBBox]
  if {[string match llrc_slice [[[$iterm getInst] getMaster] getName]]} {
    set band_low [expr {max($band_low, [$box yMax])}]
  } else {
    set band_high [$box yMin]
  }
}
foreach iterm [concat $partition_pins $flop_pins] {
  lassign [$iterm getAvgXY] found x y
  set low_x [expr {min($low_x, $x)}]
  set high_x [expr {max($high_x, $x)}]
}
set trunk_y [expr {($band_low + $band_high) / 2}]
set spacing [expr {$trunk_spacing * $units}]

# Buffers from one point to another at most the trunk spacing apart, the first at the start; returns the net of
# the last.
proc build_chain {name input_net from to} {
  set count [expr {int(ceil(abs($to - $from) / $::spacing))}]
  set step [expr {$count ? ($to - $from) / double($count) : 0}]
  for {set index 0} {$index <= $count} {incr index} {
    set buffer [add_buffer $::clock_buffer_cell $name$index [expr {$from + $index * $step}] $::trunk_y $input_net]
    set input_net [output_net $buffer]
  }
  return $input_net
}

# A binary trunk from a net driven at the centre; returns its leaves as x and net.
proc build_binary {name input_net center half_width} {
  set nodes [list [list $center $input_net]]
  for {set level 1} {$level <= $::trunk_levels} {incr level} {
    set offset [expr {$half_width / (2 ** $level)}]
    set next {}
    foreach node $nodes {
      lassign $node x net
      foreach side {0 1} {
        set node_x [expr {$x + ($side ? $offset : -$offset)}]
        set buffer [add_buffer $::clock_buffer_cell ${name}_$level[llength $next] $node_x $::trunk_y $net]
        lappend next [list $node_x [output_net $buffer]]
      }
    }
    set nodes $next
  }
  return $nodes
}

proc nearest_leaf {leaves x} {
  set best ""
  foreach leaf $leaves {
    lassign $leaf leaf_x net
    if {$best eq "" || abs($leaf_x - $x) < $best_distance} {
      set best $net
      set best_distance [expr {abs($leaf_x - $x)}]
    }
  }
  return $best
}

# Trunk buffers left without a load are removed, from the leaves up.
proc prune_trunk {} {
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match clock_trunk* [$inst getName]] && ![string match clock_gate*_* [$inst getName]]} continue
      set net [output_net $inst]
      if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set removed 1
      }
    }
  }
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Sinks by their nearest leaf.
proc by_leaf {iterms leaves} {
  set grouped [dict create]
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    dict lappend grouped [lsearch -index 1 $leaves [nearest_leaf $leaves $x]] $iterm
  }
  return $grouped
}

set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set center [expr {($low_x + $high_x) / 2}]
set half_width [expr {($high_x - $low_x) / 2}]
set feed [build_chain clock_trunk_feed $clock_net [expr {[$pin_box xMax] + round(2 * $units)}] $center]
set leaves [build_binary clock_trunk $feed $center $half_width]

# TAPS
# The partitions' taps hang on the main trunk, each beside its clock pin. The top's flops have a trunk of their own
# from the middle, behind one root buffer, with a tap at each leaf, and the clock gates hang on that root too. So
# the delay that the top needs against the partitions goes in front of the top's root, where every top register
# shares it and no hold path between them sees it twice. Each tap net is driven by a buffer of its own, so that a
# trim can go in front of it alone.
set taps {}
foreach iterm $partition_pins {
  lassign [$iterm getAvgXY] found x y
  set name clock_tap_[[$iterm getInst] getName]
  set tap [add_buffer $clock_buffer_cell $name $x $trunk_y [nearest_leaf $leaves $x]]
  $iterm connect [output_net $tap]
  lappend taps $tap
}

set top_root [add_buffer $clock_buffer_cell clock_top_root $center $trunk_y $feed]
set top_leaves [build_binary clock_top [output_net $top_root] $center $half_width]

lassign [centroid $gate_pins] x y
set gate_tap [add_buffer $clock_buffer_cell clock_gates $x $trunk_y [output_net $top_root]]
foreach iterm $gate_pins {
  $iterm connect [output_net $gate_tap]
}

# The port gate registers stand by their output pins on the die's edges (flow/top_place.tcl, Port gates), up to
# 130 um from the band, where a tap's tree reached them with 96.6 ps of clock slew at TT. Each has a tap of its own
# beside it, fed from the nearest leaf of the top's trunk.
set band_flop_pins {}
foreach iterm $flop_pins {
  set inst [$iterm getInst]
  if {![string match ports_open_*_reg [$inst getName]]} {
    lappend band_flop_pins $iterm
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set tap [add_buffer $clock_buffer_cell clock_tap_flops_[$inst getName] $x $y [nearest_leaf $top_leaves $x]]
  $iterm connect [output_net $tap]
  lappend taps $tap
}

set tree_nets {}
dict for {index pins} [by_leaf $band_flop_pins $top_leaves] {
  lassign [centroid $pins] x y
  set tap [add_buffer $clock_buffer_cell clock_tap_flops$index $x $trunk_y [lindex $top_leaves $index 1]]
  foreach iterm $pins {
    $iterm connect [output_net $tap]
  }
  lappend taps $tap
  lappend tree_nets [[output_net $tap] getName]
}

# GATED TRUNKS
# Each clock gate's registers lie along the whole band, and one tree from the gate skewed them by 100 ps. So each
# gate drives a binary trunk of its own, as deep as the main one, with a tap for its registers at each leaf.
set gate_index 0
foreach iterm $gate_pins {
  set gate [$iterm getInst]
  set gated_net [[$gate findITerm GCLK] getNet]
  set gated_pins {}
  foreach pin [$gated_net getITerms] {
    if {[$pin isInputSignal]} {
      lappend gated_pins $pin
    }
  }
  lassign [$gate getLocation] gate_x gate_y
  set gate_width 0
  foreach pin $gated_pins {
    lassign [$pin getAvgXY] found x y
    set gate_width [expr {max($gate_width, abs($x - $gate_x))}]
    $pin disconnect
  }
  set root [add_buffer $clock_buffer_cell clock_gate${gate_index}_root $gate_x $trunk_y $gated_net]
  set gate_leaves [build_binary clock_gate$gate_index [output_net $root] $gate_x $gate_width]
  dict for {index pins} [by_leaf $gated_pins $gate_leaves] {
    lassign [centroid $pins] x y
    set tap [add_buffer $clock_buffer_cell clock_tap_gate${gate_index}_$index $x $trunk_y \
      [lindex $gate_leaves $index 1]]
    foreach pin $pins {
      $pin connect [output_net $tap]
    }
    lappend taps $tap
    lappend tree_nets [[output_net $tap] getName]
  }
  incr gate_index
}
prune_trunk
puts "clock trunk: [llength $leaves] leaves, [llength $gate_pins] gated trunks, [llength $taps] taps"

# CLOCK TREES
# Only the taps of registers get a tree, so the trunks and the other taps stay as built. Clock wires are estimated
# on M5, where the trees run, instead of the platform's average of all layers.
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf $clock_buffer_cell -buf_list $clock_buffer_cell \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
estimate_parasitics -placement
constrain_built_tree

# BALANCE
balance_tree {1 0} $balance_rounds {estimate_parasitics -placement}

# REPAIR
# The port budgets follow the balanced tree, so the SDC is read again once its parasitics are estimated.
estimate_parasitics -placement
constrain_built_tree
write_stage_report cts_tree
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out_dir/reports/cts_tree_paths.rpt
repair_design -slew_margin $slew_margin -cap_margin $slew_margin -max_wire_length $max_wire_length
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# DETAILED PLACEMENT
detailed_placement -max_displacement $::legalize_displacement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_stage_report cts
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out_dir/reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out_dir/reports/cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/cts_electrical.rpt

write_db $out_dir/cts.odb
