# ===========================================================================
# chain_ends.tcl : the flop at each scan port of a database, and its gate
# ===========================================================================
# A probe of the release 1.3 run record, section 1. It prints every scan
# port's net loads or driver, and for a scan flop the clock gate that drives
# its clock pin (empty: a free-running leaf).
#   DB=build/btm_top/4_global_place.odb openroad -no_init -exit runs/chain_ends.tcl
source flow/scan.tcl
read_db $::env(DB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_in* $name] && ![string match scan_out* $name]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} { puts "$name unconnected"; continue }
  foreach it [$net getITerms] {
    set inst [$it getInst]
    set m [[$inst getMaster] getName]
    puts [format "%-14s %-6s %-40s %-28s gate=%s" $name [[$it getMTerm] getName] [$inst getName] $m [expr {[string match *sdf* $m] ? [scan_gate $inst] : "-"}]]
  }
}
