# ============================================================================
# place.tcl  Top pins, unit fences, global placement and reports
# ============================================================================

source flow/technology.tcl
set results $::env(RESULTS_DIR)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_lef $tech_lef
foreach lef [concat $cell_lefs [list $::env(SLICE_LEF)]] {
  read_lef $lef
}
foreach lib [concat [cell_libs SS] [list $::env(SLICE_LIB_SS)]] {
  read_liberty $lib
}
read_db $results/pdn.odb
read_sdc constraints/tfm_top.func.sdc
source $rc_file

# ----------------------------------------------------------------------------
# Slice clock lead
# ----------------------------------------------------------------------------
# The tree will clock each slice pin early by the slice's own insertion,
# which the view's arcs carry, so the pins are led by that much here, for
# setup by the view's maximum clock tree path and for hold by its minimum.
# Placement is timed at SS only.
proc view_tree_path {lib kind} {
  set stream [open $lib]
  set text [read $stream]
  close $stream
  set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)}
  if {![regexp [string map [list KIND $kind] $pattern] $text -> value]} {
    error "place: no ${kind}_clock_tree_path in $lib"
  }
  return $value
}
set slice_clock_pins [get_pins u_slice_*/core_clk]
set lead_setup [view_tree_path $::env(SLICE_LIB_SS) max]
set lead_hold  [view_tree_path $::env(SLICE_LIB_SS) min]
set_clock_latency -clock core_clk -max [expr {-$lead_setup}] $slice_clock_pins
set_clock_latency -clock core_clk -min [expr {-$lead_hold}]  $slice_clock_pins
puts [format "place: slice pins led by %.1f ps for setup and %.1f ps for hold" $lead_setup $lead_hold]

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc um {value} {
  global dbu
  format %.3f [expr {$value / double($dbu)}]
}

# ----------------------------------------------------------------------------
# Outline as placed
# ----------------------------------------------------------------------------
# Slice s stands in column s mod 4, in the north row for s below 4.
foreach inst [$block getInsts] {
  if {[regexp {^u_slice_([0-7])$} [$inst getName] -> index]} {
    set slice_box($index) [$inst getBBox]
  }
}
set die          [$block getDieArea]
set die_width    [$die xMax]
set die_height   [$die yMax]
set die_middle   [expr {$die_width / 2}]
set channel_low  [$slice_box(4) yMax]
set channel_high [$slice_box(0) yMin]
set west_edge    [$slice_box(0) xMin]
set east_edge    [$slice_box(3) xMax]
foreach column {0 1 2 3} {
  set column_middle($column) [expr {([$slice_box($column) xMin] + [$slice_box($column) xMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Pins are placed once the grid is in, clear of every supply shape that
# reaches the die's edge on a pin layer. Placed before the grid, two landed
# on M5 straps and shorted with them.
set pin_layers {M4 M5 M6 M7}
set pin_clearance [expr {round(0.1 * $dbu)}]
set blocked [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      if {$layer ni $pin_layers} {
        continue
      }
      set x1 [expr {max(0, [$sbox xMin] - $pin_clearance)}]
      set x2 [expr {min($die_width, [$sbox xMax] + $pin_clearance)}]
      set y1 [expr {max(0, [$sbox yMin] - $pin_clearance)}]
      set y2 [expr {min($die_height, [$sbox yMax] + $pin_clearance)}]
      if {$y1 == 0}                    { dict lappend blocked bottom [list $x1 $x2] }
      if {$y2 == $die_height}          { dict lappend blocked top [list $x1 $x2] }
      if {$x1 == 0}                    { dict lappend blocked left [list $y1 $y2] }
      if {$x2 == $die_width}           { dict lappend blocked right [list $y1 $y2] }
      if {$x1 == 0 && $layer eq "M6"}  { dict lappend blocked left_M6 [list $y1 $y2] }
      if {$x2 == $die_width && $layer eq "M6"} { dict lappend blocked right_M6 [list $y1 $y2] }
    }
  }
}

# Overlapping intervals of one edge are joined.
proc join_intervals {intervals} {
  set joined {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval low high
    if {[llength $joined] && $low <= [lindex $joined end 1]} {
      lset joined end 1 [expr {max($high, [lindex $joined end 1])}]
    } else {
      lappend joined [list $low $high]
    }
  }
  return $joined
}
foreach edge [dict keys $blocked] {
  dict set blocked $edge [join_intervals [dict get $blocked $edge]]
}

proc is_blocked {intervals value} {
  foreach interval $intervals {
    if {$value >= [lindex $interval 0] && $value <= [lindex $interval 1]} {
      return 1
    }
  }
  return 0
}

# The pass-through crosses the slices on M6, so its pins are on M6 and bit i
# leaves the east edge at the height where it enters the west edge. Each
# wire then runs straight east, and the 514 pairs spread evenly over the
# full edge, each moved up by M6 tracks past any supply shape.
set pass_pairs {}
for {set bit 0} {$bit < 512} {incr bit} {
  lappend pass_pairs "pass_in_data\[$bit\]" "pass_out_data\[$bit\]"
}
lappend pass_pairs pass_in_valid pass_out_valid pass_in_credit pass_out_credit

set m6_pitch  [expr {round(0.064 * $dbu)}]
set m6_offset [expr {round(0.016 * $dbu)}]
set m6_blocked [join_intervals [concat [expr {[dict exists $blocked left_M6] ? [dict get $blocked left_M6] : {}}] \
                                       [expr {[dict exists $blocked right_M6] ? [dict get $blocked right_M6] : {}}]]]
set pass_step [expr {$die_height / ([llength $pass_pairs] / 2)}]
set pass_y    [expr {$pass_step / 2}]
foreach {west east} $pass_pairs {
  set y [expr {$m6_offset + (($pass_y - $m6_offset) / $m6_pitch) * $m6_pitch}]
  while {[is_blocked $m6_blocked $y]} {
    incr y $m6_pitch
  }
  place_pin -pin_name $west -layer M6 -location [list 0 [um $y]] -force_to_die_boundary
  place_pin -pin_name $east -layer M6 -location [list [um $die_width] [um $y]] -force_to_die_boundary
  incr pass_y $pass_step
}

# The scan pins are spread evenly under the margins on M5, about 0.55 um
# apart. Packed two tracks apart by the pin placer, two of them met on M4.
set m5_pitch  [expr {round(0.048 * $dbu)}]
set m5_offset [expr {round(0.012 * $dbu)}]
set bottom_blocked [expr {[dict exists $blocked bottom] ? [dict get $blocked bottom] : {}}]
proc spread_pins {names low high} {
  global m5_pitch m5_offset bottom_blocked
  set step [expr {($high - $low) / [llength $names]}]
  set x [expr {$low + $step / 2}]
  foreach name $names {
    set track [expr {$m5_offset + (($x - $m5_offset) / $m5_pitch) * $m5_pitch}]
    while {[is_blocked $bottom_blocked $track]} {
      incr track $m5_pitch
    }
    place_pin -pin_name $name -layer M5 -location [list [um $track] 0] -force_to_die_boundary
    incr x $step
  }
}
set pin_inset [expr {round(0.5 * $dbu)}]
set scan_ports [expr {[llength [get_ports {scan_in[*]}]]}]
set scan_in_names  {}
set scan_out_names {}
for {set index 0} {$index < $scan_ports} {incr index} {
  lappend scan_in_names  "scan_in\[$index\]"
  lappend scan_out_names "scan_out\[$index\]"
}
spread_pins $scan_in_names $pin_inset [expr {[$slice_box(0) xMin] - $pin_inset}]
spread_pins $scan_out_names [expr {[$slice_box(3) xMax] + $pin_inset}] [expr {$die_width - $pin_inset}]

# The other pins stand where release 1.1 placed them, read from its pin
# table (flow/top/pins.csv, written by flow/pin_table.py from that release's
# final DEF), so the top's abstract keeps its pins across releases. The
# A-scan and image streams enter the margins on M4, centred on the channel,
# the host pins come down the middle gap from the north edge, and the clock
# and reset pins up it from the south edge. Left to the pin placer within
# those regions, 423 of them moved by up to 38 um once the netlist changed.
set pin_table [open flow/top/pins.csv]
set from_table 0
foreach line [split [read $pin_table] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "pin,*" $line]} continue
  lassign [split $line ,] name direction edge layer x y
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "place: $name of the pin table is not a port"
  }
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  incr from_table
}
close $pin_table
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "place: [llength $unplaced] pins missing from the pin table, such as [lindex $unplaced 0]"
}
puts "place: $from_table pins from the pin table"

# Rows keep this far from the slices (floorplan halo)
set halo_x   [expr {round(1.08 * $dbu)}]
set halo_y   [expr {round(0.54 * $dbu)}]
set row_low  [expr {$channel_low + $halo_y}]
set row_high [expr {$channel_high - $halo_y}]

# ----------------------------------------------------------------------------
# Cells by instance path
# ----------------------------------------------------------------------------
# Synthesis keeps each unit of the top as a module, so every cell of a unit
# carries its path, and a flat netlist names at least its registers so.
# Pipeline stages are found by their stage index. Names are compared without
# the escapes of their brackets, and either separator joins the levels.
proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc cells_matching {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "place: no cell matches $pattern"
  }
  return $found
}

proc unit_pattern {path} {
  return "^[string map [list . {[./]} / {[./]} \[ {\[} \] {\]}] $path]\[./\]"
}

proc cell_area {cells} {
  global dbu
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  return $area
}

# ----------------------------------------------------------------------------
# Pass-through registers
# ----------------------------------------------------------------------------
# Each pass-through register stands at the height of its pin, in the outer
# 10.8 um of the margin: the first forward stage and the second credit stage
# west, the others east. A register is found from its port through at most
# two gates, and is held in place through global placement.
set pass_strip [expr {round(10.8 * $dbu)}]
set pass_inset [expr {round(2.16 * $dbu)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc is_register {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# From an input port the search follows loads, from an output port drivers,
# for two cells at most.
proc port_register {bterm} {
  set from_input [expr {[$bterm getIoType] eq "INPUT"}]
  set nets [list [$bterm getNet]]
  foreach step {first second third} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] != $from_input} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          return $inst
        }
        foreach other [$inst getITerms] {
          if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] ni {POWER GROUND} &&
              [$other isInputSignal] != $from_input} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  return NULL
}

set pass_registers {}
foreach bterm [$block getBTerms] {
  if {![regexp {^pass_(in|out)_} [$bterm getName]]} {
    continue
  }
  set inst [port_register $bterm]
  if {$inst eq "NULL"} {
    error "place: no register behind port [$bterm getName]"
  }
  set pin_box [$bterm getBBox]
  set y [expr {(([$pin_box yMin] + [$pin_box yMax]) / 2 / $row_height) * $row_height}]
  set y [expr {min($y, $die_height - $row_height)}]
  if {[$pin_box xMin] < $die_middle} {
    set x $pass_inset
  } else {
    set x [expr {(($die_width - $pass_inset - [[$inst getMaster] getWidth]) / $site_width) * $site_width}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend pass_registers $inst
}
puts "place: [llength $pass_registers] pass-through registers at their pins"

# ----------------------------------------------------------------------------
# Margin places
# ----------------------------------------------------------------------------
# The A-scan receiver and the image transmitter fill their margin inside the
# pass-through registers, for 100 um either side of the channel and past
# their stream pins.
set stream_reach   [expr {round(100.0 * $dbu)}]
set channel_middle [expr {($channel_low + $channel_high) / 2}]
set stream_low     [expr {$channel_middle - $stream_reach}]
set stream_high    [expr {$channel_middle + $stream_reach}]
set west_inner     [expr {$west_edge - $halo_x}]
set east_inner     [expr {$east_edge + $halo_x}]

set places [dict create]
dict set places west_stream boxes [list [list $pass_strip $stream_low $west_inner $stream_high]]
dict set places west_stream units {u_ascan_rx}
dict set places east_stream boxes [list [list $east_inner $stream_low [expr {$die_width - $pass_strip}] $stream_high]]
dict set places east_stream units {u_image_tx}

foreach place [dict keys $places] {
  set cells {}
  foreach unit [dict get $places $place units] {
    lappend cells {*}[cells_matching $block [unit_pattern $unit]]
  }
  dict set places $place cells $cells
}

# ----------------------------------------------------------------------------
# Channel places
# ----------------------------------------------------------------------------
# Fences keep out all other cells, so every fence in the channel leaves
# room for the logic between units: the reduction takes only the middle
# half of the channel height, and the units of the centre fill a quarter of
# their box. The centre box holds the host interface, shot control and the
# switch of the crossbar, and is never narrower than the middle gap.
set switch_pattern {^u_corner_turn_xbar[./](?!g_sender|g_receiver)}
set centre_cells [concat [cells_matching $block [unit_pattern u_host_if]] \
                         [cells_matching $block [unit_pattern u_shot_ctrl]] \
                         [cells_matching $block $switch_pattern]]
set centre_width [expr {max(([$slice_box(2) xMin] - [$slice_box(1) xMax]) / double($dbu),
                            [cell_area $centre_cells] / 0.25 / (($row_high - $row_low) / double($dbu)))}]
set centre_half  [expr {round($centre_width * $dbu / 2)}]
set spans [list [list [expr {$die_middle - $centre_half}] [expr {$die_middle + $centre_half}] $centre_cells]]

# Every pipeline register stage between units gets a span of the channel,
# the stages of a chain evenly spaced between its two ends, so that no wire
# between them is longer than its share. Ends are the margins, the channel
# centre and the middle of a slice column.
set stage_width [expr {round(6.0 * $dbu)}]
set ends(west)   $west_inner
set ends(east)   $east_inner
set ends(centre) $die_middle
foreach column {0 1 2 3} {
  set ends($column) $column_middle($column)
}

set chains {}
foreach slice {0 1 2 3 4 5 6 7} {
  set column [expr {$slice % 4}]
  lappend chains "u_link_pipe_$slice"                                west   $column
  lappend chains "u_corner_turn_xbar/g_sender\[$slice\].u_in_pipe"    $column centre
  lappend chains "u_corner_turn_xbar/g_receiver\[$slice\].u_out_pipe" centre $column
}
lappend chains u_cfg_pipe_west    centre 0
lappend chains u_cfg_pipe_east    centre 3
lappend chains u_west_ctrl_pipe   centre west
lappend chains u_west_status_pipe west   centre
lappend chains u_east_row_pipe    centre east
lappend chains u_east_status_pipe east   centre

foreach {chain from to} $chains {
  set chain_cells [cells_matching $block [unit_pattern $chain]]
  set stage_cells [dict create]
  foreach inst $chain_cells {
    if {![regexp {g_stage\[([0-9]+)\]} [plain_name $inst] -> stage]} {
      error "place: [$inst getName] is in no stage of $chain"
    }
    dict lappend stage_cells $stage $inst
  }
  set stages [dict size $stage_cells]
  dict for {stage cells} $stage_cells {
    set x [expr {$ends($from) + ($stage + 1) * ($ends($to) - $ends($from)) / ($stages + 1)}]
    lappend spans [list [expr {$x - $stage_width / 2}] [expr {$x + $stage_width / 2}] $cells]
  }
}

# Overlapping spans become one place. The row reduction takes the middle
# band of the channel that is left, and its pair sums settle at their slice
# columns.
set merged {}
foreach span [lsort -integer -index 0 $spans] {
  lassign $span low high cells
  if {[llength $merged] && $low <= [lindex $merged end 1]} {
    lassign [lindex $merged end] last_low last_high last_cells
    lset merged end [list $last_low [expr {max($high, $last_high)}] [concat $last_cells $cells]]
  } else {
    lappend merged $span
  }
}

set band_quarter [expr {($row_high - $row_low) / 4}]
set band_low     [expr {$row_low + $band_quarter}]
set band_high    [expr {$row_high - $band_quarter}]
set reduce_boxes {}
set free_low $west_edge
set index 0
foreach span $merged {
  lassign $span low high cells
  if {$low <= $die_middle && $die_middle <= $high} {
    set place centre
  } else {
    set place stage_[incr index]
  }
  dict set places $place boxes [list [list $low $row_low $high $row_high]]
  dict set places $place cells $cells
  if {$low > $free_low} {
    lappend reduce_boxes [list $free_low $band_low $low $band_high]
  }
  set free_low $high
}
lappend reduce_boxes [list $free_low $band_low $east_edge $band_high]
dict set places reduce boxes $reduce_boxes
dict set places reduce cells [cells_matching $block [unit_pattern u_row_reduce]]

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------
dict for {place plan} $places {
  set region [odb::dbRegion_create $block $place]
  $region setRegionType INCLUSIVE
  foreach box [dict get $plan boxes] {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $place]
  foreach inst [dict get $plan cells] {
    $group addInst $inst
  }
  dict set places $place names [lmap inst [dict get $plan cells] { $inst getName }]
  set cells [dict get $plan cells]
  puts [format "place: %-12s %5d cells %8.1f um2 in %d box(es) from x %s" $place [llength $cells] \
          [cell_area $cells] [llength [dict get $plan boxes]] [um [lindex [dict get $plan boxes] 0 0]]]
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The top's own cells cover a few percent of the free rows, so the target
# density only shapes the clusters inside the fences and at the slice pins.
global_placement -timing_driven -routability_driven -density 0.6

# Chains by location, on the first global placement
source flow/scan_stitch.tcl
source flow/top/scan_gate.tcl

# Fences keep out every other cell, so the port buffers and repeaters added
# below could not stand beside their drivers. Once the units have their
# places, the fences are lifted and the pass-through registers released.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
foreach inst $pass_registers {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Four islands at the host registers and a 9 x 3 grid over the channel, the
# margins and the gaps, where the top's own logic stands. A box takes an
# island once it holds 200 cells, so the sparse gap boxes don't push the
# spares over the plan's share of about 1%. Which boxes reach 200 follows
# the placement, so islands are then added until every placed logic cell
# lies within 120 um of one, the spare check's bound. Each revision tie
# gets its opposite beside it. They come after the stitch, so no chain takes
# a spare flop.
source flow/spares.tcl
spares::place_at_registers h 4 u_host_if/* 20.0
spares::place_grid 9 3 200 120.0 {}
spares::tie_pairs *u_revision/* [spares::revision_bits $results/synth.v]
spares::hold

# ----------------------------------------------------------------------------
# Port buffers and electrical repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports
repair_design

# The scan stitch lifts case analysis so that repair_design sees scan_en.
# Setup repair and the reports time the functional mode, in which scan_en
# is 0 and the gated scan outputs are constant.
set_case_analysis 0 [get_ports scan_en]

# The margin of 1% of the period is kept for the clock tree and routing.
set setup_margin 7
repair_timing -setup -setup_margin $setup_margin

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
# Legalising stretches some of the long wires that repair has just buffered,
# so repair runs once more on the legal places.
detailed_placement
spares::fix *u_revision/*
spares::write_table $results/spares.rpt
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement

set core       [$block getCoreArea]
set core_area  [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set slice_area 0.0
set cell_total 0.0
set tap_total  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set slice_area [expr {$slice_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set tap_total [expr {$tap_total + $area}]
  } else {
    set cell_total [expr {$cell_total + $area}]
  }
}

# Share of each unit's cells that stayed in the boxes of its place, the
# pipeline stages together; repair may have removed some cells since.
set shares [dict create]
dict for {place plan} $places {
  set unit [expr {[string match stage_* $place] ? "stages" : $place}]
  foreach name [dict get $plan names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    dict incr shares $unit,present
    lassign [$inst getLocation] x y
    foreach box [dict get $plan boxes] {
      lassign $box x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        dict incr shares $unit,inside
        break
      }
    }
  }
}
set place_shares {}
foreach unit {west_stream east_stream centre reduce stages} {
  set inside [expr {[dict exists $shares $unit,inside] ? [dict get $shares $unit,inside] : 0}]
  lappend place_shares [format "in_place_%-12s %5.1f %%" $unit [expr {100.0 * $inside / [dict get $shares $unit,present]}]]
}

set report [open $results/place.rpt w]
puts $report [format "die_um               %s x %s" [um $die_width] [um $die_height]]
puts $report [format "aspect               %.4f" [expr {double($die_width) / $die_height}]]
puts $report [format "margin_west_um       %s" [um $west_edge]]
puts $report [format "margin_east_um       %s" [um [expr {$die_width - $east_edge}]]]
puts $report [format "channel_um           %s" [um [expr {$channel_high - $channel_low}]]]
foreach {west east} {0 1 1 2 2 3 4 5 5 6 6 7} {
  puts $report [format "gap_%d_%d_um           %s" $west $east \
                  [um [expr {[$slice_box($east) xMin] - [$slice_box($west) xMax]}]]]
}
puts $report [format "cell_area_um2        %.1f" $cell_total]
puts $report [format "tap_area_um2         %.1f" $tap_total]
puts $report [format "slice_area_um2       %.1f" $slice_area]
puts $report [format "utilisation_pct      %.2f" [expr {100 * ($cell_total + $tap_total + $slice_area) / $core_area}]]
puts $report [format "free_row_use_pct     %.2f" [expr {100 * ($cell_total + $tap_total) / ($core_area - $slice_area)}]]
puts $report [join $place_shares "\n"]
foreach clock {core_clk fabric_clk pass_clk} {
  set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1]
  if {[llength $paths]} {
    puts $report [format "wns_%-16s %.1f" $clock [get_property [lindex $paths 0] slack]]
  }
}
puts $report [format "wns_ss_ps            %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "tns_ss_ps            %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "wns_ps               %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "hold_wns_ps          %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Supply pins left without a net, slices included
set unconnected_supply 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
      incr unconnected_supply
    }
  }
}
puts $report [format "unconnected_supply_pins %d" $unconnected_supply]

# check_placement stops the run on any illegal cell or slice
puts $report [format "placement_failures   %d" 0]
close $report

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $results/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/place_drv.rpt

write_def $results/placed.def
write_db $results/placed.odb
