# ============================================================================
# picture.tcl  Picture of the changed region of the top
# ============================================================================

source flow/technology.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs [list $::env(SLICE_LEF)]] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set units [$block getDefUnits]
set route_nets [split [string trim [read [open $::env(ROUTE_LIST)]]] "\n"]

# Region: the taken spares and the revision pair, with a margin
set taken {spare_h3_sdf0 spare_h3_and4 spare_h3_and2 spare_h3_nor2a spare_h3_or2 spare_h3_inv0
           spare_h3_ao21 spare_rev0_tiehi}
set boxes {}
foreach name [concat $taken [list u_host_if/u_fabric.u_revision/_01_]] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "picture: no cell $name"
  }
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set margin [expr {12 * $units}]
set left   [expr {[tcl::mathfunc::min {*}[lmap b $boxes { lindex $b 0 }]] - $margin}]
set bottom [expr {[tcl::mathfunc::min {*}[lmap b $boxes { lindex $b 1 }]] - $margin}]
set right  [expr {[tcl::mathfunc::max {*}[lmap b $boxes { lindex $b 2 }]] + $margin}]
set top    [expr {[tcl::mathfunc::max {*}[lmap b $boxes { lindex $b 3 }]] + $margin}]
set area [lmap value [list $left $bottom $right $top] { expr {double($value) / $units} }]
puts "picture: region [join $area { }] um"

# Only the highlighted nets are drawn: the taken spares yellow, the touched
# and new nets cyan, the revision pair magenta
gui::show {
  foreach name $taken {
    select -type Inst -name $name -highlight 1
  }
  foreach name $route_nets {
    select -type Net -name $name -highlight 4
  }
  select -type Inst -name spare_rev0_tiehi -highlight 3
  select -type Inst -name u_host_if/u_fabric.u_revision/_01_ -highlight 3
  save_image -area $area -resolution 0.02 -display_option {Nets/Power false} \
             -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
             -display_option {Nets/Clock false} $::env(IMAGE_FILE)
} false
