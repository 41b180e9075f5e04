# ============================================================================
# flat_design.tcl  Both levels linked flat, with their parasitics
# ============================================================================

source flow/technology.tcl

set slice_copies 8

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Parasitics are named by a pattern in which % stands for the corner. A
# name without it serves every corner.
proc spef_file {pattern corner} {
  string map [list % $corner] $pattern
}

proc require_files {files} {
  set missing {}
  foreach file [lsort -unique $files] {
    if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} {
      lappend missing $file
    }
  }
  if {[llength $missing]} {
    error "missing or empty input: [join $missing {, }]"
  }
}

proc flat_inputs {corners} {
  set files [list $::env(TOP_NETLIST) $::env(SLICE_NETLIST)]
  foreach corner $corners {
    lappend files [spef_file $::env(TOP_SPEF) $corner] [spef_file $::env(SLICE_SPEF) $corner]
  }
  require_files $files
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
proc read_corner_libs {corners} {
  global macro_libs
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [cell_libs $corner] $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# The slice is read as Verilog and no Liberty view of it is loaded, so each
# copy links as a module with all its cells. Returns the copies' names.
proc read_flat_design {corners} {
  global slice_copies
  read_corner_libs $corners
  read_verilog $::env(SLICE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design tfm_top

  set slices [lmap cell [get_cells -quiet * -filter "ref_name == tfm_slice"] { get_full_name $cell }]
  if {[llength $slices] != $slice_copies} {
    error "the top holds [llength $slices] slice copies, not $slice_copies"
  }
  foreach slice $slices {
    if {![llength [get_cells -quiet $slice/*]]} {
      error "$slice linked as an empty box, not as the slice netlist"
    }
  }

  foreach corner $corners {
    read_spef -corner $corner [spef_file $::env(TOP_SPEF) $corner]
    foreach slice $slices {
      read_spef -corner $corner -path $slice [spef_file $::env(SLICE_SPEF) $corner]
    }
  }
  return $slices
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Connected drivers without parasitics, by part of the design: the copy of
# the slice that holds them, or whole. With only_clocks, drivers off the
# clock network are left out.
proc unannotated_drivers {{only_clocks 0} {whole top}} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set found [dict create]
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set part $whole
    regexp {^(u_slice_\d+)/} $name -> part
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set port [get_ports -quiet $name]
      if {$port eq ""} continue
      set pin [sta::get_port_pin $port]
    }
    if {$only_clocks && ![get_property $pin is_clock]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set ends [llength [get_pins -quiet -of_objects $net]]
    if {$part eq $whole} {
      incr ends [llength [get_ports -quiet -of_objects $net]]
    }
    if {$ends < 2} continue
    dict lappend found $part $name
  }
  return $found
}
