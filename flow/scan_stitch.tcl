# ============================================================================
# scan_stitch.tcl  Scan chains stitched by location
# ============================================================================

# The placement scripts source this file, so the work runs inside procs and
# leaves their own variables alone.
namespace eval scan_stitch {
  variable max_length    1000
  variable buffer_master BUFx2_ASAP7_75t_L

  # Placement repeats a wire across a slice with about ten buffers, so the
  # search for a port's far end goes this deep.
  variable max_depth     64
}

# ----------------------------------------------------------------------------
# Nets and pins
# ----------------------------------------------------------------------------
proc scan_stitch::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_stitch::loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc scan_stitch::single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return NULL
}

# Kind of a cell from its Liberty view: is_buffer, is_inverter or
# is_clock_gate
proc scan_stitch::cell_is {inst kind} {
  variable kinds
  set master [[$inst getMaster] getName]
  if {![info exists kinds($master,$kind)]} {
    set cells [get_lib_cells -quiet */$master]
    set kinds($master,$kind) [expr {[llength $cells] && [get_property [lindex $cells 0] $kind]}]
  }
  return $kinds($master,$kind)
}

proc scan_stitch::port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_stitch::pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc scan_stitch::is_synchroniser_stage {inst} {
  regexp {[./]stage1(\\?\[[0-9]+\\?\])?(\$|$)} [$inst getName]
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------
# A clock pin is traced back through buffers, inverters and clock gates to a
# port, and the port to the SDC clock defined on it. A clock made by any
# other cell stops the stitching.
proc scan_stitch::port_clocks {} {
  set clocks [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clocks [get_full_name $source] [get_name $clock]
    }
  }
  return $clocks
}

proc scan_stitch::clock_domain {flop port_clocks} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      set port [$bterm getName]
      if {![dict exists $port_clocks $port]} {
        error "scan stitch: [$flop getName] is clocked from port $port, which carries no clock"
      }
      return [dict get $port_clocks $port]
    }
    set output [driver $net]
    if {$output eq "NULL"} {
      break
    }
    set cell [$output getInst]
    if {[cell_is $cell is_clock_gate]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[cell_is $cell is_buffer] || [cell_is $cell is_inverter]} {
      set net [[single_input $cell] getNet]
    } else {
      error "scan stitch: clock of [$flop getName] passes through [$cell getName] ([[$cell getMaster] getName])"
    }
  }
  error "scan stitch: no clock port found for [$flop getName]"
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# Flops are {inst x y}. A domain is cut in two along the longer side of its
# box, in proportion to the chains on each side, until every part holds one
# chain. Each part is then read as a serpentine over row bands of equal
# count, so that neighbours in a chain stand close together.
proc scan_stitch::partition {flops chains} {
  if {$chains == 1} {
    return [list $flops]
  }
  set xs [lsort -integer [lmap flop $flops { lindex $flop 1 }]]
  set ys [lsort -integer [lmap flop $flops { lindex $flop 2 }]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $flops]
  set low_chains [expr {$chains / 2}]
  set low_count  [expr {round(double([llength $flops]) * $low_chains / $chains)}]
  concat [partition [lrange $sorted 0 $low_count-1] $low_chains] \
         [partition [lrange $sorted $low_count end] [expr {$chains - $low_chains}]]
}

# A band count near sqrt(n h / 3 w) balances the hops along a band against
# the hops between bands.
proc scan_stitch::serpentine {flops} {
  set count [llength $flops]
  set xs [lsort -integer [lmap flop $flops { lindex $flop 1 }]]
  set ys [lsort -integer [lmap flop $flops { lindex $flop 2 }]]
  set width  [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
  set height [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]
  set bands  [expr {max(1, min($count, round(sqrt($count * double($height) / (3.0 * $width)))))}]

  set by_row [lsort -integer -index 2 $flops]
  set order {}
  for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$band * $count / $bands}]
    set last  [expr {($band + 1) * $count / $bands - 1}]
    set row [lsort -integer -index 1 [lrange $by_row $first $last]]
    if {$band % 2} {
      set row [lreverse $row]
    }
    lappend order {*}$row
  }
  return $order
}

# A chain never ends on the first stage of a synchroniser: the chain is
# turned round, or else the last other flop is moved to the end.
proc scan_stitch::end_clear {chain} {
  if {![is_synchroniser_stage [lindex $chain end 0]]} {
    return $chain
  }
  if {![is_synchroniser_stage [lindex $chain 0 0]]} {
    return [lreverse $chain]
  }
  for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
    if {![is_synchroniser_stage [lindex $chain $index 0]]} {
      set flop [lindex $chain $index]
      return [concat [lreplace $chain $index $index] [list $flop]]
    }
  }
  error "scan stitch: a chain of synchroniser stages only, from [[lindex $chain 0 0] getName]"
}

# A chain ends at its flop nearer the scan_out pin, because that last hop
# is timed against the port budget in every mode, while scan_in reaches
# only SI pins.
proc scan_stitch::toward_port {block index chain} {
  set box [[$block findBTerm "scan_out\[$index\]"] getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances {}
  foreach flop [list [lindex $chain 0] [lindex $chain end]] {
    lassign $flop inst x y
    lappend distances [expr {abs($x - $port_x) + abs($y - $port_y)}]
  }
  if {[lindex $distances 0] < [lindex $distances 1]} {
    return [lreverse $chain]
  }
  return $chain
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# Timing-driven placement may already have buffered the ports, with buffers
# or pairs of inverters, so both directions look through both.
proc scan_stitch::far_loads {net {depth 0}} {
  set found {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {$depth < $scan_stitch::max_depth && ([cell_is $inst is_buffer] || [cell_is $inst is_inverter])} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[far_loads [$output getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc scan_stitch::far_driver {net} {
  set output [driver $net]
  for {set depth 0} {$depth < $scan_stitch::max_depth && $output ne "NULL" &&
                     ([cell_is [$output getInst] is_buffer] || [cell_is [$output getInst] is_inverter])} {incr depth} {
    set output [driver [[single_input [$output getInst]] getNet]]
  }
  return $output
}

# Synthesis drives a tied output from a tie cell, through a buffer or not.
proc scan_stitch::is_constant {output} {
  for {set depth 0} {$depth < $scan_stitch::max_depth && $output ne "NULL"} {incr depth} {
    set inst [$output getInst]
    if {[[$inst getMaster] getType] in {CORE_TIELOW CORE_TIEHIGH}} {
      return 1
    }
    set input [single_input $inst]
    if {$input eq "NULL"} {
      return 0
    }
    set output [driver [$input getNet]]
  }
  return 0
}

# Cells that drove a port's constant are removed once nothing reads them.
proc scan_stitch::drop_unread {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [loads $net]] || [llength [$net getBTerms]]} {
        return
      }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set source [driver $net]
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    } elseif {$source ne "NULL" && ![llength [loads $net]] && ![llength [$net getBTerms]]} {
      drop_unread [$source getInst]
    }
  }
}

# A port pair is free when scan_in drives nothing and scan_out is driven by
# a constant or by nothing. A pair that already reaches a hardened block
# must meet one chain of it, in by scan_in[j] and out by scan_out[j].
proc scan_stitch::port_pairs {block} {
  set free   {}
  set blocks {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
      continue
    }
    set out_bterm [$block findBTerm "scan_out\[$index\]"]
    if {$out_bterm eq "NULL"} {
      error "scan stitch: scan_in\[$index\] has no scan_out\[$index\]"
    }
    set in_net  [$bterm getNet]
    set out_net [$out_bterm getNet]
    set in_loads   {}
    set out_driver NULL
    if {$in_net ne "NULL"} {
      set in_loads [far_loads $in_net]
    }
    if {$out_net ne "NULL"} {
      set out_driver [far_driver $out_net]
    }
    set tied [expr {$out_driver eq "NULL" || [is_constant $out_driver]}]

    if {![llength $in_loads] && $tied} {
      lappend free $index
      continue
    }
    if {[llength $in_loads] != 1 || $tied} {
      error "scan stitch: scan_in\[$index\] and scan_out\[$index\] are partly connected"
    }
    set in_pin [lindex $in_loads 0]
    set inst   [$in_pin getInst]
    if {![[$inst getMaster] isBlock] ||
        ![regexp {^scan_in\[([0-9]+)\]$} [[$in_pin getMTerm] getName] -> block_index] ||
        [$out_driver getInst] ne $inst ||
        [[$out_driver getMTerm] getName] ne "scan_out\[$block_index\]"} {
      error "scan stitch: scan_in\[$index\] to scan_out\[$index\] is not one chain of a block\
             ([pin_name $in_pin] to [pin_name $out_driver])"
    }
    lappend blocks [list $index [$inst getName] $block_index]
  }
  list [lsort -integer $free] [lsort -integer -index 0 $blocks]
}

# Every domain takes the chains its flop count needs, and spare ports go one
# by one to the domain whose chains are longest.
proc scan_stitch::share_ports {domain_counts ports} {
  variable max_length
  set shares [dict create]
  set needed 0
  dict for {domain count} $domain_counts {
    dict set shares $domain [expr {($count + $max_length - 1) / $max_length}]
    incr needed [dict get $shares $domain]
  }
  if {$needed > $ports} {
    error "scan stitch: $needed chains needed ([join [dict values $shares] { + }] by domain), $ports port pairs free"
  }
  for {set spare [expr {$ports - $needed}]} {$spare > 0} {incr spare -1} {
    set longest ""
    set longest_length 0
    dict for {domain count} $domain_counts {
      set length [expr {double($count) / [dict get $shares $domain]}]
      if {$length > $longest_length} {
        set longest $domain
        set longest_length $length
      }
    }
    if {$longest_length <= 1} {
      error "scan stitch: $ports port pairs for [tcl::mathop::+ {*}[dict values $domain_counts]] flops leave a chain empty"
    }
    dict incr shares $longest
  }
  return $shares
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc scan_stitch::connect {block chain index} {
  variable buffer_master
  set previous [port_net $block "scan_in\[$index\]"]
  foreach flop $chain {
    set inst [lindex $flop 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # A buffer at the port drives it in place of the constant. Beside the last
  # flop it left the port wire to detour round the macros, and the level
  # above saw the slew of that wire at the pin.
  set out_net [port_net $block "scan_out\[$index\]"]
  set constant [driver $out_net]
  if {$constant ne "NULL"} {
    $constant disconnect
    drop_unread [$constant getInst]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[port_site $block "scan_out\[$index\]" $buffer]
  $buffer setPlacementStatus PLACED
}

# Lower-left corner for a cell at a port's pin, kept inside the core
proc scan_stitch::port_site {block port inst} {
  set pin  [lindex [[$block findBTerm $port] getBPins] 0]
  set box  [$pin getBBox]
  set core [$block getCoreArea]
  set master [$inst getMaster]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  return [list $x $y]
}

# The chain is read back from its port through the netlist, so the report
# shows what was connected rather than what was planned.
proc scan_stitch::trace {block index domains} {
  variable max_length
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set flops {}
  while {[llength $flops] <= $max_length} {
    set next NULL
    foreach iterm [loads $net] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "NULL"} {
      break
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  set length [llength $flops]
  if {$length == 0} {
    error "scan stitch: chain $index is empty"
  }
  if {$length > $max_length} {
    error "scan stitch: chain $index holds over $max_length flops"
  }
  set output [driver $out_net]
  if {$output eq "NULL" || [[single_input [$output getInst]] getNet] ne $net} {
    error "scan stitch: chain $index does not end at scan_out\[$index\]"
  }
  set chain_domains [lsort -unique [lmap flop $flops { dict get $domains $flop }]]
  if {[llength $chain_domains] != 1} {
    error "scan stitch: chain $index mixes [join $chain_domains {, }]"
  }
  if {[is_synchroniser_stage [lindex $flops end]]} {
    error "scan stitch: chain $index ends on [[lindex $flops end] getName]"
  }
  list $chain_domains $length [string map {\\ {}} [[lindex $flops 0] getName]] \
       [string map {\\ {}} [[lindex $flops end] getName]]
}

proc scan_stitch::run {report_file} {
  set block [ord::get_db_block]

  # Flops by domain
  set port_clocks [port_clocks]
  set domains       [dict create]
  set domain_flops  [dict create]
  set domain_counts [dict create]
  # Spare flops stand with their clock tied off and belong to no chain
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm QN] eq "NULL" ||
        [string match spare_* [$inst getName]]} {
      continue
    }
    set domain [clock_domain $inst $port_clocks]
    dict set domains $inst $domain
    lassign [$inst getLocation] x y
    dict lappend domain_flops $domain [list $inst $x $y]
    dict incr domain_counts $domain
  }
  set domain_counts [dict create {*}[lsort -stride 2 -index 0 $domain_counts]]

  lassign [port_pairs $block] free_ports block_chains
  set shares [share_ports $domain_counts [llength $free_ports]]

  # Order and connect
  set ports $free_ports
  dict for {domain chains} $shares {
    foreach chain [partition [dict get $domain_flops $domain] $chains] {
      set ports [lassign $ports index]
      connect $block [end_clear [toward_port $block $index [serpentine $chain]]] $index
    }
  }
  global_connect

  # Report
  set lines {}
  foreach index $free_ports {
    lassign [trace $block $index $domains] domain length first last
    lappend lines [list $index [format "%-14s %-14s %6d  %s  %s" "scan_in\[$index\]" $domain $length $first $last]]
  }
  foreach chain $block_chains {
    lassign $chain index inst block_index
    lappend lines [list $index [format "%-14s %-14s %6s  %s  %s" "scan_in\[$index\]" $inst - \
                                  "$inst/scan_in\[$block_index\]" "$inst/scan_out\[$block_index\]"]]
  }
  set report [open $report_file w]
  puts $report [format "%-14s %-14s %6s  %s  %s" port domain length first last]
  foreach line [lsort -integer -index 0 $lines] {
    puts $report [lindex $line 1]
  }
  close $report

  # The functional constraints hold scan_en at 0, and repair leaves a
  # constant net as it is, so its slew limits went unchecked. Case analysis
  # is lifted for the rest of the placement, so that the repair that
  # follows gives scan_en its buffer tree.
  unset_case_analysis [get_ports scan_en]

  dict for {domain count} $domain_counts {
    puts [format "scan stitch: %-12s %5d flops on %2d chains" $domain $count [dict get $shares $domain]]
  }
  puts "scan stitch: [llength $block_chains] block chains to the ports"
}

scan_stitch::run $::env(RESULTS_DIR)/scan_chains.rpt
