# CHANNEL TAPS
# Above the band the memories block M1 to M4, and the channels between their columns run north to south. A clock
# net with sinks in two channels is routed round through the band, at up to three times its placed length, and
# routed arrivals then spread over 150 ps against 30 ps estimated. So every branch gets one tap buffer for each
# channel and each stretch of band in which it has registers (a branch that lies in one stretch of band alone needs
# none), the taps and their clock gates stand in the band, and the tree builder grows a tree below each tap only.
# Every net above the taps runs along the band and is split into parts of at most clock_net_span, as a long wire
# there has the same delay at FF as at SS. Sets tree_nets, the nets that get a tree.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# Channels are the stretches of core between the memories' columns. The band under each memory column is shared
# between the two channels beside it.
set macro_ranges {}
set macro_floor [$core yMax]
foreach inst [macro_instances] {
  set box [$inst getBBox]
  lappend macro_ranges [list [$box xMin] [$box xMax]]
  set macro_floor [expr {min($macro_floor, [$box yMin])}]
}
set merged {}
foreach range [lsort -integer -index 0 $macro_ranges] {
  lassign $range low high
  if {[llength $merged] && $low <= [lindex $merged end 1]} {
    lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
  } else {
    lappend merged $range
  }
}
set channels {}
set edge [$core xMin]
foreach range $merged {
  lassign $range low high
  if {$low > $edge} {
    lappend channels [list $edge $low]
  }
  set edge $high
}
if {[$core xMax] > $edge} {
  lappend channels [list $edge [$core xMax]]
}
set band_bounds {}
for {set index 0} {$index < [llength $channels] - 1} {incr index} {
  lappend band_bounds [expr {([lindex $channels $index 1] + [lindex $channels [expr {$index + 1}] 0]) / 2}]
}
set above_taps {}
set split_count 0
set trunk_y [expr {([$core yMin] + $macro_floor) / 2}]
set mouth_y [expr {$macro_floor - round(2.0 * $dbu)}]
puts "channel taps: [llength $channels] channels, memories from y [microns $macro_floor]"

proc channel_of {x} {
  set index 0
  foreach bound $::band_bounds {
    if {$x < $bound} break
    incr index
  }
  return $index
}

proc region_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [channel_of $x] [expr {$y >= $::macro_floor ? "channel" : "band"}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_gate {iterm} {
  return [string match ICG* [[[$iterm getInst] getMaster] getName]]
}

proc register_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_gate $iterm]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# One tap for each region of a branch's registers; returns the tap nets, or the branch's own net where all its
# registers lie in one stretch of band.
proc tap_branch {net name} {
  set groups [dict create]
  foreach iterm [register_sinks $net] {
    dict lappend groups [region_of $iterm] $iterm
  }
  if {[dict size $groups] == 0 || ([dict size $groups] == 1 && [lindex [dict keys $groups] 0 1] eq "band")} {
    return [list $net]
  }
  set tap_nets {}
  dict for {region sinks} $groups {
    lassign $region channel part
    if {$part eq "channel"} {
      lassign [lindex $::channels $channel] low high
      set x [expr {($low + $high) / 2}]
      set y $::mouth_y
    } else {
      set x 0
      set y 0
      foreach iterm $sinks {
        lassign [$iterm getAvgXY] found sink_x sink_y
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
      }
      set x [expr {$x / [llength $sinks]}]
      set y [expr {$y / [llength $sinks]}]
    }
    set tap [add_clock_buffer channel_tap_${name}_${channel}_$part $x $y $net]
    set tree_net [[$tap findITerm Y] getNet]
    # A channel's registers get their tree from a head buffer at their middle, which the tap at the mouth drives
    # up the channel, so that the tree spans the registers only.
    if {$part eq "channel"} {
      set head_x 0
      set head_y 0
      foreach iterm $sinks {
        lassign [$iterm getAvgXY] found sink_x sink_y
        set head_x [expr {$head_x + $sink_x}]
        set head_y [expr {$head_y + $sink_y}]
      }
      set head_x [expr {$head_x / [llength $sinks]}]
      set head_y [expr {$head_y / [llength $sinks]}]
      if {$head_y - $y > $::channel_head_rise * $::dbu} {
        set head [add_clock_buffer channel_head_${name}_$channel $head_x $head_y $tree_net]
        set tree_net [[$head findITerm Y] getNet]
      }
    }
    foreach iterm $sinks {
      $iterm connect $tree_net
    }
    lappend tap_nets $tree_net
  }
  return $tap_nets
}

# The buffer that a tap net's chain starts from: the tap at the mouth where the net is a head's.
proc tap_entry {net} {
  set driver [net_driver $net]
  if {[string match channel_head_* [$driver getName]]} {
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  return $driver
}

proc add_clock_buffer {name x y input_net} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_buffer_cell] $name]
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  place_above_taps $buffer $x $y
  return $buffer
}

# The tree builder moves a tap up to the root buffer of its tree, which leaves the long wire up the channel above
# the tap. Every cell above the taps is put back where it was placed here once the tree stands.
proc place_above_taps {inst x y} {
  set x [expr {round($x)}]
  set y [expr {round($y)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::above_taps [list $inst $x $y]
}

# A net above the taps that spans more than clock_net_span along the band is split in halves, each half behind a
# buffer at its middle, until no part spans more. A driver more than half that span from the middle of its loads
# reaches it through a chain of buffers at most that far apart. A half with a single load keeps it on the parent net,
# since a buffer there would stand beside the load and add a stage with no wire to drive.
proc load_extent {iterms} {
  set xs {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

proc move_loads {iterms buffer} {
  set net [[$buffer findITerm Y] getNet]
  foreach iterm $iterms {
    $iterm connect $net
  }
}

proc split_clock_net {net} {
  set span [expr {round($::clock_net_span * $::dbu)}]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found driver_x driver_y
    } else {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} return
  set base [string map {_net ""} [$net getName]]
  lassign [load_extent $loads] low high
  set middle [expr {($low + $high) / 2}]

  set reach [expr {abs($middle - $driver_x)}]
  set steps [expr {$reach <= $span / 2 ? 0 : int(ceil($reach / double($span)))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$driver_x + ($middle - $driver_x) * $step / double($steps)}]
    set buffer [add_clock_buffer ${base}_reach_$step $x $driver_y $net]
    move_loads $loads $buffer
    set net [[$buffer findITerm Y] getNet]
  }

  set groups [list [list $net $loads]]
  set level 0
  while 1 {
    set next {}
    set split 0
    foreach group $groups {
      lassign $group group_net group_loads
      lassign [load_extent $group_loads] low high
      if {$high - $low <= $span} {
        lappend next $group
        continue
      }
      set split 1
      set cut [expr {($low + $high) / 2}]
      set west {}
      set east {}
      foreach iterm $group_loads {
        lassign [$iterm getAvgXY] found x y
        if {$x < $cut} {
          lappend west $iterm
        } else {
          lappend east $iterm
        }
      }
      foreach half [list $west $east] side {west east} {
        if {[llength $half] == 1} {
          lappend next [list $group_net $half]
          continue
        }
        lassign [load_extent $half] half_low half_high
        set buffer [add_clock_buffer ${base}_${level}_[incr ::split_count]_$side [expr {($half_low + $half_high) / 2}] \
          $driver_y $group_net]
        move_loads $half $buffer
        lappend next [list [[$buffer findITerm Y] getNet] $half]
      }
    }
    set groups $next
    incr level
    if {!$split} break
  }
}

# GATED BRANCHES
# A gate with taps in several regions moves into the band under their middle and drives them through a buffer. A
# gate with one tap stands beside it.
set clock_net [[$block findBTerm clk] getNet]
set tree_nets {}
set gates {}
foreach iterm [$clock_net getITerms] {
  if {[is_gate $iterm]} {
    lappend gates [$iterm getInst]
  }
}
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set name [string map {/ _ . _ [ _ ] _} [$gate getName]]
  set taps [tap_branch $gated_net $name]
  if {[lindex $taps 0] eq $gated_net} {
    lappend tree_nets $gated_net
    continue
  }
  if {[llength $taps] == 1} {
    lassign [[tap_entry [lindex $taps 0]] getLocation] tap_x tap_y
    place_above_taps $gate $tap_x [expr {$mouth_y - round(3.0 * $dbu)}]
    lappend tree_nets {*}$taps
    continue
  }
  set x 0
  set entries [lmap tap_net $taps {tap_entry $tap_net}]
  foreach entry $entries {
    lassign [[$entry findITerm Y] getAvgXY] found tap_x tap_y
    set x [expr {$x + $tap_x}]
  }
  set x [expr {round($x / [llength $taps])}]
  place_above_taps $gate $x [expr {$mouth_y - round(3.0 * $dbu)}]
  set driver [add_clock_buffer channel_driver_$name $x [expr {$mouth_y - round(4.0 * $dbu)}] $gated_net]
  foreach entry $entries {
    [$entry findITerm A] connect [[$driver findITerm Y] getNet]
  }
  lappend tree_nets {*}$taps
}

# FREE BRANCH
# The free clock's registers get their taps too. The pin then drives a root buffer in the band, which feeds one
# buffer for each channel's stretch of band, and that one the gates and taps above it.
set free_taps [tap_branch $clock_net clk]
if {[llength $free_taps] == 1} {
  error "the free clock's registers lie in one region; the channel taps expect several"
}
lappend tree_nets {*}$free_taps
set pin_box [[lindex [$clock_net getBTerms] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root [add_clock_buffer channel_root $pin_x $trunk_y $clock_net]
set loads [dict create]
foreach iterm [$clock_net getITerms] {
  if {[$iterm getInst] eq $root} continue
  lassign [$iterm getAvgXY] found x y
  dict lappend loads [channel_of $x] $iterm
}
dict for {channel iterms} $loads {
  set low [expr {$channel == 0 ? [$core xMin] : [lindex $band_bounds [expr {$channel - 1}]]}]
  set high [expr {$channel == [llength $band_bounds] ? [$core xMax] : [lindex $band_bounds $channel]}]
  set stretch [add_clock_buffer channel_stretch_$channel [expr {($low + $high) / 2}] $trunk_y \
    [[$root findITerm Y] getNet]]
  foreach iterm $iterms {
    $iterm connect [[$stretch findITerm Y] getNet]
  }
}
puts "channel taps: [llength $gates] clock gates, [llength $tree_nets] tree nets, [dict size $loads] stretches"

# SPLIT LONG NETS
set long_nets [list [[$root findITerm Y] getNet]]
foreach inst [$block getInsts] {
  if {[string match channel_stretch_* [$inst getName]] || [string match channel_driver_* [$inst getName]]} {
    lappend long_nets [[$inst findITerm Y] getNet]
  }
}
foreach net $long_nets {
  split_clock_net $net
}
puts "channel taps: $split_count split buffers on [llength $long_nets] nets above the taps"
