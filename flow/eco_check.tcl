# ===========================================================================
# eco_check.tcl : nets over an electrical limit on extracted wires
# ===========================================================================
# Extraction leaves the router's patches as wires that the detailed router
# cannot read again (DRT-1010), so it runs in a session of its own, and the
# ECO stage reads the list of nets that it writes.
source flow/common.tcl

read_db $build/7_route.odb
set ::clock_tree_built 1
read_constraints

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file \
  $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
write_spef $build/eco.slow.spef
read_spef -corner slow $build/eco.slow.spef

report_check_types -max_slew -max_capacitance -violators -scenes slow > $reports/eco_electrical.rpt

set nets {}
set stream [open $reports/eco_electrical.rpt]
foreach line [split [read $stream] "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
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
  lappend nets [$net getName]
}
close $stream

set nets [lsort -unique $nets]
set stream [open $reports/eco_nets.txt w]
puts $stream [join $nets "\n"]
close $stream
puts "eco check: [llength $nets] nets over a slew or capacitance limit on extracted wires"
