# ============================================================================
# query.tcl  Cells and nets found by RTL name
# ============================================================================

namespace eval change {
  variable registers
  array set registers {}
}

# ----------------------------------------------------------------------------
# Names and places
# ----------------------------------------------------------------------------
# The database keeps the escapes of the netlist (read_sel\[2\]), the RTL and
# the reports do not.
proc change::plain_name {name} {
  string map {\\ {}} $name
}

proc change::microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc change::centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc change::distance {from to} {
  expr {hypot([lindex $from 0] - [lindex $to 0], [lindex $from 1] - [lindex $to 1])}
}

proc change::find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "change: no instance $name"
  }
  return $inst
}

proc change::find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "change: no net $name"
  }
  return $net
}

# ----------------------------------------------------------------------------
# Registers by RTL name
# ----------------------------------------------------------------------------
# Synthesis names a register after its RTL signal and adds a suffix for the
# kind of flop ($_DFFE_PP_), which the index drops. Only instances with a
# clock pin are taken, so gates of the same unit never shadow a register.
proc change::index_registers {prefix} {
  variable registers
  array unset registers
  foreach inst [[ord::get_db_block] getInsts] {
    set name [plain_name [$inst getName]]
    if {![string match $prefix* $name] || [$inst findITerm CLK] eq "NULL"} continue
    set key [string range $name [string length $prefix] end]
    regsub {\$.*$} $key {} key
    set registers($key) $inst
  }
  array size registers
}

proc change::register {name} {
  variable registers
  if {![info exists registers($name)]} {
    error "change: register $name is not in the layout"
  }
  return $registers($name)
}

# Every flop of the kit drives QN only, so the net is the complement of the
# RTL signal.
proc change::register_output {name {pin QN}} {
  set net [[[register $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "change: register $name has no net on $pin"
  }
  return $net
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
proc change::is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc change::net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc change::net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc change::driver_location {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    error "change: net [$net getName] has no driver"
  }
  centre [$driver getInst]
}

proc change::cell_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "change: [$inst getName] has no output pin"
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# The logic net behind an output port, past the buffers that repair placed
proc change::port_source {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "change: no port $port"
  }
  set net [$bterm getNet]
  while {[set driver [net_driver $net]] ne "NULL" && [is_buffer [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$driver eq "NULL"} {
    error "change: no logic drives port $port"
  }
  return $net
}

# The copy of an input port in its buffer tree that is driven nearest to a
# point, the port's own net included
proc change::port_copy {port x y} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "change: no port $port"
  }
  set box [$bterm getBBox]
  set best [$bterm getNet]
  set best_distance [distance [list [microns [$box xMin]] [microns [$box yMin]]] [list $x $y]]
  set nets [list $best]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {![is_buffer $inst]} continue
      set out [cell_output $inst]
      set gap [distance [centre $inst] [list $x $y]]
      if {$gap < $best_distance} {
        set best $out
        set best_distance $gap
      }
      lappend nets $out
    }
  }
  return $best
}
