set corner_names {SS FF}
set partition_views [dict create llrc_slice $::env(SLICE_VIEWS) llrc_aligner $::env(ALIGNER_VIEWS)]

# The slow and the fast corner in one session, with each partition's view of that corner, for repair and routing.
# Reports that a partition's view feeds load one corner.
proc read_top_corners {corners} {
  global platform_dir vt_flavors library_dates partition_views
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
    dict for {name folder} $partition_views {
      read_liberty -corner $corner $folder/${name}_[string tolower $corner].lib
    }
  }
}

# Scan enable is left free, so that shift paths get hold repair too. Its own paths reach every scan flop and are
# timed against the shift clock's 5 ns alone, so they take no setup repair here.
proc open_top_for_repair {database} {
  global level corner_names
  read_db $database
  read_top_corners $corner_names
  read_constraints $::env(SDC_DIR)/${level}_func.sdc
  set_partition_parasitics
  apply_dont_use
  free_scan_enable
}

proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}

# Once the tree stands, the port budgets count from the registers' mean arrival, so the SDC is read again.
proc constrain_built_tree {} {
  global level
  set ::clock_tree_built 1
  read_constraints $::env(SDC_DIR)/${level}_func.sdc
  free_scan_enable
  set_propagated_clock [all_clocks]
  aligner_output_hold_margin
}

# Flat timing read hold from the aligner's index outputs into the band's registers up to 5.8 ps short at SS while
# the top, timing the aligner by its view, met it with its margin (run record Flat timing across the levels, make
# signoff at commit e616e0a). So those registers take aligner_output_hold_margin more hold uncertainty in the
# top's stages. Sign-off times the SDC as written.
proc aligner_output_hold_margin {} {
  global aligner_output_hold_margin
  set clock_pins {}
  foreach pin [get_pins -quiet u_aligner/ix_*] {
    foreach endpoint [sta::get_fanout -from $pin -endpoints_only -flat] {
      lappend clock_pins [get_full_name [$endpoint instance]]/CLK
    }
  }
  if {![llength $clock_pins]} {
    error "no register behind the aligner's index outputs"
  }
  # 8 ps is the SDC's own hold uncertainty.
  set_clock_uncertainty -hold [expr {8 + $aligner_output_hold_margin}] [get_pins [lsort -unique $clock_pins]]
}

# Hold buffers that the tree stage's repair put on placement estimates can keep far more hold slack than the
# margin once the nets are routed: rb_page_data[15] kept 34.9 ps at FF behind three BUFx2 at global route and
# missed setup by 8.2 ps. Each repair buffer named hold* whose paths keep hold_margin at every corner without its
# delay goes, before the setup repair of the global-route and ECO stages.
proc trim_hold_buffers {} {
  global hold_margin
  set block [ord::get_db_block]
  set removed 0
  set names [lmap cell [get_cells -quiet hold*] {get_full_name $cell}]
  foreach name $names {
    set inst [$block findInst $name]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set kept 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} {
        set kept 1
      }
    }
    if {$kept} continue
    set output [get_pins $name/Y]
    set input [get_pins $name/A]
    set fits 1
    foreach scene [get_scenes] {
      set paths [find_timing_paths -through $output -path_delay min -scenes $scene]
      if {![llength $paths]} {
        set fits 0
        break
      }
      set arrivals [dict create]
      foreach point [get_property [lindex $paths 0] points] {
        dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
      }
      set delay [expr {[dict get $arrivals $name/Y] - [dict get $arrivals $name/A]}]
      if {[get_property [lindex $paths 0] slack] - $delay < $hold_margin + 1.0} {
        set fits 0
        break
      }
    }
    if {$fits} {
      remove_buffers $name
      incr removed
    }
  }
  puts "hold buffers with surplus slack removed: $removed of [llength $names]"
}

# The partition's own insertion delay at a corner: the mean clock arrival at its flops, measured from its clock pin
# on its own netlist and SPEF (flow/top_insertion.tcl). The midpoint of the view's min_ and max_clock_tree_path
# lies 20 to 44 ps under that mean, because the memories' clock pins set the minimum.
proc partition_insertion {master corner} {
  global out_dir
  set handle [open $out_dir/insertion.txt]
  set lines [split [read $handle] \n]
  close $handle
  foreach line $lines {
    lassign $line name line_corner mean
    if {$name eq $master && $line_corner eq $corner} {
      return $mean
    }
  }
  error "$out_dir/insertion.txt gives no insertion of $master at $corner"
}

# Clock arrival at a pin at a corner, midway between early and late, in ps.
proc pin_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
    if {[dict exists $corners $corner]} {
      return [sta::time_sta_ui [dict get $corners $corner]]
    }
  }
  error "no clock arrival at [get_full_name $pin]"
}

# Arrival of each level's registers: the mean over each group of the top's registers, given as a dict of group
# name and clock pins, and each partition's clock pin plus its own insertion.
proc level_arrivals {groups corner} {
  sta::worst_slack_cmd max
  set arrivals [dict create]
  dict for {group pins} $groups {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [pin_arrival $pin $corner]}]
    }
    dict set arrivals $group [expr {$sum / max(1, [llength $pins])}]
  }
  foreach inst [macro_instances] {
    set pin [get_pins [$inst getName]/clk]
    set master [[$inst getMaster] getName]
    dict set arrivals [$inst getName] [expr {[pin_arrival $pin $corner] + [partition_insertion $master $corner]}]
  }
  return $arrivals
}

# The top's registers by the net on their clock pins: the free clock's flops by their tap, and each gated net.
proc register_groups {} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set root [tree_root [$clock_pin getNet]]
    dict lappend groups $root [get_pins "[$inst getName]/CLK"]
  }
  return $groups
}

# The tap net above a leaf net: climbs buffers and inverters, and stops at a tap, a clock gate or the trunk.
proc tree_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match clock_tap* [$driver getName]] || [string match ICG* [[$driver getMaster] getName]]} {
      return [expr {$driver eq "" ? [$net getName] : [$driver getName]}]
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return [$driver getName]
    }
    set net $input
  }
}

# GLOBAL ROUTE
# Signals on M2 to M7 and clocks on M4 to M7, clocks first. Long buses cross the partitions on M6 and M7, where
# nothing of theirs lies. The global router halves M6 over the partitions, because it takes M6 for a layer of wide
# vias above their M5 obstruction, and its congestion iterations against that halved capacity ran for 40 minutes
# without clearing it. So M6 and M7 get no further adjustment, a few iterations are run, and what overflow is left
# is reported: the detailed router has the full tracks. CUGR, which has no such rule, detoured the clock nets and
# put 300 ps of skew into the tree.
proc route_globally {report} {
  global routing_adjustment routing_adjustment_m2 routing_adjustment_m6 min_routing_layer max_routing_layer out_dir
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
  set_global_routing_layer_adjustment M2 $routing_adjustment_m2
  set_global_routing_layer_adjustment M6-M7 $routing_adjustment_m6
  global_route -congestion_iterations $::congestion_iterations -allow_congestion \
    -congestion_report_file $out_dir/reports/$report.rpt -verbose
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

# Slack at each corner and the arrival of each level at SS, to the log and to the stage's report.
proc write_stage_report {stage} {
  global out_dir level
  set lines [list "$level after $stage, written by flow/[file tail [info script]]"]
  foreach scene [get_scenes] {
    lappend lines [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $scene \
      [scene_slack $scene max] [scene_tns $scene max] [scene_slack $scene min] [scene_tns $scene min]]
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach corner [get_scenes] {
      set arrivals [level_arrivals [register_groups] $corner]
      set times [dict values $arrivals]
      lappend lines [format "%s clock arrival by group, spread %.1f ps:" $corner \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
      dict for {group time} $arrivals {
        lappend lines [format "  %-40s %7.1f ps" $group $time]
      }
    }
  }
  set handle [open $out_dir/reports/$stage.txt w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
}

# TREE BUFFERS
proc add_buffer {master_name name x y input_net} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc output_net {inst} {
  return [[$inst findITerm Y] getNet]
}

# DELAY CELLS
# A delay cell goes in front of a tree buffer, under a name that no earlier stage has taken.
proc add_delay {buffer} {
  set block [ord::get_db_block]
  set input [$buffer findITerm A]
  lassign [$input getAvgXY] found x y
  set net [$input getNet]
  set index 1
  while {[$block findInst [$buffer getName]_delay$index] ne "NULL"} {
    incr index
  }
  $input disconnect
  set cell [add_buffer $::clock_delay_cell [$buffer getName]_delay$index [expr {$x - 1000}] $y $net]
  $input connect [output_net $cell]
}

proc remove_delay {buffer} {
  set input [$buffer findITerm A]
  set net [$input getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set cell [$iterm getInst]
    }
  }
  if {![string match [$buffer getName]_delay* [$cell getName]]} {
    return 0
  }
  set upstream [[$cell findITerm A] getNet]
  $input disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
  $input connect $upstream
  return 1
}

# Arrival of each delay's buffer: a partition's tap alone, or the latest mean of the top's classes (free flops and
# gated flops) behind the shared one.
proc knob_arrivals {arrivals shared} {
  set sums [dict create]
  dict for {group time} $arrivals {
    if {[string match clock_tap_flops* $group]} {
      set key [expr {$shared ? "clock_top_root free" : $group}]
    } elseif {[string match clock_tap_gate* $group]} {
      set key [expr {$shared ? "clock_top_root gated" : $group}]
    } else {
      set key clock_tap_$group
    }
    dict lappend sums $key $time
  }
  set knobs [dict create]
  dict for {key times} $sums {
    set knob [lindex $key 0]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set knobs $knob [expr {[dict exists $knobs $knob] ? max($mean, [dict get $knobs $knob]) : $mean}]
  }
  return $knobs
}

# The tree builder ignores the partitions' insertion, so chains of delay cells bring every group to one arrival at
# SS: the latest of the first measurement. Top groups are measured at their registers, partitions at their clock
# pin plus the insertion of their view. The first rounds move the top's shared delay and each partition's tap, the
# later ones trim single taps. A group moves only when it is three quarters of a cell off, so that rounding doesn't
# swing it back and forth. After each round the refresh command brings the parasitics up to date. Phases are 1 for
# the shared delays and 0 for the single taps.
proc balance_tree {phases rounds refresh} {
  global delay_step
  set block [ord::get_db_block]
  set step $delay_step
  set target ""
  foreach shared $phases {
    set previous {}
    for {set round 1} {$round <= $rounds} {incr round} {
      set arrivals [level_arrivals [register_groups] SS]
      if {$target eq ""} {
        set target [tcl::mathfunc::max {*}[dict values [knob_arrivals $arrivals 1]]]
      }
      set knobs [knob_arrivals $arrivals $shared]
      set moved 0.0
      set cells 0
      foreach {knob change} $previous {
        set moved [expr {$moved + [dict get $knobs $knob] - [dict get $previous_knobs $knob]}]
        incr cells $change
      }
      if {$cells} {
        set step [expr {max(5.0, $moved / $cells)}]
      }
      set previous {}
      dict for {knob time} $knobs {
        set buffer [$block findInst $knob]
        set change [expr {int(($target - $time) / $step + ($target > $time ? 0.25 : -0.25))}]
        set applied 0
        while {$applied < $change} {
          add_delay $buffer
          incr applied
        }
        while {$applied > $change && [remove_delay $buffer]} {
          incr applied -1
        }
        if {$applied} {
          lappend previous $knob $applied
        }
        puts [format "balance round %d: %-24s %7.1f ps against %7.1f, %+d delay cells of %.1f ps" $round $knob $time \
          $target $applied $step]
      }
      set previous_knobs $knobs
      if {![llength $previous]} break
      eval $refresh
    }
  }
}
