# ============================================================================
# scan_gate.tcl  Scan outputs of the top gated by scan_en
# ============================================================================

# Each scan output of the top passes an AND gate with scan_en, so in
# functional mode, where scan_en is held at 0, the scan output paths are
# constant and leave the timing. Ungated, the wires from the far slices to
# the margin missed the 714 ps period by 187 ps in functional mode, where no
# scan data moves. The gates pass the chains unchanged in shift mode. The
# scan inputs stay as in the RTL, which feeds them to the slices' pins.
namespace eval scan_gate {
  variable master AND2x2_ASAP7_75t_L
}

proc scan_gate::gate {block bterm enable index} {
  variable master
  set port_net [$bterm getNet]
  set inner    [odb::dbNet_create $block "scan_gate_net_$index"]
  set gate     [odb::dbInst_create $block [[ord::get_db] findMaster $master] "scan_gate_$index"]
  if {[$bterm getIoType] eq "INPUT"} {
    # Loads move to the gate's output
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$gate findITerm A] connect $port_net
    [$gate findITerm Y] connect $inner
  } else {
    # The driver moves to the gate's input, and the port keeps its net, so
    # that no inner net takes a port's name
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$gate findITerm A] connect $inner
    [$gate findITerm Y] connect $port_net
  }
  [$gate findITerm B] connect $enable
  set box [$bterm getBBox]
  $gate setLocation [$box xMin] [expr {max(0, [$box yMin])}]
  $gate setPlacementStatus PLACED
}

proc scan_gate::run {} {
  set block  [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set count  0
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out\[[0-9]+\]$} [$bterm getName]]} {
      if {[$bterm getNet] eq "NULL"} {
        error "scan gate: [$bterm getName] has no net"
      }
      gate $block $bterm $enable [incr count]
    }
  }
  global_connect
  puts "scan gate: $count scan outputs gated by scan_en"
}

scan_gate::run
