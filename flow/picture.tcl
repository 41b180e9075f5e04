# ============================================================================
# picture.tcl  Layout picture of a DEF
# ============================================================================

source flow/technology.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Microns a pixel; the documents' figures use a coarser one
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.1}]

# Top left corner of each spare island, where its name is written
set islands [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^spare_([^_]+)_} [$inst getName] -> island]} continue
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
# picture is drawn inside gui::show. Yellow (group 1) stands out from every
# routing layer of both levels.
gui::show {
  set units [[ord::get_db_block] getDefUnits]
  select -type Inst -name spare_* -highlight 1
  select -type Net -name spare_*_lo -highlight 1
  # Names would cover one another on coarser pictures, so those go without.
  if {$resolution <= 0.5} {
    dict for {island corner} $islands {
      lassign $corner left top
      gui::add_label [expr {double($left) / $units}] [expr {double($top) / $units}] $island "bottom left" white 14
    }
  }
  save_image -resolution $resolution $::env(IMAGE_FILE)
} false
