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

# Register names
# Every opt and wreduce runs with -keepdc and the FSM pass is left out, so
# that each RTL register keeps a flop of its own name. The stock passes
# merge flops that share a next state, fold equal top bits into one flop
# and recode state machines, and the sign-off's register comparison then
# finds no partner for the RTL registers involved.
proc opt {args} {
  yosys_command opt -keepdc {*}$args
}

# Coarse pass
# The stock coarse script, less fsm. Flop arrays are mapped word by word
# first, because memory -nomap would merge their words into wide rows and
# rename the flops after the rows.
proc coarse {flatten} {
  yosys_command proc
  yosys_command memory -nowiden -nordff
  yosys_command check
  if {$flatten} {
    yosys_command flatten
  }
  yosys_command opt_expr -keepdc
  yosys_command opt_clean
  yosys_command check
  yosys_command opt -keepdc -nodffe -nosdff
  yosys_command opt -keepdc
  yosys_command wreduce -keepdc
  yosys_command peepopt
  yosys_command opt_clean
  yosys_command alumacc
  yosys_command share
  yosys_command opt -keepdc
  yosys_command memory -nomap
  yosys_command opt_clean
}

# The stock script calls synth three times: coarse, coarse after the
# hierarchy is settled, and fine. None of them runs ABC, since SYNTH_ARGS
# holds -noabc and the stock script maps once at its end.
proc synth {args} {
  if {[lsearch $args ":fine"] >= 0} {
    yosys_command hierarchy -check
    coarse 0
  } elseif {[lsearch $args "coarse:fine"] >= 0} {
    coarse [expr {[lsearch $args -flatten] >= 0}]
  } else {
    set extra_map [lindex $args [expr {[lsearch $args -extra-map] + 1}]]
    yosys_command opt -keepdc -fast -full
    yosys_command memory_map
    yosys_command opt -keepdc -full
    yosys_command techmap -map +/techmap.v -map $extra_map
    yosys_command opt -keepdc -fast
    yosys_command hierarchy -check
    yosys_command stat
    yosys_command check
  }
}

source $::env(SCRIPTS_DIR)/synth.tcl
