# ============================================================================
# 1_synth.tcl : stock synthesis with inferred clock gates
# ============================================================================
# The stock script has no hook ahead of flop mapping. Its preamble imports
# the Yosys commands again, so that import is made a no-op here and
# dfflibmap is wrapped to insert the clock gates first.

yosys -import
rename yosys yosys_command

proc yosys {args} {
  if {$args eq "-import"} {
    return
  }
  yosys_command {*}$args
}

# Register groups of four or more that share an enable get one ICG. Its test
# enable is tied low here and joined to scan_en by the scan swap stage.
proc dfflibmap {args} {
  yosys_command clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 4
  yosys_command dfflibmap {*}$args
}

# Flop arrays
# The stock script's coarse pass (memory -nomap) merges the words of a flop
# array into wide rows and renames their flops, so that the sign-off's
# equivalence check can no longer pair them with the RTL's registers. The
# arrays are mapped word by word once, ahead of that pass, so that each flop
# keeps its array word's name.
proc synth {args} {
  if {![info exists ::arrays_mapped]} {
    yosys_command proc
    yosys_command memory -nowiden -nordff
    set ::arrays_mapped 1
  }
  yosys_command synth {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
