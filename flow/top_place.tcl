source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/settings/$level.tcl

# DESIGN AND VIEWS
# The partitions are timed by their own slow-corner views.
read_db $out_dir/scan.odb
read_timing_views SS
read_liberty $::env(SLICE_VIEWS)/llrc_slice_ss.lib
read_liberty $::env(ALIGNER_VIEWS)/llrc_aligner_ss.lib
read_constraints $::env(SDC_DIR)/${level}_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
apply_dont_use

# CONSTRAINT CHECKS
# Every endpoint must be timed and every input and output must have a budget. Until the partitions' chains
# are stitched their scan outputs are tied low, so their views have no arc to the top's scan_out ports, which
# are then the only endpoints allowed to go untimed.
check_setup -verbose > $out_dir/reports/check_setup.rpt
set handle [open $out_dir/reports/check_setup.rpt]
set findings [split [string trim [read $handle]] \n]
close $handle
set header ""
set untimed_scan {}
foreach line $findings {
  if {[regexp {^Warning: (.*)$} $line -> header]} continue
  set name [string trim $line]
  if {[string match "*unconstrained endpoints*" $header] && [regexp {^scan_out\[\d+\]$} $name]} {
    lappend untimed_scan $name
  } else {
    puts [join [lrange $findings 0 40] \n]
    error "check_setup found unconstrained or unclocked items"
  }
}
if {[llength $untimed_scan]} {
  puts "check_setup: [llength $untimed_scan] scan_out ports untimed until the partitions' chains are stitched"
}

# PORT BUFFERS
# buffer_ports skips inputs under case analysis, so scan_en gets its buffer by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
insert_buffer -net [get_nets scan_en] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_en_buffer

# DEC_LLR OUTPUT REGISTER
# dec_llr_ready arrives 310 ps into the cycle and enables the whole output register, so the register stands in
# the rows under its own pins on the notch's south edge, each flop below its pin, and global placement keeps it
# there. Four rows give each flop four pins' width.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The flop behind an output port, through its port buffer and the inverter on the flop's QN.
proc port_flop {bterm} {
  set inst [driver_of [$bterm getNet]]
  while {$inst ne "" && [[$inst getMaster] getName] ne $::scan_flop_cell} {
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} {
      return ""
    }
    set inst [driver_of [[lindex $inputs 0] getNet]]
  }
  return $inst
}

set register {}
foreach bterm [$block getBTerms] {
  if {![string match {dec_llr_data*} [$bterm getName]] && [$bterm getName] ne "dec_llr_last"} continue
  set flop [port_flop $bterm]
  if {$flop eq ""} {
    error "[$bterm getName] is not driven by a flop through buffers"
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  lappend register [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$pin_box yMin] $flop]
}
set register [lsort -integer -index 0 $register]
set pin_y [lindex $register 0 1]
set register_low [lindex $register 0 0]
set register_high [lindex $register end 0]

set register_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $pin_y || [$box xMin] > $register_low || [$box xMax] < $register_high} continue
  lappend register_rows [list [$box yMin] $row]
}
set register_rows [lrange [lsort -integer -decreasing -index 0 $register_rows] 0 [expr {$dec_llr_rows - 1}]]
if {[llength $register_rows] < $dec_llr_rows} {
  error "[llength $register_rows] rows under the dec_llr pins span them, $dec_llr_rows needed"
}
set index 0
foreach entry $register {
  lassign $entry pin_x pin_low flop
  lassign [lindex $register_rows [expr {$index % $dec_llr_rows}]] row_y row
  set site [[$row getSite] getWidth]
  set origin [[$row getBBox] xMin]
  set x [expr {$origin + round(($pin_x - [[$flop getMaster] getWidth] / 2 - $origin) / double($site)) * $site}]
  $flop setOrient [$row getOrient]
  $flop setLocation $x $row_y
  $flop setPlacementStatus FIRM
  incr index
}
puts "dec_llr register: [llength $register] flops in $dec_llr_rows rows under their pins"

# READ-BUFFER NETS OVER THE ALIGNER
# The aligner's page pins lie on its north edge, and the top's read-buffer pins on the west edge, so each of
# these nets crosses the aligner on M6 with no row under it. Repair's repeaters on the way, and port buffers
# that global placement pulls towards the far pin, found no legal site within reach (DPL-0036, run record Top
# closure). So each input's port buffer is the strongest buffer, stands in the column of rows beside its pin
# and drives the whole wire, and each output leaves the aligner's own output buffer for the top's reset gate;
# the nets are kept whole.
set aligner_inst [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "llrc_aligner" ? $inst : [continue]}}] 0]
set aligner_west [[$aligner_inst getBBox] xMin]
set core_west [[$block getCoreArea] xMin]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_low [[[lindex [$block getRows] 0] getBBox] yMin]
set crossing 0
set crossing_buffers {}
foreach iterm [$aligner_inst getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || ![string match rb_* [[$iterm getMTerm] getName]]} continue
  if {[[$iterm getBBox] xMin] - $aligner_west < $units} continue
  if {[$iterm isInputSignal]} {
    set driver [driver_of $net]
    set port [lindex [[lindex [$driver getITerms] 0] getNet] 0]
    set bterms {}
    foreach driver_iterm [$driver getITerms] {
      if {[$driver_iterm isInputSignal]} {
        set bterms [[$driver_iterm getNet] getBTerms]
      }
    }
    if {![string match BUF* [[$driver getMaster] getName]] || [llength $bterms] != 1} {
      error "[[$iterm getMTerm] getName] of the aligner is not driven by a port buffer"
    }
    replace_cell [$driver getName] $crossing_buffer
    set pin_box [[lindex [[lindex $bterms 0] getBPins] 0] getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set y [expr {$row_low + int(($pin_y - $row_low) / $row_height) * $row_height}]
    $driver setLocation $core_west $y
    $driver setPlacementStatus FIRM
    lappend crossing_buffers $driver
  }
  $net setDoNotTouch 1
  incr crossing
}
puts "read-buffer nets across the aligner: $crossing kept whole, [llength $crossing_buffers] port buffers by their pins"

# PORT GATES
# Each gated output (the ready outputs and dec_llr_valid) has its own register of "every reset stage high" in the
# RTL, named ports_open_*_reg by synthesis. The cells on the path from that register to the output's pin (the
# register, the gate, any inverter and the port buffer) stand in the row site nearest to the pin, so that the
# output path's wires are the few microns to the pin and the far input's own net. The path is found by a search
# back from the port through at most port_gate_depth cells, which stops at registers and partitions.
proc nearest_site {x y width} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set low [$box xMin]
    set high [expr {[$box xMax] - $width}]
    set row_x [expr {min(max($x - $width / 2, $low), $high)}]
    set row_x [expr {$low + (($row_x - $low) / $site) * $site}]
    set distance [expr {abs($row_x + $width / 2 - $x) + abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row_x [$box yMin] [$row getOrient]]
    }
  }
  return [lrange $best 1 end]
}

proc port_gate_path {bterm} {
  set start [driver_of [$bterm getNet]]
  set parent [dict create [$start getName] ""]
  set frontier [list $start]
  for {set depth 1} {$depth <= $::port_gate_depth && [llength $frontier]} {incr depth} {
    set next {}
    foreach inst $frontier {
      if {[string match ports_open_*_reg [$inst getName]]} {
        set path {}
        for {set name [$inst getName]} {$name ne ""} {set name [dict get $parent $name]} {
          lappend path [[ord::get_db_block] findInst $name]
        }
        return $path
      }
      if {[[$inst getMaster] getName] eq $::scan_flop_cell} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [driver_of [$iterm getNet]]
        if {$driver eq "" || [[$driver getMaster] isBlock] || [dict exists $parent [$driver getName]]} continue
        dict set parent [$driver getName] [$inst getName]
        lappend next $driver
      }
    }
    set frontier $next
  }
  return {}
}

set port_gate_cells {}
foreach name $port_gate_outputs {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port gate output $name is no port"
  }
  set path [port_gate_path $bterm]
  if {![llength $path]} {
    error "no ports_open_*_reg within $port_gate_depth cells of output $name"
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  foreach inst $path {
    lassign [nearest_site $pin_x $pin_y [[$inst getMaster] getWidth]] x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend port_gate_cells $inst
  }
  puts "port gate $name: [join [lmap inst $path {format "%s (%s)" [$inst getName] [[$inst getMaster] getName]}] {, }] by the pin"
}

# GLOBAL PLACEMENT
# The default bins, about half a flop wide, made the spread into the narrow band and channels diverge
# (GPL-0305). Coarser bins converge.
global_placement -timing_driven -density $place_density -bin_grid_count $placement_bins -skip_io
foreach entry $register {
  [lindex $entry 2] setPlacementStatus PLACED
}
foreach buffer [concat $crossing_buffers $port_gate_cells] {
  $buffer setPlacementStatus PLACED
}
write_db $out_dir/global_place.odb

# ENABLE TREE
# Synthesis buffered dec_llr_ready's fan-out into the register by load count alone. Those buffers go, and each
# net of the fan-out with more than enable_fanout loads gets a tree built from its driver: loads split by x into
# groups of enable_fanout with a leaf buffer at each group's centre, the leaves grouped by enable_branches under
# branch buffers, and so on up to one root buffer beside the driver. The driver is an x1 gate, which took 97 ps
# to drive a root 75 um away. The tree's nets are kept from repair, which would rebuild them by slack; its buffers may still be
# sized, and the net from the driver to the root may still be buffered.
proc fanout_cone {net} {
  set nets [list $net]
  set cells {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [$inst getName] in $cells} continue
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} continue
      lappend cells [$inst getName]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [list $nets $cells]
}

proc enable_net {} {
  set port_net [[[ord::get_db_block] findBTerm dec_llr_ready] getNet]
  set buffer [lindex [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}] 0]
  return [[$buffer findITerm Y] getNet]
}

lassign [fanout_cone [enable_net]] cone_nets cone_cells
set synthesis_buffers [lmap name $cone_cells {expr {[string match BUF* [[[$block findInst $name] getMaster] getName]] ? $name : [continue]}}]
if {[llength $synthesis_buffers]} {
  remove_buffers {*}$synthesis_buffers
}

estimate_parasitics -placement
set tree_cells {}
set tree_nets {}
lassign [fanout_cone [enable_net]] cone_nets cone_cells
foreach net $cone_nets {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] <= $enable_fanout} continue
  set driver_box [[driver_of $net] getBBox]
  set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
  set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
  set tier 0
  while {[llength $loads] > 1} {
    set fanout [expr {$tier ? $enable_branches : $enable_fanout}]
    set groups [expr {int(ceil([llength $loads] / double($fanout)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    set sorted [lsort -integer -index 1 [lmap iterm $loads {list $iterm {*}[lrange [$iterm getAvgXY] 1 2]}]]
    set buffer_cell [expr {$groups == 1 ? $enable_root_cell : ($tier ? $enable_branch_cell : $enable_leaf_cell)}]
    set next {}
    for {set first 0} {$first < [llength $sorted]} {incr first $size} {
      set group [lrange $sorted $first [expr {$first + $size - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group] / double($::units)}]
      set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group] / double($::units)}]
      if {$groups == 1} {
        set x [expr {$driver_x / double($::units)}]
        set y [expr {$driver_y / double($::units)}]
      }
      set pins [lmap entry $group {set iterm [lindex $entry 0]; get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
      set name enable_tree_[llength $tree_cells]
      insert_buffer -load_pins $pins -buffer_cell $buffer_cell -location [list $x $y] -buffer_name $name \
        -net_name ${name}_net
      set buffer [driver_of [[lindex $group 0 0] getNet]]
      lappend tree_cells $buffer
      lappend tree_nets [[$buffer findITerm Y] getNet]
      lappend next [$buffer findITerm A]
    }
    set loads $next
    incr tier
  }
}
foreach net $tree_nets {
  $net setDoNotTouch 1
}
puts "enable tree: [llength $synthesis_buffers] synthesis buffers removed, [llength $tree_cells] tree buffers"

# SCAN ENABLE TREE
# Repair buffered scan_en by slew alone, as one chain of 28 buffers along its 3,700 loads, and the shift mode
# missed setup at the far scan enables by 54 ps of its 5 ns. The net gets a tree from the port buffer: the loads
# are split in halves across the wider side of their spread until each group has scan_enable_fanout or fewer,
# with a leaf buffer at each group's centre, and the leaves are grouped the same way under branch buffers up to
# one root beside the port buffer.
proc split_by_place {entries size} {
  if {[llength $entries] <= $size} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $entries]
  set groups [expr {int(ceil([llength $entries] / double($size)))}]
  set cut [expr {int(round([llength $entries] * double($groups / 2) / $groups))}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$cut - 1}]] $size] [split_by_place [lrange $sorted $cut end] $size]]
}

set port_net [[$block findBTerm scan_en] getNet]
set scan_enable_buffer [lindex [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}] 0]
set scan_enable_net [[$scan_enable_buffer findITerm Y] getNet]
lassign [fanout_cone $scan_enable_net] cone_nets cone_cells
set synthesis_buffers [lmap name $cone_cells {expr {[string match BUF* [[[$block findInst $name] getMaster] getName]] ? $name : [continue]}}]
if {[llength $synthesis_buffers]} {
  remove_buffers {*}$synthesis_buffers
}
set buffer_box [$scan_enable_buffer getBBox]
set loads [lmap iterm [$scan_enable_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set load_count [llength $loads]
set scan_enable_cells 0
set tier 0
while {[llength $loads] > 1} {
  set fanout [expr {$tier ? $scan_enable_branches : $scan_enable_fanout}]
  set groups [split_by_place [lmap iterm $loads {list $iterm {*}[lrange [$iterm getAvgXY] 1 2]}] $fanout]
  set buffer_cell [expr {[llength $groups] == 1 ? $scan_enable_root_cell : ($tier ? $scan_enable_branch_cell : $scan_enable_leaf_cell)}]
  set next {}
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group] / double($units)}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group] / double($units)}]
    if {[llength $groups] == 1} {
      set x [expr {[$buffer_box xMax] / double($units)}]
      set y [expr {[$buffer_box yMin] / double($units)}]
    }
    set pins [lmap entry $group {set iterm [lindex $entry 0]; get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    set name scan_enable_tree_$scan_enable_cells
    insert_buffer -load_pins $pins -buffer_cell $buffer_cell -location [list $x $y] -buffer_name $name \
      -net_name ${name}_net
    lappend next [[driver_of [[lindex $group 0 0] getNet]] findITerm A]
    incr scan_enable_cells
  }
  set loads $next
  incr tier
}
puts "scan enable tree: [llength $synthesis_buffers] synthesis buffers removed, $scan_enable_cells tree buffers\
  in $tier tiers for $load_count loads"

# SCAN LINKS
# The partitions' chains run between the top's scan ports on the west edge and the partitions' pins, up to 300 um
# along the band. Each link gets repeaters on the straight line between its ends, at most scan_repeater_spacing
# apart, and its segments are kept from repair, which left one buffer and 100 ps of wire on the longest.
set repeaters 0
foreach inst [macro_instances] {
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![string match scan_in* $pin_name] && ![string match scan_out* $pin_name]} continue
    set net [$iterm getNet]
    set driver ""
    set load ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      } else {
        set load $other
      }
    }
    if {$driver eq "" || $load eq "" || [llength [$net getITerms]] != 2} {
      error "[$inst getName]/$pin_name is not a link between two pins"
    }
    # Global placement ignores the pins, so the port buffer at the other end is put back beside its pin.
    foreach end [list $driver $load] {
      set end_inst [$end getInst]
      if {[$end_inst getMaster] eq [$inst getMaster]} continue
      foreach other [$end_inst getITerms] {
        if {[$other getNet] eq "NULL" || [$other getNet] eq $net || ![llength [[$other getNet] getBTerms]]} continue
        set pin_box [[lindex [[lindex [[$other getNet] getBTerms] 0] getBPins] 0] getBBox]
        $end_inst setLocation [expr {[$pin_box xMax] + $units}] [$pin_box yMin]
      }
    }
    lassign [$driver getAvgXY] found x0 y0
    lassign [$load getAvgXY] found x1 y1
    set count [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / double($units) / $scan_repeater_spacing)) - 1}]
    for {set index $count} {$index >= 1} {incr index -1} {
      set fraction [expr {double($index) / ($count + 1)}]
      set x [expr {($x0 + ($x1 - $x0) * $fraction) / double($units)}]
      set y [expr {($y0 + ($y1 - $y0) * $fraction) / double($units)}]
      set load_pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      insert_buffer -load_pins $load_pin -buffer_cell $scan_repeater_cell -location [list $x $y] \
        -buffer_name scan_repeater_$repeaters -net_name scan_repeater_${repeaters}_net
      set_dont_touch [get_nets -of_objects $load_pin]
      set load [[driver_of [$load getNet]] findITerm A]
      incr repeaters
    }
    set_dont_touch [get_nets -of_objects [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]]
  }
}
puts "scan links: $repeaters repeaters"

# REPAIR
# Long band nets behind the stage flops are buffered by length as well as slew, with a margin on the slew
# limit, because the routed wire came out up to 150 ps slower than the placement estimate.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $slew_margin -max_wire_length $max_wire_length
repair_timing -setup -repair_tns 100

# DETAILED PLACEMENT
detailed_placement -max_displacement $::legalize_displacement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out_dir/reports/place_paths.rpt
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isEndCap] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set handle [open $out_dir/place_report.txt w]
puts $handle "placement of $level, written by flow/top_place.tcl"
puts $handle [format "WNS at SS: %.1f ps" [worst_slack -max]]
puts $handle [format "TNS at SS: %.1f ps" [total_negative_slack -max]]
puts $handle "own cells: $cells"
puts $handle [format "SLVT share: %d of %d cells (%.1f%%), limit %.0f%%" $slvt $cells [expr {100.0 * $slvt / max($cells, 1)}] [expr {100 * $slvt_share_limit}]]
utl::teeStringBegin
report_design_area
puts -nonewline $handle [utl::teeStringEnd]
close $handle
puts [exec cat $out_dir/place_report.txt]

write_db $out_dir/place.odb
