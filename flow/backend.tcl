set corner_names {SS FF}
set clock_buffer_cell BUFx12f_ASAP7_75t_L

# Each flavour's fill and decap cells, since a gap between two cells may take only their own implant.
set filler_cells {}
foreach vt $vt_flavors {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${cell}_ASAP7_75t_[dict get $vt_suffix $vt]
  }
}

# The net at the root of a clock branch: the clock port's, or a clock gate's output.
proc branch_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# CLOCK BALANCE
# The tree builder balances the clock gates' branches against each other and the free clock only coarsely, and
# it takes wires to run straight, while between the memories' columns they detour through the band below them. A
# unit (a clock gate, or a leaf buffer) whose registers all arrive early at SS gets a buffer in front of it. One
# whose registers all arrive late takes its clock from the nearest net of its own branch that is early by about
# the lateness. Each pass is legalized and timed again, until every register lies near the target, a late quantile
# of the first pass's arrivals.
proc pin_arrival {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk SS]]
}

proc delay_clock_pin {iterm} {
  global buffer_master
  set block [ord::get_db_block]
  set inst [$iterm getInst]
  set buffer [odb::dbInst_create $block $buffer_master balance_[$inst getId]_[incr ::balance_count]]
  set net [odb::dbNet_create $block balance_net_[$inst getId]_$::balance_count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$iterm getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# The clock input of the unit that drives a leaf or a branch: a clock gate's, or a buffer's.
proc unit_input {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return [[$iterm getInst] findITerm CLK]
    }
    if {[string match BUF* $master]} {
      return [[$iterm getInst] findITerm A]
    }
  }
  return ""
}

# A balance buffer left without loads goes, with its net.
proc remove_unloaded_buffer {net} {
  if {[llength [$net getITerms]] != 1} return
  set driver [[lindex [$net getITerms] 0] getInst]
  if {![string match balance_* [$driver getName]]} return
  set input_net [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  remove_unloaded_buffer $input_net
}

# Whether a wire can join two points with one bend and cross no memory, as the blocked layers would make a route
# detour that the placement estimate doesn't see. With channel taps, a wire across a memory column above the
# memories' floor is refused too, since it must take the gap between the rows, which every east-west net above the
# band shares.
proc clock_reachable {x0 y0 x1 y1} {
  if {![info exists ::macro_boxes]} {
    set ::macro_boxes {}
    set ::macro_floor_y ""
    foreach inst [macro_instances] {
      set box [$inst getBBox]
      lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$::macro_floor_y eq "" || [$box yMin] < $::macro_floor_y} {
        set ::macro_floor_y [$box yMin]
      }
    }
  }
  foreach corner [list [list $x1 $y0] [list $x0 $y1]] {
    lassign $corner corner_x corner_y
    set clear 1
    foreach box $::macro_boxes {
      lassign $box low_x low_y high_x high_y
      foreach segment [list [list $x0 $y0 $corner_x $corner_y] [list $corner_x $corner_y $x1 $y1]] {
        lassign $segment ax ay bx by
        if {max($ax, $bx) > $low_x && min($ax, $bx) < $high_x && max($ay, $by) > $low_y && min($ay, $by) < $high_y} {
          set clear 0
        }
        if {$::channel_taps && $ay == $by && $ay >= $::macro_floor_y && max($ax, $bx) > $low_x && min($ax, $bx) < $high_x} {
          set clear 0
        }
      }
    }
    if {$clear} {
      return 1
    }
  }
  return 0
}

# A gate named in balance_leads has its registers balanced that many ps ahead of the target, so that input
# registers whose port budget counts from the registers' mean need less hold delay.
proc balance_lead {root} {
  if {![info exists ::balance_leads]} {
    return 0.0
  }
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $::balance_leads [[$iterm getInst] getName]]} {
      return [dict get $::balance_leads [[$iterm getInst] getName]]
    }
  }
  return 0.0
}

proc balance_clock_tree {} {
  global balance_passes balance_quantile balance_tolerance balance_buffers balance_step
  set ::balance_count 0
  for {set pass 1} {$pass <= $balance_passes} {incr pass} {
    estimate_parasitics -placement

    # arrivals of each leaf's and each branch's registers
    set arrivals {}
    set units [dict create]
    set nets [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
      set arrival [sta::time_sta_ui [dict get $corners SS]]
      lappend arrivals $arrival
      set leaf [[[sta::sta_to_db_inst [$pin instance]] findITerm CLK] getNet]
      set root [branch_root $leaf]
      foreach {kind net} [list leaf $leaf root $root] {
        set name [$net getName]
        dict set nets $name $net
        if {[dict exists $units $kind $name]} {
          lassign [dict get $units $kind $name] earliest latest
          dict set units $kind $name [list [expr {min($earliest, $arrival)}] [expr {max($latest, $arrival)}]]
        } else {
          dict set units $kind $name [list $arrival $arrival]
        }
      }
    }
    set arrivals [lsort -real $arrivals]
    if {$pass == 1} {
      set target [lindex $arrivals [expr {int($balance_quantile * [llength $arrivals])}]]
    }

    # early and late units, clock gates first and then the leaves of branches left alone
    set early {}
    set late {}
    set handled [dict create]
    foreach kind {root leaf} {
      dict for {name range} [dict get $units $kind] {
        lassign $range earliest latest
        set net [dict get $nets $name]
        if {$kind eq "leaf" && [dict exists $handled [[branch_root $net] getName]]} continue
        set input [unit_input $net]
        if {$input eq "" || ($kind eq "root" && ![string match ICG* [[[$input getInst] getMaster] getName]])} continue
        set unit_target [expr {$target - [balance_lead [branch_root $net]]}]
        if {$latest < $unit_target - $balance_tolerance} {
          lappend early [list $input [expr {max(1, min($balance_buffers, int(($unit_target - $latest) / $balance_step)))}]]
          dict set handled $name 1
        } elseif {$earliest > $unit_target + $balance_tolerance} {
          lappend late [list $input [expr {$earliest - $unit_target}]]
          dict set handled $name 1
        }
      }
    }

    # earlier nets for the late units, each net taking one unit a pass
    set candidates {}
    if {[llength $late]} {
      foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lassign [$iterm getAvgXY] found x y
            lappend candidates [list $net [pin_arrival $iterm] $x $y [branch_root $net]]
          }
        }
      }
    }
    set moves {}
    set taken [dict create]
    foreach entry $late {
      lassign $entry input lateness
      set branch [branch_root [$input getNet]]
      set wanted [expr {[pin_arrival $input] - $lateness}]
      lassign [$input getAvgXY] found x y
      set best ""
      foreach candidate $candidates {
        lassign $candidate net arrival driver_x driver_y root
        if {$root ne $branch || $arrival > $wanted || $arrival < $wanted - 2 * $balance_tolerance} continue
        if {$net eq [$input getNet] || [dict exists $taken [$net getName]]} continue
        if {![clock_reachable $x $y $driver_x $driver_y]} continue
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
      if {$best ne ""} {
        dict set taken [$best getName] 1
        lappend moves [list $input $best]
      }
    }

    puts [format "balance pass %d: target %.1f ps, registers %.1f to %.1f ps, %d early and %d late units, %d moved" \
      $pass $target [lindex $arrivals 0] [lindex $arrivals end] [llength $early] [llength $late] [llength $moves]]
    if {![llength $early] && ![llength $moves]} break

    foreach entry $early {
      lassign $entry input count
      for {set index 0} {$index < $count} {incr index} {
        delay_clock_pin $input
      }
    }
    foreach move $moves {
      lassign $move input net
      set old [$input getNet]
      $input disconnect
      $input connect $net
      remove_unloaded_buffer $old
    }
    detailed_placement
  }
  estimate_parasitics -placement
}

# The memories have a single typical view, and OpenSTA reads a library name once, so each corner gets a run-time copy
# of it under a name of its own.
proc corner_macro_view {name corner} {
  global platform_dir out_dir
  set handle [open $platform_dir/lib/NLDM/$name.lib]
  set text [read $handle]
  close $handle
  if {![regsub {library\s*\(\s*[^)]+\)} $text "library (${name}_$corner)" text]} {
    error "$name.lib: no library name"
  }
  file mkdir $out_dir/lib
  set copy $out_dir/lib/${name}_$corner.lib
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  return $copy
}

# The slow and the fast corner in one session, for repair after the tree. Views and reports load one corner.
proc read_corner_views {corners} {
  global platform_dir vt_flavors macro_names library_dates
  define_corners {*}$corners
  set nldm_dir $platform_dir/lib/NLDM
  foreach corner $corners {
    foreach vt $vt_flavors {
      foreach group {INVBUF SIMPLE AO OA} {
        read_liberty -corner $corner \
          $nldm_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_[dict get $library_dates $group].lib.gz
      }
      read_liberty -corner $corner $nldm_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_[dict get $library_dates SEQ].lib
    }
    foreach name $macro_names {
      read_liberty -corner $corner [corner_macro_view $name $corner]
    }
  }
}

# The scan enable is left free in repair, so that the shift paths get hold repair too. Its own paths are timed in
# the shift mode at 5 ns, so repair here takes their hold only: the functional input budget would ask setup of them
# at the functional period, which no mode requires.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}

# A database for repair: both corners and the functional constraints. Clock wires are estimated on M5, where the
# tree runs, instead of the platform's average of all layers.
proc open_for_repair {database} {
  global level corner_names
  read_db $database
  read_corner_views $corner_names
  read_constraints $::env(SDC_DIR)/${level}_func.sdc
  free_scan_enable
  set_partition_parasitics
  set_wire_rc -clock -layer M5
  apply_dont_use
}

# Once the tree stands, the port budgets count from the registers' mean arrival, so the SDC is read again.
proc constrain_built_tree {} {
  global level
  set ::clock_tree_built 1
  read_constraints $::env(SDC_DIR)/${level}_func.sdc
  free_scan_enable
  set_propagated_clock [all_clocks]
}

proc scene_slack {scene side} {
  set paths [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return 0.0
  }
  return [get_property [lindex $paths 0] slack]
}

proc scene_tns {scene side} {
  set total 0.0
  foreach path_end [find_timing_paths -scenes $scene -path_delay $side -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path_end slack]}]
  }
  return $total
}

# Clock arrival of the registers on port paths against the mean of all registers, at each corner.
proc port_register_skew {} {
  set port_registers [dict create]
  foreach inst [concat [sta::get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells -flat] \
    [sta::get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]] {
    dict set port_registers [get_full_name $inst] 1
  }
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set result {}
  dict for {clock pins} $latencies {
    set sums [dict create]
    set counts [dict create]
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict incr counts $corner
        dict set sums $corner [expr {[dict exists $sums $corner] ? [dict get $sums $corner] + $time : $time}]
      }
    }
    dict for {corner sum} $sums {
      set mean [expr {$sum / [dict get $counts $corner]}]
      set worst 0.0
      set worst_pin ""
      set spread_min 1.0
      set spread_max -1.0
      dict for {pin corners} $pins {
        set time [dict get $corners $corner]
        set spread_min [expr {min($spread_min, $time)}]
        set spread_max [expr {max($spread_max, $time)}]
        if {![dict exists $port_registers [get_full_name [$pin instance]]]} continue
        if {abs($time - $mean) > abs($worst)} {
          set worst [expr {$time - $mean}]
          set worst_pin [get_full_name $pin]
        }
      }
      lappend result [format "%s %s: mean latency %.1f ps, registers %.1f to %.1f ps, worst port register %+.1f ps (%s)" \
        $clock $corner [sta::time_sta_ui $mean] [sta::time_sta_ui $spread_min] [sta::time_sta_ui $spread_max] \
        [sta::time_sta_ui $worst] $worst_pin]
    }
  }
  return $result
}

# Clock arrival at the memories' clock pins, at each corner.
proc memory_clock_arrivals {} {
  set times [dict create]
  foreach inst [macro_instances] {
    set pin [sta::find_pin [$inst getName]/clk]
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      dict for {corner time} $corners {
        dict lappend times $corner [sta::time_sta_ui $time]
      }
    }
  }
  set lines {}
  dict for {corner values} $times {
    set values [lsort -real $values]
    lappend lines [format "memories %s: clock %.1f to %.1f ps" $corner [lindex $values 0] [lindex $values end]]
  }
  return $lines
}

# Slack and skew at each corner, to the log and to a stage's report.
proc write_stage_report {stage} {
  global out_dir level corner_names
  set lines [list "$level after $stage, written by flow/[file tail [info script]]"]
  foreach scene [get_scenes] {
    lappend lines [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $scene \
      [scene_slack $scene max] [scene_tns $scene max] [scene_slack $scene min] [scene_tns $scene min]]
  }
  lappend lines {*}[port_register_skew]
  lappend lines {*}[memory_clock_arrivals]
  set handle [open $out_dir/reports/$stage.txt w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
}

# A sized delay cell leaves the netlist with its output net, its loads moved to its input net. remove_buffers
# refuses these cells (RSZ-0097) and reports no error.
proc remove_delay_cell {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no delay cell $name"
  }
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# SURPLUS PORT HOLD DELAY
# Each round takes out every sized cell whose delay the hold slack through it covers at every corner with
# port_hold_margin left, one cell an endpoint a round.
proc trim_surplus_port_hold {parasitics} {
  global corner_names
  if {![info exists ::port_hold_ports]} return
  set margin $::port_hold_margin
  set total 0
  for {set round 1} {$round <= 4} {incr round} {
    set names {}
    set endpoints [dict create]
    foreach cell [get_cells -quiet port_hold_*] {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set input [get_full_name [get_pins -of_objects $cell -filter "direction == input"]]
      set fits 1
      foreach corner $corner_names {
        set path [lindex [find_timing_paths -through $output -path_delay min -scenes $corner] 0]
        if {$path eq ""} {
          set fits 0
          break
        }
        set endpoint [get_full_name [get_property $path endpoint]]
        set arrivals [dict create]
        foreach point [get_property $path points] {
          dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
        }
        set delay [expr {[dict get $arrivals [get_full_name $output]] - [dict get $arrivals $input]}]
        if {[get_property $path slack] - $delay < $margin || [dict exists $endpoints $endpoint]} {
          set fits 0
          break
        }
      }
      if {$fits} {
        dict set endpoints $endpoint 1
        lappend names [get_full_name $cell]
      }
    }
    if {![llength $names]} break
    foreach name $names {
      remove_delay_cell $name
    }
    estimate_parasitics $parasitics
    incr total [llength $names]
  }
  puts "surplus port hold delay: $total cells removed"
}

# SIZED HOLD DELAY AT PORTS
# Where the settings name port_hold_ports, each endpoint of those inputs gets its hold delay here, one delay cell a
# round in front of the endpoint while the path from the input falls short: the smallest cell that covers the
# shortfall at every corner, or the largest while none does. The delays in port_hold_cells are each cell's at its
# corner on a short net, on the low side, so a round that falls short adds a small cell. repair_timing -hold chains
# its one delay cell until the margin is met, which left two HB4xp67 (82 ps at FF, 243 ps at SS) where 58 ps at FF
# were needed, and the surplus falls on the setup path that the top's wire across the partition shares (run record
# Aligner floorplan, Sized hold delay at the page inputs). The repair and the global-route stages run it ahead of
# repair_timing -hold, so that a few ps lost between the two estimates cost a small cell, not an HB4xp67.
proc size_port_hold {stage parasitics} {
  global port_hold_ports port_hold_cells hold_margin corner_names
  if {![info exists port_hold_ports]} return
  set margin [expr {[info exists ::port_hold_margin] ? $::port_hold_margin : $hold_margin}]
  set rounds [expr {[info exists ::port_hold_rounds] ? $::port_hold_rounds : 4}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set targets {}
  foreach port [get_ports $port_hold_ports] {
    if {[get_property $port direction] ne "input"} continue
    foreach load [sta::get_fanout -from $port -endpoints_only -flat] {
      lappend targets [list $port [get_full_name $load]]
    }
  }
  set sized_cells [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    set inserted 0
    foreach target $targets {
      lassign $target port pin_name
      set pin [get_pins $pin_name]
      set needs [dict create]
      set short 0
      foreach corner $corner_names {
        set paths [find_timing_paths -through $port -to $pin -path_delay min -scenes $corner]
        if {![llength $paths]} {
          error "no hold path from [get_full_name $port] to $pin_name at $corner"
        }
        set need [expr {$margin - [get_property [lindex $paths 0] slack]}]
        dict set needs $corner $need
        if {$need > 0.0} {
          set short 1
        }
      }
      if {!$short} continue
      set choice [lindex $port_hold_cells end 0]
      foreach entry $port_hold_cells {
        lassign $entry cell delays
        set covers 1
        dict for {corner need} $needs {
          if {[dict get $delays $corner] < $need} {
            set covers 0
          }
        }
        if {$covers} {
          set choice $cell
          break
        }
      }
      set register [sta::sta_to_db_inst [$pin instance]]
      lassign [$register getLocation] x y
      insert_buffer -buffer_cell $choice -net [get_full_name [get_nets -of_objects $pin]] -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name port_hold_${stage}_[incr ::port_hold_count]
      dict incr sized_cells $choice
      incr inserted
    }
    # On a routed block (parasitics empty) the extracted SPEF stays, and a new cell's nets have no wire yet.
    if {$parasitics ne ""} {
      estimate_parasitics $parasitics
    }
    puts "sized hold delay ($stage), round $round: $inserted cells at [llength $targets] endpoints"
    if {!$inserted} break
  }
  puts "sized hold delay ($stage): $sized_cells"
}
