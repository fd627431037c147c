source $::env(FLOW_DIR)/setup.tcl

read_db $out_dir/eco.odb

# CHECKS
# Every signal net is routed, every supply pin is on its net and nothing overlaps.
global_connect
check_placement -verbose
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "[llength $unrouted] nets without wires: [lrange $unrouted 0 9]"
}

# ROUTING OBSTRUCTIONS
# The M5 strips over the memories' pin columns served the router only; they stay out of the final database.
set obstructions 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M5"} {
    odb::dbObstruction_destroy $obstruction
    incr obstructions
  }
}
puts "M5 routing obstructions removed: $obstructions"

# NAMES
# Tree buffers named after an escaped instance name keep its backslashes before plain characters (g_set\_1\_),
# which the SPEF reader refuses. Those backslashes go.
set renamed 0
foreach object [concat [[ord::get_db_block] getNets] [[ord::get_db_block] getInsts]] {
  set name [$object getName]
  if {[regexp {\\[^\]\[./\\]} $name]} {
    $object rename [regsub -all {\\([^\]\[./\\])} $name {\1}]
    incr renamed
  }
}
puts "names without stray escapes: $renamed renamed"

# FINAL DATABASE
# Written ahead of any extraction, which drops the router's patches.
write_db $out_dir/final.odb
write_def $out_dir/final.def
