# ===========================================================================
# eco_check.tcl : nets over an electrical limit on extracted wires
# ===========================================================================
# Extraction leaves the router's patches as wires that the detailed router
# cannot read again (DRT-1010), so it runs in a session of its own, and the
# ECO stage reads the lists of nets and pins that it writes.
set ::env(CORNERS) "slow typical fast"
source flow/common.tcl

# The first round checks the routed block, the second the block after the
# antenna rounds, the third the block after the second round (eco.tcl).
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
read_db $build/[dict get {1 7_route 2 7_eco 3 7_eco} $round].odb

set set_ups {slow max typical nom fast min}
define_process_corner -ext_model_index 0 X
dict for {corner rc} $set_ups {
  extract_parasitics -ext_model_file \
    $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
  write_spef $build/eco_$round.$corner.spef
}
set ::clock_tree_built 1
read_constraints {
  dict for {corner rc} $set_ups {
    read_spef -corner $corner $build/eco_$round.$corner.spef
  }
}

# Nets within a tenth of the SDC's 0.75 ns slew limit are listed too. The
# sign-off extraction of the top read two output nets at 0.765 ns that this
# one had left just under the limit.
set sdc_slew_limit 0.75
set_max_transition [expr {0.9 * $sdc_slew_limit}] [current_design]
report_check_types -max_slew -max_capacitance -violators -scenes slow > $reports/eco_electrical_$round.rpt

set nets {}
set clock_nets {}
set stream [open $reports/eco_electrical_$round.rpt]
foreach line [split [read $stream] "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name value]} continue
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm ne "NULL"} {
    set net [$bterm getNet]
  } else {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "eco check: pin $name of the electrical report is not found"
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  }
  if {$net eq "NULL"} {
    error "eco check: the net of $name is not in the database"
  }
  if {[$net getSigType] eq "CLOCK"} {
    if {$value > $sdc_slew_limit} {
      lappend clock_nets [$net getName]
    } else {
      puts "eco check: clock net [$net getName] at $name ($value ns) left to the clock tree"
    }
    continue
  }
  lappend nets [$net getName]
}
close $stream

set nets [lsort -unique $nets]
set stream [open $reports/eco_nets_$round.txt w]
puts $stream [join $nets "\n"]
close $stream
puts "eco check: [llength $nets] nets over a slew or capacitance limit on extracted wires"

# Clock nets over the SDC's own limit
set clock_nets [lsort -unique $clock_nets]
set stream [open $reports/eco_clock_nets_$round.txt w]
puts $stream [join $clock_nets "\n"]
close $stream
puts "eco check: [llength $clock_nets] clock nets over the slew limit on extracted wires"

# Hold is judged one corner a session (eco_hold.tcl), since with three
# corners loaded one reference register serves them all.
