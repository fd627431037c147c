set platform_dir $::env(PLATFORM_DIR)
set sdc_dir $::env(SDC_DIR)
set budget_dir $::env(BUDGET_DIR)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set design $::env(FLAT_DESIGN)
set slew_limit 320   ;# ps
set contexts {u_slice0 llrc_slice u_slice1 llrc_slice u_slice2 llrc_slice u_slice3 llrc_slice u_aligner llrc_aligner}

# LIBRARIES
# A clock gate that case analysis holds open passes no rising edge in OpenSTA, because the condition on its
# falling-only arc disables the default arc too, and shift mode would leave every gated register untimed. The
# sequential libraries are read from copies without that condition.
set nldm_dir $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} date {220122 211120 211120 211120} {
    read_liberty $nldm_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
  }
  set name asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  set handle [open $nldm_dir/$name]
  set text [read $handle]
  close $handle
  set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {!$mended} {
    error "$name has no clock gate arc to mend"
  }
  set handle [open $out_dir/$name w]
  puts $handle "/* $name without the open clock gate's arc condition, written by scripts/flat_timing.tcl */"
  puts -nonewline $handle $text
  close $handle
  read_liberty $out_dir/$name
}
foreach name {fakeram_256x64 fakeram_256x128} {
  read_liberty $nldm_dir/$name.lib
}

# DESIGN
# The partitions are read as netlists, so the top links flat with each copy of a partition in place. The views
# session reads them as their Liberty views instead, as the top's own timing does.
if {$design eq "views"} {
  read_liberty $::env(FLAT_SLICE_VIEW)
  read_liberty $::env(FLAT_ALIGNER_VIEW)
} else {
  read_verilog $::env(FLAT_SLICE_NETLIST)
  read_verilog $::env(FLAT_ALIGNER_NETLIST)
}
read_verilog $::env(FLAT_TOP_NETLIST)
link_design llrc

# PARASITICS
# Each copy of a partition takes its level's SPEF under its instance path.
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
  if {$design ne "views"} {
    foreach {instance level} $contexts {
      read_spef -path $instance $::env(FLAT_[string toupper [string range $level 5 end]]_SPEF)
    }
  }
}

# CONSTRAINTS
# A built tree is timed with propagated clocks, which the SDC's budgets then count from.
if {$::env(FLAT_PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc $sdc_dir/llrc_$mode.sdc
if {$::env(FLAT_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}
# The memory macros have a typical view only. Their derate is the partitions' 10%, which the top's SDC doesn't
# carry because no macro sits at the top.
if {$design ne "views"} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_*]
}

proc number {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# TOP ON THE VIEWS
# Worst slack and slew at each partition pin group, buses by their name, on the partitions' Liberty views. Pins
# that no timed path crosses (supplies, the clock) are left out.
if {$design eq "views"} {
  set results {}
  foreach {instance level} $contexts {
    set by_port [dict create]
    foreach pin [get_pins $instance/*] {
      set port [string range [get_full_name $pin] [string length $instance/] end]
      regsub {\[\d+\]$} $port {} base
      foreach {key property} {setup slack_max_rise setup slack_max_fall hold slack_min_rise hold slack_min_fall
        slew slew_max_rise slew slew_max_fall} {
        set value [get_property $pin $property]
        if {![number $value]} continue
        if {![dict exists $by_port $base $key]} {
          dict set by_port $base $key $value
        }
        set current [dict get $by_port $base $key]
        if {$key eq "slew" ? $value > $current : $value < $current} {
          dict set by_port $base $key $value
        }
      }
    }
    foreach base [lsort [dict keys $by_port]] {
      if {![dict exists $by_port $base setup] && ![dict exists $by_port $base hold]} continue
      set fields [lmap key {setup hold slew} {
        expr {[dict exists $by_port $base $key] ? [format %.1f [dict get $by_port $base $key]] : "-"}
      }]
      lappend results "view $instance $base [join $fields { }]"
    }
  }
  set handle [open $out_dir/results.txt w]
  puts $handle "# the top on the partitions' views, $mode mode at $corner, written by scripts/flat_timing.tcl"
  puts $handle [join $results \n]
  puts $handle "end"
  close $handle
  exit
}

# SLACK
set results {}
lappend results "setup_wns [format %.1f [worst_slack -max]]"
lappend results "setup_tns [format %.1f [total_negative_slack -max]]"
lappend results "hold_wns [format %.1f [worst_slack -min]]"
lappend results "hold_tns [format %.1f [total_negative_slack -min]]"
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out_dir/hold_paths.rpt

proc level_of {name} {
  foreach {instance level} $::contexts {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return top
}

# CLOCK ARRIVAL
# The clock arrival at each flop, midway between its early and late values, grouped by level. Ideal clocks
# arrive at 0 everywhere.
set arrivals {}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
  if {![regexp {/(SDF|DFF)} $cell]} continue
  if {!$::env(FLAT_PROPAGATED)} {
    dict lappend arrivals [level_of [get_full_name $pin]] 0.0
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![number $early] || ![number $late]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict lappend arrivals [level_of [get_full_name $pin]] [expr {($early + $late) / 2.0}]
}
if {[llength $unclocked]} {
  error "[llength $unclocked] flops get no clock, [lindex $unclocked 0] among them"
}
set means {}
foreach level {top u_aligner u_slice0 u_slice1 u_slice2 u_slice3} {
  if {![dict exists $arrivals $level]} {
    error "no clocked flop found in $level"
  }
  set values [dict get $arrivals $level]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set means $level $mean
  lappend results [format "arrival %s %d %.1f %.1f %.1f" $level [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# The leaf pins on the nets through a hierarchical pin, on both sides.
proc leaf_pins {hierarchical} {
  set pins {}
  foreach net [get_nets -quiet -of_objects $hierarchical] {
    set connected [$net connected_pin_iterator]
    while {[$connected has_next]} {
      set pin [$connected next]
      if {![$pin is_hierarchical]} {
        lappend pins $pin
      }
    }
    $connected finish
  }
  return $pins
}

# CLOCK INSERTION
# Each partition's clock pin, taken at the earliest cell inside it, early, midway and late.
set insertion {}
foreach {instance level} $contexts {
  set inside [lsearch -all -inline -glob [lmap pin [leaf_pins [get_pins $instance/clk]] {
    expr {[string match $instance/* [get_full_name $pin]] ? $pin : ""}}] ?*]
  set early ""
  foreach pin $inside {
    set pin_early [get_property $pin arrival_min_rise]
    set pin_late [get_property $pin arrival_max_rise]
    if {![number $pin_early] || ![number $pin_late]} {
      error "$instance/clk gets no clock at [get_full_name $pin]"
    }
    if {$early eq "" || $pin_early < $early} {
      lassign [list $pin_early $pin_late] early late
    }
  }
  if {$early eq ""} {
    error "$instance/clk reaches no cell inside"
  }
  lappend insertion [format "clock_pin %s %.1f %.1f %.1f" $instance $early [expr {($early + $late) / 2.0}] $late]
}

# CROSS-LEVEL DERATE
# For the worst path of each group of crossings, the insertion that launch and capture do not share, from the clock
# pins of its full report, and the 5% early and late derate that this part costs. The shared part's derate is what
# reconvergence pessimism removal should give back, set beside what OpenSTA credits.
proc clock_sections {file} {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set number {-?[\d.]+}
  set state none
  set start ""
  set input 0
  set crpr 0.0
  set slack ""
  foreach line $lines {
    if {[regexp {^Startpoint: (\S+)} $line match start]} {
      set input [string match "*(input port*" $line]
    } elseif {$state eq "none" && [string match "*(input port*" $line]} {
      set input 1
    } elseif {[regexp "^\\s*$number\\s+($number)\\s+clock \\S+ \\((rise|fall) edge\\)" $line match time]} {
      if {$state eq "launch"} {
        error "$file: the launch clock reaches no pin of $start"
      }
      set state [expr {$state eq "none" ? "launch" : "capture"}]
      set edge $time
      set pins($state) {}
    } elseif {$state in {launch capture} && [regexp "^\\s*$number\\s+($number)\\s+\[\\^v\]\\s+(\\S+) \\(" $line match time pin]} {
      lappend pins($state) [list $pin [expr {$time - $edge}]]
      if {$state eq "launch" && !$input && [string equal -length [string length $start/] $start/ $pin]} {
        set state data
      }
    } elseif {$state eq "launch" && $input && [string match "*input external delay*" $line]} {
      set state data
    } elseif {$state eq "capture" && [regexp {clock uncertainty|clock reconvergence|library|output external|data required} $line]} {
      set state closed
    }
    if {[regexp "^\\s*($number)\\s+$number\\s+clock reconvergence pessimism" $line match value]} {
      set crpr $value
    } elseif {[regexp "^\\s*($number)\\s+slack" $line match value]} {
      set slack $value
      break
    }
  }
  if {![info exists pins(launch)] || ![info exists pins(capture)] || $slack eq ""} {
    error "$file: no launch or capture clock, or no slack"
  }
  return [list $pins(launch) $pins(capture) $crpr $slack]
}

# The groups, by the partition pins or top ports that their paths cross.
set crossing_groups {
  ix {u_slice*/ix_*}
  bit {u_slice*/bit_*}
  ev {u_slice*/ev_valid u_slice*/ev_entry* u_slice*/ev_bit* u_slice*/ev_gen* u_slice*/ev_in_*}
  bc {u_slice*/bc_*}
  free {u_slice*/free_count*}
  credit {u_slice*/ev_credit* u_aligner/llr_credit*}
  llr {u_slice*/llr_data* u_slice*/llr_valid u_slice*/llr_last}
  llr_pop {u_slice*/llr_pop}
  rb_ {u_aligner/rb_*}
  dec_ {dec_*}
}
if {$mode eq "func"} {
  foreach {group patterns} $crossing_groups {
    set through [get_pins -quiet $patterns]
    if {$group eq "dec_"} {
      set through [get_ports $patterns]
    }
    if {![llength $through]} {
      error "crossing group $group: nothing matches $patterns"
    }
    foreach {delay launch_factor capture_factor} {max 1.05 0.95 min 0.95 1.05} {
      set file $out_dir/derate_${group}_$delay.rpt
      report_checks -path_delay $delay -through $through -format full_clock_expanded -digits 2 > $file
      lassign [clock_sections $file] launch capture crpr slack
      set common 0
      while {$common < [llength $launch] && $common < [llength $capture] &&
             [lindex $launch $common 0] eq [lindex $capture $common 0]} {
        incr common
      }
      if {!$common} {
        error "$file: launch and capture clocks share no pin"
      }
      lassign [lindex $launch [expr {$common - 1}]] shared launch_shared
      set capture_shared [lindex $capture [expr {$common - 1}] 1]
      lassign [lindex $launch end] launch_pin launch_time
      lassign [lindex $capture end] capture_pin capture_time
      set launch_own [expr {($launch_time - $launch_shared) / $launch_factor}]
      set capture_own [expr {($capture_time - $capture_shared) / $capture_factor}]
      set loss [expr {0.05 * ($launch_own + $capture_own)}]
      set pessimism [expr {abs($launch_shared - $capture_shared)}]
      lappend insertion [format "derate %s %s %s %s %s %.1f %.1f %.1f %.1f %.1f %.1f %.2f" $group $delay $launch_pin $capture_pin \
        $shared [expr {($launch_shared + $capture_shared) / 2.0}] $launch_own $capture_own $loss $pessimism [expr {abs($crpr)}] $slack]
    }
  }
}
set handle [open $out_dir/clock.txt w]
puts $handle "# clock insertion and derate, $mode mode at $corner, written by scripts/flat_timing.tcl"
puts $handle [join $insertion \n]
puts $handle "end"
close $handle

# PORT BUDGETS
# The partition's SDC for the mode is run in a scratch interpreter that records the period, the uncertainty
# and each port's input or output delays. Any command it doesn't know stops the run.
proc read_budgets {file} {
  set reader [interp create]
  $reader eval {
    set budgets {}
    set period ""
    set uncertainty {setup 0 hold 0}
    proc create_clock {args} {
      global period
      set period [lindex $args [expr {[lsearch $args -period] + 1}]]
    }
    proc set_clock_uncertainty {args} {
      global uncertainty
      dict set uncertainty [string range [lindex $args 0] 1 end] [lindex $args 1]
    }
    proc record {kind args} {
      global budgets
      set side [expr {"-max" in $args ? "max" : "min"}]
      set value [lindex $args [expr {[lsearch $args -$side] + 1}]]
      foreach port [lindex $args end] {
        dict set budgets $port $kind $side $value
      }
    }
    proc set_input_delay {args} { record input {*}$args }
    proc set_output_delay {args} { record output {*}$args }
    proc get_ports {patterns} { return $patterns }
    proc at_mean_arrival {clock} { return [list -clock $clock] }
    foreach command {set_timing_derate set_case_analysis set_driving_cell set_load source get_clocks get_lib_cells all_inputs all_outputs} {
      proc $command {args} {}
    }
  }
  set handle [open $file]
  $reader eval [read $handle]
  close $handle
  set found [$reader eval {list $period $uncertainty $budgets}]
  interp delete $reader
  if {[lindex $found 0] eq "" || ![dict size [lindex $found 2]]} {
    error "$file gives no period or no port budget"
  }
  return $found
}

# PIN LIMITS
# The max_transition that a partition's view declares on each input pin, from the view itself or from a file in
# the same Liberty form that stands in for it.
proc declared_limits {file} {
  if {$file eq ""} {
    return {}
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "$file: expected a time unit of 1ps"
  }
  set limits {}
  set pin ""
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line match name]} {
      set pin $name
    } elseif {[regexp {^\s*max_transition\s*:\s*([^;\s]+)\s*;} $line match value]} {
      if {$pin eq "" || ![string is double -strict $value]} {
        error "$file: unparsed max_transition line '$line'"
      }
      dict set limits $pin $value
    }
  }
  return $limits
}

# The budget's own slack at each port, for which the partition's registers are the reference: an input must
# arrive by its input delay after their mean clock arrival, and an output is needed from the outside no earlier
# than the period less its output delay and the setup uncertainty. Hold takes the -min delays alike. Flat slack
# through the port is the budget's slack here plus the partition's own slack against that SDC.
foreach {instance level} $contexts {
  set budget_file $budget_dir/${level}_$mode.sdc
  if {![file exists $budget_file]} {
    set budget_file $sdc_dir/${level}_$mode.sdc
  }
  lassign [read_budgets $budget_file] period uncertainty budgets
  set limits [declared_limits $::env(FLAT_[string toupper [string range $level 5 end]]_LIMITS)]
  set slews [dict create]
  set reference [dict get $means $instance]
  set worst [dict create setup_in {} setup_out {} hold_in {} hold_out {} flat_setup {} flat_hold {}]
  set by_port [dict create]
  foreach hierarchical [get_pins $instance/*] {
    set port [string range [get_full_name $hierarchical] [string length $instance/] end]
    regsub {\[\d+\]$} $port {} base

    # the worst slew over the leaf pins of the net through the pin, inside the partition and in the top; a net that
    # the top takes to several slices reaches the others' cells too, which count at their own pins
    set inside {}
    set slew ""
    foreach pin [leaf_pins $hierarchical] {
      set name [get_full_name $pin]
      if {[string match $instance/* $name]} {
        lappend inside $pin
      } elseif {[level_of $name] ne "top"} {
        continue
      }
      foreach rf {rise fall} {
        set value [get_property $pin slew_max_$rf]
        if {[number $value] && ($slew eq "" || $value > [lindex $slew 0])} {
          set slew [list $value [get_full_name $pin]]
        }
      }
    }
    if {$slew ne "" && (![dict exists $slews $base slew] || [lindex $slew 0] > [lindex [dict get $slews $base slew] 0])} {
      dict set slews $base slew $slew
    }
    if {[dict exists $limits $port] && (![dict exists $slews $base limit] || [dict get $limits $port] < [dict get $slews $base limit])} {
      dict set slews $base limit [dict get $limits $port]
    }

    set budget {}
    dict for {pattern entry} $budgets {
      if {[string match $pattern $port] || [string match $pattern $base]} {
        set budget $entry
      }
    }
    if {![dict size $budget]} continue

    foreach pin $inside {
      set direction [get_property $pin direction]
      foreach rf {rise fall} {
        set late [get_property $pin arrival_max_$rf]
        set early [get_property $pin arrival_min_$rf]
        set setup_slack [get_property $pin slack_max_$rf]
        set hold_slack [get_property $pin slack_min_$rf]
        set entries {}
        if {$direction eq "input" && [dict exists $budget input]} {
          if {[number $late] && [number $setup_slack]} {
            lappend entries setup_in [expr {$reference + [dict get $budget input max] - $late}]
          }
          if {[number $early] && [number $hold_slack]} {
            lappend entries hold_in [expr {$early - $reference - [dict get $budget input min]}]
          }
        } elseif {$direction eq "output" && [dict exists $budget output]} {
          if {[number $late] && [number $setup_slack]} {
            set required [expr {$late + $setup_slack}]
            lappend entries setup_out [expr {$required - $reference - $period + [dict get $budget output max] + [dict get $uncertainty setup]}]
          }
          if {[number $early] && [number $hold_slack]} {
            set required [expr {$early - $hold_slack}]
            lappend entries hold_out [expr {$reference - [dict get $budget output min] + [dict get $uncertainty hold] - $required}]
          }
        }
        if {[llength $entries] && [number $setup_slack]} {
          lappend entries flat_setup $setup_slack
        }
        if {[llength $entries] && [number $hold_slack]} {
          lappend entries flat_hold $hold_slack
        }
        foreach {key value} $entries {
          set current [dict get $worst $key]
          if {$current eq "" || $value < [lindex $current 0]} {
            dict set worst $key [list $value $port [get_full_name $pin]]
          }
          set column [dict get {flat_setup flat_setup flat_hold flat_hold setup_in budget_setup setup_out budget_setup
            hold_in budget_hold hold_out budget_hold} $key]
          if {![dict exists $by_port $base $column] || $value < [dict get $by_port $base $column]} {
            dict set by_port $base $column $value
          }
        }
      }
    }
  }

  set fields {}
  foreach key {setup_in setup_out hold_in hold_out flat_setup flat_hold} {
    set entry [dict get $worst $key]
    if {$entry eq ""} {
      lappend fields $key - -
    } else {
      lappend fields $key [format %.1f [lindex $entry 0]] [lindex $entry 1]
    }
  }
  lappend results "boundary $instance $fields"

  # the worst flat slack through each port of the context and the outside's slack against its budget, buses by
  # their name
  foreach base [lsort [dict keys $by_port]] {
    set fields {}
    foreach key {flat_setup flat_hold budget_setup budget_hold} {
      lappend fields [expr {[dict exists $by_port $base $key] ? [format %.1f [dict get $by_port $base $key]] : "-"}]
    }
    lappend results "port $instance $base [join $fields { }]"
  }

  # the worst slew at each pin group against the specification's limit and the view's declared one
  foreach base [lsort [dict keys $slews]] {
    if {![dict exists $slews $base slew]} {
      error "$instance/$base: no slew on any leaf pin of its nets"
    }
    set limit [expr {[dict exists $slews $base limit] ? [dict get $slews $base limit] : "-"}]
    lassign [dict get $slews $base slew] slew pin
    lappend results [format "slew %s %s %.1f %s %s %s" $instance $base $slew $slew_limit $limit $pin]
  }

  # the worst flat paths through the partition's ports
  foreach {key delay} {flat_setup max flat_hold min} {
    set entry [dict get $worst $key]
    if {$entry ne ""} {
      report_checks -path_delay $delay -through [get_pins [lindex $entry 2]] -format full_clock_expanded \
        >> $out_dir/boundary_paths.rpt
    }
  }
}

set handle [open $out_dir/results.txt w]
puts $handle "# flat timing, $mode mode at $corner, written by scripts/flat_timing.tcl"
puts $handle [join $results \n]
puts $handle "end"
close $handle
