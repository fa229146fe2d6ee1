# ===========================================================================
# handoff.tcl : one mode's SDC written from the final database
# ===========================================================================
set ::env(CORNERS) "slow typical fast"
source flow/common.tcl

read_db $build/8_final.odb
foreach corner $corners {
  read_spef -corner $corner $build/8_final.$corner.spef
}

# The port budgets count from the register nearest the mean clock arrival
# of this layout. The written file names that register as the reference pin
# of every port delay, so it needs no helper of its own.
set ::clock_tree_built 1
read_sdc constraints/$::env(CONSTRAINTS).$::env(MODE).sdc
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC)
