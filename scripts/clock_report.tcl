# ============================================================================
# clock_report.tcl : clock insertion, skew and pin slew, one session
# ============================================================================
# scripts/run_sessions.py runs this once for each mode and corner. It reads
# CHECK_DB, CHECK_MODE, CHECK_CORNER and CHECK_REPORT from the environment,
# CHECK_SPEF for a routed database, and CHECK_SKEW_PS and CHECK_INSERTION_PS
# for trial limits.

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
  say "result clock_skew/$key [expr {$ok ? "pass" : "fail"}] $text"
  if {!$ok} { fail "clock_skew/$key: $text" }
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
  puts [join $lines \n]
  exit $code
}

# Limits from the specification, at the slow corner
set limited_clocks {core_clk eth_clk}
set limited_corner SS

set report [setting CHECK_REPORT]
file delete -force $report
if {[catch {
  set database  [setting CHECK_DB]
  set mode      [setting CHECK_MODE]
  set corner    [setting CHECK_CORNER]
  set spef      [setting CHECK_SPEF none]
  set skew_limit      [setting CHECK_SKEW_PS 80]
  set insertion_limit [setting CHECK_INSERTION_PS 350]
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

  set routed 0
  foreach net [[ord::get_db_block] getNets] {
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

  say "clock report: [file tail $database], mode $mode, corner $corner, $wires"
  say "arrival is midway between early and late, so the 5% derates cancel"
  say ""

  # ----------------------------------------------------------------------------
  # Sinks
  # ----------------------------------------------------------------------------
  # Clock gates are no sinks, so their CLK pins are left out of the arrivals
  # but kept for the slew.
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
    lappend sinks $pin
  }
  set macro_names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set macro_names [$inst getName] 1 }
  }
  set gate_pins {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    lappend gate_pins [get_pins -of_objects $cell -filter "direction == input && name == CLK"]
  }
  if {![llength $sinks]} { error "no register clock pin found" }

  set arrivals {}
  set unclocked 0
  set shared 0
  foreach pin $sinks {
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} { incr unclocked; continue }
    if {[llength $clocks] > 1} { incr shared; continue }
    set clock [get_name [lindex $clocks 0]]
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set fall  [get_property $pin arrival_max_fall]
    foreach value [list $late $early $fall] {
      if {![string is double -strict $value] || abs($value) > 1e9} { error "no $clock arrival at [get_full_name $pin]" }
    }
    # Behind an inversion the pin rises half a period after the source edge.
    if {$fall < $late} { error "[get_full_name $pin] sees $clock inverted, which this report does not handle" }
    dict lappend arrivals $clock [list [expr {($late + $early) / 2.0}] $late [get_full_name $pin]]
  }
  say [format "sinks %d (registers and SRAM clock pins), %d without a clock, %d clock gates left out" \
    [llength $sinks] $unclocked [llength $gate_pins]]
  say ""
  set sink_faults {}
  if {$shared} { lappend sink_faults "$shared sinks see more than one clock, so their arrivals cannot be split" }
  if {$unclocked} { lappend sink_faults "$unclocked sinks see no clock" }

  # ----------------------------------------------------------------------------
  # Insertion and skew
  # ----------------------------------------------------------------------------
  say "section insertion"
  say [format "%-9s %-6s %-6s %7s %7s %7s %7s %7s %7s  %s" clock mode corner sinks min mean max skew late latest_sink]
  set expected [expr {$mode eq "func" ? {core_clk eth_clk apb_clk} : {scan_clk}}]
  set limited {}
  foreach clock $expected {
    if {![dict exists $arrivals $clock]} {
      lappend sink_faults "$clock reaches no sink"
      continue
    }
    set mids {}
    set latest 0
    set latest_pin ""
    set late_max 0
    foreach entry [dict get $arrivals $clock] {
      lassign $entry mid late name
      lappend mids $mid
      if {$mid > $latest} { set latest $mid; set latest_pin $name }
      set late_max [expr {max($late_max, $late)}]
    }
    set low  [tcl::mathfunc::min {*}$mids]
    set high [tcl::mathfunc::max {*}$mids]
    set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
    set skew [expr {$high - $low}]
    say [format "%-9s %-6s %-6s %7d %7.1f %7.1f %7.1f %7.1f %7.1f  %s" \
      $clock $mode $corner [llength $mids] $low $mean $high $skew $late_max $latest_pin]
    if {$clock in $limited_clocks && $corner eq $limited_corner} {
      lappend limited [list $clock/$mode/$corner/skew [expr {$skew <= $skew_limit}] \
        [format "skew %.1f ps (at most %s)" $skew $skew_limit]]
      lappend limited [list $clock/$mode/$corner/insertion [expr {$high <= $insertion_limit}] \
        [format "insertion %.1f ps (at most %s), latest %s" $high $insertion_limit $latest_pin]]
    }
  }
  say ""
  foreach entry $limited { result {*}$entry }
  result $mode/$corner/sinks [expr {![llength $sink_faults]}] \
    [expr {[llength $sink_faults] ? [join $sink_faults "; "] : "every sink sees one clock"}]
  say ""

  # SRAM clock pins
  say "section sram"
  say [format "%-9s %7s %7s  %s" clock arrival late pin]
  set sram_pins 0
  dict for {clock entries} $arrivals {
    foreach entry [lsort -real -index 0 $entries] {
      lassign $entry mid late name
      if {[dict exists $macro_names [file dirname $name]]} {
        say [format "%-9s %7.1f %7.1f  %s" $clock $mid $late $name]
        incr sram_pins
      }
    }
  }
  say ""
  result $mode/$corner/sram [expr {$sram_pins == [dict size $macro_names]}] \
    "$sram_pins SRAM clock pins among the sinks, [dict size $macro_names] SRAMs"
  say ""

  # ----------------------------------------------------------------------------
  # Clock-pin slew
  # ----------------------------------------------------------------------------
  say "section slew"
  set worst -1
  set worst_pin ""
  foreach pin [concat $sinks $gate_pins] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} { error "no slew at [get_full_name $pin]" }
    if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
  }
  say [format "largest clock-pin slew %-6s %-3s %6.1f ps at %s" $mode $corner $worst $worst_pin]
  say ""
  say "runtime [expr {[clock seconds] - $started}] s"
} message]} {
  fail "cannot run: $message"
  finish $report 1
}
finish $report 0
