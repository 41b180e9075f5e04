# ============================================================================
# hold_budget.tcl  Hold buffers and hold shortfall by endpoint group
# ============================================================================
# Two measurements of one level, each in a session of its own:
#   MODE=buffers    reads a stage's database and gives each hold buffer
#                   (an instance named hold, also inside a unit's path,
#                   as hold repair names them) to the endpoint group that it pads.
#   MODE=shortfall  reads a database, takes its hold buffers out again and
#                   times hold at FF, on placement estimates as the tree
#                   stage's repair saw them (EST=placement) or on global
#                   routes found again (EST=global). For each
#                   endpoint under the repair margin, the shortfall
#                   (margin-free, -slack) is split into
#                     hold time + uncertainty + clock OCV + skew
#                     + data OCV - nominal data delay
#                   where clock OCV is the derate on the launch and capture
#                   clock paths less the reconvergence credit (so the part
#                   not shared), skew the nominal capture less the nominal
#                   launch arrival, and the nominal data delay runs from the
#                   launch clock arrival (a port's at its reference register
#                   with the minimum input delay of 0) to the endpoint. At
#                   the top, a slice's clock-to-output arc carries the
#                   slice's own insertion delay, so its derate falls in
#                   data OCV.
# Environment: LEVEL (slice or top), MODE, DB (database file), REPORT,
# MARGIN (the repair's hold margin, ps).

source flow/technology.tcl
set level  $::env(LEVEL)
set mode   $::env(MODE)
set margin $::env(MARGIN)
set report_file $::env(REPORT)

if {$level eq "slice"} {
  source flow/slice/corners.tcl
  read_corners
  read_db $::env(DB)
  set sdc constraints/tfm_slice.func.sdc
} elseif {$level eq "top"} {
  source flow/top/corners.tcl
  read_top_design $::env(DB)
  set sdc constraints/tfm_top.func.sdc
} else {
  error "hold_budget: LEVEL must be slice or top, not $level"
}
set block [ord::get_db_block]
set derate_early 0.95
set derate_late  1.05

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
proc inst_unit {name} {
  if {[regexp {^\\?(u_[A-Za-z_]+[0-9]*)[./]} $name -> unit]} {
    return $unit
  }
  return ""
}

# Group of an endpoint pin (full name, is it a port, master of its
# instance) and of the kind of start (port, slice, register, memory)
proc endpoint_group {level pin_name is_port start_kind} {
  global block
  if {$is_port} {
    return "output ports"
  }
  set inst_name [file dirname $pin_name]
  set pin [file tail $pin_name]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    # names with hierarchy separators inside a flat instance name
    regexp {^(.*)/([^/]+)$} $pin_name -> inst_name pin
    set inst [$block findInst $inst_name]
  }
  set is_block [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
  if {$level eq "slice"} {
    if {$start_kind eq "port"} { return "input ports" }
    if {$is_block}            { return "memory inputs" }
    if {$pin eq "SI"}         { return "scan shift (Q to SI)" }
    return "register to register"
  }
  if {$is_block} {
    return "slice inputs"
  }
  if {$pin eq "SI"} {
    return "scan shift (Q to SI)"
  }
  set unit [inst_unit $inst_name]
  if {$unit eq ""} {
    return "other top registers"
  }
  return $unit
}

proc start_kind_of_pin {pin_name is_port} {
  global block
  if {$is_port} { return port }
  set inst [$block findInst [file dirname $pin_name]]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    return [expr {[string match tfm_slice* [[$inst getMaster] getName]] ? "slice" : "memory"}]
  }
  return register
}

set report [open $report_file w]
proc say {text} {
  global report
  puts $report $text
  puts $text
}

# ----------------------------------------------------------------------------
# Hold buffers by group
# ----------------------------------------------------------------------------
# Hold repair names its buffers hold, inside a unit's path too
proc is_hold {inst} {
  regexp {(^|/)hold[0-9]} [$inst getName]
}

proc is_endpoint_iterm {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} { return 1 }
  set cell [$master getName]
  return [regexp {^(DFF|SDF|DHL|DLL|ICG)} $cell]
}

# The endpoint that a hold buffer pads: through further hold buffers and
# any gates, the first register, memory, slice pin or output port.
proc padded_endpoint {inst} {
  set queue [list [[$inst findITerm Y] getNet]]
  set seen {}
  set steps 0
  while {[llength $queue] && $steps < 2000} {
    set queue [lassign $queue net]
    incr steps
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return [list [$bterm getName] 1]
      }
    }
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[is_endpoint_iterm $iterm]} {
        return [list "[$load getName]/[[$iterm getMTerm] getName]" 0]
      }
      foreach out [$load getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend next [$out getNet]
        }
      }
    }
    lappend queue {*}$next
  }
  return [list "" 0]
}

# Where the padded signal comes from: through hold buffers up to the first
# other driver, which is a port, a port buffer, a slice or a register.
proc padded_source {inst} {
  global block
  set net [[$inst findITerm A] getNet]
  for {set guard 0} {$guard < 200} {incr guard} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return port }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return port }
    set dinst [$driver getInst]
    if {[is_hold $dinst] || [string match input_buffer* [$dinst getName]] ||
        [string match input* [$dinst getName]] && [string match BUF* [[$dinst getMaster] getName]]} {
      set a [$dinst findITerm A]
      if {$a eq "NULL"} { return register }
      set net [$a getNet]
      continue
    }
    if {[[$dinst getMaster] isBlock]} {
      return [expr {[string match tfm_slice* [[$dinst getMaster] getName]] ? "slice" : "memory"}]
    }
    return register
  }
  return register
}

if {$mode eq "buffers"} {
  set counts [dict create]
  set ends   [dict create]
  set total 0
  foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    incr total
    lassign [padded_endpoint $inst] endpoint is_port
    set source [padded_source $inst]
    if {$endpoint eq ""} {
      set group "no endpoint found"
    } else {
      set group [endpoint_group $level $endpoint $is_port $source]
    }
    dict incr counts $group
    dict set ends $group $endpoint 1
    dict incr counts "$group|$source"
  }
  say "Hold buffers by endpoint group, $level, $::env(DB)"
  say ""
  say [format "%-28s %8s %10s %8s %8s %8s" Group Buffers Endpoints "from port" "from slice" "from reg"]
  foreach group [lsort [dict keys $counts]] {
    if {[string first | $group] >= 0} continue
    set n_port  [expr {[dict exists $counts "$group|port"] ? [dict get $counts "$group|port"] : 0}]
    set n_slice [expr {[dict exists $counts "$group|slice"] ? [dict get $counts "$group|slice"] : 0}]
    set n_reg   [expr {[dict get $counts $group] - $n_port - $n_slice}]
    say [format "%-28s %8d %10d %8d %8d %8d" $group [dict get $counts $group] \
           [dict size [dict get $ends $group]] $n_port $n_slice $n_reg]
  }
  say [format "%-28s %8d" total $total]
  close $report
  exit 0
}

# ----------------------------------------------------------------------------
# Shortfall before repair
# ----------------------------------------------------------------------------
set hold_insts {}
foreach inst [$block getInsts] {
  if {[is_hold $inst]} {
    lappend hold_insts [$inst getName]
  }
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $rc_file
set_routing_layers -signal M2-M5 -clock M2-M5
if {$level eq "slice"} {
  set_wire_rc -clock -layer M5
} else {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_wire_rc -clock -layer M7
}
# remove_buffers with no instance strips every buffer, the tree too
if {[llength $hold_insts]} {
  remove_buffers [get_cells $hold_insts]
}
# A buffer between a port and a kept cell cannot be taken out; those that
# stay are named in the report.
set left {}
foreach inst [$block getInsts] {
  if {[is_hold $inst]} { lappend left [$inst getName] }
}
# Wires are estimated as the tree stage did (EST=placement) or as the
# route stage did, on global routes found again with its layer settings
# (EST=global).
set estimate [expr {[info exists ::env(EST)] ? $::env(EST) : "placement"}]
if {$estimate eq "global"} {
  if {$level eq "slice"} {
    foreach {layer value} {M2 0.30 M3 0.25 M4 0.15 M5 0.30} {
      set_global_routing_layer_adjustment $layer $value
    }
  } else {
    foreach {layer value} {M2 0.45 M3 0.25 M4 0.25 M5 0.30 M6 0.20 M7 0.20} {
      set_global_routing_layer_adjustment $layer $value
    }
  }
  global_route
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

say "Hold shortfall before repair, $level, $::env(DB) less its [expr {[llength $hold_insts] - [llength $left]}] of [llength $hold_insts] hold buffers"
if {[llength $left]} {
  say "Left in, since they could not be taken out: [join $left {, }]"
}
say "Wires estimated on $estimate; endpoints under the repair margin of $margin ps, worst path of each; FF unless named"
say ""

# Earliest rising clock arrival, in seconds, at the clock pin of the
# instance that owns a start pin, at one corner
proc clock_pin_early {start_name corner} {
  set inst [file dirname $start_name]
  foreach name {CLK clk core_clk rclk wclk} {
    set pin [get_pins -quiet "$inst/$name"]
    if {[llength $pin]} break
  }
  if {![llength $pin]} {
    error "hold_budget: no clock pin on $inst"
  }
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {![regexp {\([^ ]+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "hold_budget: no clock arrival at $inst at $corner"
  }
  return [expr {$early * 1e-12}]
}

set stats [dict create]
set fields {n neg short hold unc ocv_clk skew ocv_data data}
set ps 1e12
foreach corner {FF SS} {
  set path_ends [find_timing_paths -path_delay min -scenes $corner -slack_max $margin \
                   -group_path_count 1000000 -endpoint_path_count 1]
  foreach e $path_ends {
    if {![$e is_check] && ![$e is_output_delay]} continue
    set slack [expr {[$e slack] * $ps}]
    set start_pin [$e startpoint]
    set end_pin   [$e endpoint]
    set start_port [expr {[string first / [get_full_name $start_pin]] < 0}]
    set end_port   [expr {[string first / [get_full_name $end_pin]] < 0}]
    set start_kind [start_kind_of_pin [get_full_name $start_pin] $start_port]
    set group [endpoint_group $level [get_full_name $end_pin] $end_port $start_kind]
    if {$corner eq "SS"} {
      dict incr stats "$group|ss"
      if {$slack < 0} { dict incr stats "$group|ss_neg" }
      continue
    }
    if {$start_port} {
      set launch [expr {[[lindex [$e points] 0] arrival] * $ps}]
    } else {
      set launch [expr {[clock_pin_early [get_full_name $start_pin] $corner] * $ps}]
    }
    set arrival [expr {[$e data_arrival_time] * $ps}]
    set capture [expr {[$e target_clk_arrival] * $ps}]
    set crpr    [expr {[$e check_crpr] * $ps}]
    set hold    [expr {[$e margin] * $ps}]
    set required [expr {[$e data_required_time] * $ps}]
    set unc     [expr {$required - $capture - $crpr - $hold}]
    set data    [expr {$arrival - $launch}]
    set capture_nom [expr {$capture / $derate_late}]
    set launch_nom  [expr {$launch / $derate_early}]
    set data_nom    [expr {$start_port ? $data : $data / $derate_early}]
    set ocv_clk  [expr {($capture - $capture_nom) + ($launch_nom - $launch) + $crpr}]
    set skew     [expr {$capture_nom - $launch_nom}]
    set ocv_data [expr {$data_nom - $data}]
    set check [expr {$hold + $unc + $ocv_clk + $skew + $ocv_data - $data_nom + $slack}]
    if {abs($check) > 0.05} {
      error [format "hold_budget: split of %s does not add up (%.2f ps)" [get_full_name $end_pin] $check]
    }
    set key $group
    dict incr stats "$key|n"
    if {$slack < 0} { dict incr stats "$key|neg" }
    foreach {field value} [list short [expr {-$slack}] hold $hold unc $unc ocv_clk $ocv_clk \
                             skew $skew ocv_data $ocv_data data $data_nom] {
      dict set stats "$key|$field" [expr {([dict exists $stats "$key|$field"] ? [dict get $stats "$key|$field"] : 0.0) + $value}]
    }
    dict set stats "$key|to_margin" [expr {([dict exists $stats "$key|to_margin"] ? [dict get $stats "$key|to_margin"] : 0.0) + ($margin - $slack)}]
  }
}

set groups {}
dict for {key value} $stats {
  lappend groups [lindex [split $key |] 0]
}
set groups [lsort -unique $groups]
say [format "%-24s %7s %6s %7s %9s | %7s %6s %6s %7s %7s %7s %7s" Group Ends "<0" "SS<mrg" "Sum ps" \
       Short Hold Unc "OCVclk" Skew "OCVdat" Data]
say [format "%-24s %7s %6s %7s %9s | %s" "" "" "" "" "to margin" "means over the group's ends, ps"]
set all_n 0
set all_sum 0.0
foreach group $groups {
  set n [expr {[dict exists $stats "$group|n"] ? [dict get $stats "$group|n"] : 0}]
  set neg [expr {[dict exists $stats "$group|neg"] ? [dict get $stats "$group|neg"] : 0}]
  set ss [expr {[dict exists $stats "$group|ss"] ? [dict get $stats "$group|ss"] : 0}]
  if {$n == 0} {
    say [format "%-24s %7d %6d %7d %9s |" $group 0 0 $ss "-"]
    continue
  }
  set means {}
  foreach field {short hold unc ocv_clk skew ocv_data data} {
    lappend means [expr {[dict get $stats "$group|$field"] / $n}]
  }
  set sum [dict get $stats "$group|to_margin"]
  incr all_n $n
  set all_sum [expr {$all_sum + $sum}]
  say [format "%-24s %7d %6d %7d %9.0f | %7.1f %6.1f %6.1f %7.1f %7.1f %7.1f %7.1f" $group $n $neg $ss $sum {*}$means]
}
say [format "%-24s %7d %6s %7s %9.0f" total $all_n "" "" $all_sum]
close $report
