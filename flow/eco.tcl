source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/backend.tcl

set block_start [clock seconds]
read_db $out_dir/route.odb
read_corner_views $corner_names
set ::clock_tree_built 1
read_constraints $::env(SDC_DIR)/${level}_func.sdc
set_partition_parasitics
set_wire_rc -clock -layer M5
apply_dont_use
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_layer_adjustment
set block [ord::get_db_block]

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

# DETAILED ROUTE
# On a routed block the router can stop with DRT-1231 (a pin without an access point) on a net that the ECO did not
# touch. That net's wire is destroyed too and the router runs again.
proc route_eco {round} {
  global out_dir block
  set_thread_count $::env(ROUTE_THREADS)
  for {set attempt 1} {1} {incr attempt} {
    set start [clock seconds]
    file delete $out_dir/reports/eco_drc.rpt
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $out_dir/reports/eco_drc.rpt -output_maze $out_dir/reports/eco_maze.log \
        -drc_report_iter_step 5 -verbose 1
    } message]
    set log [utl::teeStringEnd]
    report_line "round $round detailed route, attempt $attempt: [elapsed $start][expr {$failed ? ", stopped: $message" : ""}]"
    if {!$failed} break
    set names {}
    foreach {match name} [regexp -all -inline -line {Pin (\S+) does not have access point} $log] {
      lappend names $name
    }
    set names [lsort -unique $names]
    if {![string match *DRT-1231* $message] || ![llength $names] || $attempt == 3} {
      error "detailed route: $message"
    }
    foreach name $names {
      set slash [string last / $name]
      set iterm ""
      if {$slash > 0} {
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst ne "NULL"} {
          set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        }
      }
      if {$iterm ne "" && $iterm ne "NULL"} {
        set net [$iterm getNet]
      } elseif {[set bterm [$block findBTerm $name]] ne "NULL"} {
        set net [$bterm getNet]
      } else {
        error "detailed route: DRT-1231 names $name, which is no pin of $::level"
      }
      destroy_wire $net
      report_line "round $round: $name has no access point, wire of [$net getName] destroyed"
    }
  }
  set_thread_count 4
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

# REPAIR ROUND
proc repair_round {round} {
  global block filler_cells slew_margin hold_margin out_dir
  set start [clock seconds]
  remove_fillers
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set pins_before [routed_net_pins]
  global_route -start_incremental

  # REPAIR
  # As in the repair stage, with the scan enable free so that shift paths get hold repair too.
  free_scan_enable
  set cells_before [llength [$block getInsts]]
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  repair_timing -setup -repair_tns 100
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
  set start [clock seconds]
  global_route -end_incremental -congestion_report_file $out_dir/reports/eco_congestion.rpt
  report_line "round $round: wires of $destroyed nets destroyed, incremental global route [elapsed $start]"

  # FILL
  filler_placement $filler_cells
  global_connect
  check_placement -verbose

  route_eco $round
  set violations [drc_count $out_dir/reports/eco_drc.rpt]
  check_antennas -report_file $out_dir/reports/eco_antennas.rpt
  set antennas [ant::antenna_violation_count]
  report_line "round $round: $violations DRC violations after detailed route, $antennas antenna violations"
  if {$violations} {
    error "round $round left $violations DRC violations, see $out_dir/reports/eco_drc.rpt"
  }
}

# BEFORE
set start [clock seconds]
read_extracted $out_dir/route.odb
report_line "extraction of route.odb: [elapsed $start]"
set figures [measure route]

# ROUNDS
set rounds 0
while {$rounds < $eco_rounds && [dict get $figures violations]} {
  set round [incr rounds]
  repair_round $round
  write_db $out_dir/eco.odb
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
