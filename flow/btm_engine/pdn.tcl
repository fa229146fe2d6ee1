# ===========================================================================
# pdn.tcl : engine rails, met4 straps and the ring macros' supply
# ===========================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VPWR$}  -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$}  -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
# met1 rails on every row and met4 straps, which are also the engine's
# supply pins for the top's met5. Straps alternate every 27.6 um from the
# centre of the macro gap, which keeps them clear of the macros' own rings.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
set gap_centre [expr {([[[lindex $macros 0] getBBox] xMax] + [[[lindex $macros 1] getBBox] xMin]) / 2.0 / $dbu}]
set strap_pitch 55.2
set strap_width 1.6
set strap_offset [expr {fmod($gap_centre - 13.8 - [$core xMin] / double($dbu), $strap_pitch)}]

define_pdn_grid -name core -pins met4
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset $strap_offset

# ---------------------------------------------------------------------------
# Macro supply
# ---------------------------------------------------------------------------
# Each macro's ring has a met4 VDD and VSS bar along both side edges. A strap
# runs over each bar from the bottom of the core to the top. The grid stops
# at the macro's outline while the bar starts 4.76 um inside it, so a short
# piece of met4 from 1 um outside the outline joins the two at each end once
# the grid is built.
set bridges {}
foreach inst $macros {
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    foreach shape [$iterm getGeometries] {
      lassign $shape layer bar
      if {[$layer getName] ne "met4" || [$bar dy] < [$bar dx]} continue
      set centre [expr {([$bar xMin] + [$bar xMax]) / 2.0 / $dbu}]
      add_pdn_stripe -grid core -layer met4 -nets $net -number_of_straps 1 \
        -width [expr {[$bar dx] / double($dbu)}] -pitch $strap_pitch \
        -offset [expr {$centre - [$core xMin] / double($dbu)}]
      lappend bridges [list $net $layer [$bar xMin] [expr {[$outline yMin] - $dbu}] [$bar xMax] [$bar yMin]]
      lappend bridges [list $net $layer [$bar xMin] [$bar yMax] [$bar xMax] [expr {[$outline yMax] + $dbu}]]
    }
  }
}

add_pdn_connect -grid core -layers {met1 met4}

pdngen

# ---------------------------------------------------------------------------
# Straps clear of the macro pins
# ---------------------------------------------------------------------------
# The grid stops the straps at the macro outline, right on the met4 signal
# pins along its top and bottom edges, where the router shorted them to the
# supply. Every strap that meets those edges away from the macro's own bars
# is cut back to the routing grid's 6.9 um cell beyond the pin row, with its
# vias and pin shapes. The rails stay fed from both sides of each cut.
set gcell [expr {round(6.9 * $dbu)}]
set bar_zone [expr {15 * $dbu}]
set cuts {}
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met4"} continue
      foreach inst $macros {
        set outline [$inst getBBox]
        if {[$box xMin] < [$outline xMin] + $bar_zone || [$box xMax] > [$outline xMax] - $bar_zone} continue
        set y0 [$box yMin]
        set y1 [$box yMax]
        if {abs($y1 - [$outline yMin]) < $dbu} {
          set y1 [expr {([$outline yMin] / $gcell) * $gcell}]
          set gone [list [$box xMin] $y1 [$box xMax] [$box yMax]]
        } elseif {abs($y0 - [$outline yMax]) < $dbu} {
          set y0 [expr {([$outline yMax] / $gcell + 1) * $gcell}]
          set gone [list [$box xMin] [$box yMin] [$box xMax] $y0]
        } else {
          continue
        }
        lappend cuts [list $net $wire $box $y0 $y1 $gone]
      }
    }
  }
}

proc inside {box rect} {
  lassign $rect x0 y0 x1 y1
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

set layer4 [[ord::get_db_tech] findLayer met4]
foreach cut $cuts {
  lassign $cut net wire box y0 y1 gone
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] old_x0 old_y0 old_x1 old_y1
  odb::dbSBox_create $wire $layer4 $old_x0 $y0 $old_x1 $y1 STRIPE
  odb::dbSBox_destroy $box
  foreach other [[$block findNet $net] getSWires] {
    foreach shape [$other getWires] {
      if {[inside $shape $gone]} {
        odb::dbSBox_destroy $shape
      }
    }
  }
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[$shape xMin] != $old_x0 || [$shape yMin] != $old_y0 || [$shape xMax] != $old_x1 || [$shape yMax] != $old_y1} continue
      odb::dbBox_destroy $shape
      odb::dbBox_create $bpin $layer4 $old_x0 $y0 $old_x1 $y1
    }
  }
}
puts "pdn: [llength $cuts] straps cut back from the macro pin edges"

# Every supply pin shape must lie on a strap of its net
foreach net {VDD VSS} {
  set straps {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach shape [$bpin getBoxes] {
      set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {$rect ni $straps} {
        error "pdn: pin shape $rect of $net lies on no strap"
      }
    }
  }
}

foreach bridge $bridges {
  lassign $bridge net layer x0 y0 x1 y1
  set wire [lindex [[$block findNet $net] getSWires] 0]
  odb::dbSBox_create $wire $layer $x0 $y0 $x1 $y1 STRIPE
}
