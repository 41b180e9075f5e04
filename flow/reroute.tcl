# ============================================================================
# reroute.tcl  New routes for nets that router markers name
# ============================================================================

# A marker that the router's own repair leaves in place is routed again from
# scratch: each net it names loses its wires and gets a new global and
# detailed route. Returns the nets rerouted.
proc reroute_marked {drc_file new_drc_file} {
  set block [ord::get_db_block]
  set stream [open $drc_file]
  set text [read $stream]
  close $stream
  set names [lsort -unique [lmap item [regexp -all -inline {net:[^ \n]+} $text] { string range $item 4 end }]]
  if {![llength $names]} {
    return {}
  }
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $new_drc_file -verbose 1
  return $names
}
