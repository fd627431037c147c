source $::env(FLOW_DIR)/setup.tcl

read_physical_views
read_timing_views SS
read_verilog $out_dir/synth.v
link_design $level

# DIE AND CORE
lassign [size_floorplan $utilization $aspect_ratio $core_margin] cell_area macro_area
source $platform_dir/openRoad/make_tracks.tcl
lassign [core_box] x0 y0 x1 y1

# INDEX MACROS
# The two index macros stand at the south corners, mirrored so that both pin edges face the logic between them.
set macros [macro_instances]
if {[llength $macros] != 2} {
  error "expected 2 index macros, found [llength $macros]"
}
lassign $macros west east
place_block $west $x0 $y0 MY
place_block $east [expr {$x1 - [macro_width $east]}] $y0 R0
check_macros
block_pin_vias

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Every port faces the top band on the north edge, one stretch a bus.
pins_along_edge top [expr {$x0 + 1}] [expr {$x1 - 1}] {
  {ix_valid ix_last ix_kind ix_data}
  {llr_valid llr_last llr_data llr_pop}
  {clk rst_n slice_id scan_en scan_in scan_out}
  {bit_valid bit_last bit_fail bit_data free_count}
  {ev_valid ev_entry ev_bit ev_gen ev_credit_in}
  {ev_in_valid ev_in_entry ev_in_bit ev_in_gen ev_credit}
  {bc_valid bc_entry bc_llr}
  {bc_in_valid bc_in_entry bc_in_llr}
}

check_pins

# SAVE
write_floorplan_report $cell_area $macro_area
write_db $out_dir/floorplan.odb
