# ============================================================================
# 5_3_eco_repair.tcl : threshold-voltage swaps on the routed database
# ============================================================================
# The detailed route is the block's last routing. What setup slack it
# loses against the global routes is won back here by swapping cells on
# failing paths to a faster threshold-voltage flavour, and hold that fails
# is repaired by swapping cells to a slower one. The kit draws the
# three flavours of a cell with one outline and the same pins, so a swap
# leaves every wire valid and needs no rerouting; the stage checks that
# no cell was added, removed, moved, turned or given another outline.
# Swaps that speed a cell up can break hold, and buffers or bigger cells
# for hold need new routing (see runs/ for r15, where that rerouting undid
# the repair). So the cells on tight hold paths are held out of the setup
# swaps, and hold that still fails afterwards is repaired by swaps the
# other way, to a slower flavour, on cells with setup slack to spare.
# Pins over the slew limit get their drivers swapped to a faster flavour.
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage 5_2_route
set block [ord::get_db_block]

# Parasitics
# The routed wires' parasitics from the extraction stage, read over
# placement estimates. No extraction runs in this session: it would
# re-encode the wires and drop the router's patches (see 5_2b_extract).
estimate_parasitics -placement
read_spef $pnr_dir/5_2b_routed.spef
report_stage 5_3_routed

# Cells before the swaps
proc footprint {inst} {
  set master [$inst getMaster]
  return [list [$inst getLocation] [$inst getOrient] [$master getWidth] [$master getHeight]]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [footprint $inst]]
}

# Wires before the swaps
# Every routed net's wire, by the size of its encoding (entries and
# shapes), to check afterwards that no wire was lost or changed (see the
# swaps below).
proc wire_lengths {block} {
  set lengths [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { dict set lengths [$net getName] [list [$wire length] [$wire count]] }
  }
  return $lengths
}
set wires_before [wire_lengths $block]

# SLVT share
# The specification allows at most 32% of the instances in SLVT. The swaps
# may not take the share past slvt_limit; at the limit SLVT is barred and
# only RVT to LVT swaps remain.
set slvt_limit 0.31
proc slvt_share {} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    incr total
    if {[string match *_SL [[$inst getMaster] getName]]} { incr slvt }
  }
  return [expr {double($slvt) / $total}]
}

# Swaps
# One round on the extracted parasitics. The resizer reports each swap to
# the global router, which must hold the block's routes for it (without
# them the callback crashed in a trial on r15's final database), so the
# swaps run after global_route -start_incremental. That router deletes
# the detailed wire of every net of a swapped cell as the swap is
# reported (r16 lost 2,933 nets' wires that way and r17 626, which the
# wire check below now catches; 609 on r17 with the incremental route
# not ended). So every wire is detached from its net before the swaps
# and attached again after them, the incremental route is never ended,
# and the final stage extracts the detailed wires again. The check
# compares each wire's encoding, patches included, with the route's.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
set share [slvt_share]
puts [format "vt swap: SLVT share %.1f%% before the swaps" [expr {100 * $share}]]
if {$share >= $slvt_limit} {
  set_dont_use [get_lib_cells */*_SL]
}
global_route -start_incremental -allow_congestion
set held_wires {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $wire detach
    lappend held_wires $net $wire
  }
}
puts "wires: [expr {[llength $held_wires] / 2}] detached for the swaps"

# Hold guard
# On r16 the setup swaps, unguarded, took hold at FF from -27.2 to -50.8
# ps on the final database. Every cell on the worst hold path of each
# endpoint whose hold slack at either corner is under hold_guard is marked
# dont_touch for the setup swaps, and released after them.
set hold_guard 15
proc pin_inst {pin} {
  # the database instance of a path point's pin; NULL for a port (names
  # cannot serve: the database keeps the brackets of array flops escaped)
  if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || $iterm eq ""} {
    return NULL
  }
  return [$iterm getInst]
}
set tight [find_timing_paths -path_delay min -slack_max $hold_guard \
  -group_path_count 1000000 -endpoint_path_count 1]
set guarded [dict create]
foreach path_end $tight {
  foreach point [get_property $path_end points] {
    set inst [pin_inst [get_property $point pin]]
    if {$inst ne "NULL" && $inst ne ""} { dict set guarded [$inst getName] $inst }
  }
}
dict for {name inst} $guarded { $inst setDoNotTouch 1 }
puts "hold guard: [dict size $guarded] cells on [llength $tight] hold paths under $hold_guard ps held out of the setup swaps"

repair_timing -setup -sequence vt_swap -skip_last_gasp -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -skip_size_down -repair_tns 100 -max_passes 10
dict for {name inst} $guarded { $inst setDoNotTouch 0 }
puts [format "vt swap: SLVT share %.1f%% after the setup swaps" [expr {100 * [slvt_share]}]]

# Hold by swaps to a slower flavour
# For each endpoint that fails hold, the cells of its worst hold path are
# swapped one flavour slower (SLVT to LVT, LVT to RVT), in order of setup
# slack, while the path still fails and the cell's worst setup slack at
# either corner exceeds setup_keep. Rounds repeat until hold is met or a
# round swaps nothing. Hold counts as met at hold_target, not at zero:
# sign-off's own extraction read r17's worst output hold at FF 0.5 ps
# below this stage's figure (-0.07 against +0.4 ps on pcie_tx_data[16]).
set setup_keep 40
set hold_target 2.0
proc slower_master {name} {
  if {[regsub {_SL$} $name {_L} slower]} { return $slower }
  if {[regsub {_L$} $name {_R} slower]} { return $slower }
  return ""
}
set hold_swaps 0
for {set round 1} {$round <= 8} {incr round} {
  set failing [find_timing_paths -path_delay min -slack_max $hold_target \
    -group_path_count 1000000 -endpoint_path_count 1]
  if {![llength $failing]} break
  # Every path is read before the first swap: a timing update frees the
  # paths that find_timing_paths returned (reading one afterwards crashed
  # in a trial); pins and instances stay valid.
  set work {}
  foreach path_end $failing {
    set outputs {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && [pin_inst $pin] ne "NULL"} {
        lappend outputs $pin
      }
    }
    lappend work [list [get_property $path_end endpoint] $outputs]
  }
  set failing_count [llength $failing]
  unset failing
  set round_swaps 0
  foreach item $work {
    lassign $item end_pin outputs
    set candidates {}
    foreach pin $outputs {
      set slower [slower_master [get_property [$pin instance] ref_name]]
      if {$slower eq ""} continue
      set lib_cell [lindex [get_lib_cells -quiet */$slower] 0]
      if {$lib_cell eq ""} continue
      lappend candidates [list [get_property $pin slack_max] $pin $lib_cell]
    }
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
      lassign $candidate - pin lib_cell
      if {[get_property $end_pin slack_min] >= $hold_target} break
      if {[get_property $pin slack_max] <= $setup_keep} continue
      set inst [$pin instance]
      set master [lindex [get_lib_cells */[get_property $inst ref_name]] 0]
      replace_cell $inst $lib_cell
      if {[get_property $pin slack_max] <= 0} {
        replace_cell $inst $master
        continue
      }
      incr round_swaps
    }
  }
  puts "hold swap round $round: $failing_count failing endpoints, $round_swaps swaps"
  incr hold_swaps $round_swaps
  if {!$round_swaps} break
}
puts "hold swap: $hold_swaps cells swapped to a slower flavour"

# Slew by swaps to a faster flavour
# Nets that the detailed route made longer than their global routes can
# leave pins over the kit's 320 ps slew limit, which no buffer can mend
# here. The driver of each such pin is swapped one flavour faster (RVT to
# LVT, LVT to SLVT while the SLVT share allows), and the swap is undone if
# the pin's slew does not fall or the driver's output pin then holds less
# than hold_target of hold slack. Three rounds at most.
proc faster_master {name} {
  if {[regsub {_R$} $name {_L} faster]} { return $faster }
  if {[regsub {_L$} $name {_SL} faster]} { return $faster }
  return ""
}
proc slew_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
  }
  return $pins
}
set slew_swaps 0
for {set round 1} {$round <= 3} {incr round} {
  set violations [slew_violations]
  if {![llength $violations]} break
  set drivers [dict create]
  foreach name $violations {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      if {[pin_inst $driver] ne "NULL"} { dict lappend drivers [get_full_name $driver] $name }
    }
  }
  set round_swaps 0
  dict for {driver_name loads} $drivers {
    set driver [get_pins $driver_name]
    set inst [$driver instance]
    set old_name [get_property $inst ref_name]
    set faster [faster_master $old_name]
    if {$faster eq ""} continue
    if {[string match *_SL $faster] && [slvt_share] >= $slvt_limit} continue
    set lib_cell [lindex [get_lib_cells -quiet */$faster] 0]
    if {$lib_cell eq ""} continue
    set worst_before 0.0
    foreach load $loads { set worst_before [expr {max($worst_before, [get_property [get_pins $load] slew_max_rise], [get_property [get_pins $load] slew_max_fall])}] }
    set hold_before [get_property $driver slack_min]
    set master [lindex [get_lib_cells */$old_name] 0]
    replace_cell $inst $lib_cell
    set worst_after 0.0
    foreach load $loads { set worst_after [expr {max($worst_after, [get_property [get_pins $load] slew_max_rise], [get_property [get_pins $load] slew_max_fall])}] }
    set hold_after [get_property $driver slack_min]
    if {$worst_after >= $worst_before || ($hold_after < $hold_target && $hold_after < $hold_before)} {
      replace_cell $inst $master
      continue
    }
    incr round_swaps
  }
  puts "slew swap round $round: [llength $violations] pins over the limit, $round_swaps swaps"
  incr slew_swaps $round_swaps
  if {!$round_swaps} break
}
puts "slew swap: $slew_swaps drivers swapped to a faster flavour, [llength [slew_violations]] pins over the limit left"
foreach {net wire} $held_wires {
  if {[$net getWire] ne "NULL"} { error "wires: [$net getName] got a wire during the swaps" }
  $wire attach $net
}
puts "wires: attached again"
puts [format "vt swap: SLVT share %.1f%% after the hold swaps" [expr {100 * [slvt_share]}]]

# Check: threshold-voltage swaps only
set swapped 0
set faults 0
set seen [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set seen $name 1
  if {![dict exists $before $name]} {
    puts "vt swap: new cell $name"
    incr faults
    continue
  }
  lassign [dict get $before $name] old_master old_footprint
  set new_master [[$inst getMaster] getName]
  if {[footprint $inst] ne $old_footprint} {
    puts "vt swap: $name ($old_master to $new_master) moved or changed outline"
    incr faults
  }
  if {$new_master eq $old_master} continue
  regsub {_(L|R|SL)$} $old_master {} old_base
  regsub {_(L|R|SL)$} $new_master {} new_base
  if {$old_base ne $new_base} {
    puts "vt swap: $name changed from $old_master to $new_master"
    incr faults
  }
  incr swapped
}
dict for {name value} $before {
  if {![dict exists $seen $name]} {
    puts "vt swap: cell $name removed"
    incr faults
  }
}
set wires_after [wire_lengths $block]
dict for {name length} $wires_before {
  if {![dict exists $wires_after $name]} {
    incr faults
    if {$faults <= 20} { puts "vt swap: net $name lost its wire" }
  } elseif {[dict get $wires_after $name] ne $length} {
    incr faults
    if {$faults <= 20} { puts "vt swap: net $name's wire changed" }
  }
}
if {$faults} {
  error "vt swap: $faults cells or wires changed beyond threshold flavours"
}
puts "vt swap: $swapped cells swapped, no outline, place, cell count or wire changed"

global_connect
check_supplies
save_stage 5_3_eco
# No timing summary here: after the swaps this session's total negative
# slack is wrong (-7,916,098 ps at SS in a trial on r16's route, where a
# fresh load of the saved database gave -40,487 ps; worst slacks agreed).
# The final stage extracts and times the swapped block afresh.
report_design_area
