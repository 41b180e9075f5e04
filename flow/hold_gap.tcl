# ============================================================================
# hold_gap.tcl  Hold slack and port arrivals of one session at FF
# ============================================================================
# SESSION=slice times the routed slice alone, SESSION=top the routed top
# with the slice's FF view, SESSION=flat both netlists linked flat, each
# with the flow's own extraction and one corner loaded. Each writes the
# hold slack of every endpoint under LIMIT ps, and the slice sessions the
# earliest arrival at the first loads of each slice input port, counted
# from the clock arrival at the slice's reference register for port delays.
# hold_gap.py compares the files.

source flow/technology.tcl
set session $::env(SESSION)
set out     $::env(OUT)
set limit   $::env(LIMIT)
set corner  FF

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {$session eq "slice"} {
  foreach lib [concat [cell_libs $corner] $macro_libs] {
    read_liberty $lib
  }
  read_db $::env(SLICE_DB)
  set ::clock_tree_built 1
  read_sdc constraints/tfm_slice.func.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(SLICE_SPEF)
  set slices {""}
} elseif {$session eq "top"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs [list $::env(SLICE_LEF)]] {
    read_lef $lef
  }
  foreach lib [concat [cell_libs $corner] [list $::env(SLICE_LIB_FF)]] {
    read_liberty $lib
  }
  read_db $::env(TOP_DB)
  set ::clock_tree_built 1
  read_sdc constraints/tfm_top.func.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(TOP_SPEF)
  set slices {}
} elseif {$session eq "flat"} {
  source flow/flat_design.tcl
  flat_inputs [list $corner]
  set slices [read_flat_design [list $corner]]
  set ::clock_tree_built 1
  read_sdc constraints/tfm_top.func.sdc
  set_propagated_clock [all_clocks]
  set typical_only [get_lib_cells [lmap cell $macro_cells { string cat */ $cell }]]
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late  1.10 -cell_delay $typical_only
} else {
  error "hold_gap: SESSION must be slice, top or flat"
}

set stream [open $out w]

# ----------------------------------------------------------------------------
# Hold slack by endpoint
# ----------------------------------------------------------------------------
set ends [find_timing_paths -path_delay min -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1]
foreach end $ends {
  puts $stream [format "slack %s %.3f" [get_full_name [$end endpoint]] [expr {[$end slack] * 1e12}]]
}

# ----------------------------------------------------------------------------
# Port arrivals
# ----------------------------------------------------------------------------
# Earliest arrival of either edge at a pin, in ps
proc early_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set best ""
  foreach {match value} [regexp -all -inline {[rf] ([-0-9.]+):[-0-9.]+} $text] {
    if {$best eq "" || $value < $best} {
      set best $value
    }
  }
  return $best
}

proc clock_early {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):} $text -> early]} {
    error "hold_gap: no core_clk arrival at [get_full_name $pin]"
  }
  return $early
}

if {$session eq "slice"} {
  # The slice constraints' reference register, named for the flat session
  source /opt/signoff/sdc.tcl
  set reference [lindex [at_mean_arrival core_clk] end]
  set reference_clock [sta::get_full_name $reference]
  puts $stream "reference $reference_clock"
}

if {$session eq "slice"} {
  set reference_time [clock_early [get_pins $reference_clock]]
  foreach port [get_ports -quiet * -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in {core_clk scan_en}} continue
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
      set arrival [early_arrival $load]
      if {$arrival eq ""} continue
      puts $stream [format "arrival - %s %s %.3f" $name [get_full_name $load] [expr {$arrival - $reference_time}]]
    }
  }
}

# The flat session takes the slice session's reference and loads
if {$session eq "flat"} {
  set loads {}
  set input [open $::env(SLICE_GAP)]
  foreach line [split [read $input] \n] {
    if {[regexp {^reference (\S+)} $line -> reference_clock]} continue
    if {[regexp {^arrival - (\S+) (\S+) } $line -> port load]} {
      lappend loads [list $port $load]
    }
  }
  close $input
  foreach slice $slices {
    set reference_time [clock_early [get_pins $slice/$reference_clock]]
    foreach entry $loads {
      lassign $entry port load
      set arrival [early_arrival [get_pins $slice/$load]]
      if {$arrival eq ""} continue
      puts $stream [format "arrival %s %s %s %.3f" $slice $port $load [expr {$arrival - $reference_time}]]
    }
  }
}
close $stream
