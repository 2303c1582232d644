# ============================================================================
# hold_report.tcl : hold buffers by cause, their area, hold slack
# ============================================================================
# scripts/run_sessions.py runs this once for each mode and corner. It reads
# CHECK_DB, CHECK_MODE, CHECK_CORNER and CHECK_REPORT from the environment,
# CHECK_SPEF for a routed database, and CHECK_AREA_PCT for a trial limit.

set script_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $script_dir]
set failures {}
set lines {}

proc fail {reason} {
  global failures
  lappend failures $reason
}

proc say {text} {
  global lines
  lappend lines $text
}

# One line per result, keyed as the open items in signoff/pending are
proc result {key ok text} {
  say "result hold_report/$key [expr {$ok ? "pass" : "fail"}] $text"
  if {!$ok} { fail "hold_report/$key: $text" }
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { error "$name is not set" }
  return $default
}

proc finish {report code} {
  global lines failures
  if {[llength $failures]} {
    foreach reason $failures { lappend lines "fail  $reason" }
    lappend lines "verdict: FAIL ([llength $failures])"
    set code 1
  } elseif {$code == 0} {
    lappend lines "verdict: PASS"
  }
  set channel [open $report w]
  puts $channel [join $lines \n]
  close $channel
  set cut [lsearch -exact $lines "section buffers"]
  if {$cut < 0} { set cut end } else { incr cut -1 }
  puts [join [lrange $lines 0 $cut] \n]
  puts [join [lrange $lines end-[llength $failures] end] \n]
  exit $code
}

# Hold buffers
# repair_timing -hold names each buffer it inserts hold<N> and its net
# net<N>. No other step of the flow uses that prefix: the tree has clkbuf_
# and delaybuf_, repair_design load_slew and wire, synthesis _<N>_.
set hold_name {^hold[0-9]+$}

# Causes, first match wins
set classes {macro crossing scan io reg2reg}
set class_titles {
  macro    "path ends at an SRAM input"
  crossing "start and end clocks differ"
  scan     "ends at SI or starts at scan_in, scan_en"
  io       "starts at an input or ends at an output"
  reg2reg  "register to register"
  untimed  "on no hold path in this mode"
}

# Brackets in an instance name are glob classes to get_cells.
proc exact {names} {
  set escaped {}
  foreach name $names { lappend escaped [string map {[ \\[ ] \\]} $name] }
  return $escaped
}

proc path_class {path} {
  global macro_names
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  set end_port [$end is_top_level_port]
  set start_port [$start is_top_level_port]
  if {!$end_port && [dict exists $macro_names [get_full_name [$end instance]]]} { return macro }

  # An unclocked start (a constant or an unconstrained input) counts as no crossing.
  if {[catch {get_name [get_property $path startpoint_clock]} start_clock]} { set start_clock "" }
  if {[catch {get_name [get_property $path endpoint_clock]} end_clock]} { set end_clock "" }
  if {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock} { return crossing }

  if {!$end_port && [get_property $end lib_pin_name] eq "SI"
      && [string match SDF* [get_property [$end instance] ref_name]]} { return scan }
  if {$start_port && [regexp {^(scan_in\[[0-9]+\]|scan_en)$} [get_full_name $start]]} { return scan }
  if {$start_port || $end_port} { return io }
  return reg2reg
}

set report [setting CHECK_REPORT]
file delete -force $report
if {[catch {
  set database   [setting CHECK_DB]
  set mode       [setting CHECK_MODE]
  set corner     [setting CHECK_CORNER]
  set spef       [setting CHECK_SPEF none]
  set area_limit [setting CHECK_AREA_PCT 10]
  set sdc $project_dir/constraints/$mode.sdc
  foreach path [list $database $sdc] {
    if {![file isfile $path]} { error "no such file: $path" }
  }
  if {$spef ne "none" && ![file isfile $spef]} { error "no such file: $spef" }
  if {$corner ni {SS TT FF}} { error "unknown corner $corner" }

  # setup.tcl makes its report folder under PNR_DIR, so point that away
  # from the flow's own build area.
  if {![info exists ::env(PNR_DIR)]} { set ::env(PNR_DIR) [file dirname [file normalize $report]] }
  if {![info exists ::env(THREADS)]} { set ::env(THREADS) 4 }
  source $project_dir/flow/scripts/setup.tcl

  # ----------------------------------------------------------------------------
  # Session: one mode, one corner
  # ----------------------------------------------------------------------------
  set started [clock seconds]
  read_db $database
  foreach lib [kit_libs $corner] { read_liberty $lib }
  foreach lib $macro_libs { read_liberty $lib }
  set_wires

  set block [ord::get_db_block]
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
  }
  if {$spef eq "none"} {
    if {$routed} { error "the database is routed: give its SPEF in CHECK_SPEF" }
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set wires "placement estimate, clock wires as M5"
  } else {
    read_spef $spef
    set wires "SPEF [file tail $spef]"
  }

  set ::clock_tree_built 1
  read_sdc $sdc
  if {$spef eq "none"} { estimate_parasitics -placement } else { read_spef $spef }

  # OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in
  # shift mode every register behind a clock gate would go untimed. The case
  # on scan_en is therefore moved from the port to the scan flops' SE pins.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == SE"]
  }

  say "hold report: [file tail $database], mode $mode, corner $corner, $wires"
  say ""

  # ----------------------------------------------------------------------------
  # Standard-cell area and hold buffers
  # ----------------------------------------------------------------------------
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_names {}
  set buffers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set macro_names [$inst getName] 1
      continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    set leaf [lindex [split [$inst getName] /] end]
    if {![regexp $hold_name $leaf]} continue
    set cell [get_cells -quiet [exact [list [$inst getName]]]]
    if {[llength $cell] != 1} { error "[$inst getName] is not in the timing graph" }
    set lib_cell [get_lib_cells -quiet [get_property $cell ref_name]]
    if {![llength $lib_cell] || ![get_property [lindex $lib_cell 0] is_buffer]} {
      error "[$inst getName] ([$master getName]) carries the hold prefix but is no buffer"
    }
    dict set buffers [$inst getName] [dict create master [$master getName] area $area class "" slack ""]
  }
  if {$cell_area <= 0} { error "no standard cell found" }

  # ----------------------------------------------------------------------------
  # Hold paths
  # ----------------------------------------------------------------------------
  # The worst hold path of every endpoint is read once. A buffer on several
  # takes the first cause in the order above.
  set paths [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 -slack_max 1e30]
  if {![llength $paths]} { error "no hold path found" }
  set worst ""
  set worst_end ""
  set rank {}
  foreach class $classes { dict set rank $class [llength $rank] }

  proc attribute {path} {
    upvar #0 buffers buffers rank rank
    set class ""
    set slack [get_property $path slack]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} continue
      set name [get_full_name [$pin instance]]
      if {![dict exists $buffers $name]} continue
      if {$class eq ""} { set class [path_class $path] }
      set held [dict get $buffers $name class]
      if {$held eq "" || [dict get $rank $class] < [dict get $rank $held]} {
        dict set buffers $name class $class
      }
      set old [dict get $buffers $name slack]
      if {$old eq "" || $slack < $old} { dict set buffers $name slack $slack }
    }
  }

  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_end [get_full_name [get_property $path endpoint]]
    }
    if {[dict size $buffers]} { attribute $path }
  }

  # Buffers left over are searched together: each round takes the worst path
  # of every endpoint through any of them, until a round finds none.
  set rounds 0
  while {1} {
    set left {}
    dict for {name entry} $buffers {
      if {[dict get $entry class] eq ""} { lappend left $name }
    }
    if {![llength $left] || $rounds >= 50} break
    incr rounds
    set outputs [get_pins -of_objects [get_cells [exact $left]] -filter "direction == output"]
    set found [find_timing_paths -path_delay min -through $outputs -group_path_count 10000000 -endpoint_path_count 1 -slack_max 1e30]
    if {![llength $found]} break
    foreach path $found { attribute $path }
  }
  if {[llength $left] && $rounds >= 50} { error "[llength $left] buffers still unsearched after $rounds rounds" }
  set untimed [llength $left]
  foreach name $left { dict set buffers $name class untimed }

  # ----------------------------------------------------------------------------
  # Summary
  # ----------------------------------------------------------------------------
  set counts {}
  set areas {}
  foreach class [concat $classes untimed] {
    dict set counts $class 0
    dict set areas $class 0.0
  }
  set total_area 0.0
  dict for {name entry} $buffers {
    set class [dict get $entry class]
    dict incr counts $class
    dict set areas $class [expr {[dict get $areas $class] + [dict get $entry area]}]
    set total_area [expr {$total_area + [dict get $entry area]}]
  }
  set share [expr {100.0 * $total_area / $cell_area}]

  say "hold buffers: instances named hold<N> (repair_timing -hold), [dict size $buffers] found"
  say [format "standard-cell area %.1f um2 (fillers and taps left out)" $cell_area]
  say "$rounds further searches for buffers on no endpoint's worst path, $untimed left on no hold path"
  say ""
  say "section area"
  say [format "%-6s %-3s %-9s %7s %10s %8s  %s" mode cor class buffers area_um2 share cause]
  foreach class [concat $classes untimed] {
    say [format "%-6s %-3s %-9s %7d %10.2f %7.3f%%  %s" $mode $corner $class [dict get $counts $class] \
      [dict get $areas $class] [expr {100.0 * [dict get $areas $class] / $cell_area}] [dict get $class_titles $class]]
  }
  say [format "%-6s %-3s %-9s %7d %10.2f %7.3f%%  limit %s%%" $mode $corner total [dict size $buffers] \
    $total_area $share $area_limit]
  say ""
  say "section slack"
  say [format "worst hold slack %-6s %-3s %8.1f ps at %s" $mode $corner $worst $worst_end]
  say "endpoints timed [llength $paths]"
  say "runtime [expr {[clock seconds] - $started}] s"
  say ""

  result buffer_share [expr {$share <= $area_limit}] \
    [format "hold buffers take %.3f%% of the standard-cell area (at most %s%%)" $share $area_limit]
  result $mode/$corner [expr {$worst >= 0}] [format "worst hold slack %.1f ps at %s" $worst $worst_end]
  say ""

  say "section buffers"
  say [format "%-24s %-22s %8s %-9s %8s" buffer master area_um2 class slack]
  foreach name [lsort -dictionary [dict keys $buffers]] {
    set entry [dict get $buffers $name]
    set slack [dict get $entry slack]
    say [format "%-24s %-22s %8.4f %-9s %8s" $name [dict get $entry master] [dict get $entry area] \
      [dict get $entry class] [expr {$slack eq "" ? "-" : [format %.1f $slack]}]]
  }
  say ""
} message]} {
  fail "cannot run: $message"
  finish $report 1
}
finish $report 0
