source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/settings/$level.tcl

read_db $out_dir/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# MESH PLACEMENT
# Each partition's current is taken into its M5 straps at their middle, which is farthest from the strap ends,
# so a VDD and a VSS strap of M8 lie one either side of that line, a pair gap apart, for the slices and the
# aligner alike. The M8 pitch is the nearest to mesh_pitch that puts a whole number of pitches between the
# two lines.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set middles [dict create]
foreach inst [macro_instances] {
  set box [[$inst findITerm VDD] getBBox]
  dict set middles [[$inst getMaster] getName] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}
set slice_middle [dict get $middles llrc_slice]
set aligner_middle [dict get $middles llrc_aligner]
set pitches [expr {max(1, round(($aligner_middle - $slice_middle) / $mesh_pitch))}]
set mesh_pitch [expr {round(($aligner_middle - $slice_middle) / $pitches * $units) / double($units)}]
set pair_offset [expr {($mesh_width + $mesh_pair_gap) / 2}]
set core_low [microns [[$block getCoreArea] yMin]]
set mesh_offset [expr {fmod($slice_middle - $pair_offset - $core_low, $mesh_pitch)}]
puts [format "mesh: M8 pitch %.3f um, pairs around y = %.3f (slices) and %.3f (aligner)" $mesh_pitch \
  $slice_middle $aligner_middle]

# TOP GRID
# Rails on every row of the band and the hub, M5 straps over them, and the M8 and M9 mesh over the whole
# outline. M9's pitch divides the 50 um bump pitch, so every bump lands on a strap of its rail.
lassign $mesh_layers mesh_horizontal mesh_vertical
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins $mesh_vertical
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $band_strap_pitch -offset 0.3
add_pdn_stripe -grid top -layer $mesh_horizontal -width $mesh_width -spacing $mesh_pair_gap -pitch $mesh_pitch \
  -offset $mesh_offset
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

# MIDDLE STACKS
# The stacks on the pairs at the partitions' middles take most of each strap's current, so they get most of the
# rows of cuts that the M8 strap holds. One stack that tall lands on M6 as a strip taller than M6's 640 nm width
# limit, and its M5-M6 and M6-M7 cuts' enclosures differ, so the landing bends. Each such stack is therefore
# replaced by midline_groups stacks of midline_group_rows rows, one group pitch apart, whose M6 landings are
# rectangles: the M5-M6 via's M6 enclosure is made as wide as the M6-M7 via's, and the M6-M7 via's as tall as
# the M5-M6 via's. Only these two lines of stacks widen their M6 and M7 landings, and the groups lie inside
# the footprint of the single stack that they replace; elsewhere the stacks keep stack_rows, and with them the
# M6 tracks that the buses take over the partitions.
proc group_via {via rows m6_width m6_y_enclosure} {
  set block [ord::get_db_block]
  set name [$via getName]_group$rows
  set clone [$block findVia $name]
  if {$clone ne "NULL"} {
    return $clone
  }
  set params [$via getViaParams]
  $params setNumCutRows $rows
  switch [[$params getBottomLayer] getName] {
    M5 {
      $params setXTopEnclosure [expr {($m6_width - [$params getXCutSize]) / 2}]
      $params setYTopEnclosure $m6_y_enclosure
    }
    M6 {
      $params setXBottomEnclosure [expr {($m6_width - [$params getXCutSize]) / 2}]
      $params setYBottomEnclosure $m6_y_enclosure
    }
    M7 {
      $params setYTopEnclosure $m6_y_enclosure
    }
  }
  set clone [odb::dbVia_create $block $name]
  $clone setViaParams $params
  if {[$via getViaGenerateRule] ne "NULL"} {
    $clone setViaGenerateRule [$via getViaGenerateRule]
  }
  return $clone
}

# The M6 landing of a group: as wide as the widest of the two vias' M6 enclosures, and as tall as its cuts and
# the larger of their enclosures.
proc m6_landing {vias} {
  set width 0
  set y_enclosure 0
  foreach via $vias {
    set params [$via getViaParams]
    switch [[$params getBottomLayer] getName] {
      M5 {
        set width [expr {max($width, [$params getXCutSize] + 2 * [$params getXTopEnclosure])}]
        set y_enclosure [expr {max($y_enclosure, [$params getYTopEnclosure])}]
      }
      M6 {
        set width [expr {max($width, [$params getXCutSize] + 2 * [$params getXBottomEnclosure])}]
        set y_enclosure [expr {max($y_enclosure, [$params getYBottomEnclosure])}]
      }
    }
  }
  return [list $width $y_enclosure]
}

set lines [dict create VDD {} VSS {}]
foreach inst [macro_instances] {
  set middle [expr {round([dict get $middles [[$inst getMaster] getName]] * $units)}]
  foreach net {VDD VSS} side {-1 1} {
    dict lappend lines $net [list [$inst getBBox] [expr {$middle + $side * round($pair_offset * $units)}]]
  }
}
set stacks [dict create]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
      set via [$box getBlockVia]
      if {![regexp {^(VIA56|via6_7|via7_8)_} [$via getName]]} continue
      lassign [$box getViaXY] x y
      foreach line [dict get $lines $net] {
        lassign $line inst_box strap_y
        if {$x < [$inst_box xMin] || $x > [$inst_box xMax] || abs($y - $strap_y) > $units} continue
        if {$y != $strap_y} {
          error "$net stack at ([microns $x], [microns $y]) is off its M8 strap at [microns $strap_y]"
        }
        dict lappend stacks [list $net $x $y] [list $swire $box]
        break
      }
    }
  }
}
if {![dict size $stacks]} {
  error "no stack found on the M8 pairs at the partitions' middles"
}
set grouped 0
dict for {key pieces} $stacks {
  lassign $key net x y
  if {[llength $pieces] != 3} {
    error "$net stack at ([microns $x], [microns $y]) has [llength $pieces] vias, not 3"
  }
  set vias {}
  foreach piece $pieces {
    lappend vias [[lindex $piece 1] getBlockVia]
  }
  lassign [m6_landing $vias] m6_width m6_y_enclosure
  set params [[lindex $vias 0] getViaParams]
  set group_pitch [expr {($midline_group_rows + 1) * ([$params getYCutSize] + [$params getYCutSpacing])}]
  foreach piece $pieces via $vias {
    lassign $piece swire box
    set shape [$box getWireShapeType]
    set group [group_via $via $midline_group_rows $m6_width $m6_y_enclosure]
    for {set k 0} {$k < $midline_groups} {incr k} {
      set offset [expr {round(($k - ($midline_groups - 1) / 2.0) * $group_pitch)}]
      odb::dbSBox_create $swire $group $x [expr {$y + $offset}] $shape
    }
    odb::dbSBox_destroy $box
  }
  incr grouped
}
puts "mesh: $grouped stacks at the partitions' middles split into $midline_groups groups of $midline_group_rows rows"

# CHECKS
# The platform gives M8 and M9 no resistance, which stops the grid analysis, so the extraction rules'
# figures are set first.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/pdn.odb
