source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/backend.tcl

set block_start [clock seconds]
read_db $out_dir/route.odb
read_corner_views $corner_names
set ::clock_tree_built 1
set_partition_parasitics
set_wire_rc -clock -layer M5
apply_dont_use
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_layer_adjustment
set block [ord::get_db_block]

# CONGESTION REPORT
# The router keeps a pointer to the report's name, not a copy, and start_incremental hands the name of the round
# before to the router core. A name built inside a round is freed when the round ends, so a second round wrote
# its report under a garbage name and the first none at all. The name lives in this variable for the whole
# session and goes to both calls of every round.
set ::eco_congestion_report $out_dir/reports/eco_congestion.rpt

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
}

# TIMING
# Functional mode as sign-off times it. Hold is then timed again with the scan enable free, which adds the shift
# paths, as the repair sees them.
proc measure {label} {
  set figures [dict create violations 0]
  foreach scene [get_scenes] {
    set setup [scene_slack $scene max]
    set hold [scene_slack $scene min]
    report_line [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label $scene \
      $setup [scene_tns $scene max] $hold [scene_tns $scene min]]
    if {$setup < 0 || $hold < 0} {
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
# The threshold-voltage twins of a cell (_SL, _L, _R) differ only in their implant layers: same size, same pin
# shapes and obstructions. A cell swapped for its twin keeps its nets' wires.
proc footprint {master} {
  return [regsub {_ASAP7_75t_(SL|L|R)$} $master {_ASAP7_75t}]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [footprint [[$inst getMaster] getName]] \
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

# The incremental global route gives no guide to a new net whose pins share a gcell, such as a hold cell placed
# against its register, and the router then leaves it without a wire (18 nets of the aligner's ECO at 8d06a97,
# each an HB1xp67 beside the D pin of a page input register). Each such net gets guides on M1 to M3 over the gcells
# of its pins.
proc guide_local_nets {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set die [$block getDieArea]
  set guided {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL" || [llength [$net getGuides]]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] + [llength [$net getBTerms]] < 2 || [llength [$net getBTerms]]} continue
    set xs {}
    set ys {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set low_x [gcell_edge $grid_x [tcl::mathfunc::min {*}$xs] [$die xMin] [$die xMax] 0]
    set high_x [gcell_edge $grid_x [tcl::mathfunc::max {*}$xs] [$die xMin] [$die xMax] 1]
    set low_y [gcell_edge $grid_y [tcl::mathfunc::min {*}$ys] [$die yMin] [$die yMax] 0]
    set high_y [gcell_edge $grid_y [tcl::mathfunc::max {*}$ys] [$die yMin] [$die yMax] 1]
    foreach name {M1 M2 M3} {
      set layer [$tech findLayer $name]
      set guide [odb::dbGuide_create $net $layer $layer [odb::new_Rect $low_x $low_y $high_x $high_y] 0]
      if {$name eq "M1"} {
        $guide setIsConnectedToTerm 1
      }
    }
    lappend guided [$net getName]
  }
  return $guided
}

# The gcell edge at or below a coordinate (upper 0), or above it (upper 1).
proc gcell_edge {edges value low high upper} {
  set below $low
  set above $high
  foreach edge $edges {
    if {$edge <= $value} {
      set below $edge
    } elseif {$edge < $above} {
      set above $edge
    }
  }
  return [expr {int($upper ? $above : $below)}]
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

# SURPLUS HOLD DELAY
# The sized cells are chosen on the estimates of the repair and global-route stages, and on the routed block some
# inputs keep far more hold slack than the margin (rb_page_data[363] of make signoff at e616e0a: 144.5 ps at SS
# and 57.9 ps at FF behind an HB4xp67 and two HB1xp67), which their setup at SS pays for. So each delay cell on
# the shortest paths from an input of port_hold_ports steps down the ladder, and then goes, while every path
# through it keeps the port hold margin at every corner.
proc worst_hold_through {pin} {
  set worst ""
  foreach corner $::corner_names {
    set paths [find_timing_paths -through $pin -path_delay min -scenes $corner]
    if {![llength $paths]} {
      error "no hold path through [get_full_name $pin] at $corner"
    }
    set slack [get_property [lindex $paths 0] slack]
    dict set worst $corner $slack
  }
  return $worst
}

proc trim_port_hold {round} {
  global port_hold_ports port_hold_cells hold_margin block
  if {![info exists port_hold_ports]} return
  set margin [expr {[info exists ::port_hold_margin] ? $::port_hold_margin : $hold_margin}]
  set ladder [lmap entry $port_hold_cells {lindex $entry 0}]
  set names {}
  foreach port [get_ports $port_hold_ports] {
    if {[get_property $port direction] ne "input"} continue
    foreach load [sta::get_fanout -from $port -endpoints_only -flat] {
      set paths [find_timing_paths -through $port -to $load -path_delay min]
      foreach point [get_property [lindex $paths 0] points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [string first / [get_full_name $pin]] < 0} continue
        set cell [$pin instance]
        if {[lsearch -exact $ladder [get_property $cell ref_name]] >= 0 && [lsearch -exact $names [get_full_name $cell]] < 0} {
          lappend names [get_full_name $cell]
        }
      }
    }
  }
  set downsized 0
  set removed 0
  foreach name $names {
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set index [lsearch -exact $ladder [get_property [get_cells $name] ref_name]]
    while {$index > 0} {
      set master [lindex $ladder $index]
      replace_cell $name [lindex $ladder [expr {$index - 1}]]
      if {[tcl::mathfunc::min {*}[dict values [worst_hold_through $output]]] < $margin} {
        replace_cell $name $master
        break
      }
      incr index -1
      incr downsized
    }
    if {$index != 0} continue
    # The cell's delay at each corner, from its arcs on the shortest path through it.
    set fits 1
    dict for {corner slack} [worst_hold_through $output] {
      set points [get_property [lindex [find_timing_paths -through $output -path_delay min -scenes $corner] 0] points]
      set arrivals [dict create]
      foreach point $points {
        dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
      }
      set input [get_full_name [get_pins -of_objects [get_cells $name] -filter "direction == input"]]
      set delay [expr {[dict get $arrivals [get_full_name $output]] - [dict get $arrivals $input]}]
      if {$slack - $delay < $margin + 1.0} {
        set fits 0
      }
    }
    if {$fits} {
      remove_delay_cell $name
      incr removed
    }
  }
  report_line "round $round: surplus hold delay at [llength $names] cells of the sized inputs,\
    $downsized steps down the ladder, $removed cells removed"
}

# PORT REGISTERS
# The twin of a cell with the next threshold voltage, slower or faster; empty where the library has none.
proc vt_twin {master direction} {
  set order {SL L R}
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem vt]} {
    return ""
  }
  set index [expr {[lsearch -exact $order $vt] + ($direction eq "slower" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set twin $stem[lindex $order $index]
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

# Sign-off holds every register on a port path within port_skew_limit of the mean clock arrival at every corner.
# Where one lies beyond that limit less port_skew_margin, the clock buffer that drives its clock pin takes its
# twin of the next threshold voltage, slower for an early register and faster for a late one: same footprint and
# pins, so the clock net's wires stay, and about 5 ps at SS and 2 ps at FF for a BUFx12f from L to R. At 39a8505
# the 27 page registers over the limit (46.3 ps early at SS) all hung from leaf buffers of one channel's page
# branch. Up to three passes; a buffer that drives anything but registers is left alone.
set port_skew_limit [expr {0.05 * $::env(CLOCK_PERIOD_PS)}]
set port_skew_margin 2.0

proc port_register_clock {round} {
  global port_skew_limit port_skew_margin
  set port_registers [dict create]
  foreach inst [concat [sta::get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells -flat] \
    [sta::get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]] {
    dict set port_registers [get_full_name $inst] 1
  }
  set ::register_clock_pins [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    if {![string match ICG* [get_property [$pin instance] ref_name]]} {
      dict set ::register_clock_pins [get_full_name $pin] 1
    }
  }
  set bound [expr {($port_skew_limit - $port_skew_margin) * 1e-12}]
  set swapped {}
  for {set pass 1} {$pass <= 3} {incr pass} {
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    set moves [dict create]
    set worst 0.0
    dict for {clock pins} $latencies {
      set sums [dict create]
      dict for {pin corners} $pins {
        dict for {corner time} $corners {
          dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
        }
      }
      dict for {pin corners} $pins {
        if {![dict exists $port_registers [get_full_name [$pin instance]]]} continue
        dict for {corner time} $corners {
          set offset [expr {$time - [dict get $sums $corner] / [dict size $pins]}]
          set worst [expr {max($worst, abs($offset))}]
          if {abs($offset) <= $bound} continue
          set driver [get_pins -of_objects [get_nets -of_objects [get_pins [sta::get_full_name $pin]]] \
            -filter "direction == output"]
          set cell [get_cells -of_objects $driver]
          set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
          set other 0
          foreach load $loads {
            if {![dict exists $::register_clock_pins [get_full_name $load]]} {
              set other 1
            }
          }
          if {$other} continue
          dict set moves [get_full_name $cell] [expr {$offset < 0 ? "slower" : "faster"}]
        }
      }
    }
    report_line [format "round %d, pass %d: worst port register %.1f ps from the mean clock arrival (limit %.1f ps)" \
      $round $pass [expr {$worst * 1e12}] $port_skew_limit]
    set changed 0
    dict for {name direction} $moves {
      set twin [vt_twin [get_property [get_cells $name] ref_name] $direction]
      if {$twin eq ""} continue
      replace_cell $name $twin
      lappend swapped "$name $twin"
      incr changed
    }
    if {!$changed} break
  }
  report_line "round $round: [llength $swapped] clock buffers of port registers swapped to a twin\
    [expr {[llength $swapped] ? "([join [lrange $swapped 0 5] {, }])" : ""}]"
}

# The registers that capture the inputs of port_hold_ports take the SLVT twin of their flop where their setup slack
# falls below port_hold_setup_guard. Their setup at SS plus 1.8 times their hold at FF, which the read-buffer
# inputs' window pays, is 32.9 ps for SDFHx1 LVT and 26.1 ps for SDFHx1 SLVT (the libraries' tables at 10 ps
# slews), and the twin keeps the footprint and pins.
proc port_register_vt {round} {
  if {![info exists ::port_hold_ports]} return
  set names {}
  foreach port [get_ports $::port_hold_ports] {
    if {[get_property $port direction] ne "input"} continue
    foreach load [sta::get_fanout -from $port -endpoints_only -flat] {
      set cell [get_cells -of_objects [get_pins [get_full_name $load]]]
      set master [get_property $cell ref_name]
      if {![string match DFF* $master] && ![string match SDF* $master]} continue
      set paths [find_timing_paths -through $port -to [get_pins [get_full_name $load]] -path_delay max]
      if {![llength $paths] || [get_property [lindex $paths 0] slack] >= $::port_hold_setup_guard} continue
      lappend names [get_full_name $cell]
    }
  }
  set swapped 0
  foreach name [lsort -unique $names] {
    set master [get_property [get_cells $name] ref_name]
    if {![string match *_ASAP7_75t_L $master] && ![string match *_ASAP7_75t_R $master]} continue
    set twin [regsub {_(L|R)$} $master {_SL}]
    if {[[ord::get_db] findMaster $twin] eq "NULL"} continue
    replace_cell $name $twin
    incr swapped
  }
  report_line "round $round: $swapped registers of the sized inputs swapped to their SLVT twin"
}

# READ-BUFFER WINDOWS
# A register behind a sized input has a window at SS and at FF: its setup slack at SS and its hold slack at each
# corner, which one delay chain serves. The ladder's step (about 18 ps at SS and 10 ps at FF for a BUFx2 SLVT)
# is coarser than that window (17 to 21 ps at SS, and 0 to 18 ps of setup at SS plus 1.8 times the hold at FF at
# 39a8505), so an endpoint that misses setup at SS may still hold more hold slack than the margin. For each such
# endpoint, worst setup first, with the delay chain on its shortest path (single-load buffers between the input's
# own buffer and the register), the fit takes out a cell whose delay the hold slack covers at every corner with
# port_hold_margin and 1 ps left; failing that, it swaps a chain cell for its faster threshold-voltage twin where
# the timed result keeps that margin; failing that, it takes out a cell and swaps the cells left for slower twins
# until the hold margin is back, and keeps the change only where setup gained at least 2 ps. Each change is timed
# before the next.
proc endpoint_slacks {pin} {
  set result [dict create]
  foreach corner $::corner_names {
    # A path's object lasts until the next search, so each slack is read at once.
    foreach {kind side} {setup max hold min} {
      set path [lindex [find_timing_paths -to $pin -path_delay $side -scenes $corner] 0]
      if {$path eq ""} {
        error "no $kind path to [get_full_name $pin] at $corner"
      }
      dict set result $kind $corner [get_property $path slack]
    }
  }
  return $result
}

proc worst_of {slacks kind} {
  return [tcl::mathfunc::min {*}[dict values [dict get $slacks $kind]]]
}

# {cell {corner delay}} for the chain cells on the shortest path to pin at each corner, in path order.
proc delay_chain {pin} {
  set chain [dict create]
  foreach corner $::corner_names {
    set points [get_property [lindex [find_timing_paths -to $pin -path_delay min -scenes $corner] 0] points]
    set previous ""
    foreach point $points {
      set name [get_full_name [get_property $point pin]]
      set arrival [get_property $point arrival]
      if {[string match */Y $name] && $previous ne ""} {
        set cell [get_cells -of_objects [get_pins $name]]
        set master [get_property $cell ref_name]
        set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == input"]
        if {([string match BUF* $master] || [string match HB* $master]) && [llength $loads] == 1 &&
          ![string match input* [get_full_name $cell]]} {
          dict set chain [get_full_name $cell] $corner [expr {$arrival - $previous}]
        }
      }
      set previous $arrival
    }
  }
  # A cell seen at one corner only is left out.
  return [dict filter $chain script {cell delays} {expr {[dict size $delays] == [llength $::corner_names]}}]
}

proc holds_margin {slacks margin} {
  return [expr {[worst_of $slacks hold] >= $margin}]
}

proc fit_port_windows {round} {
  global port_hold_ports corner_names
  if {![info exists port_hold_ports]} return
  set margin $::port_hold_margin
  set endpoints {}
  foreach port [get_ports $port_hold_ports] {
    if {[get_property $port direction] ne "input"} continue
    foreach load [sta::get_fanout -from $port -endpoints_only -flat] {
      set pin [get_pins [get_full_name $load]]
      set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
      if {$path ne "" && [get_property $path slack] < 0} {
        lappend endpoints [list [get_property $path slack] [get_full_name $pin]]
      }
    }
  }
  set removed 0
  set faster 0
  set traded 0
  set gained 0.0
  foreach entry [lsort -real -index 0 $endpoints] {
    set pin_name [lindex $entry 1]
    set start [worst_of [endpoint_slacks [get_pins $pin_name]] setup]
    for {set step 0} {$step < 6} {incr step} {
      set pin [get_pins $pin_name]
      set slacks [endpoint_slacks $pin]
      set setup [worst_of $slacks setup]
      if {$setup >= 0} break
      set chain [delay_chain $pin]
      if {![dict size $chain]} break
      # A cell out, where the hold slack covers its delay.
      set best ""
      dict for {cell delays} $chain {
        set fits 1
        dict for {corner delay} $delays {
          if {[dict get $slacks hold $corner] - $delay < $margin + 1.0} {
            set fits 0
          }
        }
        if {$fits && ($best eq "" || [dict get $delays SS] > [dict get $chain $best SS])} {
          set best $cell
        }
      }
      if {$best ne ""} {
        remove_delay_cell $best
        incr removed
        continue
      }
      # A faster twin, timed.
      set best ""
      set best_setup $setup
      dict for {cell delays} $chain {
        set master [get_property [get_cells $cell] ref_name]
        set twin [vt_twin $master faster]
        if {$twin eq ""} continue
        replace_cell $cell $twin
        set trial [endpoint_slacks [get_pins $pin_name]]
        replace_cell $cell $master
        if {[holds_margin $trial $margin] && [worst_of $trial setup] > $best_setup + 0.5} {
          set best $cell
          set best_setup [worst_of $trial setup]
        }
      }
      if {$best ne ""} {
        replace_cell $best [vt_twin [get_property [get_cells $best] ref_name] faster]
        incr faster
        continue
      }
      # A cell out and slower twins for the rest: the cell with the least delay at FF goes, and the others step
      # to slower twins, one at a time and timed, until the hold margin is back.
      set out ""
      dict for {cell delays} $chain {
        if {$out eq "" || [dict get $delays FF] < [dict get $chain $out FF]} {
          set out $cell
        }
      }
      if {[dict size $chain] < 2} break
      set before [dict create]
      dict for {cell delays} $chain {
        if {$cell ne $out} {
          dict set before $cell [get_property [get_cells $cell] ref_name]
        }
      }
      # The slower twins first, timed with the cell still in, so that the removal is taken only where they can
      # carry the hold: each twin's gain at every corner, then the cell's delay against the sum.
      set gains [dict create]
      dict for {cell master} $before {
        set twin $master
        while {[set next [vt_twin $twin slower]] ne ""} {
          set twin $next
        }
        if {$twin eq $master} continue
        replace_cell $cell $twin
        set trial [endpoint_slacks [get_pins $pin_name]]
        replace_cell $cell $master
        foreach corner $corner_names {
          dict set gains $cell $corner [expr {[dict get $slacks hold $corner] - [dict get $trial hold $corner]}]
        }
      }
      set feasible 1
      foreach corner $corner_names {
        set recover 0.0
        dict for {cell corners} $gains {
          set recover [expr {$recover - [dict get $corners $corner]}]
        }
        if {[dict get $slacks hold $corner] - [dict get $chain $out $corner] + $recover < $margin + 1.0} {
          set feasible 0
        }
      }
      if {!$feasible} break
      set out_master [get_property [get_cells $out] ref_name]
      set out_output [get_pins -of_objects [get_cells $out] -filter "direction == output"]
      set out_load [get_full_name [get_pins -of_objects [get_nets -of_objects $out_output] \
        -filter "direction == input"]]
      set out_input [get_pins -of_objects [get_cells $out] -filter "direction == input"]
      set out_net [get_full_name [get_nets -of_objects $out_input]]
      lassign [[[ord::get_db_block] findInst $out] getLocation] out_x out_y
      remove_delay_cell $out
      set trial [endpoint_slacks [get_pins $pin_name]]
      foreach cell [dict keys $before] {
        while {![holds_margin $trial $margin]} {
          set twin [vt_twin [get_property [get_cells $cell] ref_name] slower]
          if {$twin eq ""} break
          replace_cell $cell $twin
          set trial [endpoint_slacks [get_pins $pin_name]]
        }
      }
      if {![holds_margin $trial $margin] || [worst_of $trial setup] < $setup + 2.0} {
        # Undone: the twins back and the cell back in its place.
        dict for {cell master} $before {
          replace_cell $cell $master
        }
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        insert_buffer -buffer_cell $out_master -net $out_net -load_pins [list $out_load] \
          -location [list [expr {double($out_x) / $dbu}] [expr {double($out_y) / $dbu}]] -buffer_name ${out}_back
        set trial [endpoint_slacks [get_pins $pin_name]]
        report_line [format "round %d: %s: trade undone, setup %.1f ps, hold %.1f ps" $round $pin_name \
          [worst_of $trial setup] [worst_of $trial hold]]
        break
      }
      incr traded
    }
    set gained [expr {$gained + [worst_of [endpoint_slacks [get_pins $pin_name]] setup] - $start}]
  }
  set summary [format "%d endpoints short of setup, %d cells out, %d faster twins, %d trades" \
    [llength $endpoints] $removed $faster $traded]
  report_line [format "round %d: read-buffer windows: %s, %.1f ps of setup gained in all" $round $summary $gained]
}

# SCAN INPUT HOLD
# A scan input whose hold slack is still under the port hold margin (3 ps where unset) after the general hold
# repair takes a sized cell at its pin, up to three passes. At 39a8505 the repair left the scan link from
# u_page_store.g_set[1].g_page[4].u_word_gate.enable_reg/QN to g_shifter[3].u_shifter.word0[35]_reg/SI at -7.8 ps
# (SS) and -7.0 ps (FF), in two builds: a 0.1 ps wire between registers whose clocks arrive 70 ps apart. A scan
# input captures only in shift, which sign-off times at 5 ns, so the cell costs no functional path.
proc scan_input_hold {round} {
  set cell [expr {[info exists ::port_hold_cells] ? [lindex $::port_hold_cells 0 0] : "BUFx2_ASAP7_75t_SL"}]
  set margin [expr {[info exists ::port_hold_margin] ? $::port_hold_margin : 3.0}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inserted {}
  for {set pass 1} {$pass <= 3} {incr pass} {
    set pins {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 \
      -endpoint_path_count 1] {
      set pin [get_full_name [get_property $path_end endpoint]]
      if {[string match */SI $pin] && [lsearch -exact $pins $pin] < 0} {
        lappend pins $pin
      }
    }
    if {![llength $pins]} break
    foreach name $pins {
      set pin [get_pins $name]
      lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
      insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects $pin]] -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name scan_hold_${round}_[llength $inserted]
      lappend inserted $name
    }
  }
  report_line "round $round: [llength $inserted] cells at scan inputs short of the hold margin\
    [expr {[llength $inserted] ? "([join [lrange $inserted 0 4] {, }])" : ""}]"
}

# REPAIR ROUND
set port_hold_setup_guard 10   ;# ps of setup slack that an endpoint keeps with its sized hold cell

proc repair_round {round} {
  global block filler_cells slew_margin hold_margin out_dir
  set start [clock seconds]
  remove_fillers
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set pins_before [routed_net_pins]
  global_route -start_incremental -congestion_report_file $::eco_congestion_report

  # REPAIR
  # As in the repair stage, with the scan enable free so that shift paths get hold repair too.
  free_scan_enable
  set cells_before [llength [$block getInsts]]
  port_register_clock $round
  port_register_vt $round
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  repair_timing -setup -repair_tns 100
  # The page inputs take their hold delay from the sized ladder, as in the repair and global-route stages, before
  # the general hold repair, whose delay steps are too coarse there.
  trim_port_hold $round
  size_port_hold eco_$round ""
  # A page input may reach an endpoint both by a short path, which needs the hold delay, and by a deep one, which
  # can't take it: rb_page_valid to rb_page_ready_reg lost 8.8 ps of setup at SS to an HB1xp67 at its D pin.
  # Where an endpoint's setup slack at any corner falls below port_hold_setup_guard with its sized cell, the cell
  # moves back along the endpoint's shortest path to the first cell input whose setup slack takes it (its delay at
  # each corner from port_hold_cells, a quarter more, and the guard) and whose net a cell drives; the hold repair
  # below takes any shortfall left. Left to that repair alone, it put an HB4xp67 on a net shared with two other
  # endpoints, which then missed setup by up to 26.8 ps.
  set moved 0
  set unplaced {}
  set unguarded {}
  foreach cell [get_cells -quiet port_hold_eco_${round}_*] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set endpoint [lindex [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] 0]
    set paths [find_timing_paths -to $endpoint -path_delay max]
    if {![llength $paths]} {
      lappend unguarded "[get_full_name $cell] ([get_full_name $endpoint])"
      continue
    }
    if {[get_property [lindex $paths 0] slack] >= $::port_hold_setup_guard} continue
    set master [get_property $cell ref_name]
    set delays [lindex $::port_hold_cells [lsearch -index 0 $::port_hold_cells $master] 1]
    set name [get_full_name $cell]
    set endpoint_name [get_full_name $endpoint]
    remove_delay_cell $name
    set endpoint [get_pins $endpoint_name]
    # The path's points last until the next search, so their pins are taken first.
    set points [get_property [lindex [find_timing_paths -to $endpoint -path_delay min] 0] points]
    set path_pins [lmap point [lrange $points 0 end-1] {get_property $point pin}]
    set placed 0
    foreach pin [lreverse $path_pins] {
      if {[get_property $pin direction] ne "input" || [string first / [get_full_name $pin]] < 0} continue
      set net [get_nets -of_objects $pin]
      if {![llength [get_pins -quiet -of_objects $net -filter "direction == output"]]} continue
      set fits 1
      dict for {corner delay} $delays {
        set through [find_timing_paths -through $pin -path_delay max -scenes $corner]
        if {[llength $through] && [get_property [lindex $through 0] slack] < 1.25 * $delay + $::port_hold_setup_guard} {
          set fits 0
        }
      }
      if {!$fits} continue
      lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      insert_buffer -buffer_cell $master -net [get_full_name $net] -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name ${name}_moved
      report_line "round $round: $master for $endpoint_name moved from its D pin to [get_full_name $pin]"
      incr moved
      set placed 1
      break
    }
    if {!$placed} {
      lappend unplaced $endpoint_name
    }
  }
  report_line "round $round: $moved sized hold cells moved for setup; no place found for\
    [expr {[llength $unplaced] ? [join $unplaced {, }] : "none"}]"
  report_line "round $round: sized hold cells whose load has no setup check:\
    [expr {[llength $unguarded] ? [join $unguarded {, }] : "none"}]"
  fit_port_windows $round
  repair_timing -hold -hold_margin $hold_margin
  scan_input_hold $round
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
  detailed_placement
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
  set guided [guide_local_nets]
  report_line "round $round: guides made for [llength $guided] nets that the global route left without\
    [expr {[llength $guided] ? " ([lrange $guided 0 4])" : ""}]"

  # FILL
  filler_placement $filler_cells
  global_connect
  check_placement -verbose

  set antennas [route_eco $round]
  set violations [drc_count $out_dir/reports/eco_drc.rpt]
  report_line "round $round: $violations DRC violations after detailed route, $antennas antenna violations"
  if {$violations} {
    error "round $round left $violations DRC violations, see $out_dir/reports/eco_drc.rpt"
  }
}

# BEFORE
# The constraints are read once the extracted parasitics are in, as sign-off reads them: the port budgets take the
# register nearest the mean clock arrival as their reference, and without the parasitics another register is
# chosen: on the aligner's sign-off database of 39a8505, timed with the constraints read first, rb_page_data[100]
# read 7.8 ps worse in setup at SS than sign-off's -29.4 ps, and the same with the parasitics read first. The
# reference stays for the session, as an input delay with a reference pin can't be set again.
set start [clock seconds]
read_extracted $out_dir/route.odb
report_line "extraction of route.odb: [elapsed $start]"
read_constraints $::env(SDC_DIR)/${level}_func.sdc
report_line "port budget reference: [join [lmap key [array names ::clock_arrival::chosen] {
  lindex [split $key ,] 1
}] {, }]"
set figures [measure route]

# ROUNDS
set rounds 0
while {$rounds < $eco_rounds && [dict get $figures violations]} {
  set round [incr rounds]
  repair_round $round
  set start [clock seconds]
  read_extracted $out_dir/eco.odb
  report_line "extraction of round $round: [elapsed $start]"
  set figures [measure "round $round"]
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
