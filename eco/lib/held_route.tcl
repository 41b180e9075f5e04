# ============================================================================
# held_route.tcl  Routes new branches with every other wire held
# ============================================================================
# A scratch session reads the changed DEF, turns the wiring of every net
# into special wiring and routes only the listed nets below a top layer.
# The router loads sound regular wires but may move them to make way, so
# nothing else keeps its regular wiring. The listed nets keep their old
# wiring too, as special wiring of their own, and carry only the pins of
# their new branch; def_wiring.py splices the branches into the changed DEF.

namespace eval change {}

# Wiring of one net as special wiring of the same net
proc change::hold_net_wiring {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  set count 0
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        error "[$net getName]: block via in regular wiring"
      }
      set origin [$shape getViaXY]
      odb::dbSBox_create $swire $via [lindex $origin 0] [lindex $origin 1] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::delete_dbShape $shape
  odb::delete_dbWireShapeItr $shapes
  odb::dbWire_destroy $wire
  return $count
}

# Every net's wiring held; nets not listed become special
proc change::hold_wiring {route_nets} {
  set block [ord::get_db_block]
  set listed [dict create]
  foreach name $route_nets {
    dict set listed $name 1
  }
  set held 0
  set shapes 0
  foreach net [$block getNets] {
    set name [$net getName]
    incr shapes [change::hold_net_wiring $net]
    if {![dict exists $listed $name]} {
      $net setSpecial
      incr held
    }
  }
  foreach name $route_nets {
    if {[$block findNet $name] eq "NULL"} {
      error "net $name to route is not in the layout"
    }
  }
  puts "change: $held nets held as special wiring, $shapes shapes, [llength $route_nets] nets to route"
}

# Global and detailed routing of the listed nets within bottom..top
proc change::route_branches {bottom top drc_file} {
  set_routing_layers -signal $bottom-$top -clock $bottom-$top
  global_route -critical_nets_percentage 0 -verbose
  hook_route_branches $bottom $top $drc_file
}
