# ===========================================================================
# abstract.tcl : LEF and one corner's timing view of a block
# ===========================================================================
source flow/common.tcl

# The hand-off views come from the routed block. Views of the placed block,
# with estimated parasitics, let the top's constraints be judged early.
set source [expr {[info exists ::env(VIEWS_FROM)] ? $::env(VIEWS_FROM) : "8_final"}]
set views  [expr {$source eq "8_final" ? "views" : "views_placed"}]
read_db $build/$source.odb

# The view is written without the SDC's port drivers, because
# write_timing_model would count the clock driver into every arc.
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc [lindex $::env(SDC) 0]
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

if {$source eq "8_final"} {
  read_spef $build/8_final.$corners.spef
} else {
  estimate_parasitics -placement
}

file mkdir $build/$views
write_timing_model -scene $corners -library_name $::env(BLOCK)_$corners $build/$views/$corners.lib

# The mean clock latency of the block's registers, which the level above
# balances against its own registers. The view's max_clock_tree_path is the
# longest latency, 0.2 ns above the mean in the engine.
set stream [open $build/$views/$corners.latency w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $stream [format "%s %.4f" $name [mean_clock_arrival $name $corners]]
}
close $stream

# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------
# OpenROAD's abstract states no gate area on the block's inputs, so the level
# above would see no antenna load on the nets that enter it. Each input is
# given the gate area of a small cell input.
if {$corners eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$views/abstract.lef

  set file [open $build/$views/abstract.lef]
  set text [read $file]
  close $file
  regsub -all {(\n\s*DIRECTION INPUT ;\n)} $text "\\1    ANTENNAGATEAREA 0.06 ;\n" text
  set file [open $build/$views/abstract.lef w]
  puts -nonewline $file $text
  close $file
}
