# ===========================================================================
# common.tcl : kit views, corners and parasitics for OpenROAD
# ===========================================================================
set kit     $::env(PDK_ROOT)/sky130A/libs.ref
set cells   $kit/sky130_fd_sc_hd
set build   $::env(BLOCK_DIR)
set reports $build/reports

file mkdir $reports

# ---------------------------------------------------------------------------
# Physical views
# ---------------------------------------------------------------------------
# The cells' LEF is the run-time copy whose antenna diode has no gate area
# (Makefile).
read_lef $cells/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------
# A session loads the slow and fast corners unless it names one, as a
# session that writes a timing view must. The ring macros' Liberty is a
# run-time copy without their 0.04 ns pin limit, which no driver meets at the
# slow corner and which stops repair_design. The SDC holds those pins to a
# limit of its own.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
set corner_libs [dict create \
  slow    [concat $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $::env(MACRO_SLOW_LIBS)] \
  typical [concat $cells/lib/sky130_fd_sc_hd__tt_025C_1v80.lib $::env(MACRO_TYPICAL_LIBS)] \
  fast    [concat $cells/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $::env(MACRO_FAST_LIBS)]]

define_corners {*}$corners
foreach corner $corners {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}

# ---------------------------------------------------------------------------
# Constraints, parasitics and cells kept from the tools
# ---------------------------------------------------------------------------
# The flow times the functional SDC with the test inputs left free, so that
# shift paths get their hold repair in the same runs. The test inputs are
# constant in every sign-off mode, so their own transitions are not timed.
#
# Once the tree is built, the port delays take as their reference the
# register nearest the mean clock arrival, chosen when the SDC is read, on
# the parasitics loaded then (at_mean_arrival). Sign-off reads its
# parasitics first. A session of the flow that had read the SDC before them
# took at the top's fast corner a register 0.19 ns ahead of the mean, and
# so read a hold miss of -0.23 ns on a scan input where sign-off read
# -0.045 ns; with three corners loaded it took one 0.18 ns behind the mean
# and read +0.124 ns (release 1.1 run record, section 5). The commands in
# 'parasitics' therefore run after the wire models are set and before the
# SDC is read.
proc read_constraints {{parasitics {}}} {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  uplevel #0 $parasitics

  read_sdc [lindex $::env(SDC) 0]
  unset_case_analysis [get_ports test_mode]
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports {test_mode scan_en}]

  set_dont_use [concat $::env(DONT_USE)]
}

# The macro pin drivers are kept, and repair_design stops on a net whose
# load is a kept cell (RSZ-3006), so they are released for the repair and
# kept again after it. Spare cells stay kept, since their inputs hang on tie
# nets that are kept too.
proc repair_design_released {args} {
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] && ![string match spare_* [$inst getName]]} {
      $inst setDoNotTouch 0
      lappend kept $inst
    }
  }
  repair_design {*}$args
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
}

# ---------------------------------------------------------------------------
# Detailed routing of an ECO
# ---------------------------------------------------------------------------
# On a routed block, the detailed router can stop with DRT-1231, a pin
# without an access point, on a net that the change did not touch: the
# top's first ECO round stopped on u_extrap/down_ready's RESET_B, with no
# new cell within 3 um of it (release 1.2 run record, section 4). The nets
# of the pins that it names lose their wires, and it runs again, three
# times at most.
proc detailed_route_again {args} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {$attempt > 3 || ![llength $pins]} {
      error $message
    }
    foreach {match name} $pins {
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL" || $iterm eq ""} {
        error "detailed route: pin $name of DRT-1231 is not in the database"
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "detailed route: [$net getName] of $name routed afresh"
    }
  }
}

# ---------------------------------------------------------------------------
# Block clock latency
# ---------------------------------------------------------------------------
# A block's view of one corner gives its registers' mean clock latency for
# each cell that may drive its clock pin, as CLOCK:CELL, or CLOCK:* for any
# driver. A pin whose driver the view does not name stops the stage.
proc read_block_latencies {file} {
  set stream [open $file]
  set latencies [dict create]
  foreach {name value} [read $stream] {
    if {![string is double -strict $value]} {
      error "block latency: '$name $value' of $file does not parse"
    }
    dict set latencies $name $value
  }
  close $stream
  return $latencies
}

proc block_latency {latencies pin driver} {
  if {[dict exists $latencies $pin:*]} {
    return [dict get $latencies $pin:*]
  }
  if {![dict exists $latencies $pin:$driver]} {
    error "block latency: the view gives no latency of $pin behind a $driver"
  }
  return [dict get $latencies $pin:$driver]
}
