# ============================================================================
# leakage_split.tcl  Leakage of the slice by cell kind and threshold
# ============================================================================

source flow/flat_design.tcl
set corner      $::env(CORNER)
set report_file $::env(REPORT)

require_files [list $::env(DB)]
foreach lib [concat [cell_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_db $::env(DB)

set report [open $report_file w]
proc say {text} {
  global report
  puts $report $text
  puts $text
}

# ----------------------------------------------------------------------------
# Kinds
# ----------------------------------------------------------------------------
# Names are those that the flow's steps give their cells. The first match
# wins, so a spare flop counts as a spare and not as a register.
set kinds {
  macros            {master {^(fakeram|fakeregfile)}}
  spares            {name   {^spare_}}
  taps              {master {^TAPCELL}}
  "fill and decap"  {master {^(FILLER|DECAP)}}
  "clock tree"      {name   {(^|/)(clkbuf|clkload|memory_clock)}}
  "hold buffers"    {name   {(^|/)hold[0-9]}}
  "repair buffers"  {name   {(^|/)(rebuffer|load_slew|split|wire|max_cap|max_length)[0-9]}}
  "port buffers"    {name   {(^|/)(input_buffer|scan_out_buffer)}}
  registers         {master {^(DFF|SDF|ICG|DHL|DLL|ASYNC)}}
  combinational     {name   {.}}
}
set kind_order [dict keys $kinds]

proc kind_of {name master} {
  global kinds
  dict for {kind rule} $kinds {
    lassign $rule field pattern
    set text [expr {$field eq "name" ? $name : $master}]
    if {[regexp $pattern $text]} {
      return $kind
    }
  }
  error "leakage_split: $name ($master) has no kind"
}

proc vt_of {kind master} {
  if {$kind eq "macros"} {
    return macro
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag]} {
    return [dict get {L LVT R RVT SL SLVT} $tag]
  }
  error "leakage_split: no threshold in the name of $master"
}

proc add {key value} {
  global sums
  dict set sums $key [expr {[sum_of $key] + $value}]
}

proc sum_of {key} {
  global sums
  expr {[dict exists $sums $key] ? [dict get $sums $key] : 0.0}
}

# ----------------------------------------------------------------------------
# Leakage of each instance
# ----------------------------------------------------------------------------
# A cell without a timing view has no leakage to give. Only fill, decap and
# taps may lack one; any other such cell stops the run.
set scene [sta::cmd_scene]
set sums [dict create]
set unviewed [dict create]
set slvt_instances {}
foreach inst [sta::network_leaf_instances] {
  set name   [get_full_name $inst]
  set master [get_property $inst ref_name]
  set kind   [kind_of $name $master]
  set vt     [vt_of $kind $master]
  foreach key [list $kind "$kind|$vt" all "all|$vt"] {
    add "$key|count" 1
  }
  if {[$inst liberty_cell] eq "NULL"} {
    if {$kind ni {"fill and decap" taps}} {
      error "leakage_split: $name ($master) has no timing view at $corner"
    }
    dict incr unviewed $kind
    continue
  }
  set leakage [lindex [sta::instance_power $inst $scene] 2]
  foreach key [list $kind "$kind|$vt" all "all|$vt"] {
    add "$key|viewed" 1
    add "$key|leak" $leakage
  }
  if {$vt eq "SLVT"} {
    lappend slvt_instances [list $inst $master $kind $leakage]
  }
}
set total [sum_of all|leak]
if {$total <= 0.0} {
  error "leakage_split: no leakage read from $::env(DB)"
}
set vts {}
foreach vt {LVT RVT SLVT} {
  if {[sum_of "all|$vt|count"] > 0} {
    lappend vts $vt
  }
}

# ----------------------------------------------------------------------------
# Table by kind and threshold
# ----------------------------------------------------------------------------
say "Leakage at $corner of $::env(DB), uW"
say ""
set heading [format "%-15s %8s %10s %7s |" Kind Cells Leakage Share]
foreach vt $vts { append heading [format " %9s" $vt] }
append heading " |"
foreach vt $vts { append heading [format " %10s" "$vt cells"] }
say $heading
foreach kind [concat $kind_order total] {
  set key [expr {$kind eq "total" ? "all" : $kind}]
  set row [format "%-15s %8d %10.1f %6.2f%% |" $kind [expr {int([sum_of "$key|count"])}] \
             [expr {[sum_of "$key|leak"] * 1e6}] [expr {100.0 * [sum_of "$key|leak"] / $total}]]
  foreach vt $vts { append row [format " %9.1f" [expr {[sum_of "$key|$vt|leak"] * 1e6}]] }
  append row " |"
  foreach vt $vts { append row [format " %10d" [expr {int([sum_of "$key|$vt|count"])}]] }
  say $row
}
say ""
if {[dict size $unviewed]} {
  say "Without a timing view, so without leakage: [join [lmap {kind count} $unviewed { string cat "$count $kind" }] {, }]"
}
say "Macros have no threshold, so their leakage is in the total alone."
say ""

# ----------------------------------------------------------------------------
# Standard cells and spares
# ----------------------------------------------------------------------------
set macro_leak [sum_of macros|leak]
set standard   [expr {$total - $macro_leak}]
set cells      [expr {[sum_of all|viewed] - [sum_of macros|viewed]}]
say [format "Standard cells with a timing view (macros, fill, decap and taps left out): %d cells, %.1f uW" \
       [expr {int($cells)}] [expr {$standard * 1e6}]]
say [format "Macros: %.1f uW, %.2f%% of the total" [expr {$macro_leak * 1e6}] [expr {100.0 * $macro_leak / $total}]]
say [format "Spares: %d cells, %.1f uW, %.2f%% of the total and %.2f%% of the standard cells" \
       [expr {int([sum_of spares|count])}] [expr {[sum_of spares|leak] * 1e6}] \
       [expr {100.0 * [sum_of spares|leak] / $total}] [expr {100.0 * [sum_of spares|leak] / $standard}]]
say ""
say [format "%-6s %8s %10s %12s" Vt Cells "Leak uW" "Mean uW"]
foreach vt $vts {
  set count [sum_of "all|$vt|viewed"]
  say [format "%-6s %8d %10.1f %12.4f" $vt [expr {int($count)}] [expr {[sum_of "all|$vt|leak"] * 1e6}] \
         [expr {[sum_of "all|$vt|leak"] / $count * 1e6}]]
}
say ""

# ----------------------------------------------------------------------------
# Price of the SLVT cells
# ----------------------------------------------------------------------------
# Each SLVT cell is priced against its LVT twin by swapping the master in
# this session only. Nothing is written back.
set premium [dict create]
foreach entry $slvt_instances {
  lassign $entry inst master kind leakage
  set twin [regsub {_SL$} $master _L]
  if {![llength [get_lib_cells -quiet */$twin]]} {
    error "leakage_split: $master has no LVT twin $twin"
  }
  replace_cell $inst $twin
  set twin_leakage [lindex [sta::instance_power $inst $scene] 2]
  dict set premium $kind [expr {([dict exists $premium $kind] ? [dict get $premium $kind] : 0.0) + $leakage - $twin_leakage}]
}
say "SLVT cells against their LVT twins"
say [format "%-15s %9s %11s %10s" Kind "SLVT cells" "Premium uW" "Mean uW"]
set all_premium 0.0
foreach kind $kind_order {
  if {![dict exists $premium $kind]} continue
  set value  [dict get $premium $kind]
  set number [sum_of "$kind|SLVT|viewed"]
  set all_premium [expr {$all_premium + $value}]
  say [format "%-15s %9d %11.1f %10.4f" $kind [expr {int($number)}] [expr {$value * 1e6}] [expr {$value / $number * 1e6}]]
}
set priced [llength $slvt_instances]
if {$priced} {
  say [format "%-15s %9d %11.1f %10.4f" total $priced [expr {$all_premium * 1e6}] [expr {$all_premium / $priced * 1e6}]]
}
close $report
