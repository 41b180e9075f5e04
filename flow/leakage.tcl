# ============================================================================
# leakage.tcl  Leakage of a routed level at one corner
# ============================================================================
# Sums the leakage of every leaf instance by kind, as power_split.py does
# for sign-off's table. Macros take their own views' leakage, and a slice at
# the top is left out, since it has its own figure.

source flow/technology.tcl
set corner $::env(CORNER)

foreach lib [concat [cell_libs $corner] $macro_libs] {
  read_liberty $lib
}
if {[info exists ::env(SLICE_LIB)]} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs [list $::env(SLICE_LEF)]] {
    read_lef $lef
  }
  read_liberty $::env(SLICE_LIB)
}
read_db $::env(DB)

set sums [dict create]
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  if {[string match tfm_slice* $cell]} continue
  if {[regexp {^(fakeram|fakeregfile)} $cell]} {
    set kind macros
  } elseif {[regexp {(^|/)(clkbuf|clkload|memory_clock|pass_clk_)} $name]} {
    set kind "clock tree"
  } elseif {[regexp {(^|/)hold[0-9]} $name]} {
    set kind "hold buffers"
  } else {
    set kind "other cells"
  }
  set leakage [lindex [sta::instance_power $inst [sta::cmd_scene]] 2]
  dict incr counts $kind
  dict set sums $kind [expr {([dict exists $sums $kind] ? [dict get $sums $kind] : 0.0) + $leakage}]
}
set total 0.0
puts [format "Leakage at %s of %s" $corner $::env(DB)]
foreach kind {"clock tree" "hold buffers" "other cells" "macros"} {
  set value [expr {[dict exists $sums $kind] ? [dict get $sums $kind] : 0.0}]
  set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
  set total [expr {$total + $value}]
  puts [format "%-14s %8d %12.1f uW" $kind $count [expr {$value * 1e6}]]
}
puts [format "%-14s %8s %12.1f uW" total "" [expr {$total * 1e6}]]
