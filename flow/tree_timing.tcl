# ============================================================================
# tree_timing.tcl  Routed slice tree: arrival by leaf depth, memory leads
# ============================================================================

source flow/flat_design.tcl
source flow/slice/corners.tcl
set report_file $::env(REPORT)
set corners     {SS FF TT}

require_files [list $::env(DB) $::env(SPEF) constraints/tfm_slice.func.sdc]
read_corners
read_db $::env(DB)
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc constraints/tfm_slice.func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set report [open $report_file w]
proc say {text} {
  global report
  puts $report $text
  puts $text
}

proc spread_of {times} {
  set count [llength $times]
  list $count [expr {[tcl::mathop::+ 0.0 {*}$times] / $count}] \
       [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# ----------------------------------------------------------------------------
# Depth of each clock net
# ----------------------------------------------------------------------------
# Buffers between core_clk and the net; a clock gate passes without a level.
set depths [dict create core_clk [list 0 0]]
proc net_depth {net} {
  global depths
  set name [$net getName]
  if {[dict exists $depths $name]} {
    return [dict get $depths $name]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "tree_timing: clock net $name has no driver"
  }
  set inst [$driver getInst]
  set cell [[$inst getMaster] getName]
  if {[string match ICG* $cell]} {
    lassign [net_depth [[$inst findITerm CLK] getNet]] depth gated
    set result [list $depth 1]
  } elseif {[regexp {^(BUF|INV)} $cell]} {
    lassign [net_depth [[$inst findITerm A] getNet]] depth gated
    set result [list [expr {$depth + 1}] $gated]
  } else {
    error "tree_timing: clock net $name is driven by $cell"
  }
  dict set depths $name $result
  return $result
}

# ----------------------------------------------------------------------------
# Register arrivals by leaf depth
# ----------------------------------------------------------------------------
proc pin_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  error "tree_timing: no core_clk arrival at [get_full_name $pin] at $corner"
}

set groups [dict create]
set all [dict create]
set register_times [dict create]
set leaf_times [dict create]
set leaf_of [dict create]
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in $macro_cells} continue
  if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock == 1"]]} continue
  set name [get_full_name $pin]
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    error "tree_timing: no pin $name in the database"
  }
  set leaf [$iterm getNet]
  lassign [net_depth $leaf] depth gated
  foreach corner $corners {
    set time [pin_arrival $pin $corner]
    dict lappend groups "$corner $depth $gated" $time
    dict lappend all $corner $time
    dict set register_times $corner $name $time
    if {$corner eq "SS"} {
      dict lappend leaf_times [$leaf getName] $time
      dict set leaf_of [$iterm getInst] [$leaf getName]
    }
  }
}

say "Register clock arrival by leaf depth, $::env(DB) with $::env(SPEF)"
say "Mean of early and late rising arrival, memories and the clock gate left out, ps"
say ""
say [format "  %-6s %-6s %-6s %9s %9s %9s %9s %9s" Corner Depth Gated Registers Mean Least Most Spread]
foreach corner $corners {
  foreach key [lsort -dictionary [dict keys $groups]] {
    lassign $key at depth gated
    if {$at ne $corner} continue
    lassign [spread_of [dict get $groups $key]] count mean least most
    say [format "  %-6s %-6d %-6s %9d %9.1f %9.1f %9.1f %9.1f" $corner $depth [expr {$gated ? "yes" : "no"}] \
           $count $mean $least $most [expr {$most - $least}]]
  }
  set ungated {}
  dict for {key times} $groups {
    lassign $key at depth gated
    if {$at eq $corner && !$gated} {
      lappend ungated {*}$times
    }
  }
  lassign [spread_of $ungated] count mean least most
  say [format "  %-6s %-6s %-6s %9d %9.1f %9.1f %9.1f %9.1f" $corner all no $count $mean $least $most [expr {$most - $least}]]
  lassign [spread_of [dict get $all $corner]] count mean least most
  say [format "  %-6s %-6s %-6s %9d %9.1f %9.1f %9.1f %9.1f" $corner all "" $count $mean $least $most [expr {$most - $least}]]
}
say ""

# Leaves at both ends of the spread at SS
set leaf_rows {}
dict for {leaf times} $leaf_times {
  lassign [spread_of $times] count mean least most
  set net [$block findNet $leaf]
  lassign [net_depth $net] depth gated
  set driver [[[$net getFirstOutput] getInst] getMaster]
  lappend leaf_rows [list $leaf $count $mean $least $most $depth $gated [regsub {_ASAP7_75t_.*} [$driver getName] {}]]
}
say "Leaves with the latest and the earliest registers at SS"
say [format "  %-32s %9s %9s %9s %9s %6s %6s %-8s" Leaf Registers Mean Least Most Depth Gated Driver]
set by_most  [lsort -real -decreasing -index 4 $leaf_rows]
set by_least [lsort -real -index 3 $leaf_rows]
foreach row [concat [lrange $by_most 0 7] [list {}] [lrange $by_least 0 4]] {
  if {![llength $row]} {
    say "  ..."
    continue
  }
  lassign $row leaf count mean least most depth gated driver
  say [format "  %-32s %9d %9.1f %9.1f %9.1f %6d %6s %-8s" $leaf $count $mean $least $most $depth \
         [expr {$gated ? "yes" : "no"}] $driver]
}
say ""

# ----------------------------------------------------------------------------
# Hold buffers at each memory
# ----------------------------------------------------------------------------
# A hold buffer pads the memory that its output reaches first, through
# further hold buffers and gates, as hold-budget counts its groups.
proc first_endpoint {inst} {
  set queue [list [[$inst findITerm Y] getNet]]
  set seen [dict create]
  while {[llength $queue] && [dict size $seen] < 2000} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[llength [$net getBTerms]]} {
      return ""
    }
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
        return $load
      }
      foreach out [$load getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend next [$out getNet]
        }
      }
    }
    lappend queue {*}$next
  }
  return ""
}

set memory_buffers [dict create]
foreach inst [$block getInsts] {
  if {![regexp {(^|/)hold[0-9]} [$inst getName]]} continue
  set end [first_endpoint $inst]
  if {$end eq "" || ![[$end getMaster] isBlock]} continue
  dict incr memory_buffers [$end getName]
}

# ----------------------------------------------------------------------------
# Scan hops across leaves
# ----------------------------------------------------------------------------
# Each scan input is traced back through buffers to the flop that drives it.
# A hop whose two flops hang on different leaves carries the skew between
# those leaves.
set hops [dict create]
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [string match spare_* [$inst getName]] || ![dict exists $leaf_of $inst]} continue
  set net [$si getNet]
  set buffers 0
  set source ""
  for {set guard 0} {$guard < 100 && $net ne "NULL"} {incr guard} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {[dict exists $leaf_of $cell]} {
      set source $cell
      break
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} break
    if {[regexp {(^|/)hold[0-9]} [$cell getName]]} {
      incr buffers
    }
    set net [$input getNet]
  }
  if {$source eq ""} continue
  set kind [expr {[dict get $leaf_of $source] eq [dict get $leaf_of $inst] ? "same leaf" : "across leaves"}]
  dict incr hops "$kind|hops"
  dict incr hops "$kind|buffers" $buffers
  if {$buffers} {
    dict incr hops "$kind|padded"
  }
}
say "Scan hops (Q to SI between two flops) and the hold buffers on them"
say [format "  %-14s %7s %7s %8s" Hop Hops Padded Buffers]
foreach kind {"same leaf" "across leaves"} {
  set values [lmap field {hops padded buffers} {
    expr {[dict exists $hops "$kind|$field"] ? [dict get $hops "$kind|$field"] : 0}
  }]
  say [format "  %-14s %7d %7d %8d" $kind {*}$values]
}
say ""

# ----------------------------------------------------------------------------
# Memory leads
# ----------------------------------------------------------------------------
# The lead is the registers' mean arrival less the memory clock pin's: that
# of all registers, and at TT that of the registers that feed the memory.
set means [dict create]
foreach corner $corners {
  dict set means $corner [lindex [spread_of [dict values [dict get $register_times $corner]]] 1]
}
# Arrival at TT at the output of every ungated tree buffer, by depth
set trunk [dict create]
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  lassign [net_depth $net] depth gated
  if {$gated} continue
  dict lappend trunk $depth [pin_arrival [get_pins "[$inst getName]/Y"] TT]
}
say "Ungated tree nets, arrival at TT at their driver's output, ps"
say [format "  %-6s %7s %9s %9s %9s" Depth Nets Mean Earliest Latest]
foreach depth [lsort -integer [dict keys $trunk]] {
  lassign [spread_of [dict get $trunk $depth]] count mean least most
  say [format "  %-6d %7d %9.1f %9.1f %9.1f" $depth $count $mean $least $most]
}
say ""

say "Memory clock leads and hold buffers"
say "Leads are the registers' mean arrival less the memory clock pin's (TT loc: the registers that"
say "feed the memory). The branch runs from the source net's driver output to the memory clock pin."
say [format "  %-44s %-22s %5s %7s %7s %7s %7s %7s %7s %5s" Memory "Branch from" Depth "Src TT" "Branch" \
       "TT loc" "TT" "FF" "SS" "Hold"]
set total_buffers 0
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set clock_pin ""
  foreach pin_name {clk rclk wclk} {
    set pin [get_pins -quiet "$name/$pin_name"]
    if {[llength $pin]} {
      set clock_pin $pin
      break
    }
  }
  if {$clock_pin eq ""} {
    error "tree_timing: no clock pin on $name"
  }
  set net [[$block findITerm [get_full_name $clock_pin]] getNet]
  set driver [[$net getFirstOutput] getInst]
  if {![string match memory_clock_driver* [$driver getName]]} {
    error "tree_timing: $name is clocked by [$driver getName], not by a memory branch"
  }
  set feed [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
  set source_net [[$feed findITerm A] getNet]
  set source_driver [[$source_net getFirstOutput] getInst]
  lassign [net_depth $source_net] source_depth gated
  set source_tt [pin_arrival [get_pins "[$source_driver getName]/Y"] TT]
  set arrival_tt [pin_arrival $clock_pin TT]

  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {![regexp {/[rw]?clk$} [get_full_name $pin]]} {
      lappend inputs $pin
    }
  }
  set feeding {}
  foreach start [get_fanin -to $inputs -startpoints_only] {
    set start_name [get_full_name $start]
    if {[dict exists $register_times TT $start_name]} {
      lappend feeding [dict get $register_times TT $start_name]
    }
  }
  set row [format "  %-44s %-22s %5d %7.1f %7.1f" [regsub {\.u_macro$} $name {}] \
             [regsub {_core_clk$} [$source_net getName] {}] $source_depth $source_tt [expr {$arrival_tt - $source_tt}]]
  if {[llength $feeding]} {
    append row [format " %7.1f" [expr {[lindex [spread_of $feeding] 1] - $arrival_tt}]]
  } else {
    append row [format " %7s" -]
  }
  foreach corner {TT FF SS} {
    append row [format " %7.1f" [expr {[dict get $means $corner] - [pin_arrival $clock_pin $corner]}]]
  }
  set buffers [expr {[dict exists $memory_buffers $name] ? [dict get $memory_buffers $name] : 0}]
  incr total_buffers $buffers
  append row [format " %5d" $buffers]
  say $row
}
say [format "  %-44s %73d" total $total_buffers]
close $report
