source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/top_backend.tcl

# The top's ECO stage on its routed database: repair on extracted parasitics, an incremental global route and a
# detailed route of the changed nets, in rounds. It follows the partitions' stage, with the top's own views.
set block_start [clock seconds]
read_db $out_dir/route.odb
read_top_corners $corner_names
set ::clock_tree_built 1
read_constraints $::env(SDC_DIR)/${level}_func.sdc
set_partition_parasitics
set_wire_rc -clock -layer M5
apply_dont_use
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_global_routing_layer_adjustment M2 $routing_adjustment_m2
set_global_routing_layer_adjustment M6-M7 $routing_adjustment_m6
set block [ord::get_db_block]

# CONGESTION REPORT
# The router keeps a pointer to the report's name, not a copy, and start_incremental hands the name of the round
# before to the router core. A name built inside a round is freed when the round ends, so a second round wrote
# its report under a garbage name and the first none at all. The name lives in this variable for the whole
# session and goes to both calls of every round.
set ::eco_congestion_report $out_dir/reports/eco_congestion.rpt

set filler_cells {}
foreach flavor {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$flavor
  }
}

# REPORT
set report_lines [list "$level after eco, written by flow/[file tail [info script]]"]

proc report_line {line} {
  global report_lines out_dir
  lappend report_lines $line
  puts $line
  set handle [open $out_dir/reports/eco.txt w]
  puts $handle [join $report_lines \n]
  close $handle
}

proc elapsed {start} {
  return "[expr {[clock seconds] - $start}] s"
}

# NAMES
# Tree buffers named after an escaped instance name keep its backslashes before plain characters (g_set\_1\_),
# which the SPEF reader refuses. Those backslashes go here and in the extraction session, as in the finish stage.
set strip_escapes {
  foreach object [concat [[ord::get_db_block] getNets] [[ord::get_db_block] getInsts]] {
    set name [$object getName]
    if {[regexp {\\[^\]\[./\\]} $name]} {
      $object rename [regsub -all {\\([^\]\[./\\])} $name {\1}]
    }
  }
}
eval $strip_escapes

# PARASITICS
# Extraction rewrites every net's wire and drops the router's patches, so it runs in a session of its own on the
# written database, and this session only reads the SPEF. Both corners take the same file, one read each.
proc read_extracted {database} {
  global out_dir platform_dir corner_names strip_escapes
  set spef $out_dir/eco.spef
  file delete $spef
  set commands [join [list \
    "read_db $database" \
    $strip_escapes \
    "define_process_corner -ext_model_index 0 X" \
    "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules" \
    "write_spef $spef"] \n]
  exec openroad -no_init << $commands >& $out_dir/logs/eco_extract.log
  if {![file exists $spef]} {
    error "extraction of $database wrote no SPEF, see $out_dir/logs/eco_extract.log"
  }
  foreach corner $corner_names {
    read_spef -corner $corner $spef
  }
  constrain_built_tree
  set_case_analysis 0 [get_ports scan_en]
}

# TIMING
# Functional mode as sign-off times it. Hold is then timed again with the scan enable free, which adds the shift
# paths, as the repair sees them. Setup is repaired and judged against a margin, because sign-off read the routed
# top of make signoff at 94764c5 at -0.96 ps where this stage's last measure read 0.0 ps.
set eco_setup_margin 3.0   ;# ps
proc measure {label} {
  set figures [dict create violations 0]
  foreach scene [get_scenes] {
    set setup [scene_slack $scene max]
    set hold [scene_slack $scene min]
    report_line [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label $scene \
      $setup [scene_tns $scene max] $hold [scene_tns $scene min]]
    if {$setup < $::eco_setup_margin || $hold < 0} {
      dict incr figures violations
    }
  }
  free_scan_enable
  set shift_hold [tcl::mathfunc::min {*}[lmap scene [get_scenes] {scene_slack $scene min}]]
  set_case_analysis 0 [get_ports scan_en]
  set slews [sta::max_slew_violation_count]
  set capacitances [sta::max_capacitance_violation_count]
  report_line [format "%s scan enable free: hold WNS %.1f ps; max slew violations %d, max capacitance violations %d" \
    $label $shift_hold $slews $capacitances]
  if {$shift_hold < 0 || $slews || $capacitances} {
    dict incr figures violations
  }
  return $figures
}

# NET PINS
# A net is routed again when any of its pins changed: a new, removed, resized, moved or flipped cell, or a pin
# moved to another net.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc routed_net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    dict set pins [$net getName] [net_pins $net]
  }
  return $pins
}

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy $wire
  return 1
}

# STALE PIN CONTACTS
# A routed net keeps the router's split points, which lie on the gcell grid. Where such a point sits on a pin (the M2
# bar of a scan flop's SE or SI, for one), a router worker whose edge runs through that point finds the pin without
# an access point in its box and stops with DRT-1231, although the net is untouched. Those nets lose their wires
# ahead of the router, which routes them again from their guides.
proc pin_shapes {iterm layer} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set width [$master getWidth]
  set height [$master getHeight]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[$geometry getTechLayer] ne $layer} continue
      lassign [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]] low_x low_y high_x high_y
      switch [$inst getOrient] {
        R0 {lappend shapes [list [expr {$x0 + $low_x}] [expr {$y0 + $low_y}] [expr {$x0 + $high_x}] [expr {$y0 + $high_y}]]}
        MX {lappend shapes [list [expr {$x0 + $low_x}] [expr {$y0 + $height - $high_y}] [expr {$x0 + $high_x}] \
          [expr {$y0 + $height - $low_y}]]}
        MY {lappend shapes [list [expr {$x0 + $width - $high_x}] [expr {$y0 + $low_y}] [expr {$x0 + $width - $low_x}] \
          [expr {$y0 + $high_y}]]}
        R180 {lappend shapes [list [expr {$x0 + $width - $high_x}] [expr {$y0 + $height - $high_y}] \
          [expr {$x0 + $width - $low_x}] [expr {$y0 + $height - $low_y}]]}
        default {error "[$inst getName]: orientation [$inst getOrient] not handled"}
      }
    }
  }
  return $shapes
}

proc grid_contacts {net grid_x grid_y} {
  set points {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set layers [list [$decoder getLayer]]
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      set layers [list [$via getBottomLayer] [$via getTopLayer]]
    } elseif {$op == $::odb::dbWireDecoder_VIA} {
      set via [$decoder getVia]
      set layers [list [$via getBottomLayer] [$via getTopLayer]]
    } else {
      continue
    }
    lassign [$decoder getPoint] x y
    if {[dict exists $grid_x $x] || [dict exists $grid_y $y]} {
      foreach layer $layers {
        lappend points [list $x $y $layer]
      }
    }
  }
  set contacts {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    foreach point $points {
      lassign $point x y layer
      if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
      foreach shape [pin_shapes $iterm $layer] {
        lassign $shape low_x low_y high_x high_y
        if {$x >= $low_x && $x <= $high_x && $y >= $low_y && $y <= $high_y} {
          lappend contacts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ($x $y [$layer getName])"
        }
      }
    }
  }
  return [lsort -unique $contacts]
}

proc destroy_grid_contacts {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set grid_x [dict create]
  foreach x [$grid getGridX] {
    dict set grid_x $x 1
  }
  set grid_y [dict create]
  foreach y [$grid getGridY] {
    dict set grid_y $y 1
  }
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set contacts [grid_contacts $net $grid_x $grid_y]
    if {[llength $contacts]} {
      destroy_wire $net
      lappend names [$net getName]
      puts "[$net getName]: wire ends on the gcell grid at [join $contacts {, }]"
    }
  }
  return $names
}

# DETAILED ROUTE
# The router runs in a session of its own on the written database. After DRT-1231 a second detailed_route in the same
# session starts from the stopped run's markers and wires, so every attempt starts afresh. An attempt that stops on
# DRT-1231 destroys the named nets' wires in its input database and leaves it for the next one.
set route_session {
  read_db INPUT
  set block [ord::get_db_block]
  set_thread_count THREADS
  set_routing_layers -signal LAYERS -clock CLOCK_LAYERS
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc OUT_DIR/reports/eco_drc.rpt -output_maze OUT_DIR/reports/eco_maze.log \
      -drc_report_iter_step 5 -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if {$failed} {
    if {![string match *DRT-1231* $message]} {
      puts "detailed route: $message"
      exit 1
    }
    foreach {match name} [regexp -all -inline -line {Pin (\S+) does not have access point} $log] {
      set slash [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$slash < 0 || $inst eq "NULL"} {
        puts "detailed route: DRT-1231 names $name, which is no instance pin"
        exit 1
      }
      set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "ECO ROUTE: $name has no access point, wire of [$net getName] destroyed"
    }
    write_db INPUT
    exit 3
  }
  check_antennas -report_file OUT_DIR/reports/eco_antennas.rpt
  puts "ECO ROUTE: antenna violations [ant::antenna_violation_count]"
  write_db OUT_DIR/eco.odb
  exit 0
}

proc route_eco {round} {
  global out_dir min_routing_layer max_routing_layer route_session
  set input $out_dir/eco_unrouted.odb
  write_db $input
  set commands [string map [list INPUT $input OUT_DIR $out_dir THREADS $::env(ROUTE_THREADS) \
    CLOCK_LAYERS M4-$max_routing_layer LAYERS $min_routing_layer-$max_routing_layer] $route_session]
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set start [clock seconds]
    file delete $out_dir/reports/eco_drc.rpt $out_dir/eco.odb
    set log $out_dir/logs/eco_route_${round}_$attempt.log
    set code 0
    if {[catch {exec openroad -no_init << $commands >& $log}]} {
      set code [expr {[lindex $::errorCode 0] eq "CHILDSTATUS" ? [lindex $::errorCode 2] : "none ($::errorCode)"}]
    }
    set handle [open $log]
    set text [read $handle]
    close $handle
    foreach line [regexp -all -inline -line {^ECO ROUTE: .*$} $text] {
      report_line "round $round attempt $attempt: [string range $line 11 end]"
    }
    report_line "round $round detailed route, attempt $attempt: [elapsed $start], exit $code, log [file tail $log]"
    if {$code == 0} {
      if {![file exists $out_dir/eco.odb] || ![regexp -line {^ECO ROUTE: antenna violations (\d+)$} $text match antennas]} {
        error "round $round: the routing session wrote no eco.odb or no antenna count, see $log"
      }
      file delete $input
      return $antennas
    }
    if {$code != 3} {
      error "detailed route of round $round failed (exit $code), see $log"
    }
  }
  error "detailed route of round $round still stopped on DRT-1231 after 3 attempts, see $out_dir/logs"
}

proc drc_count {file} {
  if {![file exists $file]} {
    error "$file: no DRC report from the router"
  }
  set handle [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

# LEVEL BALANCE
# The balance stage sets the partitions' taps in whole delay cells on the global route's estimate, and routing moved
# the levels apart again: slice 0 came 32.1 ps under the aligner at SS in flat timing of make signoff at d0e640a,
# against the plan's 30. Here the extracted clock gives each level's mean arrival (the top's registers, and each
# partition's clock pin plus its own insertion), and each tap may gain or lose one delay cell. When the spread exceeds
# level_spread_aim, the fewest moves that bring it within the aim are taken, or else the moves with the narrowest spread.
set level_spread_aim 24.0   ;# ps at SS, under the plan's 30 by the views' error against flat timing

proc level_means {} {
  sta::worst_slack_cmd max
  set groups [register_groups]
  set top_pins [concat {*}[dict values $groups]]
  set sum 0.0
  foreach pin $top_pins {
    set sum [expr {$sum + [pin_arrival $pin SS]}]
  }
  set means [dict create top [expr {$sum / [llength $top_pins]}]]
  foreach inst [macro_instances] {
    set name [$inst getName]
    dict set means $name [expr {[pin_arrival [get_pins $name/clk] SS] + [partition_insertion [[$inst getMaster] getName] SS]}]
  }
  return $means
}

proc spread {means} {
  set values [dict values $means]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# One delay cell's measured delay at SS, the mean over the taps' chains.
proc measured_delay_step {} {
  set delays {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^clock_tap_.*_delay\d+$} [$inst getName]]} continue
    set name [$inst getName]
    lappend delays [expr {[pin_arrival [get_pins $name/Y] SS] - [pin_arrival [get_pins $name/A] SS]}]
  }
  if {![llength $delays]} {
    return $::delay_step
  }
  return [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
}

proc removable_delay {tap} {
  set driver ""
  foreach iterm [[[$tap findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  return [expr {$driver ne "" && [string match [$tap getName]_delay* [$driver getName]]}]
}

proc level_moves {} {
  global level_spread_aim
  set block [ord::get_db_block]
  set means [level_means]
  set step [measured_delay_step]
  report_line "level means at SS: [join [lmap {name mean} $means {format "%s %.1f" $name $mean}] {, }] ps;\
    spread [format %.1f [spread $means]] ps; delay cell [format %.1f $step] ps"
  if {[spread $means] <= $level_spread_aim} {
    return {}
  }
  set options [list [dict create moves {} means $means]]
  foreach inst [macro_instances] {
    set name [$inst getName]
    set choices {0 1}
    if {[removable_delay [$block findInst clock_tap_$name]]} {
      lappend choices -1
    }
    set grown {}
    foreach option $options {
      foreach choice $choices {
        set moved [dict get $option means]
        dict set moved $name [expr {[dict get $moved $name] + $choice * $step}]
        set moves [dict get $option moves]
        if {$choice} {
          lappend moves $name $choice
        }
        lappend grown [dict create moves $moves means $moved]
      }
    }
    set options $grown
  }
  set best [lindex $options 0]
  foreach option $options {
    set width [spread [dict get $option means]]
    set best_width [spread [dict get $best means]]
    set count [llength [dict get $option moves]]
    set best_count [llength [dict get $best moves]]
    if {$best_width > $level_spread_aim ? $width < $best_width :
        $width <= $level_spread_aim && ($count < $best_count || ($count == $best_count && $width < $best_width))} {
      set best $option
    }
  }
  report_line "level balance: [expr {[llength [dict get $best moves]] ? [dict get $best moves] : "no move"}], spread\
    [format %.1f [spread [dict get $best means]]] ps expected"
  return [dict get $best moves]
}

proc apply_level_moves {moves} {
  set block [ord::get_db_block]
  dict for {name change} $moves {
    set tap [$block findInst clock_tap_$name]
    if {$change > 0} {
      add_delay $tap
    } elseif {![remove_delay $tap]} {
      error "clock_tap_$name has no delay cell to remove"
    }
  }
}

# REPAIR ROUND
proc repair_round {round moves} {
  global block filler_cells slew_margin hold_margin out_dir max_wire_length
  set start [clock seconds]
  remove_fillers
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set pins_before [routed_net_pins]
  global_route -start_incremental -congestion_report_file $::eco_congestion_report
  apply_level_moves $moves

  # REPAIR
  # As in the repair stage, with the scan enable free so that shift paths get hold repair too.
  free_scan_enable
  set cells_before [llength [$block getInsts]]
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin -max_wire_length $max_wire_length
  trim_hold_buffers
  # Pin swaps, gate clones and buffer removal disconnect a load from its net, and on the dont_touch nets of the
  # dec_llr enable tree and the read-buffer crossings that stops the repair with ODB-0372 (make signoff at
  # e616e0a, on _07938_/A of enable_tree_14_net4866). Sizing, Vt swaps and buffering remain.
  repair_timing -setup -setup_margin $::eco_setup_margin -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal
  repair_timing -hold -hold_margin $hold_margin
  set_case_analysis 0 [get_ports scan_en]

  # LEGALIZE NEW AND RESIZED CELLS
  # Unchanged cells are held as LOCKED, so that only new and resized cells move.
  set locked {}
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} continue
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr resized
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $::legalize_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set added [expr {[llength [$block getInsts]] - $cells_before}]
  report_line "round $round repair: $added cells added (net), $resized resized, [elapsed $start]"

  # CHANGED NETS
  set destroyed 0
  dict for {name pins} $pins_before {
    set net [$block findNet $name]
    if {$net eq "NULL" || [net_pins $net] ne $pins} {
      if {$net ne "NULL"} {
        incr destroyed [destroy_wire $net]
      }
    }
  }
  set stale [destroy_grid_contacts]
  set start [clock seconds]
  global_route -end_incremental -congestion_report_file $::eco_congestion_report
  report_line "round $round: wires of $destroyed changed nets and [llength $stale] nets ending on pins at the gcell grid\
    destroyed, incremental global route [elapsed $start]"

  # FILL
  filler_placement $filler_cells
  global_connect
  check_placement -verbose

  set antennas [route_eco $round]
  set violations [drc_count $out_dir/reports/eco_drc.rpt]
  # Violations left by the router are reported and judged by sign-off's routing check, so that the final stage
  # still writes the views that show them.
  report_line "round $round: $violations DRC violations after detailed route, $antennas antenna violations"
}

# BEFORE
set start [clock seconds]
read_extracted $out_dir/route.odb
report_line "extraction of route.odb: [elapsed $start]"
set figures [measure route]
set moves [level_moves]

# ROUNDS
set rounds 0
while {$rounds < $eco_rounds && ([dict get $figures violations] || [llength $moves])} {
  set round [incr rounds]
  repair_round $round $moves
  set start [clock seconds]
  read_extracted $out_dir/eco.odb
  report_line "extraction of round $round: [elapsed $start]"
  set figures [measure "round $round"]
  set moves [level_moves]
}

# RESULT
# With nothing to repair, eco.odb is a copy of route.odb, so that the stages after it see the same content.
if {!$rounds} {
  file copy -force $out_dir/route.odb $out_dir/eco.odb
  if {[dict get $figures violations]} {
    report_line "violations found but eco_rounds is $eco_rounds: eco.odb is route.odb unchanged"
  } else {
    report_line "no setup, hold, slew or capacitance violation: eco.odb is route.odb unchanged"
  }
} elseif {[dict get $figures violations]} {
  report_line "violations remain after $rounds rounds (eco_rounds $eco_rounds)"
} else {
  report_line "clean after $rounds rounds"
}
report_line "eco stage: [elapsed $block_start]"
file delete $out_dir/eco.spef
