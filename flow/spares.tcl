# ===========================================================================
# spares.tcl : spare cell clusters for metal-only changes
# ===========================================================================

# ---------------------------------------------------------------------------
# Cluster contents
# ---------------------------------------------------------------------------
# Every cluster holds an inverter, a nand2, a nor2, a scan flop where a
# register lies near (Spare flops, below), from which any patch can be
# built, and some of the other gates in turn: three in the engine, so that
# each of those stands in every third cluster, and two at the top, whose 59
# clusters would otherwise make 2.2% of its cells.
# The flops take turns among the kinds that the level uses. One tie cell's
# low output holds every spare input.
set spare_common {
  inv   sky130_fd_sc_hd__inv_2
  nand2 sky130_fd_sc_hd__nand2_2
  nor2  sky130_fd_sc_hd__nor2_2
}
set spare_turns {
  and2  sky130_fd_sc_hd__and2_2
  or2   sky130_fd_sc_hd__or2_2
  mux2  sky130_fd_sc_hd__mux2_2
  xor2  sky130_fd_sc_hd__xor2_2
  a21oi sky130_fd_sc_hd__a21oi_2
  o21ai sky130_fd_sc_hd__o21ai_2
  buf   sky130_fd_sc_hd__buf_4
  xnor2 sky130_fd_sc_hd__xnor2_2
  delay sky130_fd_sc_hd__dlygate4sd3_1
}
set spare_flops [dict get {
  btm_engine {sky130_fd_sc_hd__sdfxtp_1}
  btm_top    {sky130_fd_sc_hd__sdfxtp_1 sky130_fd_sc_hd__sdfrtp_1}
} $::env(BLOCK)]
set spare_count [dict get {btm_engine 3 btm_top 2} $::env(BLOCK)]
set spare_size  [expr {[dict size $spare_common] + $spare_count + 2}]

proc spare_cluster {index} {
  set cells $::spare_common
  for {set i 0} {$i < $::spare_count} {incr i} {
    set turn [expr {($::spare_count * $index + $i) % ([llength $::spare_turns] / 2)}]
    lappend cells {*}[lrange $::spare_turns [expr {2 * $turn}] [expr {2 * $turn + 1}]]
  }
  lappend cells flop [lindex $::spare_flops [expr {$index % [llength $::spare_flops]}]]
  return $cells
}

# ---------------------------------------------------------------------------
# Cluster sites
# ---------------------------------------------------------------------------
# Logic cells as placed, without taps, fill, tie cells or macros, and the
# signal pins, beside which the port buffers and repeaters of later stages
# go: at the top's south strip, which is closed to global placement, the
# port buffers lay up to 390 um from a cluster placed for the logic alone.
proc spare_logic_cells {} {
  set cells {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set box [$bterm getBBox]
    lappend cells [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp {__(tapvpwrvgnd|decap|fill|diode|conb)_} [$master getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend cells [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return $cells
}

# Each new site is the logic cell farthest from every site so far, until no
# logic cell is farther than the target or the count reaches its cap.
proc spare_sites {cells target limit} {
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set count [expr {[llength $cells] / 2}]
  set x0 0
  set y0 0
  foreach {x y} $cells {
    incr x0 $x
    incr y0 $y
  }
  set x0 [expr {$x0 / $count}]
  set y0 [expr {$y0 / $count}]

  set nearest {}
  set best -1
  foreach {x y} $cells {
    set distance [expr {hypot($x - $x0, $y - $y0)}]
    if {$best < 0 || $distance < $best} {
      set best  $distance
      set first [list $x $y]
    }
  }
  set sites [list $first]
  foreach {x y} $cells {
    lappend nearest [expr {hypot($x - [lindex $first 0], $y - [lindex $first 1])}]
  }

  while {1} {
    set far -1
    set index 0
    foreach distance $nearest {
      if {$distance > $far} {
        set far   $distance
        set where $index
      }
      incr index
    }
    if {$far / $dbu <= $target || [llength $sites] >= $limit} break
    set site [lrange $cells [expr {2 * $where}] [expr {2 * $where + 1}]]
    lappend sites $site
    set updated {}
    set index 0
    foreach {x y} $cells {
      set distance [expr {hypot($x - [lindex $site 0], $y - [lindex $site 1])}]
      lappend updated [expr {min($distance, [lindex $nearest $index])}]
      incr index
    }
    set nearest $updated
  }
  puts [format "spares: %d clusters, farthest logic cell %.1f um from its nearest cluster" \
    [llength $sites] [expr {$far / $dbu}]]
  return $sites
}

# ---------------------------------------------------------------------------
# Spare flops
# ---------------------------------------------------------------------------
# A cluster holds its flop only where a register of the level lies within
# this distance of its site at global placement, measured along x and y. A
# flop farther from every register makes a clock branch of its own, whose
# wire the tree balances on placement estimates. At release 1.7's top, the
# sites at the south strip under the engines and at the east end of the
# middle strip lay about 470 to 1,090 um from any register. The branch to
# spare_07_flop, 640 um from its driver, was routed 2,483 um round u_engine1,
# and the four clock repeaters that the ECO put on it for slew left the flop
# 1.69 ns after the mean of the port registers, whose check binds it since
# it ends a chain; three on another such branch left spare_09_flop and
# spare_46_flop 1.18 ns after that mean. The engine's farthest sites, 187 to
# 337 um from a register in the strips along its edges, legalise to within
# 160 um of one, and their flops met the engine's clock limits.
set spare_flop_reach 400.0

proc spare_register_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {__s?e?df[a-z]*_\d+$} [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend cells [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return $cells
}

proc near_register {registers x y reach} {
  foreach {rx ry} $registers {
    if {abs($rx - $x) + abs($ry - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

# ---------------------------------------------------------------------------
# Clusters
# ---------------------------------------------------------------------------
# Spare cells and their tie nets are kept from every repair. The flops stay
# free, since a kept flop stops the tree builder (ODB-0370); they hang on
# the clock port's net, so that the tree builder clocks them as registers,
# and the chains take them in when they are stitched.
proc place_spares {clock target fraction} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set cells [spare_logic_cells]
  set limit [expr {max(1, int([llength $cells] / 2 * $fraction / $::spare_size))}]
  set sites [spare_sites $cells $target $limit]
  set registers [spare_register_cells]
  set flopless {}

  set clock_net   [[$block findBTerm $clock] getNet]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set added 0
  set cluster 0
  foreach site $sites {
    set prefix [format "spare_%02d" $cluster]
    set tie  [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] ${prefix}_tie]
    set low  [odb::dbNet_create $block ${prefix}_low]
    set high [odb::dbNet_create $block ${prefix}_high]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high

    set members [list $tie]
    set flop [near_register $registers {*}$site [expr {$::spare_flop_reach * $dbu}]]
    if {!$flop} {
      lappend flopless $prefix
    }
    foreach {name cell} [spare_cluster $cluster] {
      if {$name eq "flop" && !$flop} continue
      set inst [odb::dbInst_create $block [$db findMaster $cell] ${prefix}_$name]
      lappend members $inst
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        switch [[$iterm getMTerm] getName] {
          CLK     { $iterm connect $clock_net }
          SCE     { $iterm connect $scan_enable }
          SCD     {}
          RESET_B { $iterm connect $high }
          default { $iterm connect $low }
        }
      }
      if {[set output [$inst findITerm Q]] ne "NULL"} {
        $output connect [odb::dbNet_create $block ${prefix}_${name}_q]
      }
    }

    $low setDoNotTouch 1
    $high setDoNotTouch 1

    set width 0
    foreach inst $members {
      incr width [[$inst getMaster] getWidth]
    }
    lassign $site x y
    set x [expr {$x - $width / 2}]
    foreach inst $members {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {![string match *flop* [$inst getName]]} {
        $inst setDoNotTouch 1
      }
      incr x [[$inst getMaster] getWidth]
      incr added
    }
    incr cluster
  }
  puts "spares: $added cells in $cluster clusters of $::spare_size, for [expr {[llength $cells] / 2}] logic cells and pins"
  puts "spares: [llength $flopless] clusters without a flop, no register within $::spare_flop_reach um:\
    [join $flopless {, }]"
}
