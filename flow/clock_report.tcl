# ============================================================================
# clock_report.tcl  Clock insertion delay and skew of one level
# ============================================================================

source flow/flat_design.tcl

set level   $::env(LEVEL)
set results $::env(RESULTS_DIR)
set corners {SS FF TT}

set report_file $results/clock_report.$level.rpt
file delete -force $report_file

proc say {text} {
  global report
  puts $report $text
  puts $text
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The slice is timed alone from its routed database. The top is timed flat,
# so that its tree is seen through to the registers inside every slice.
switch $level {
  slice {
    set sdc constraints/tfm_slice.func.sdc
    set files [list $sdc $::env(SLICE_DB)]
    foreach corner $corners {
      lappend files [spef_file $::env(SLICE_SPEF) $corner]
    }
    require_files $files
    read_corner_libs $corners
    read_db $::env(SLICE_DB)
    foreach corner $corners {
      read_spef -corner $corner [spef_file $::env(SLICE_SPEF) $corner]
    }
    set whole slice
  }
  top {
    set sdc constraints/tfm_top.func.sdc
    require_files [list $sdc]
    flat_inputs $corners
    read_flat_design $corners
    set whole top
  }
  default {
    error "LEVEL is slice or top, not $level"
  }
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Measures
# ----------------------------------------------------------------------------
proc part_of {name} {
  global whole
  if {[regexp {^(u_slice_\d+)/} $name -> part]} {
    return $part
  }
  return $whole
}

# Count, mean, least and greatest of a list of times
proc spread_of {times} {
  set count [llength $times]
  set mean  [expr {[tcl::mathop::+ {*}$times] / $count}]
  list $count $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# Rising arrival at a pin, midway between early and late
proc pin_arrival {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Rising arrival at the clock pin of every register of a clock, by corner.
# Memories and clock gates are left out.
proc register_arrivals {clock corners} {
  global macro_cells
  set found [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $macro_cells} continue
    if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock == 1"]]} continue
    foreach corner $corners {
      set arrival [pin_arrival $pin $clock $corner]
      if {$arrival ne ""} {
        dict set found $corner $pin $arrival
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
file mkdir $results
set report [open $report_file w]
set faults {}
set details {}

say "Clock tree of $level, mode func"
say ""
if {$level eq "slice"} {
  say [format "%-14s %s" "Database" $::env(SLICE_DB)]
  foreach corner $corners {
    say [format "%-14s %s" "Parasitics $corner" [spef_file $::env(SLICE_SPEF) $corner]]
  }
} else {
  say [format "%-14s %s" "Top netlist" $::env(TOP_NETLIST)]
  say [format "%-14s %s" "Slice netlist" $::env(SLICE_NETLIST)]
  foreach corner $corners {
    say [format "%-14s %s, %s" "Parasitics $corner" \
           [spef_file $::env(TOP_SPEF) $corner] [spef_file $::env(SLICE_SPEF) $corner]]
  }
}
say ""
say "Arrivals are the mean of early and late at rising-edge register clock pins,"
say "memories and clock gates left out. Skew is their spread (greatest less"
say "least), and the timer's setup and hold skew between registers joined by a"
say "path. The specification sets no limit on insertion delay or skew, so these"
say "figures are reported and not judged. Memories are planned 40 to 60 ps"
say "ahead of their registers (Specification, section 10.4), which is reported"
say "as the lead."

set missing [unannotated_drivers 1 $whole]
dict for {part names} $missing {
  lappend faults "$part has [llength $names] clock drivers without parasitics: [join [lrange $names 0 2] { }]"
}

# Register arrivals by clock, corner and part
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
if {![llength $clocks]} {
  lappend faults "the constraints define no clock"
}
set means [dict create]
foreach clock $clocks {
  set arrivals [register_arrivals $clock $corners]
  say ""
  say "$clock"
  say [format "  %-6s %-10s %9s %10s %10s %10s %10s %10s" \
         Corner Part Registers "Mean ps" "Least ps" "Most ps" "Spread ps" "Offset ps"]
  foreach corner $corners {
    if {![dict exists $arrivals $corner]} {
      say [format "  %-6s %-10s %9s" $corner - "none"]
      lappend faults "$clock reaches no register at $corner"
      continue
    }
    set by_part [dict create]
    dict for {pin time} [dict get $arrivals $corner] {
      dict lappend by_part [part_of [get_full_name $pin]] $time
    }
    set all_times [concat {*}[dict values $by_part]]
    set own_mean ""
    if {[dict exists $by_part $whole]} {
      set own_mean [lindex [spread_of [dict get $by_part $whole]] 1]
    }
    foreach part [lsort -dictionary [dict keys $by_part]] {
      lassign [spread_of [dict get $by_part $part]] count mean least most
      dict set means $clock $corner $part $mean
      set offset [expr {$own_mean eq "" || $part eq $whole ? "-" : [format %.1f [expr {$mean - $own_mean}]]}]
      say [format "  %-6s %-10s %9d %10.1f %10.1f %10.1f %10.1f %10s" \
             $corner $part $count $mean $least $most [expr {$most - $least}] $offset]
    }
    if {[dict size $by_part] > 1} {
      lassign [spread_of $all_times] count mean least most
      say [format "  %-6s %-10s %9d %10.1f %10.1f %10.1f %10.1f %10s" \
             $corner all $count $mean $least $most [expr {$most - $least}] -]
    }
  }

  # Timer's skew and latency
  say [format "  %-6s %12s %12s %14s %14s" Corner "Setup skew" "Hold skew" "Least latency" "Most latency"]
  foreach corner $corners {
    set values {}
    foreach check {setup hold} {
      with_output_to_variable text { report_clock_skew -$check -clock $clock -scenes $corner -digits 1 }
      append details "$clock $corner $check\n$text\n"
      if {[regexp "(\[-0-9.\]+) $check skew" $text -> skew]} {
        lappend values $skew
      } else {
        lappend values -
        lappend faults "no $check skew of $clock at $corner could be read"
      }
    }
    with_output_to_variable text { report_clock_latency -clock $clock -scenes $corner -digits 1 }
    append details "$clock $corner latency\n$text\n"
    set cut [string first "fall -> fall" $text]
    set rising [expr {$cut < 0 ? $text : [string range $text 0 $cut]}]
    if {[regexp {\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $rising -> least most]} {
      lappend values $least $most
    } else {
      lappend values - -
      lappend faults "no latency of $clock at $corner could be read"
    }
    say [format "  %-6s %12s %12s %14s %14s" $corner {*}$values]
  }
}

# Memory clock pins against the register mean of their own part
set memories {}
foreach cell $macro_cells {
  set memories [concat $memories [get_cells -quiet -hierarchical -filter "ref_name == $cell" *]]
}
say ""
say "Memory lead on core_clk, register mean less memory clock pin"
say [format "  %-6s %-10s %10s %10s %10s" Corner Part "Clock pins" "Least ps" "Most ps"]
foreach corner $corners {
  set leads [dict create]
  foreach memory $memories {
    set part [part_of [get_full_name $memory]]
    if {![dict exists $means core_clk $corner $part]} continue
    foreach pin [get_pins -quiet -of_objects $memory -filter "is_clock == 1"] {
      set arrival [pin_arrival $pin core_clk $corner]
      if {$arrival eq ""} {
        lappend faults "no arrival at [get_full_name $pin] at $corner"
        continue
      }
      dict lappend leads $part [expr {[dict get $means core_clk $corner $part] - $arrival}]
    }
  }
  if {![dict size $leads]} {
    lappend faults "no memory clock pin was measured at $corner"
  }
  foreach part [lsort -dictionary [dict keys $leads]] {
    set values [dict get $leads $part]
    say [format "  %-6s %-10s %10d %10.1f %10.1f" $corner $part [llength $values] \
           [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
say ""
foreach fault $faults {
  say "FAIL $fault"
}
say "clock report $level: [expr {[llength $faults] ? {FAIL} : {PASS}}]"
puts $report ""
puts $report "Timer reports"
puts $report $details
close $report
if {[llength $faults]} {
  exit 1
}
