# ============================================================================
# route.tcl  Incremental routing of touched nets, wire comparison
# ============================================================================

namespace eval change {
  variable wires_before {}
}

# ----------------------------------------------------------------------------
# Wire signatures
# ----------------------------------------------------------------------------
# A routed net's signature: length, entry count, box and a checksum of every
# wire entry. Length and box alone miss a wire that the router moved to
# another track or layer over the same span.
proc change::wire_signature {wire} {
  set count [$wire count]
  set entries {}
  for {set index 0} {$index < $count} {incr index} {
    append entries [$wire getOpcode $index] " " [$wire getData $index] " " [$wire getCoord $index] ";"
  }
  set box [$wire getBBox]
  list [$wire getLength] $count [$box xMin] [$box yMin] [$box xMax] [$box yMax] [zlib crc32 $entries]
}

proc change::wire_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set signatures [plain_name [$net getName]] [wire_signature $wire]
    }
  }
  return $signatures
}

# Signatures in a file, one net a line, to compare two databases that no
# single session holds
proc change::save_wire_signatures {file} {
  set stream [open $file w]
  dict for {name signature} [wire_signatures] {
    puts $stream [list $name {*}$signature]
  }
  close $stream
}

proc change::read_wire_signatures {file} {
  set signatures {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[llength $line] != 8} {
      close $stream
      error "change: unparsed line in $file: $line"
    }
    dict set signatures [lindex $line 0] [lrange $line 1 end]
  }
  close $stream
  return $signatures
}

# ----------------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------------
# Must run before the first netlist edit: the global router takes its start
# state here, and the signatures are those of the start.
proc change::begin_routing {} {
  variable wires_before
  set wires_before [wire_signatures]
  global_route -start_incremental
}

# Every touched net loses its wires and is routed again by incremental
# global and detailed routing. Neighbours may move as well, which
# compare_wires counts.
proc change::route_touched {drc_file} {
  foreach net [touched_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    note rerouted [plain_name [$net getName]]
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_file -verbose 1
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
# Names of the nets whose signatures differ between two sets, nets found in
# one set only included
proc change::changed_nets {before after} {
  set changed {}
  dict for {name signature} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $signature} {
      lappend changed $name
    }
  }
  dict for {name signature} $before {
    if {![dict exists $after $name]} {
      lappend changed $name
    }
  }
  return $changed
}

# Nets rerouted since begin_routing, or since the signatures given: the
# touched ones and the neighbours that the router moved. Returns the count,
# and names every neighbour in the record.
proc change::compare_wires {{before ""}} {
  variable wires_before
  if {$before eq ""} {
    set before $wires_before
  }
  if {![dict size $before]} {
    error "change: no start signatures to compare with"
  }
  set touched [lmap net [touched_nets] { plain_name [$net getName] }]
  set after [wire_signatures]
  set changed [changed_nets $before $after]
  foreach name $changed {
    if {![dict exists $after $name]} {
      note unrouted_now $name
    } elseif {$name ni $touched} {
      note rerouted_neighbour $name
    }
  }
  note nets_touched [llength $touched]
  note nets_rerouted [llength $changed]
  return [llength $changed]
}
