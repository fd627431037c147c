# PIN LIMITS
# write_timing_model gives no pin a slew or load limit, and its arcs are scalar at an ideal input slew, so whoever
# times against a view would pass any slew into the block and any load on it. add_pin_limits gives each signal
# port of the written view max_transition (inputs) or max_capacitance (outputs): the first entry of the
# {glob-pattern value} lists, in ps and fF, whose pattern matches the port's bus name. It stops on a port that no
# entry matches, on a port that is neither input nor output, and on a view whose units or pin groups it can't read.
# check_input_slews puts the given set_driving_cell commands back and stops where the slew at an input port, which the
# driving cell gives into the port's annotated net, exceeds that input's max_transition, or can't be measured. The
# limit is a limit at the pin, so the slew that the wire inside adds is the block's own and is timed there.
# Used for the partitions' views (flow/abstract.tcl) and the whole block's (flow/top_abstract.tcl).

proc pin_limit {limits port} {
  regsub {\[\d+\]$} $port {} name
  foreach entry $limits {
    if {[llength $entry] != 2 || ![string is double -strict [lindex $entry 1]]} {
      error "pin limit entry '$entry' is not a pattern and a number"
    }
    if {[string match [lindex $entry 0] $name]} {
      return [lindex $entry 1]
    }
  }
  error "port $port matches no pin limit entry"
}

proc add_pin_limits {view max_transition max_load} {
  set limits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set port [$bterm getName]
    switch [$bterm getIoType] {
      INPUT {dict set limits $port [list input max_transition [pin_limit $max_transition $port]]}
      OUTPUT {dict set limits $port [list output max_capacitance [pin_limit $max_load $port]]}
      default {error "port $port is [$bterm getIoType], which has no pin limit"}
    }
  }

  set handle [open $view]
  set text [read $handle]
  close $handle
  if {![regexp {time_unit\s*:\s*"1ps"} $text] || ![regexp {capacitive_load_unit\s*\(1,\s*fF\)} $text]} {
    error "$view: expected units of 1ps and 1fF"
  }
  set written {}
  set lines {}
  set pin ""
  foreach line [split $text \n] {
    lappend lines $line
    if {[regexp {^(\s*)pin\("([^"]+)"\)\s*\{$} $line match indent name]} {
      set pin $name
      continue
    }
    if {$pin ne "" && [dict exists $limits $pin] && [regexp {^(\s*)direction\s*:\s*(\w+);$} $line match indent direction]} {
      lassign [dict get $limits $pin] expected attribute value
      if {$direction ne $expected} {
        error "$view: pin $pin is $direction, the database's port is $expected"
      }
      lappend lines "$indent$attribute : $value;"
      dict set written $pin $value
    }
    set pin ""
  }
  set missing {}
  foreach port [dict keys $limits] {
    if {![dict exists $written $port]} {
      lappend missing $port
    }
  }
  if {[llength $missing]} {
    error "$view: no pin group with a direction for [llength $missing] ports, [lindex $missing 0] among them"
  }
  set handle [open $view w]
  puts -nonewline $handle [join $lines \n]
  close $handle
  puts "pin limits: [dict size $written] pins of $view"
}

proc check_input_slews {drivers max_transition report} {
  foreach line $drivers {
    eval $line
  }
  set slews {}
  set over {}
  foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "input"} continue
    set name [get_full_name $port]
    set limit [pin_limit $max_transition $name]
    set slew [get_property $port slew_max]
    if {![string is double -strict $slew]} {
      error "input $name: no slew at the port"
    }
    lappend slews [format "%-28s %7.1f %5s" $name $slew $limit]
    if {$slew > $limit} {
      lappend over "$name at [format %.1f $slew] ps against $limit ps"
    }
  }
  if {![llength $slews]} {
    error "no input port to measure"
  }
  if {$report ne ""} {
    set handle [open $report w]
    puts $handle "# input, slew (ps) at the port under the SDC's driving cell, max_transition (ps);"
    puts $handle "# written by check_input_slews in flow/pin_limits.tcl"
    puts $handle [join $slews \n]
    close $handle
  }
  if {[llength $over]} {
    error "[llength $over] inputs are slower under the SDC's driving cells than their max_transition: [lindex $over 0]"
  }
  puts "input slews: [llength $slews] inputs within their max_transition"
}
