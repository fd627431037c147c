source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/settings/$level.tcl

# LIBRARIES AND NETLIST
read_physical_views
read_lef $::env(SLICE_VIEWS)/llrc_slice.lef
read_lef $::env(ALIGNER_VIEWS)/llrc_aligner.lef
read_verilog $out_dir/synth.v
link_design $level

set block [ord::get_db_block]
lassign $placement_grid grid_x grid_y

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc instances_of {master_name} {
  set named {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set named [$inst getName] $inst
    }
  }
  set found {}
  foreach name [lsort -dictionary [dict keys $named]] {
    lappend found [dict get $named $name]
  }
  return $found
}

# PARTITION SIZES
set slices [instances_of llrc_slice]
set aligner [lindex [instances_of llrc_aligner] 0]
if {[llength $slices] != 4 || $aligner eq ""} {
  error "expected four llrc_slice and one llrc_aligner instance, found [llength $slices] and [llength [instances_of llrc_aligner]]"
}
set slice_width [macro_width [lindex $slices 0]]
set slice_height [macro_height [lindex $slices 0]]
set aligner_width [macro_width $aligner]
set aligner_height [macro_height $aligner]

# OUTLINE
# The slices stand in a row along the south edge, the band runs above them, and the aligner and the hub
# fill the north-west arm. The rest of the bounding box, north-east of the hub, is the decoder's notch.
# The aligner stands a column of rows in from the west edge, where the read-buffer port buffers sit
# between the pins and the aligner's own.
set slice_x [snap_up $edge_margin $grid_x]
set slice_y [snap_up $edge_margin $grid_y]
set slice_step [snap_up [expr {$slice_width + $slice_channel}] $grid_x]
set band_y [expr {$slice_y + $slice_height}]
set aligner_x [snap_up [expr {$edge_margin + $buffer_column}] $grid_x]
set aligner_y [snap_up [expr {$band_y + $band_height}] $grid_y]
set hub_x [snap_up [expr {$aligner_x + $aligner_width + $hub_channel}] $grid_x]
set notch_x [snap_up [expr {$hub_x + $hub_width}] $grid_x]
set notch_y $aligner_y
set die_width [snap_up [expr {$slice_x + 3 * $slice_step + $slice_width + $edge_margin}] $grid_x]
set die_height [snap_up [expr {$aligner_y + $aligner_height + $edge_margin}] $grid_y]

set die_outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set low $core_margin
set core_outline [list $low $low \
  [expr {$die_width - $low}] $low \
  [expr {$die_width - $low}] [expr {$notch_y - $low}] \
  [expr {$notch_x - $low}] [expr {$notch_y - $low}] \
  [expr {$notch_x - $low}] [expr {$die_height - $low}] \
  $low [expr {$die_height - $low}]]
initialize_floorplan -die_area $die_outline -core_area $core_outline -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# PARTITIONS
set index 0
foreach slice $slices {
  place_block $slice [expr {$slice_x + $index * $slice_step}] $slice_y R0
  incr index
}
place_block $aligner $aligner_x $aligner_y R0
check_macros

# PINS
# Each pin is a stub of pin_depth inside the outline, centred on a track of its layer: M5 on horizontal
# edges and M4 on vertical ones, both at a pitch of 0.048 from 0.012.
set vertical_layer M5
set horizontal_layer M4

proc track {value} {
  return [format %.3f [expr {round(($value - 0.012) / 0.048) * 0.048 + 0.012}]]
}

proc ordered_ports {pattern} {
  set scalars {}
  set bits {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name] || [$bterm getSigType] in {POWER GROUND}} continue
    if {[string match {*\[*\]} $name]} {
      lappend bits $name
    } else {
      lappend scalars $name
    }
  }
  return [concat [lsort $scalars] [lsort -dictionary $bits]]
}

# Pins on a vertical edge run along y on the horizontal layer, and pins on a horizontal edge along x on
# the vertical layer. The inside of the outline lies on the side given by inward (+1 or -1).
proc pin_on_vertical_edge {name edge_x inward y} {
  set layer $::horizontal_layer
  set x [expr {$edge_x + $inward * $::pin_depth / 2}]
  set width [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  place_pin -pin_name $name -layer $layer -location [list $x [track $y]] -pin_size [list $::pin_depth $width]
}

proc pin_on_horizontal_edge {name edge_y inward x} {
  set layer $::vertical_layer
  set y [expr {$edge_y + $inward * $::pin_depth / 2}]
  set width [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  place_pin -pin_name $name -layer $layer -location [list [track $x] $y] -pin_size [list $width $::pin_depth]
}

# Read-buffer pins face the aligner's pins of the same name, so that each runs straight across the margin.
# A port whose aligner pin is not on its west edge goes to a free slot in the aligner's span, from the north
# corner down in order of its aligner pin's distance east. The longest run over the aligner then has the
# shortest run up the edge, and the pin at the far end of the longest route sees less of its slew.
set aligner_west [microns [[$aligner getBBox] xMin]]
set taken {}
set spare {}
foreach name [ordered_ports rb_*] {
  set iterm [$aligner findITerm $name]
  set box [expr {$iterm eq "NULL" ? "" : [$iterm getBBox]}]
  if {$box ne "" && [microns [$box xMin]] - $aligner_west < 1.0} {
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    pin_on_vertical_edge $name 0 1 $y
    lappend taken [track $y]
  } else {
    lappend spare [list [expr {$box eq "" ? 0.0 : [microns [$box xMin]]}] $name]
  }
}
set spare [lmap entry [lsort -real -decreasing -index 0 $spare] {lindex $entry 1}]
set y [expr {$aligner_y + $aligner_height - 2 * $pin_pitch}]
foreach name $spare {
  while {[track $y] in $taken} {
    set y [expr {$y - $pin_pitch}]
  }
  pin_on_vertical_edge $name 0 1 $y
  set y [expr {$y - $pin_pitch}]
}
puts "Read-buffer pins: [expr {[llength [ordered_ports rb_*]] - [llength $spare]}] facing the aligner, [llength $spare] in free slots"

# Spreads pins evenly from one point of an edge towards another, on whole tracks, the first half a step
# from the start.
proc spread_pins {names edge fixed inward from to} {
  set step [expr {($to - $from) / [llength $names]}]
  set step [expr {($step < 0 ? -1 : 1) * max(0.096, floor(abs($step) / 0.048) * 0.048)}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    if {$edge eq "horizontal"} {
      pin_on_horizontal_edge $name $fixed $inward $position
    } else {
      pin_on_vertical_edge $name $fixed $inward $position
    }
    set position [expr {$position + $step}]
  }
}

# Decoder pins spread from the inner corner of the notch, dec_llr eastwards along its south edge and
# dec_bit northwards along its west edge.
spread_pins [ordered_ports dec_llr_*] horizontal $notch_y -1 $notch_x [expr {$die_width - $edge_margin}]
spread_pins [ordered_ports dec_bit_*] vertical $notch_x -1 $notch_y [expr {$die_height - $edge_margin}]

# The clock, reset and scan pins share the band's west end, where their buffers find rows.
spread_pins [concat clk rst_n scan_en [ordered_ports scan_in*] [ordered_ports scan_out*]] vertical 0 1 $aligner_y $band_y

# ROWS AND TAPS
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $partition_halo \
  -halo_width_y $partition_halo

# CHECKS
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: [join $unplaced]"
}

# REPORT
set handle [open $out_dir/floorplan.txt w]
puts $handle "floorplan of $level, written by flow/top_floorplan.tcl"
puts $handle [format "bounding box: %.3f x %.3f um" $die_width $die_height]
puts $handle [format "notch: x %.3f to %.3f, y %.3f to %.3f (%.2f W by %.2f H)" $notch_x $die_width $notch_y $die_height \
  [expr {($die_width - $notch_x) / $die_width}] [expr {($die_height - $notch_y) / $die_height}]]
puts $handle [format "band: y %.3f to %.3f" $band_y $aligner_y]
puts $handle [format "hub: x %.3f to %.3f" $hub_x $notch_x]
foreach inst [concat $slices $aligner] {
  set box [$inst getBBox]
  puts $handle [format "%s %s: x %.3f to %.3f, y %.3f to %.3f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [microns [$box yMax]]]
}
close $handle
puts [exec cat $out_dir/floorplan.txt]

write_db $out_dir/floorplan.odb
