# ============================================================================
# flat_timing.tcl  Setup and hold across both levels, one mode
# ============================================================================

source flow/flat_design.tcl

set mode    $::env(MODE)
set results $::env(RESULTS_DIR)
set sdc     constraints/tfm_top.$mode.sdc
set corners {SS FF}

set report_file $results/flat_timing.$mode.rpt
set paths_file  $results/flat_timing.$mode.paths
file delete -force $report_file $paths_file

proc say {text} {
  global report
  puts $report $text
  puts $text
}

# ----------------------------------------------------------------------------
# Design, parasitics and constraints
# ----------------------------------------------------------------------------
require_files [list $sdc]
flat_inputs $corners
set slices [read_flat_design $corners]

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# The top's constraints name no memory, but every slice holds 18 whose views
# are typical only. They keep the doubled derate of the slice constraints.
set typical_only [get_lib_cells [lmap cell $macro_cells { string cat */ $cell }]]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
file mkdir $results
set report [open $report_file w]
set faults {}

say "Flat timing of tfm_top, mode $mode"
say ""
say [format "%-14s %s" "Top netlist" $::env(TOP_NETLIST)]
say [format "%-14s %s (%d copies, linked as a module)" "Slice netlist" $::env(SLICE_NETLIST) [llength $slices]]
foreach corner $corners {
  say [format "%-14s %s, %s" "Parasitics $corner" \
         [spef_file $::env(TOP_SPEF) $corner] [spef_file $::env(SLICE_SPEF) $corner]]
}
say [format "%-14s %s" "Constraints" $sdc]

# Parasitics coverage
set missing [unannotated_drivers]
say ""
say "Connected drivers without parasitics"
foreach part [concat top $slices] {
  set names [expr {[dict exists $missing $part] ? [dict get $missing $part] : {}}]
  say [format "  %-10s %6d  %s" $part [llength $names] [join [lrange $names 0 2] " "]]
  if {[llength $names]} {
    lappend faults "$part has [llength $names] connected drivers without parasitics"
  }
}

# Slack by corner
say ""
say [format "%-6s %-6s %12s %14s" Corner Check "WNS ps" "TNS ps"]
foreach corner $corners {
  set scene [sta::find_scene $corner]
  foreach {side check} {max setup min hold} {
    set wns [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
    set tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
    if {abs($wns) >= 1e20} {
      say [format "%-6s %-6s %12s %14s" $corner $check "no path" "-"]
      lappend faults "no $check path is timed at $corner"
      continue
    }
    say [format "%-6s %-6s %12.1f %14.1f" $corner $check $wns $tns]
    if {$wns < 0} {
      lappend faults [format "%s %s WNS %.1f ps" $corner $check $wns]
    }
  }
}

# Paths across a slice boundary
set path_count 10
set boundary [get_pins [lmap slice $slices { string cat $slice /* }]]
say ""
say "Worst paths across a slice boundary, $path_count a corner and check"
say [format "%-6s %-6s %10s  %s" Corner Check "Slack ps" "Startpoint -> endpoint"]
foreach corner $corners {
  foreach {side check} {max setup min hold} {
    set ends [find_timing_paths -through $boundary -path_delay $side -scenes $corner \
                -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
    set rows {}
    foreach end $ends {
      lappend rows [list [get_property $end slack] \
                      [get_full_name [get_property $end startpoint]] \
                      [get_full_name [get_property $end endpoint]]]
    }
    if {![llength $rows]} {
      say [format "%-6s %-6s %10s  %s" $corner $check "-" "no path crosses"]
      continue
    }
    foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$path_count - 1}]] {
      lassign $row slack start finish
      say [format "%-6s %-6s %10.1f  %s -> %s" $corner $check $slack $start $finish]
    }
    report_checks -through $boundary -path_delay $side -scenes $corner -group_path_count 3 \
      -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $paths_file
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
say ""
foreach fault $faults {
  say "FAIL $fault"
}
say "flat timing $mode: [expr {[llength $faults] ? {FAIL} : {PASS}}]"
close $report
if {[llength $faults]} {
  exit 1
}
