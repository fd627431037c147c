source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/settings/$level.tcl

read_db $out_dir/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails on every row of the band and the hub, M5 straps over them, and the M8 and M9 mesh over the whole
# outline. Each mesh layer's pitch divides the 50 um bump pitch, so every bump lands on a strap of its rail. M9
# is the thinner layer and runs at half M8's pitch; the via stacks from M5 land on M8 only, so their count and the
# M6 tracks that they close stay as they were.
lassign $mesh_layers mesh_horizontal mesh_vertical
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins $mesh_vertical
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $band_strap_pitch -offset 0.3
add_pdn_stripe -grid top -layer $mesh_horizontal -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_stripe -grid top -layer $mesh_vertical -width $mesh_vertical_width \
  -spacing [expr {$mesh_vertical_pitch / 2 - $mesh_vertical_width}] -pitch $mesh_vertical_pitch \
  -offset [expr {$mesh_vertical_pitch / 4}]

# Vias above M6 use wider cut pitches than pdngen's default arrays, which break the kit's cut spacing. A stack
# from M5 to the mesh is held to a few rows of cuts: its M6 and M7 landings would otherwise span the strap's whole
# width and close a third of the M6 tracks that the buses take over the partitions.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers [list M5 $mesh_horizontal] -cut_pitch {0.34 0.08} -max_rows $stack_rows
add_pdn_connect -grid top -layers [list $mesh_horizontal $mesh_vertical] -cut_pitch 0.114

# PARTITIONS
# Each partition brings its supplies out as M5 straps, which the mesh reaches through via stacks. The grid's halo
# cuts the top's straps, so it is one row high, not the placement halo: at the placement halo the straps stopped
# short of the rails of the rows beside it, and those rails took 218 mV of static drop on VSS.
set row_height [microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
define_pdn_grid -macro -name partitions -cells {llrc_slice llrc_aligner} -voltage_domains CORE \
  -halo [list $row_height $row_height $row_height $row_height]
add_pdn_connect -grid partitions -layers [list M5 $mesh_horizontal] -cut_pitch {0.34 0.08} -max_rows $stack_rows

# The top's M5 straps belong to the band, the hub and the channels. Temporary M5 blockages over the
# partitions, one row high around them as the grid's halo, keep them off the partitions' own M5 straps and pins,
# and are removed once the grid is built.
set block [ord::get_db_block]
set strap_layer [[ord::get_db_tech] findLayer M5]
set halo [expr {round($row_height * [$block getDbUnitsPerMicron])}]
set blockages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blockages [odb::dbObstruction_create $block $strap_layer \
      [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

pdngen

foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

# CHECKS
# The platform gives M8 and M9 no resistance, which stops the grid analysis, so the extraction rules'
# figures are set first.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/pdn.odb
