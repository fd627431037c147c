# PLAN
# pins: {port pattern, accepted sides, optional span rule}. A side inside the bounding box is the notch's.
set plans {
  llrc_slice {
    kind partition layers {M1 M5} chains 2 utilization 0.54 halo macro_halo
    pins {{* {north}}}
  }
  llrc_aligner {
    kind partition layers {M1 M5} chains 4 utilization 0.54 halo macro_halo
    pins {{rb_page_* {north}} {rb_sense_* {west}} {ix_* {south east}} {llr_credit {south east}} {ring_free* {south east}}}
  }
  llrc {
    kind top layers {M1 M7} chains 4 halo partition_halo band {llrc_slice llrc_aligner}
    pins {
      {rb_* {west} {along llrc_aligner}}
      {dec_llr_* {{notch south}}}
      {dec_bit_* {{notch west}}}
      {clk {west} {below llrc_aligner}}
      {rst_n {west} {below llrc_aligner}}
      {scan_* {west} {below llrc_aligner}}
    }
  }
}
set utilization_tolerance 0.01
set channel_limit 12.0
set facing_depth 4.0                ;# free space in front of a macro's pin edge
set databases {final.odb route.odb cts.odb place.odb global_place.odb scan.odb pdn.odb floorplan.odb}

set misses 0
set checks 0

proc miss {level message} {
  incr ::misses
  incr ::checks
  puts "MISS $level: $message"
}

proc pass {level message} {
  incr ::checks
  puts "ok   $level: $message"
}

proc note {level message} {
  puts "note $level: $message"
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# SETTINGS
proc read_settings {level} {
  set file $::env(CHECK_SETTINGS)/$level.tcl
  if {![file exists $file]} {
    miss $level "no settings file $file"
    return {}
  }
  set reader [interp create]
  $reader eval [list source $file]
  set settings {}
  foreach name {min_routing_layer max_routing_layer scan_chains macro_halo partition_halo} {
    if {[$reader eval [list info exists $name]]} {
      dict set settings $name [$reader eval [list set $name]]
    }
  }
  interp delete $reader
  return $settings
}

# M1 carries only the cells' own pins, so a flow may start signal routing at M1 or M2.
proc check_layers {level plan settings} {
  lassign [dict get $plan layers] plan_low plan_high
  foreach name {min_routing_layer max_routing_layer} {
    if {![dict exists $settings $name]} {
      miss $level "the settings have no $name"
      return
    }
  }
  set low [dict get $settings min_routing_layer]
  set high [dict get $settings max_routing_layer]
  if {$high ne $plan_high || $low ni {M1 M2}} {
    miss $level "routing layers $low to $high in the settings, planned $plan_low to $plan_high"
  } else {
    pass $level "routing layers $low to $high, planned $plan_low to $plan_high"
  }
}

# DATABASES
proc open_database {level file} {
  set db [odb::dbDatabase_create]
  if {[file extension $file] eq ".def"} {
    set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
    odb::read_lef $db $lef_dir/asap7_tech_1x_201209.lef
    foreach lef [concat [glob $lef_dir/asap7sc7p5t_28_*_1x_220121a.lef] [glob $lef_dir/fakeram_256x*.lef]] {
      odb::read_lef $db $lef
    }
    odb::read_def [$db getTech] $file
  } else {
    odb::read_db $db $file
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "$file holds no design"
  }
  return [$chip getBlock]
}

proc find_database {level names} {
  foreach name $names {
    foreach file [list $::env(CHECK_BUILD)/$level/$name [file rootname $::env(CHECK_BUILD)/$level/$name].def] {
      if {[file exists $file]} {
        return $file
      }
    }
  }
  return ""
}

proc is_macro {inst} {
  return [[$inst getMaster] isBlock]
}

proc is_filler_or_tap {master} {
  return [expr {[$master isEndCap] || [$master getType] in {CORE_WELLTAP CORE_SPACER}}]
}

# UTILIZATION AT THE FLOORPLAN
# Cell area counts each flop at its scan twin's size, as the floorplan is sized, with taps left out.
proc check_utilization {level plan block} {
  set target [dict get $plan utilization]
  set scale [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_filler_or_tap $master]} continue
    set width [$master getWidth]
    if {[regexp {^DFFHQNx1_ASAP7_75t_(\w+)$} [$master getName] -> flavor]} {
      set width [[[$block getDataBase] findMaster SDFHx1_ASAP7_75t_$flavor] getWidth]
    }
    set area [expr {$area + $width * double([$master getHeight]) / $scale}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $scale}]
  if {$core_area <= 0} {
    miss $level "the floorplan has no core area"
    return
  }
  set utilization [expr {$area / $core_area}]
  set text [format "starting utilization %.1f%%, planned %.0f%% within %.0f point" \
    [expr {100 * $utilization}] [expr {100 * $target}] [expr {100 * $::utilization_tolerance}]]
  if {abs($utilization - $target) > $::utilization_tolerance + 1e-9} {
    miss $level $text
  } else {
    pass $level $text
  }
}

# OUTLINE EDGES
# Each edge of the die polygon, named by the side it faces. An edge inside the bounding box belongs to the
# notch and takes the name of the notch's side that it forms (a north-facing inner edge is the notch's south edge).
proc die_edges {block} {
  set points {}
  set vector [[$block getDieAreaPolygon] getPoints]
  for {set index 0} {$index < [$vector size]} {incr index} {
    set point [$vector get $index]
    lappend points [list [$point getX] [$point getY]]
  }
  if {[lindex $points 0] eq [lindex $points end]} {
    set points [lrange $points 0 end-1]
  }
  set area 0
  set count [llength $points]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $points $index] x0 y0
    lassign [lindex $points [expr {($index + 1) % $count}]] x1 y1
    incr area [expr {$x0 * $y1 - $x1 * $y0}]
  }
  set turn [expr {$area > 0 ? 1 : -1}]
  set box [$block getDieArea]
  set opposite {north south south north east west west east}
  set edges {}
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $points $index] x0 y0
    lassign [lindex $points [expr {($index + 1) % $count}]] x1 y1
    set normal_x [expr {$turn * ($y1 - $y0)}]
    set normal_y [expr {$turn * ($x0 - $x1)}]
    if {$normal_y > 0} {
      set side north
      set outer [expr {$y0 == [$box yMax]}]
    } elseif {$normal_y < 0} {
      set side south
      set outer [expr {$y0 == [$box yMin]}]
    } elseif {$normal_x > 0} {
      set side east
      set outer [expr {$x0 == [$box xMax]}]
    } else {
      set side west
      set outer [expr {$x0 == [$box xMin]}]
    }
    if {!$outer} {
      set side "notch [dict get $opposite $side]"
    }
    lappend edges [list $side [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
  }
  return $edges
}

proc edge_of_box {edges box} {
  set tolerance 10
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach edge $edges {
    lassign $edge side x0 y0 x1 y1
    if {$y0 == $y1} {
      if {$center_x >= $x0 && $center_x <= $x1 &&
          (abs([$box yMin] - $y0) <= $tolerance || abs([$box yMax] - $y0) <= $tolerance)} {
        return $side
      }
    } elseif {$center_y >= $y0 && $center_y <= $y1 &&
              (abs([$box xMin] - $x0) <= $tolerance || abs([$box xMax] - $x0) <= $tolerance)} {
      return $side
    }
  }
  return "no edge"
}

proc inside_die {edges x y} {
  set crossings 0
  foreach edge $edges {
    lassign $edge side x0 y0 x1 y1
    if {$x0 == $x1 && $x0 > $x && $y >= $y0 && $y < $y1} {
      incr crossings
    }
  }
  return [expr {$crossings % 2}]
}

# PIN SIDES
proc check_pins {level plan block} {
  set edges [die_edges $block]
  set wrong {}
  set counted 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set rule {}
    foreach candidate [dict get $plan pins] {
      if {[string match [lindex $candidate 0] $name]} {
        set rule $candidate
        break
      }
    }
    if {$rule eq ""} continue
    lassign $rule pattern sides span
    incr counted
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
      lappend wrong "$name has no pin"
      continue
    }
    set box [[lindex $bpins 0] getBBox]
    set side [edge_of_box $edges $box]
    if {$side ni $sides} {
      lappend wrong "$name on $side, planned [join $sides { or }]"
      continue
    }
    if {$span ne ""} {
      lassign $span relation master_name
      set anchor ""
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
          set anchor [$inst getBBox]
        }
      }
      if {$anchor eq ""} {
        lappend wrong "$name: no $master_name to place it against"
        continue
      }
      set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$relation eq "along" && ($center_y < [$anchor yMin] || $center_y > [$anchor yMax])} {
        lappend wrong "$name outside the span of $master_name"
      } elseif {$relation eq "below" && $center_y >= [$anchor yMin]} {
        lappend wrong "$name not south of $master_name"
      }
    }
  }
  foreach line $wrong {
    miss $level "pin $line"
  }
  if {![llength $wrong]} {
    pass $level "$counted pins on their planned sides"
  }
}

# MACRO ORIENTATION
# Every edge of a macro that carries signal pins must face the logic: a strip of facing_depth in front of it
# lies inside the die and clear of other macros. A pin edge towards the die edge passes only where every
# pin on it is wired to a port of the level.
proc box_side {inst_box pin_box} {
  set distances [list \
    west [expr {[$pin_box xMin] - [$inst_box xMin]}] \
    east [expr {[$inst_box xMax] - [$pin_box xMax]}] \
    south [expr {[$pin_box yMin] - [$inst_box yMin]}] \
    north [expr {[$inst_box yMax] - [$pin_box yMax]}]]
  set best ""
  foreach {side distance} $distances {
    if {$best eq "" || $distance < $best_distance} {
      set best $side
      set best_distance $distance
    }
  }
  return $best
}

# One cell may stand between the pin and the port: a port buffer, or the gate that holds a ready low in reset.
proc wired_to_port {net} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    foreach other [$inst getITerms] {
      set other_net [$other getNet]
      if {$other_net ne "NULL" && $other_net ne $net && [llength [$other_net getBTerms]]} {
        return 1
      }
    }
  }
  return 0
}

proc check_macros {level block} {
  set depth [expr {round($::facing_depth * [$block getDbUnitsPerMicron])}]
  set edges [die_edges $block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[is_macro $inst]} {
      lappend macros $inst
    }
  }
  set wrong 0
  foreach inst $macros {
    set box [$inst getBBox]
    set pins_by_side {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {![llength [[$iterm getMTerm] getMPins]]} continue
      dict lappend pins_by_side [box_side $box [$iterm getBBox]] $iterm
    }
    dict for {side iterms} $pins_by_side {
      switch $side {
        west {set strip [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]]}
        east {set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]]}
        south {set strip [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]}
        north {set strip [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]}
      }
      lassign $strip x0 y0 x1 y1
      set blocked ""
      foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {$x0 < [$other_box xMax] && [$other_box xMin] < $x1 && $y0 < [$other_box yMax] && [$other_box yMin] < $y1} {
          set blocked "faces [$other getName] within $::facing_depth um"
          break
        }
      }
      if {$blocked eq ""} {
        foreach {x y} [list $x0 $y0 $x1 $y0 $x0 $y1 $x1 $y1] {
          set probe_x [expr {$x == $x0 ? $x + 1 : $x - 1}]
          set probe_y [expr {$y == $y0 ? $y + 1 : $y - 1}]
          if {![inside_die $edges $probe_x $probe_y]} {
            set blocked "faces the die edge within $::facing_depth um"
            break
          }
        }
        if {$blocked ne ""} {
          foreach iterm $iterms {
            if {![wired_to_port [$iterm getNet]]} {
              break
            }
            set iterms [lrange $iterms 1 end]
          }
          if {![llength $iterms]} {
            set blocked ""
          }
        }
      }
      if {$blocked ne ""} {
        miss $level "macro [$inst getName] ([$inst getOrient]) has pins on its $side edge, which $blocked"
        incr wrong
      }
    }
  }
  if {!$wrong} {
    pass $level "[llength $macros] macros with their pin edges facing the logic"
  }
}

# KEEP-OUTS
# No row may enter a macro's halo or leave the die polygon (the notch). Once the cells are legalized, no cell
# centre may lie there either; global placement alone is not held to this.
proc check_keepouts {level block halo legal} {
  set edges [die_edges $block]
  set margin [expr {round($halo * [$block getDbUnitsPerMicron]) - 1}]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[is_macro $inst]} {
      set box [$inst getBBox]
      lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }

  set rows_in 0
  set rows_out 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {![inside_die $edges [expr {[$box xMin] + 1}] [expr {[$box yMin] + 1}]] ||
        ![inside_die $edges [expr {[$box xMax] - 1}] [expr {[$box yMax] - 1}]]} {
      incr rows_out
      continue
    }
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        incr rows_in
        break
      }
    }
  }

  set cells_in 0
  set cells_out 0
  if {$legal} {
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [is_filler_or_tap $master] || ![$inst isPlaced]} continue
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {![inside_die $edges $x $y]} {
        incr cells_out
        continue
      }
      foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          incr cells_in
          break
        }
      }
    }
  } else {
    note $level "cells are not legalized yet, so only rows are held to the keep-outs"
  }

  set text "$rows_in rows and $cells_in cells inside a macro halo of $halo um, $rows_out rows and $cells_out cells outside the die"
  if {$rows_in || $rows_out || $cells_in || $cells_out} {
    miss $level $text
  } else {
    pass $level $text
  }
}

# CHANNELS BETWEEN PARTITIONS
# The gap to the nearest partition across each facing pair of edges. The gap north of a slice up to the aligner is
# the top's band, which holds its stage registers and is no plain channel, so it is reported and not held to the
# channel limit.
proc check_channels {level block band} {
  set partitions {}
  foreach inst [$block getInsts] {
    if {[is_macro $inst]} {
      lappend partitions $inst
    }
  }
  set limit [expr {round($::channel_limit * [$block getDbUnitsPerMicron])}]
  set widest 0
  set count 0
  foreach inst $partitions {
    set box [$inst getBBox]
    set nearest_x ""
    set nearest_y ""
    foreach other $partitions {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax] && [$other_box xMin] >= [$box xMax]} {
        set gap [expr {[$other_box xMin] - [$box xMax]}]
        if {$nearest_x eq "" || $gap < $nearest_x} {set nearest_x $gap}
      }
      if {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax] && [$other_box yMin] >= [$box yMax]} {
        set gap [expr {[$other_box yMin] - [$box yMax]}]
        if {$nearest_y eq "" || $gap < $nearest_y} {
          set nearest_y $gap
          set north_masters [list [[$inst getMaster] getName] [[$other getMaster] getName]]
        }
      }
    }
    if {$nearest_y ne "" && $north_masters eq $band} {
      note $level [format "band north of %s is %.2f um, the top's own region" [$inst getName] [microns $block $nearest_y]]
      set nearest_y ""
    }
    foreach {direction gap} [list east $nearest_x north $nearest_y] {
      if {$gap eq ""} continue
      incr count
      set widest [expr {max($widest, $gap)}]
      if {$gap > $limit} {
        miss $level [format "channel %s of %s is %.2f um, limit %.0f um" $direction [$inst getName] [microns $block $gap] $::channel_limit]
      }
    }
  }
  if {!$count} {
    miss $level "no partitions found"
  } elseif {$widest <= $limit} {
    pass $level [format "%d channels between partitions, widest %.2f um, limit %.0f um" $count [microns $block $widest] $::channel_limit]
  }
}

# SCAN CHAINS
# A chain runs from a scan_in port through the level's own scan flops (SI to Q or QN, buffers and inverters
# between) to a scan_out port. Chains through a partition belong to the partition.
proc is_scan_flop {master} {
  return [regexp {^SDF[HL]x} [$master getName]]
}

proc net_driver_master {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}

# Walks from a scan input through scan flops (SI only) and buffers or inverters, with a stack of its own: a top
# chain of some 950 flops is deeper than Tcl's recursion limit.
proc chain_reaches_out {start} {
  set seen [dict create]
  set stack [list [list $start 0]]
  while {[llength $stack]} {
    lassign [lindex $stack end] net flops
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {$flops} {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
          return 1
        }
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[is_scan_flop $master]} {
        if {[[$iterm getMTerm] getName] ne "SI"} continue
        set next_flops [expr {$flops + 1}]
      } elseif {[llength [$inst getITerms]] <= 4 && [regexp {^(BUF|INV|HB)} [$master getName]]} {
        set next_flops $flops
      } else {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend stack [list [$output getNet] $next_flops]
        }
      }
    }
  }
  return 0
}

proc check_chains {level plan settings block} {
  set planned [dict get $plan chains]
  set flops 0
  set stitched 0
  foreach inst [$block getInsts] {
    if {![is_scan_flop [$inst getMaster]]} continue
    incr flops
    set net [[$inst findITerm SI] getNet]
    if {$net ne "NULL" && ![string match TIE* [net_driver_master $net]]} {
      incr stitched
    }
  }
  if {!$stitched} {
    set configured [expr {[dict exists $settings scan_chains] ? [dict get $settings scan_chains] : "none"}]
    set text "scan chains are not stitched yet ($flops scan flops); $configured planned in the settings, $planned in the plan"
    if {$configured ne $planned} {
      miss $level $text
    } else {
      pass $level $text
    }
    return
  }
  set chains 0
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    if {[chain_reaches_out [$bterm getNet]]} {
      incr chains
    }
  }
  set text "$chains scan chains stitched through $stitched of $flops scan flops, $planned planned"
  if {$chains != $planned || $stitched != $flops} {
    miss $level $text
  } else {
    pass $level $text
  }
}

# LEVELS
set levels [expr {[info exists ::env(CHECK_LEVELS)] ? $::env(CHECK_LEVELS) : ""}]
set settings_only [expr {[info exists ::env(CHECK_SETTINGS_ONLY)] ? $::env(CHECK_SETTINGS_ONLY) : ""}]
if {![llength [concat $levels $settings_only]]} {
  error "no level named in CHECK_LEVELS or CHECK_SETTINGS_ONLY"
}

foreach level [concat $levels $settings_only] {
  if {![dict exists $plans $level]} {
    miss $level "no plan for this level"
    continue
  }
  set plan [dict get $plans $level]
  set settings [read_settings $level]
  check_layers $level $plan $settings

  if {$level in $settings_only} {
    note $level "settings only: pins, macros, keep-outs, channels and chains of the database are not checked"
    if {[dict exists $settings scan_chains] && [dict get $settings scan_chains] == [dict get $plan chains]} {
      pass $level "[dict get $settings scan_chains] scan chains in the settings, [dict get $plan chains] planned"
    } else {
      miss $level "scan chains in the settings differ from the [dict get $plan chains] planned"
    }
    continue
  }

  if {[dict get $plan kind] eq "partition"} {
    set file [find_database $level floorplan.odb]
    if {$file eq ""} {
      miss $level "no floorplan database under $::env(CHECK_BUILD)/$level"
    } else {
      check_utilization $level $plan [open_database $level $file]
    }
  }

  set file [find_database $level $databases]
  if {$file eq ""} {
    miss $level "no database under $::env(CHECK_BUILD)/$level"
    continue
  }
  note $level "checked on $file"
  set block [open_database $level $file]
  check_pins $level $plan $block
  check_macros $level $block
  set halo_name [dict get $plan halo]
  if {[dict exists $settings $halo_name]} {
    set legal [expr {[file rootname [file tail $file]] ni {global_place scan pdn floorplan}}]
    check_keepouts $level $block [dict get $settings $halo_name] $legal
  } else {
    miss $level "the settings have no $halo_name"
  }
  if {[dict get $plan kind] eq "top"} {
    check_channels $level $block [dict get $plan band]
  }
  check_chains $level $plan $settings $block
}

puts "check_floorplan: $checks checks, $misses misses"
exit [expr {$misses ? 1 : 0}]
