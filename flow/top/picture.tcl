# ============================================================================
# picture.tcl  Top layout picture of a DEF
# ============================================================================

source flow/technology.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs [list $::env(SLICE_LEF)]] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The supply mesh covers the whole die, so it is left out. Cells narrower
# than a few pixels are not drawn, which sets the resolution.
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.15}]

# Top left corner of each spare island, where its name is written. The
# eight revision spares stand together, so they take one name.
set islands [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^spare_([^_]+)_} [$inst getName] -> island]} continue
  regsub {^rev\d+$} $island rev island
  set box [$inst getBBox]
  set left [$box xMin]
  set top  [$box yMax]
  if {[dict exists $islands $island]} {
    lassign [dict get $islands $island] corner_x corner_y
    set left [expr {min($left, $corner_x)}]
    set top  [expr {max($top, $corner_y)}]
  }
  dict set islands $island [list $left $top]
}
puts "picture: [dict size $islands] spare islands"

# Highlighting needs the GUI, which save_image alone does not start, so the
# picture is drawn inside gui::show. Islands are yellow (group 1), as in the
# slice's picture, and the revision ties with their spares magenta (group 3).
gui::show {
  set units [[ord::get_db_block] getDefUnits]
  select -type Inst -name {spare_[gh]*} -highlight 1
  select -type Net -name spare_*_lo -highlight 1
  select -type Inst -name spare_rev* -highlight 3
  select -type Inst -name *u_revision/* -highlight 3
  # Names would cover one another on coarser pictures, so those go without.
  if {$resolution <= 0.5} {
    dict for {island corner} $islands {
      lassign $corner left top
      gui::add_label [expr {double($left) / $units}] [expr {double($top) / $units}] $island "bottom left" white 14
    }
  }
  save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
             $::env(IMAGE_FILE)
} false
