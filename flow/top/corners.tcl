# ============================================================================
# corners.tcl  Top corners with the slice views, and stage figures
# ============================================================================

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Each corner takes the slice's own timing view of that corner, which carries
# the slice's clock insertion delay in its arcs.
proc read_top_corners {} {
  global corners
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [cell_libs $corner] [list $::env(SLICE_LIB_$corner)]] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_top_design {odb} {
  global tech_lef cell_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs [list $::env(SLICE_LEF)]] {
    read_lef $lef
  }
  read_top_corners
  read_db $odb
}

proc corner_slack {corner side} {
  expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}
}

proc corner_tns {corner side} {
  expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]}
}

# Mean of early and late rising arrival of a clock at a pin, in ps
proc clock_arrival {clock pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# Written as "key value" lines, as place.rpt, for the flow check. The slice
# clock pins are listed with their arrival and the slice's own insertion
# delay, whose sum is the arrival at the slice's registers.
proc write_top_figures {report} {
  set block [ord::get_db_block]
  set instances [$block getInsts]

  set hold_buffers 0
  set unconnected_supply 0
  foreach inst $instances {
    if {[regexp {(^|/)hold[0-9]} [$inst getName]]} {
      incr hold_buffers
    }
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
        incr unconnected_supply
      }
    }
  }

  puts $report [format "utilisation_pct         %.1f" [expr {100.0 * [rsz::utilization]}]]
  puts $report [format "wns_ps                  %.1f" [corner_slack SS max]]
  puts $report [format "tns_ps                  %.1f" [corner_tns SS max]]
  puts $report [format "hold_wns_ps             %.1f" [expr {min([corner_slack SS min], [corner_slack FF min])}]]
  foreach corner {SS FF TT} {
    set name [string tolower $corner]
    puts $report [format "wns_%s_ps               %.1f" $name [corner_slack $corner max]]
    puts $report [format "tns_%s_ps               %.1f" $name [corner_tns $corner max]]
    puts $report [format "hold_wns_%s_ps          %.1f" $name [corner_slack $corner min]]
    puts $report [format "hold_tns_%s_ps          %.1f" $name [corner_tns $corner min]]
  }

  # Register leaves of each clock, and the slice pins of core_clk
  foreach clock {core_clk fabric_clk pass_clk} {
    foreach corner {SS TT FF} {
      set name [string tolower $corner]
      set times {}
      foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} continue
        set time [clock_arrival $clock $pin $corner]
        if {$time ne ""} {
          lappend times $time
        }
      }
      if {![llength $times]} {
        error "figures: no register of $clock has an arrival at $corner"
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
      puts $report [format "%s_insertion_%s_ps  %.1f" $clock $name $mean]
      puts $report [format "%s_spread_%s_ps     %.1f" $clock $name $spread]
    }
  }
  set slices {}
  foreach inst $instances {
    if {[[$inst getMaster] isBlock]} {
      lappend slices [$inst getName]
    }
  }
  foreach name [lsort -dictionary $slices] {
    set time [clock_arrival core_clk [get_pins $name/core_clk] TT]
    puts $report [format "%s_clock_tt_ps       %.1f" $name $time]
  }

  puts $report [format "instances               %d" [llength $instances]]
  puts $report [format "hold_buffers            %d" $hold_buffers]
  puts $report [format "unconnected_supply_pins %d" $unconnected_supply]
  # Every stage stops at check_placement before its reports
  puts $report [format "placement_failures      %d" 0]
}

# Router and global router markers, as for the slice
proc count_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set stream [open $file]
  set count [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
  return $count
}

proc write_top_route_figures {report drc_file congestion_file} {
  set block [ord::get_db_block]
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  puts $report [format "router_violations       %d" [count_markers $drc_file]]
  puts $report [format "unrouted_nets           %d" $unrouted]
  puts $report [format "wiring_faults           %d" [hook_wiring_faults]]
  if {$congestion_file ne ""} {
    puts $report [format "overflow_gcells         %d" [count_markers $congestion_file]]
  }
}

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------
# SLVT cells need their own implant beside them, so each flavour gets its
# fillers, as in the slice.
proc top_fillers {} {
  global filler_cells lef_tags
  set fillers {}
  foreach tag $lef_tags {
    foreach cell $filler_cells {
      lappend fillers [regsub {_L$} $cell _$tag]
    }
  }
  return $fillers
}
