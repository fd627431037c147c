source $::env(FLOW_DIR)/setup.tcl

read_physical_views
read_timing_views SS
read_verilog $out_dir/synth.v
link_design $level

# DIE AND CORE
lassign [size_floorplan $utilization $aspect_ratio $core_margin] cell_area macro_area
source $platform_dir/openRoad/make_tracks.tcl
lassign [core_box] x0 y0 x1 y1

# PAGE BANKS
# Two rows of three mirrored pairs, set 0 above set 1, flush with the north and east edges. Pages 2k and 2k+1 form
# pair k, with their pin edges facing the channel between them. The macros block M1 to M4, so the channel left on
# the west side carries the read-buffer ports down to the logic along the south edge. A gap between the two rows,
# covered by the halos, keeps M4 open across the die at mid height; without it every horizontal wire between
# the pairs' channels, the clock's too, detours through the south band.
if {[llength [macro_instances]] != 12} {
  error "expected 12 page banks, found [llength [macro_instances]]"
}
set banks {}
foreach inst [macro_instances] {
  if {![regexp {set\\?\[(\d+)\\?\].*page\\?\[(\d+)\\?\]} [$inst getName] -> set page]} {
    error "no set and page in the bank name [$inst getName]"
  }
  dict set banks $set $page $inst
}
set bank_width [macro_width [dict get $banks 0 0]]
set bank_height [macro_height [dict get $banks 0 0]]
set pair_width [expr {2 * $bank_width + $pair_channel}]
set west_channel [expr {$x1 - $x0 - 3 * $pair_width}]
if {$west_channel < 14} {
  error "the west channel is [format %.1f $west_channel] um, too narrow for rows with taps"
}
for {set pair 0} {$pair < 3} {incr pair} {
  set left [expr {$x1 - (3 - $pair) * $pair_width}]
  foreach set {0 1} {
    set y [expr {$y1 - ($set + 1) * $bank_height - $set * $set_gap}]
    place_block [dict get $banks $set [expr {2 * $pair}]] $left $y MY
    place_block [dict get $banks $set [expr {2 * $pair + 1}]] [expr {$left + $pair_width - $bank_width}] $y R0
  }
}
check_macros
block_pin_vias
set logic_top [expr {$y1 - 2 * $bank_height - $set_gap - $macro_halo}]

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Hard page data on the north edge over the pair channels, each page over the half of the channel that its banks
# face, so that its input registers stand between the pins and the write ports of both its banks. The banks block
# M2 and M4, so with these pins on the west edge the write data had to cross the bank columns. The page handshake
# sits over the middle channel, by the page store's control. Sense beats stay on the west edge beside the south
# strip, index beats and test on the south edge facing the band, and the credits from the hub on the east edge.
proc page_bits {page} {
  set names {}
  for {set bit [expr {64 * $page}]} {$bit < 64 * ($page + 1)} {incr bit} {
    lappend names [format {rb_page_data[%d]} $bit]
  }
  return $names
}
for {set pair 0} {$pair < 3} {incr pair} {
  set low [expr {$x1 - (3 - $pair) * $pair_width + $bank_width}]
  set groups [list [page_bits [expr {2 * $pair}]] [page_bits [expr {2 * $pair + 1}]]]
  if {$pair == 1} {
    set groups [linsert $groups 1 {rb_page_valid rb_page_ready rb_page_last}]
  }
  pins_along_edge top [expr {$low + 1}] [expr {$low + $pair_channel - 1}] $groups
}
pins_along_edge left [expr {$y0 + 1}] [expr {$y0 + $sense_pin_span}] {
  {rb_sense_valid rb_sense_ready rb_sense_data rb_sense_cfg rb_sense_last}
}
# The clock pin stands in the middle of the index beats, under the middle of the band that the tree spreads along.
set index_ports [lsort -dictionary [lmap port [get_ports {ix_valid ix_last ix_kind ix_data}] {get_full_name $port}]]
set half [expr {[llength $index_ports] / 2}]
pins_along_edge bottom [expr {$x0 + 1}] [expr {$x1 - 1}] [list \
  {rst_n scan_en scan_in scan_out} \
  [lrange $index_ports 0 [expr {$half - 1}]] \
  {clk} \
  [lrange $index_ports $half end] \
]
pins_along_edge right [expr {$y0 + 1}] [expr {$logic_top - 1}] {
  {llr_credit ring_free}
}

check_pins

# SAVE
write_floorplan_report $cell_area $macro_area
write_db $out_dir/floorplan.odb
