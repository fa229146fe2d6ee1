.. ===========================================================================
.. release-1.8.rst : spare flops near registers, and the rebuild of both levels
.. ===========================================================================

==========================
Run record: release 1.8
==========================

1. What changed
===============

Release 1.7's top failed its sign-off on the clock of one port register::

  fail port_skew/func/ss_100C_1v60/core_clk: 1.6912 ns (at most 0.5),
    spare_07_flop/CLK at 7.961, mean 6.27; 1 of 177 port registers over

The release 1.7 databases give the cause. ``spare_07_flop`` stood in a
spare cluster at the top's south strip, at (785, 14) um, under
``u_engine1``. No register of the top lay within 631 um of it. It ends
chain 0 (its Q drives ``scan_out[0]``), so the skew limit binds it as a
port register. The tree builder hung it on the branch net
``clknet_3_1_0_core_clk_regs``, whose driver stands in the middle strip at
(735, 653) um, 640 um away, and the branch-register step gave it a
``clkbuf_4`` beside it. The routed wire of that net ran 2,483 um to the
flop, round the engine through the spine, since the straight line crosses
``u_engine1``. The tree was balanced on placement estimates, which do not
see that detour. The ECO found the net over the SDC's slew limit on the
extracted wires and put four ``clkbuf_16`` repeaters along it (``eco:
clknet_3_1_0_core_clk_regs, 2483 um of route to its farthest load, 4
repeaters``). Those added 1.6 ns ahead of the flop alone. The clock path at
ss, read on the release 1.7 sign-off database and parasitics::

  6.284 ^ clkbuf_3_1_0_core_clk_regs/X (sky130_fd_sc_hd__clkbuf_16)
  6.781 ^ eco_clock_repeater_10380/X (sky130_fd_sc_hd__clkbuf_16)
  7.169 ^ eco_clock_repeater_10379/X (sky130_fd_sc_hd__clkbuf_16)
  7.575 ^ eco_clock_repeater_10378/X (sky130_fd_sc_hd__clkbuf_16)
  7.920 ^ eco_clock_repeater_10377/X (sky130_fd_sc_hd__clkbuf_16)
  8.150 ^ clock_delay_2_9140/X (sky130_fd_sc_hd__clkbuf_8)
  8.359 ^ clock_sink_8509/X (sky130_fd_sc_hd__clkbuf_4)
  8.360 ^ spare_07_flop/CLK (sky130_fd_sc_hd__sdfrtp_4)

(This session's delay calculation gives 8.36 ns where sign-off reports
7.961; the order of the stages is the same.) A second such branch,
``clknet_1_1_1_core_clk_regs`` (2,318 um, three repeaters), left
``spare_09_flop`` and ``spare_46_flop``, also at the south strip, at
7.45 ns, 1.18 ns after the mean. They end no chain, so no check bound
them. Every other spare flop of the top lay between 6.0 and 7.0 ns, where
the top's other registers lie (5.6 to 7.0 ns at ss).

The mend is in ``flow/spares.tcl`` and applies to both levels. A cluster
gets its flop only where a register of the level lies within 400 um of its
site at global placement, measured along x and y. At the top, 11 of the 58
sites lie 470 to 1,090 um from any register (``spares: 11 clusters without
a flop, no register within 400.0 um: spare_01, spare_02, spare_06,
spare_07, spare_09, spare_19, spare_25, spare_35, spare_46, spare_48,
spare_57``): the south strip under the engines and the east end of the
middle strip. The engine's farthest sites lie 187 to 337 um from a
register, in the strips along its edges, and keep their flops, so the
engine's cells are unchanged. ``checks/spares.py`` holds each cluster to
the rule, with a self-test fault. It fails on the release 1.7 top (9
clusters with a flop and no register within 500 um) and passes on the
release 1.7 engine.

The RTL, constraints and floorplan are release 1.7's. Specification
sections 7 and 8.2 and interface section 5 were reworded; the design does
what they say, and no stage reads them.

2. How it was run
=================

Both levels were built, signed off and checked in one ``make signoff``
call from a clean clone of commit 20972bf on eight threads, and ``make
handoff`` followed::

  git clone <repository> release18 && cd release18       # at 20972bf
  make -j2 signoff NUM_CORES=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record
  make handoff NUM_CORES=8

The engine took 1 h 2 min from synthesis to its views (02:41 to 03:44),
and its sign-off ran while the top was built. The top took 1 h 19 min to
its GDS (05:03). The top's sign-off took 49 minutes and the project's
checks 21 minutes (06:14). The call ended with exit status 2, because the
top's spare check failed on reach (section 4); both sign-off runs
themselves ended OPEN. ``make handoff`` then wrote the top's views, one
corner a session, and gathered 24 files, and rebuilt no stage::

  manifest: 24 files from commit 20972bf-modified

The manifest marks the commit modified because sign-off writes its figures
into the tracked ``runs/signoff.csv``, which this commit takes.

3. Engine
=========

The engine is the same as release 1.7's cell for cell. Its sign-off gives
the same figures and the same verdict, SIGNOFF OPEN with 28 checks passed
and only its die area open (917,201 um2 against 830,000, listed)::

  SIGNOFF OPEN btm_engine (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Setup is +0.131 ns at ss (func), hold +0.056 ns at ff, port register skew
0.100 ns, power 31.55 mW, IR drop 0.468%, mutants 29/30 and 17/20, and
coverage 100% of lines and branches. Its layout picture is
``engine-route-1.7.png``, which the run drew again bit for bit.

The project's checks on the engine pass as in release 1.7: scan shift and
capture (56 items), memory paths (21; read 2.830 ns, write 5.081 ns,
address 6.598 ns, select 6.552 ns), clock tree (14), floorplan (1,055),
spares (4; 224 cells, 1.30%, 139.3 um, no cluster without a flop), reset
(17) and bank read (4).

4. Top
======

The top passes every sign-off check but ``levels``, and its clocks check
passes in every mode and at every corner. Its verdict is SIGNOFF OPEN only because its
``levels`` check reads the engine's OPEN report::

  PASS  clocks       24 of 24 items passed, 2545 s
  OPEN  levels       0 of 1 items passed, 0 s
          fail btm_engine: build/signoff/btm_engine/report.json says OPEN [open: listed at the block's level]
  SIGNOFF OPEN btm_top (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

The clocks check's items at the three corners (func; bist and shift give
the same figures)::

  port_skew/func/ss_100C_1v60/core_clk: 0.30888 ns (at most 0.5), u_merge/match_data[31]$_DFF_PN0_/CLK at 5.954, mean 6.263; 0 of 177 port registers over
  port_skew/func/tt_025C_1v80/core_clk: 0.1801 ns (at most 0.5), u_merge/match_data[31]$_DFF_PN0_/CLK at 3.264, mean 3.444; 0 of 177 port registers over
  port_skew/func/ff_n40C_1v95/core_clk: 0.11113 ns (at most 0.5), u_merge/match_data[31]$_DFF_PN0_/CLK at 2.156, mean 2.267; 0 of 177 port registers over

Read as in section 1 (one session at ss on the sign-off database and
parasitics), the clock pins of the top's 47 spare flops lie between 6.380
and 6.825 ns, where release 1.7's reached 8.360 ns. No clock net was over
the slew limit at either ECO round (``eco: 0 clock
nets over the slew limit``), so no clock repeater was added. At the tree
stage the register tree needed no split for slew, where release 1.7's had
three. The following table gives the figures.

=========================  ==================  ==================
Figure                     Release 1.7         Release 1.8
=========================  ==================  ==================
Verdict                    FAIL, 27 passed     OPEN, 29 passed
Failed or open checks      clocks, antenna     levels (the
                           (stale row),        engine's die area)
                           levels
Port register skew, ss     **1.691 ns**        0.309 ns
Port register skew, tt     **0.962 ns**        0.180 ns
Port register skew, ff     **0.632 ns**        0.111 ns
Setup (func, ss)           +0.862 ns           +0.858 ns
Hold (ff)                  +0.061 ns           +0.060 ns
Cell area                  232,508 um2         229,808 um2
Synthesized cells          14,202              14,202
Power (workload, tt)       141.02 mW           139.66 mW
IR drop (top)              0.030%              0.043%
Mutants                    30/30, 20/20        30/30, 20/20
Coverage                   100%, 100%          100%, 100%
=========================  ==================  ==================

The project's checks on the top pass but the spare reach::

  flat_timing: 117 passed, 0 failed
  clock_tree: 38 passed, 0 failed
  scan_shift: 99 passed, 0 failed
  bist_netlist: 9 passed, 0 failed
  floorplan check btm_top: 629 passed, 0 failed
  ir_levels: 28 passed, 0 failed
  spares: 3 passed, 1 failed
  cell_sources: 10 passed, 0 failed

Flat timing gives setup +0.889 ns at ss and hold +0.061 ns at ff
(``u_dispatch/lookup_x_q[3]``). The engines' flops lie -0.117 to +0.022 ns
from the top's mean at ss and +0.000 to +0.051 ns at ff (within 0.15 ns;
release 1.7 had -0.039 to +0.084 and +0.025 to +0.062). BIST on the
netlists takes 5,137 cycles and finds the planted fault; the IR sum is
0.511% on VDD. The spare check::

  pass  btm_top: 58 spare clusters, 395 cells
  pass  btm_top: every cluster complete, kept, tied, clocked and on a chain
  pass  btm_top: spares are 1.98% of the 19,961 logic cells (plan 1 to 2%)
  FAIL  btm_top: farthest logic cell 185.8 um from its nearest cluster (plan at most 150 um)
  note  btm_top: 11 clusters without a flop, no register near: spare_01, spare_02, spare_06, spare_07, spare_09, spare_19, spare_25, spare_35, spare_46, spare_48, spare_57

The share meets the plan now (release 1.7: 406 cells, 2.02%), and its row
left the pending list. The reach misses it by 35.8 um (release 1.7:
224.0 um). A script on the final database, run once, found the 11 logic
cells beyond 150 um: all are ``buf_6`` repair buffers, among ``wire9663``
to ``wire9682``, at x 2,827 to 2,912 um and y 744 to 861 um, the east end
of the middle strip. No logic stood there at global placement, when the
clusters were placed, so no site was chosen near them. The row
``spare_reach_top`` gives this cause; the plan's placement is not
changed in this release.

.. image:: top-route-1.8.png

5. Not run or open
==================

* The engine's die area and utilization and the top's spare reach stand in
  ``signoff/pending``. Until they are closed the design is not signed off.
* ``signoff run --release`` was not run, because its bars fail on any open
  check.
* One top mutant in a helper run of release 1.7 (``u_engine3.u_mbist``
  ``bist_done`` stuck at 0) survived while the bist run passed with the
  same 5,128 cycles. It is not settled; this run's draw caught 30 of 30.
* The SRAM macro has a typical Liberty view only, so memory path figures
  are estimates.
