# ============================================================================
# scan_reorder.tcl  Scan chains regrouped by clock leaf after the tree
# ============================================================================
# Chains are stitched by location before the tree exists, so neighbours in a
# chain often hang on different leaves, and every such hop takes skew and
# the derate of two unshared branches as hold shortfall. After the tree each
# chain keeps its flops, its first and its last flop, and its leaves in the
# order the chain first reaches them, but the flops of one leaf follow each
# other. The clock and cell places are unchanged.

namespace eval scan_reorder {}

# Flop that drives a scan input, through buffers that placement may have
# put on the chain
proc scan_reorder::source_flop {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} { return "" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[$inst findITerm SI] ne "NULL"} { return $inst }
    if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc scan_reorder::run {} {
  set block [ord::get_db_block]

  # Successor of each flop along the chains
  set flops {}
  set next [dict create]
  set has_prev [dict create]
  set spares 0
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [$inst findITerm QN] eq "NULL"} continue
    if {[string match spare_* [$inst getName]]} {
      incr spares
      continue
    }
    lappend flops $inst
    set prev [source_flop $si]
    if {$prev ne ""} {
      dict set next $prev $inst
      dict set has_prev $inst 1
    }
  }

  set moved 0
  set chains 0
  foreach head $flops {
    if {[dict exists $has_prev $head]} continue
    set chain [list $head]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
      if {[llength $chain] > 100000} {
        error "scan reorder: a chain loops through [[lindex $chain 0] getName]"
      }
    }
    incr chains
    if {[llength $chain] < 4} continue

    # Leaves in order of first reach, the ends kept
    set middle [lrange $chain 1 end-1]
    set order {}
    set members [dict create]
    foreach flop $middle {
      set leaf [[[$flop findITerm CLK] getNet] getName]
      if {![dict exists $members $leaf]} {
        lappend order $leaf
      }
      dict lappend members $leaf $flop
    }
    set regrouped [list [lindex $chain 0]]
    foreach leaf $order {
      lappend regrouped {*}[dict get $members $leaf]
    }
    lappend regrouped [lindex $chain end]

    # Restitch the flops whose predecessor changed
    for {set index 1} {$index < [llength $regrouped]} {incr index} {
      set flop [lindex $regrouped $index]
      set prev [lindex $regrouped [expr {$index - 1}]]
      if {[lindex $chain $index] eq $flop && [lindex $chain [expr {$index - 1}]] eq $prev} continue
      set si [$flop findITerm SI]
      $si disconnect
      $si connect [[$prev findITerm QN] getNet]
      incr moved
    }
  }

  # Chain buffers left without loads
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set again 1
      }
    }
  }
  puts "scan reorder: $chains chains, $moved scan inputs restitched, $removed chain buffers removed, $spares spare flops passed over"
}

scan_reorder::run
