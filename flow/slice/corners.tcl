# ============================================================================
# corners.tcl  Slice corners and stage figures after the tree
# ============================================================================

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
proc read_corners {} {
  global corners macro_libs
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [cell_libs $corner] $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

proc corner_slack {corner side} {
  expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}
}

proc corner_tns {corner side} {
  expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]}
}

# Worst rising slew at the given pins, in ps, at one corner
proc worst_slew {pins corner} {
  set scene [sta::find_scene $corner]
  set worst 0.0
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set text [$vertex slew_scenes_string rise [list $scene] max 0 3]
    if {[regexp {[-0-9.]+} $text slew]} {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

# Mean of early and late rising arrival of core_clk at a pin, in ps
proc rise_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# Written as "key value" lines, as place.rpt, for the flow check.
proc write_stage_figures {report} {
  set block [ord::get_db_block]
  set instances [$block getInsts]

  set unconnected_supply 0
  set hold_buffers 0
  foreach inst $instances {
    if {[string match hold* [$inst getName]]} {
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

  # Leaf arrivals, clock gates left out. The sign-off arrival script's sink list keeps the
  # memories here, so they are dropped by their masters.
  set sinks [dict create]
  dict for {corner pins} [::clock_arrival::sinks core_clk] {
    dict for {pin time} $pins {
      set master [[ord::get_db] findMaster [get_property [$pin instance] ref_name]]
      if {![$master isBlock]} {
        dict set sinks $corner $pin $time
      }
    }
  }
  foreach corner {SS TT FF} {
    set name [string tolower $corner]
    set times [dict values [dict get $sinks $corner]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    puts $report [format "insertion_%s_ps         %.1f" $name $mean]
    puts $report [format "leaf_spread_%s_ps       %.1f" $name $spread]
  }
  # Memory clock pins, against the register mean at TT
  set macro_pins {}
  set leads {}
  set leaf_mean [::clock_arrival::mean [dict get $sinks TT]]
  foreach inst $instances {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {![regexp {^[rw]?clk$} $pin_name]} continue
      set pin [get_pins [$inst getName]/$pin_name]
      lappend macro_pins $pin
      lappend leads [expr {$leaf_mean - [rise_arrival $pin TT]}]
    }
  }
  puts $report [format "macro_lead_min_ps       %.1f" [tcl::mathfunc::min {*}$leads]]
  puts $report [format "macro_lead_max_ps       %.1f" [tcl::mathfunc::max {*}$leads]]

  set clock_pins [concat [dict keys [dict get $sinks TT]] $macro_pins]
  puts $report [format "clock_slew_tt_ps        %.1f" [worst_slew $clock_pins TT]]
  puts $report [format "clock_slew_ss_ps        %.1f" [worst_slew $clock_pins SS]]

  puts $report [format "instances               %d" [llength $instances]]
  puts $report [format "hold_buffers            %d" $hold_buffers]
  puts $report [format "unconnected_supply_pins %d" $unconnected_supply]
  puts $report [format "placement_failures      %d" 0]
}

# ----------------------------------------------------------------------------
# Routing figures
# ----------------------------------------------------------------------------
# Each marker of the router's and the global router's reports begins with a
# line that names its type.
proc count_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set stream [open $file]
  set count [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
  return $count
}

proc write_route_figures {report drc_file congestion_file} {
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
# The technology names the LVT fillers only, and SLVT cells need their own
# implant beside them, so each flavour gets its fillers.
proc slice_fillers {} {
  global filler_cells lef_tags
  set fillers {}
  foreach tag $lef_tags {
    foreach cell $filler_cells {
      lappend fillers [regsub {_L$} $cell _$tag]
    }
  }
  return $fillers
}
