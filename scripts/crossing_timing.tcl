# FLAT SESSION
source [file dirname [info script]]/flat_timing.tcl

set slew_limit 320.0                   ;# ps, max_transition of every cell, the limit at every level

# PINS
# The slew at a pin is the worst at the cell inputs on its net, and its slack the worst at the aligner's own
# inputs on it (for an output, at the top's).
set rows {}
foreach hierarchical [get_pins u_aligner/rb_*] {
  set name [string range [get_full_name $hierarchical] [string length u_aligner/] end]
  set inward [expr {[get_property $hierarchical direction] eq "input"}]
  set slew ""
  set setup ""
  set hold ""
  foreach net [get_nets -quiet -of_objects $hierarchical] {
    set connected [$net connected_pin_iterator]
    while {[$connected has_next]} {
      set pin [$connected next]
      if {[$pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
      foreach rf {rise fall} {
        set value [get_property $pin slew_max_$rf]
        if {[number $value] && ($slew eq "" || $value > $slew)} {
          set slew $value
        }
      }
      if {[string match u_aligner/* [get_full_name $pin]] != $inward} continue
      foreach rf {rise fall} {
        set value [get_property $pin slack_max_$rf]
        if {[number $value] && ($setup eq "" || $value < $setup)} {
          set setup $value
        }
        set value [get_property $pin slack_min_$rf]
        if {[number $value] && ($hold eq "" || $value < $hold)} {
          set hold $value
        }
      }
    }
    $connected finish
  }
  lappend rows [list $name $slew $setup $hold]
}

# A pin that the aligner leaves unread has no load inside; only rb_page_last is expected so.
set unloaded [lmap row $rows {expr {[lindex $row 1] eq "" ? [lindex $row 0] : [continue]}}]
if {[llength $rows] < 580 || [llength $unloaded] > 1} {
  error "[llength $rows] rb_ pins of u_aligner, [llength $unloaded] of them without a load: [lrange $unloaded 0 9]"
}

proc field {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

set handle [open $out_dir/pins.tsv w]
puts $handle "pin\tslew_ps\tsetup_slack_ps\thold_slack_ps"
foreach row $rows {
  puts $handle [join [list [lindex $row 0] [field [lindex $row 1]] [field [lindex $row 2]] [field [lindex $row 3]]] \t]
}
close $handle

# GROUPS
set handle [open $out_dir/groups.txt w]
puts $handle [format "%-16s %5s %9s %5s %9s %5s %9s %5s" group pins "slew" "over" "setup" "below" "hold" "below"]
foreach group {rb_page_data rb_page_valid rb_page_last rb_page_ready rb_sense_data rb_sense_cfg rb_sense_valid rb_sense_last
  rb_sense_ready} {
  set members [lmap row $rows {expr {[regexp "^$group\(\\\[\\d+\\\]\)?\$" [lindex $row 0]] ? $row : [continue]}}]
  if {![llength $members]} {
    error "no aligner pin in group $group"
  }
  set line [format "%-16s %5d" $group [llength $members]]
  foreach index {1 2 3} worst {max min min} {
    set values [lmap row $members {expr {[lindex $row $index] ne "" ? [lindex $row $index] : [continue]}}]
    if {![llength $values]} {
      append line [format " %9s %5s" - -]
      continue
    }
    if {$index == 1} {
      set count [llength [lmap value $values {expr {$value > $slew_limit ? 1 : [continue]}}]]
    } else {
      set count [llength [lmap value $values {expr {$value < 0 ? 1 : [continue]}}]]
    }
    append line [format " %9.1f %5d" [tcl::mathfunc::$worst {*}$values] $count]
  }
  puts $handle $line
}
close $handle

set loaded [lmap row $rows {expr {[lindex $row 1] ne "" ? $row : [continue]}}]
set worst [lindex [lsort -real -decreasing -index 1 $loaded] 0]
report_checks -path_delay max -through [get_pins u_aligner/[lindex $worst 0]] -fields {slew cap} -digits 1 \
  > $out_dir/worst_slew_path.rpt
set handle [open $out_dir/worst.txt w]
puts $handle "worst_slew [field [lindex $worst 1]] [lindex $worst 0]"
puts $handle "over_limit [llength [lmap row $loaded {expr {[lindex $row 1] > $slew_limit ? 1 : [continue]}}]]"
close $handle
