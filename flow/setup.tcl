set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set platform_dir $::env(PLATFORM_DIR)
source $::env(FLOW_DIR)/settings/cells.tcl
source $::env(FLOW_DIR)/settings/$level.tcl
set_thread_count 4
source $platform_dir/liberty_suppressions.tcl

proc read_physical_views {} {
  global platform_dir vt_flavors vt_suffix macro_names
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
  }
  foreach name $macro_names {
    read_lef $platform_dir/lef/$name.lef
  }
}

# One corner a session, so that each view and report sees a single set of tables.
proc read_timing_views {corner} {
  global platform_dir vt_flavors macro_names library_dates
  set nldm_dir $platform_dir/lib/NLDM
  foreach vt $vt_flavors {
    foreach group {INVBUF SIMPLE AO OA} {
      read_liberty $nldm_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_[dict get $library_dates $group].lib.gz
    }
    read_liberty $nldm_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_[dict get $library_dates SEQ].lib
  }
  foreach name $macro_names {
    read_liberty $nldm_dir/$name.lib
  }
}

proc apply_dont_use {} {
  global dont_use_cells
  foreach pattern $dont_use_cells {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

proc set_partition_parasitics {} {
  global platform_dir min_routing_layer max_routing_layer
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
}

# Standard cell area with every flop at its scan twin's size, and macro area from the LEF.
proc design_areas {} {
  global flop_cell scan_flop_cell
  set db [ord::get_db]
  set block [ord::get_db_block]
  set micron2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set scan_master [$db findMaster $scan_flop_cell]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $flop_cell} {
      set master $scan_master
    }
    set area [expr {[$master getWidth] * double([$master getHeight]) / $micron2}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  return [list $cell_area $macro_area]
}

proc macro_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Die and core from the cell area. The core height is a multiple of 2.16 um, which holds whole rows (0.27 um) and
# M4 tracks (0.048 um), so that a macro flush with either edge has its pins on the tracks.
proc size_floorplan {utilization aspect_ratio margin} {
  lassign [design_areas] cell_area macro_area
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set grid 2.16
  set height [expr {$grid * round(sqrt($core_area * $aspect_ratio) / $grid)}]
  set width [expr {0.054 * round($core_area / $height / 0.054)}]
  set die [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
  set core [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
  initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
  return [list $cell_area $macro_area]
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
}

proc place_block {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc macro_width {inst} {
  return [microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [microns [[$inst getMaster] getHeight]]
}

# Lay groups of ports along one edge, in order, each group spread evenly over a stretch in proportion to its pin
# count. Pins sit on M5 tracks on the north and south edges and on M4 tracks on the west and east edges.
proc pins_along_edge {edge start end groups} {
  set die [[ord::get_db_block] getDieArea]
  set die_x1 [microns [$die xMax]]
  set die_y1 [microns [$die yMax]]
  set depth 0.2
  switch $edge {
    top    {set layer M5; set fixed [expr {$die_y1 - $depth / 2}]}
    bottom {set layer M5; set fixed [expr {$depth / 2}]}
    left   {set layer M4; set fixed [expr {$depth / 2}]}
    right  {set layer M4; set fixed [expr {$die_x1 - $depth / 2}]}
  }
  set size [expr {$edge in {top bottom} ? [list 0.024 $depth] : [list $depth 0.024]}]

  set total 0
  foreach group $groups {
    set count [llength [get_ports -quiet $group]]
    if {!$count} {
      error "no ports match $group"
    }
    incr total $count
  }
  set gap 1.0
  set usable [expr {$end - $start - $gap * ([llength $groups] - 1)}]
  set position $start
  foreach group $groups {
    set names {}
    foreach port [get_ports $group] {
      lappend names [get_full_name $port]
    }
    set names [lsort -dictionary $names]
    set length [expr {$usable * [llength $names] / $total}]
    set pitch [expr {$length / [llength $names]}]
    set index 0
    foreach name $names {
      set along [expr {0.012 + 0.048 * round(($position + ($index + 0.5) * $pitch - 0.012) / 0.048)}]
      set location [expr {$edge in {top bottom} ? [list $along $fixed] : [list $fixed $along]}]
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size
      incr index
    }
    set position [expr {$position + $length + $gap}]
  }
}

# Every signal port needs a place on an edge, so a port that the pin plan leaves out stops the floorplan.
proc check_pins {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    error "ports without a pin: [lrange $missing 0 19]"
  }
}

# Macros fixed inside the core, with their pins on the M4 tracks and apart from each other.
# M5 obstructions over each memory's pin column. The memories' M4 obstruction covers their pins, and a via from M5
# dropped onto a pin whose centre lies on an M5 track has an M4 enclosure that reaches into it: the router took
# such a via between two banks' shared write-data pin and left two shorts (run record Aligner floorplan: page pins
# on the north edge). The strip reaches 36 nm past the pins into the memory, so no M5 track inside the memory can
# land on them, and ends at the memory's edge, so the channel keeps every track. Removed again in the finish stage.
proc block_pin_vias {} {
  set block [ord::get_db_block]
  set m5 [[ord::get_db_tech] findLayer M5]
  set count 0
  foreach inst [macro_instances] {
    set box [$inst getBBox]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [$iterm getBBox]
      lappend xs [$pin xMin] [$pin xMax]
      lappend ys [$pin yMin] [$pin yMax]
    }
    if {![llength $xs]} {
      error "[$inst getName] has no signal pins"
    }
    set x_low [tcl::mathfunc::min {*}$xs]
    set x_high [tcl::mathfunc::max {*}$xs]
    if {$x_high == [$box xMax]} {
      set x_low [expr {$x_low - 36}]
    } elseif {$x_low == [$box xMin]} {
      set x_high [expr {$x_high + 36}]
    } else {
      error "[$inst getName] has pins away from its east and west edges"
    }
    odb::dbObstruction_create $block $m5 $x_low [tcl::mathfunc::min {*}$ys] $x_high [tcl::mathfunc::max {*}$ys]
    incr count
  }
  puts "M5 obstructions over memory pin columns: $count"
}
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set failures 0
  set macros [macro_instances]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "ERROR: [$inst getName] lies outside the core"
      incr failures
    }
    lassign [$inst getLocation] x y
    if {$y % 48 || ![$inst isFixed]} {
      puts "ERROR: [$inst getName] is not fixed with its pins on the M4 tracks"
      incr failures
    }
    foreach other $macros {
      if {$other eq $inst} break
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "ERROR: [$inst getName] overlaps [$other getName]"
        incr failures
      }
    }
  }
  if {$failures} {
    error "$failures macro placement errors"
  }
}

proc write_floorplan_report {cell_area macro_area} {
  global out_dir level
  lassign [core_box] x0 y0 x1 y1
  set die [[ord::get_db_block] getDieArea]
  set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
  set handle [open $out_dir/floorplan.txt w]
  puts $handle "floorplan of $level, written by flow/floorplan_*.tcl"
  puts $handle [format "die: %.3f x %.3f um" [microns [$die dx]] [microns [$die dy]]]
  puts $handle [format "core: %.3f x %.3f um at (%.3f, %.3f)" [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0]
  puts $handle [format "standard cells, flops at scan size: %.1f um2" $cell_area]
  puts $handle [format "macros: %.1f um2" $macro_area]
  puts $handle [format "utilization: %.2f%%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  foreach inst [macro_instances] {
    lassign [$inst getLocation] x y
    puts $handle [format "macro %s %s at (%.3f, %.3f)" [$inst getName] [$inst getOrient] [microns $x] [microns $y]]
  }
  close $handle
}

# A constraint that names nothing only warns in OpenSTA, so any warning while the SDC is read stops the flow.
proc read_constraints {file} {
  utl::teeStringBegin
  read_sdc $file
  set messages [utl::teeStringEnd]
  if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\][^\n]*} $messages warning]} {
    error "$file: $warning"
  }
}

proc open_for_timing {database mode} {
  global level
  read_db $database
  read_timing_views SS
  read_constraints $::env(SDC_DIR)/${level}_$mode.sdc
  set_partition_parasitics
  apply_dont_use
}
