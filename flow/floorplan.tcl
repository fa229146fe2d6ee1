# ===========================================================================
# floorplan.tcl : netlist, scan flops, outline, macros, pins and taps
# ===========================================================================
source flow/common.tcl
source flow/scan.tcl

read_verilog $::env(NETLIST)
link_design $::env(BLOCK)
read_constraints

scan_replace

source flow/$::env(BLOCK)/floorplan.tcl

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------
# Rows stop 2 um short of each macro, and a tap every 14 um keeps every cell
# within the kit's 15 um of one along both of its wells.
tapcell -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -distance 14 \
  -halo_width_x 2 -halo_width_y 2

# tapcell sets its taps on columns of the whole core, so a row segment
# narrower than their pitch, as in the engine's 15 um side channels, can get
# none. Each such segment gets one in its middle.
set block [ord::get_db_block]
set tap   [[ord::get_db] findMaster sky130_fd_sc_hd__tapvpwrvgnd_1]
set tapped [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap} {
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach x [dict get $tapped [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {$found} continue
  set site [[$row getSite] getWidth]
  set x [expr {[$box xMin] + ([$box dx] / 2 / $site) * $site}]
  set inst [odb::dbInst_create $block $tap "tap_segment_$added"]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus FIRM
  incr added
}
puts "taps: $added row segments given a tap of their own"

report_design_area
write_db $build/2_floorplan.odb
