# ============================================================================
# clock_leaves.tcl  Slice clock tree shape, leaves and register density
# ============================================================================

source flow/flat_design.tcl
set report_file $::env(REPORT)
set part        $::env(PART)
set clock_net   core_clk
set max_span    14.0
if {$part ni {registers tree}} {
  error "clock_leaves: PART is registers or tree, not $part"
}
require_files [list $::env(DB)]
read_db $::env(DB)
set block [ord::get_db_block]

set report [open $report_file w]
proc say {text} {
  global report
  puts $report $text
  puts $text
}

proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc quartiles {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  lmap share {0.0 0.25 0.5 0.75 1.0} { lindex $sorted [expr {min($count - 1, int($share * $count))}] }
}

proc mean {values} {
  expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Registers of the database, spares left out, and how many registers share
# a window of the leaf span with each (itself included).
set registers {}
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master]} continue
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    continue
  }
  lappend registers [centre $inst]
}
if {![llength $registers]} {
  error "clock_leaves: no registers in $::env(DB)"
}

set bins [dict create]
foreach point $registers {
  lassign $point x y
  dict lappend bins "[expr {int(floor($x / $max_span))}] [expr {int(floor($y / $max_span))}]" $point
}
set neighbours {}
foreach point $registers {
  lassign $point x y
  set i [expr {int(floor($x / $max_span))}]
  set j [expr {int(floor($y / $max_span))}]
  set count 0
  foreach di {-1 0 1} {
    foreach dj {-1 0 1} {
      set key "[expr {$i + $di}] [expr {$j + $dj}]"
      if {![dict exists $bins $key]} continue
      foreach other [dict get $bins $key] {
        if {abs([lindex $other 0] - $x) <= $max_span / 2 && abs([lindex $other 1] - $y) <= $max_span / 2} {
          incr count
        }
      }
    }
  }
  lappend neighbours $count
}
say "Registers of $::env(DB)"
say [format "  %d registers, %d spare flops left out" [llength $registers] $spare_flops]
say [format "  Registers in a %.0f x %.0f um window centred on each register: least %d, quartiles %d %d %d, most %d" \
       $max_span $max_span {*}[quartiles $neighbours]]
if {$part eq "registers"} {
  close $report
  exit 0
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# The tree is walked from the clock net through buffers, inverters and
# clock gates. Every other input pin on a tree net is a sink of that net.

proc is_tree_cell {inst} {
  regexp {^(BUF|INV|ICG|CKINV)} [[$inst getMaster] getName]
}

set root [$block findNet $clock_net]
if {$root eq "NULL"} {
  error "clock_leaves: no net $clock_net in $::env(DB)"
}
set queue [list [list $root 0 0]]
set nets {}
set trunk {}
set buffers_by_depth [dict create]
set branches_by_depth [dict create]
set masters_by_depth [dict create]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net depth gated
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_tree_cell $inst]} {
      set is_gate [string match ICG* [[$inst getMaster] getName]]
      set output [expr {$is_gate ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set next_depth [expr {$is_gate ? $depth : $depth + 1}]
      if {!$is_gate && [string match memory_clock* [$inst getName]]} {
        dict incr branches_by_depth $next_depth
      } elseif {!$is_gate} {
        dict incr buffers_by_depth $next_depth
        dict incr masters_by_depth "$next_depth [[$inst getMaster] getName]"
      }
      lappend queue [list [$output getNet] $next_depth [expr {$gated || $is_gate}]]
    } else {
      lappend sinks $iterm
    }
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && !$gated && [string match clkbuf* [[$driver getInst] getName]]} {
    lappend trunk [list [$net getName] $depth [centre [$driver getInst]]]
  }
  if {[llength $sinks]} {
    set driver_name [expr {$driver eq "NULL" ? "port" : [[$driver getInst] getName]}]
    set driver_cell [expr {$driver eq "NULL" ? "port" : [regsub {_ASAP7_75t_.*} [[[$driver getInst] getMaster] getName] {}]}]
    lappend nets [dict create net [$net getName] driver $driver_name cell $driver_cell depth $depth gated $gated \
                    sinks $sinks]
  }
}
if {![dict size $buffers_by_depth]} {
  error "clock_leaves: no clock tree on $clock_net in $::env(DB)"
}

# ----------------------------------------------------------------------------
# Islands
# ----------------------------------------------------------------------------
set islands [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([^_]+)_} [$inst getName] -> island]} continue
  set box [$inst getBBox]
  set dbu [$block getDefUnits]
  set corners [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  if {[dict exists $islands $island]} {
    lassign [dict get $islands $island] x0 y0 x1 y1
    lassign $corners a0 b0 a1 b1
    set corners [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
  }
  dict set islands $island $corners
}

# ----------------------------------------------------------------------------
# Leaves
# ----------------------------------------------------------------------------
# A leaf is a tree net that reaches registers. Its span is the larger side
# of the box round its registers' centres.
set leaves {}
set memory_nets {}
foreach entry $nets {
  set points {}
  set macro_pins 0
  foreach iterm [dict get $entry sinks] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      incr macro_pins
      continue
    }
    lappend points [centre $inst]
  }
  if {$macro_pins} {
    lappend memory_nets [dict merge $entry [dict create macro_pins $macro_pins]]
  }
  if {![llength $points]} continue
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set near_island 0
  dict for {island box} $islands {
    lassign $box a0 b0 a1 b1
    if {$a0 <= $x1 + 1.0 && $a1 >= $x0 - 1.0 && $b0 <= $y1 + 1.0 && $b1 >= $y0 - 1.0} {
      set near_island 1
      break
    }
  }
  lappend leaves [dict merge $entry [dict create count [llength $points] \
    span [expr {max($x1 - $x0, $y1 - $y0)}] near_island $near_island]]
}
if {![llength $leaves]} {
  error "clock_leaves: no leaf of $clock_net reaches a register"
}

say "Clock tree of $clock_net, $::env(DB)"
set sinks_total 0
foreach leaf $leaves { incr sinks_total [dict get $leaf count] }
set macro_pins 0
foreach entry $memory_nets { incr macro_pins [dict get $entry macro_pins] }
set tree_buffers [tcl::mathop::+ {*}[dict values $buffers_by_depth]]
set branch_cells [tcl::mathop::+ 0 {*}[dict values $branches_by_depth]]
say [format "  %d leaf nets reach %d registers, %.1f a leaf" [llength $leaves] $sinks_total \
       [expr {double($sinks_total) / [llength $leaves]}]]
say [format "  Sinks: %d register clock pins and %d memory clock pins" $sinks_total $macro_pins]
say [format "  Tree cells: %d tree buffers and %d memory branch cells (feed and driver), %d in all" \
       $tree_buffers $branch_cells [expr {$tree_buffers + $branch_cells}]]
say ""
say "  Buffers by depth from the root (clock gates not counted as a level)"
say [format "    %-6s %8s %8s  %s" Depth Tree Branch "Tree cells"]
foreach depth [lsort -integer [dict keys $buffers_by_depth]] {
  set cells {}
  dict for {key count} $masters_by_depth {
    lassign $key at master
    if {$at == $depth} { lappend cells "[regsub {_ASAP7_75t_.*} $master {}] $count" }
  }
  set branch [expr {[dict exists $branches_by_depth $depth] ? [dict get $branches_by_depth $depth] : 0}]
  say [format "    %-6d %8d %8d  %s" $depth [dict get $buffers_by_depth $depth] $branch [join [lsort $cells] {, }]]
}
say ""

say "  Leaves by driver cell"
say [format "    %-8s %7s %10s %11s %11s" Cell Leaves Registers "Mean size" "Mean span"]
set by_cell [dict create]
foreach leaf $leaves {
  dict lappend by_cell [dict get $leaf cell] $leaf
}
foreach cell [lsort [dict keys $by_cell]] {
  set members [dict get $by_cell $cell]
  set counts [lmap leaf $members { dict get $leaf count }]
  set spans  [lmap leaf $members { dict get $leaf span }]
  say [format "    %-8s %7d %10d %11.1f %11.1f" $cell [llength $members] [tcl::mathop::+ {*}$counts] \
         [mean $counts] [mean $spans]]
}
say ""

say "  Leaves by depth and by the FFT's clock gate"
say [format "    %-6s %-7s %7s %10s %11s %11s" Depth Gated Leaves Registers "Mean size" "Mean span"]
set groups [dict create]
foreach leaf $leaves {
  dict lappend groups "[dict get $leaf depth] [dict get $leaf gated]" $leaf
}
foreach key [lsort -dictionary [dict keys $groups]] {
  lassign $key depth gated
  set members [dict get $groups $key]
  set counts [lmap leaf $members { dict get $leaf count }]
  set spans  [lmap leaf $members { dict get $leaf span }]
  say [format "    %-6d %-7s %7d %10d %11.1f %11.1f" $depth [expr {$gated ? "yes" : "no"}] [llength $members] \
         [tcl::mathop::+ {*}$counts] [mean $counts] [mean $spans]]
}
say ""

say "  Leaves by registers driven"
say [format "    %-10s %7s %10s %11s" Registers Leaves "Mean span" "Span >= 12"]
foreach {low high} {1 4 5 8 9 10 11 12 13 16 17 24 25 32 33 64} {
  set members {}
  foreach leaf $leaves {
    set count [dict get $leaf count]
    if {$count >= $low && $count <= $high} { lappend members $leaf }
  }
  if {![llength $members]} continue
  set spans [lmap leaf $members { dict get $leaf span }]
  set wide 0
  foreach span $spans { if {$span >= 12.0} { incr wide } }
  say [format "    %-10s %7d %10.1f %11d" "$low-$high" [llength $members] [mean $spans] $wide]
}
set spans [lmap leaf $leaves { dict get $leaf span }]
say [format "  Leaf span, um: least %.1f, quartiles %.1f %.1f %.1f, most %.1f (limit %.0f)" {*}[quartiles $spans] $max_span]
say ""

set near [lmap leaf $leaves { expr {[dict get $leaf near_island] ? [dict get $leaf count] : {}} }]
set near [lsearch -all -inline -not -exact $near {}]
set clear [lmap leaf $leaves { expr {[dict get $leaf near_island] ? {} : [dict get $leaf count]} }]
set clear [lsearch -all -inline -not -exact $clear {}]
say "  Leaves whose register box comes within 1 um of a spare island ([dict size $islands] islands)"
say [format "    %-16s %7s %11s" "" Leaves "Mean size"]
say [format "    %-16s %7d %11.1f" "near an island" [llength $near] [mean $near]]
say [format "    %-16s %7d %11.1f" "clear of islands" [llength $clear] [mean $clear]]
say ""

# Nearest ungated tree net of each depth to each memory clock pin, measured
# as the memory branch script measures its reach (driver centre to pin
# centre, Manhattan)
say "  Nearest ungated tree net driver to each memory clock pin, um"
set depths [lsort -integer -unique [lmap entry $trunk { lindex $entry 1 }]]
set depths [lrange $depths 0 4]
set heading [format "    %-48s" Memory]
foreach depth $depths { append heading [format " %8s" "depth $depth"] }
say $heading
set dbu [$block getDefUnits]
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  set pin ""
  foreach name {clk rclk wclk} {
    set pin [$inst findITerm $name]
    if {$pin ne "NULL"} break
  }
  if {$pin eq "NULL"} {
    error "clock_leaves: no clock pin on [$inst getName]"
  }
  set box [$pin getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set row [format "    %-48s" [$inst getName]]
  foreach depth $depths {
    set nearest ""
    foreach entry $trunk {
      lassign $entry name at place
      if {$at != $depth} continue
      set distance [expr {abs([lindex $place 0] - $px) + abs([lindex $place 1] - $py)}]
      if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest eq ""} {
      append row [format " %8s" -]
    } else {
      append row [format " %8.1f" $nearest]
    }
  }
  say $row
}
say ""

say "  Memory clock pins on tree nets"
say [format "    %-34s %-34s %6s %6s" Net Driver Depth Pins]
foreach entry $memory_nets {
  say [format "    %-34s %-34s %6d %6d" [dict get $entry net] [dict get $entry driver] \
         [dict get $entry depth] [dict get $entry macro_pins]]
}
close $report
