# ============================================================================
# netlist.tcl  New cells, nets and pins of a change
# ============================================================================

# The router keeps commands of its own in a namespace eco, so the library
# uses change to stay clear of them.
namespace eval change {
  variable prefix  ""
  variable record  ""
  variable cells   {}
  variable spares  {}
  variable touched {}
}

# ----------------------------------------------------------------------------
# Change and its record
# ----------------------------------------------------------------------------
# New names take the prefix, so that the change's cells and nets sit in the
# hierarchy of the logic they join (u_host_if/).
proc change::start {name_prefix {record_channel ""}} {
  variable prefix  $name_prefix
  variable record  $record_channel
  variable cells   {}
  variable spares  {}
  variable touched {}
}

proc change::note {key args} {
  variable record
  if {$record ne ""} {
    puts $record [format "%-18s %s" $key [join $args]]
  }
}

proc change::touch {net} {
  variable touched
  if {$net ne "NULL" && [lsearch -exact $touched $net] < 0} {
    lappend touched $net
  }
}

proc change::touched_nets {} {
  variable touched
  return $touched
}

# ----------------------------------------------------------------------------
# Nets and pins
# ----------------------------------------------------------------------------
proc change::new_net {name} {
  variable prefix
  set net [odb::dbNet_create [ord::get_db_block] $prefix$name]
  if {$net eq "NULL"} {
    error "change: net $prefix$name exists already"
  }
  touch $net
  return $net
}

# A pin already on a net leaves it first, and both nets are routed again.
# Spares and their tie nets carry dont_touch to keep repair away, and the
# database refuses any pin edit on them while it is set, so the flag is
# cleared for the edit and set again after it.
proc change::edit_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "change: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ni {NULL ""} && [$object isDoNotTouch]} {
      lappend held $object
      $object setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  if {$net ne ""} {
    $iterm connect $net
    touch $net
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
}

proc change::connect {inst pin net} {
  edit_pin $inst $pin $net
}

proc change::disconnect {inst pin} {
  edit_pin $inst $pin ""
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# A new cell with its pins on the nets given. An output left open gets a new
# net, named <cell>_out where the cell has one output and <cell>_<pin>
# otherwise. A name with a slash is taken as it stands, for registers named
# as synthesis would name them.
proc change::new_cell {name master pins} {
  variable prefix
  variable cells
  if {![string match */* $name]} {
    set name $prefix$name
  }
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "change: no cell $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  if {$inst eq "NULL"} {
    error "change: instance $name exists already"
  }
  lappend cells $inst
  foreach {pin net} $pins {
    connect $inst $pin $net
  }
  set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
  foreach iterm $outputs {
    if {[$iterm getNet] ne "NULL"} continue
    set suffix [expr {[llength $outputs] == 1 ? "out" : [[$iterm getMTerm] getName]}]
    set net [odb::dbNet_create [ord::get_db_block] ${name}_$suffix]
    $iterm connect $net
    touch $net
  }
  return $inst
}

proc change::new_cells {} {
  variable cells
  return $cells
}

# A gate between a net and every load of it. The net enters on root_pin, and
# the other pins are given as for new_cell.
proc change::insert_after {net name master pins root_pin} {
  set loads [net_loads $net]
  if {![llength $loads] || [llength [$net getBTerms]]} {
    error "change: [$net getName] has no loads to move, or drives a port"
  }
  set inst [new_cell $name $master [concat $pins [list $root_pin $net]]]
  set out [cell_output $inst]
  foreach iterm $loads {
    connect [$iterm getInst] [[$iterm getMTerm] getName] $out
  }
  return $inst
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Heads of the chains in a chain report (port, domain, length, first, last)
proc change::chain_heads {report} {
  set heads {}
  set stream [open $report]
  gets $stream
  while {[gets $stream line] >= 0} {
    if {[llength $line] == 5} {
      lappend heads [lindex $line 3]
    }
  }
  close $stream
  return $heads
}

# The chain flop of a clock nearest to a point. Chain heads are passed over
# because their scan input comes from a port, and so are the change's own
# cells and every spare.
proc change::nearest_chain_flop {clock report x y} {
  variable cells
  set heads [chain_heads $report]
  set best NULL
  set best_distance 1e9
  foreach inst [[ord::get_db_block] getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [$si getNet] eq "NULL" || [lsearch -exact $cells $inst] >= 0} continue
    set name [plain_name [$inst getName]]
    if {[string match spare_* $name] || [lsearch -exact $heads $name] >= 0} continue
    if {![string match *$clock* [[[$inst findITerm CLK] getNet] getName]]} continue
    set gap [distance [centre $inst] [list $x $y]]
    if {$gap < $best_distance} {
      set best $inst
      set best_distance $gap
    }
  }
  if {$best eq "NULL"} {
    error "change: no chain flop of $clock"
  }
  return $best
}

# A new register enters the chain just ahead of the chain flop nearest to
# it, on that flop's clock leaf and scan enable
proc change::join_chain {flop clock report x y} {
  set next [nearest_chain_flop $clock $report $x $y]
  set chain_in [[$next findITerm SI] getNet]
  connect $flop CLK [[$next findITerm CLK] getNet]
  connect $flop SE [[$next findITerm SE] getNet]
  connect $flop SI $chain_in
  connect $next SI [cell_output $flop]
  note chain_insert [$flop getName] before [$next getName]
  return $next
}

# The chain report of the changed layout: the domain's chain is one flop
# longer
proc change::write_chain_report {source target domain} {
  set in [open $source]
  set out [open $target w]
  puts $out [gets $in]
  set found 0
  while {[gets $in line] >= 0} {
    if {[llength $line] == 5 && [lindex $line 1] eq $domain} {
      set words $line
      lset words 2 [expr {[lindex $words 2] + 1}]
      set line [format "%-14s %-14s %6d  %s  %s" {*}$words]
      incr found
    }
    puts $out $line
  }
  close $in
  close $out
  if {$found != 1} {
    error "change: $found chains of $domain in $source"
  }
}
