# ===========================================================================
# global_place.tcl : global placement, scan chains, macro pin drivers
# ===========================================================================
source flow/common.tcl
source flow/scan.tcl

read_db $build/3_pdn.odb
read_constraints

# The top's logic fills a tenth of its spine. At the engine's density it
# packed the dispatch multiplexers into one block, and detailed routing of
# the top ended its first pass with 52,000 violations, most of them met1
# shorts. At 0.70 the engine's first detailed-routing pass ended with 33,000
# met1 shorts in its strip.
set density [dict get {btm_engine 0.60 btm_top 0.35} $::env(BLOCK)]
global_placement -timing_driven -routability_driven -density $density

# The channel density caps steer the global placer only. The detailed placer
# would take them as full blockages, so they go now.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Read-data capture registers on the far strip
# ---------------------------------------------------------------------------
# Port 0's read data leaves each ring macro on its north edge, into the far
# strip, and its capture registers went to the gap with the BIST logic that
# reads them. The data, launched on the falling edge, then crossed the far
# strip to the gap, and repair on global-route parasitics put 14 buffers on
# a route of about 1 mm that ran east and back along the strip: 0.323 ns of
# setup slack at the odd macro's dout0[27] against the 0.5 ns that the
# memory paths keep (release run record, section 17). Each register whose D
# input a macro's north-edge output drives goes beside its pin, 12 um above
# the edge, so that the long wire lies behind the register, on a whole
# cycle. The detailed placer legalises them into the strip, and the clock
# gates and scan chains below follow them.
set capture_offset [expr {round(12.0 * $dbu)}]
set captured 0
foreach inst [$block getInsts] {
  if {![string match sky130_sram_* [[$inst getMaster] getName]]} continue
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set box [$iterm getBBox]
    if {[$outline yMax] - [$box yMax] > [$box yMin] - [$outline yMin]} continue
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach load [[$iterm getNet] getITerms] {
      set cell [[$load getInst] getMaster]
      if {[$load getInst] eq $inst || ![regexp {__s?df} [$cell getName]] || [[$load getMTerm] getName] ne "D"} continue
      [$load getInst] setLocation [expr {$x - [$cell getWidth] / 2}] [expr {[$outline yMax] + $capture_offset}]
      incr captured
    }
  }
}
puts "read capture registers: $captured placed beside their macro pins"

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------
# Each clock gate goes to the middle of the registers that it clocks. The
# placer left the bin table's 64 gates beside their enable logic, away from
# their registers, and those gated clocks missed the skew and slew limits.
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {__(sdlclkp|dlclkp)_} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} continue
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  incr moved
}
puts "clock gates: $moved placed among their registers"

# ---------------------------------------------------------------------------
# Macro pin drivers
# ---------------------------------------------------------------------------
# Every signal input of a macro gets its own buf_8, placed 6 um outside the
# macro edge beside the pin. The macro allows 0.04 ns of transition on its
# address and mask pins, and the register that drives a pin may be 300 um
# away. Data inputs driven from the logic strip below the macros reached
# 0.86 ns at the slow corner after extraction, against the SDC's 0.75 ns.
set driver_offset [expr {round(6.0 * $dbu)}]
set drivers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(addr[01]\[[0-9]+\]|csb[01]|din0\[[0-9]+\]|wmask0\[[0-9]+\]|web0)$} $pin]} continue
    if {[$iterm getNet] eq "NULL"} continue

    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set to_edge [dict create \
      west  [expr {$x - [$outline xMin]}] east  [expr {[$outline xMax] - $x}] \
      south [expr {$y - [$outline yMin]}] north [expr {[$outline yMax] - $y}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $to_edge] 0]
    switch $edge {
      west  { set x [expr {[$outline xMin] - $driver_offset}] }
      east  { set x [expr {[$outline xMax] + $driver_offset}] }
      south { set y [expr {[$outline yMin] - $driver_offset}] }
      north { set y [expr {[$outline yMax] + $driver_offset}] }
    }

    set name [string map {/ _ [ _ ] {}} "[$inst getName]_${pin}_driver"]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -buffer_name $name \
      -load_pins [list "[$inst getName]/$pin"] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    $driver setDoNotTouch 1
    lappend drivers [list $driver $iterm]
  }
}
puts "macro drivers: [llength $drivers]"

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# Clusters go among the placed logic, the macro pin drivers included, before
# the chains are stitched, so that the spare flops join the chains by
# location. The site search stops at 140 um, which leaves room for
# legalisation and repair below the 150 um that the spare plan allows. Left
# out, the engine's macro pin drivers lay up to 251 um from a cluster.
source flow/spares.tcl
place_spares core_clk 140 0.025

scan_stitch $::env(CHAINS)


estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $build/4_global_place.odb
