.. ===========================================================================
.. antenna-rebuild.rst : the antenna rule through the diode and the engine's pins
.. ===========================================================================

===========================
Run record: antenna rebuild
===========================

1. The fault
============

Release 1.8's GDS breaks the kit's antenna rule on 3 nets of the engine and
19 of the top, by a measurement on the GDS that sees the metal and gates
behind the engine's pins, while sign-off's ``antenna`` check passed at both
levels. The worst, as that measurement gave them::

  spare_20_flop/SCD (net net3713): 6474 on met3, against 4279       (engine)
  u_engine2/ring_word[20] (net net7422): 11405 on met3, against 5785   (top)

Release 1.8 was rebuilt from its commit, 6560408, on eight threads in a
folder of its own (``make build/btm_engine/8_final.gds`` and then
``make build/btm_top/8_final.gds``, ``NUM_CORES=8``), and read again.

``check_antennas`` on the rebuilt engine gives ``net3713``, at the layer
named::

  Pin:   spare_20_flop/SCD (sky130_fd_sc_hd__sdfxtp_1)
    Layer: met3
      Partial area ratio:  370.22
      Required ratio: 4279.44 (Side area)
  Pin:   ANTENNA_671/DIODE (sky130_fd_sc_hd__diode_2)
  ...
  Pin:   ANTENNA_676/DIODE (sky130_fd_sc_hd__diode_2)

The limit is the one the measurement gave, so the diffusion joined at met3
is the same; the ratio is 17.5 times lower. The six diodes are listed as
gates. The kit's LEF gives the diode's ``DIODE`` pin an
``ANTENNAGATEAREA`` of 0.4347 um2 beside its ``ANTENNADIFFAREA``, and the
checker adds the gate area of every pin on a piece: 0.159 um2 of the flop's
``SCD`` and 2.608 um2 of the six diodes. A diode has no gate. Every diode
that repair put on a net therefore lowered the ratio that repair and
sign-off then read, and repair stopped as soon as enough diodes hid the
metal. No other cell of the kit's LEF has an input without a gate area or
a diode-like pin; ``dlymetal6s2s_1`` and ``dlymetal6s4s_1`` give their
outputs a gate area, which ``checks/antenna.py`` does not count.

The ring macros' copy of their LEF and the engine's abstract already give
each input 0.06 um2 (Makefile, ``flow/abstract.tcl``), and the abstract
gives the engine's outputs no diffusion, so the top's repair treats the
nets at the engine's pins with a small gate and no driver.

2. The mend
===========

* The flow reads a run-time copy of the cells' LEF,
  ``build/synth/kit/sky130_fd_sc_hd.lef``, made by the Makefile from the
  kit's with the one ``ANTENNAGATEAREA`` line of ``sky130_fd_sc_hd__diode_2``
  dropped. Every stage from the floorplan reads it, so the databases, and
  the ``antenna`` check of sign-off that reads them, see the diode as
  diffusion only.
* ``checks/antenna.py`` judges each level's final database by the
  technology LEF's rule: each net's wires, vias and pin shapes are joined
  layer by layer from li1 up, and each piece's side area (merged perimeter
  times the layer's thickness), and each cut layer's area, is held over the
  gate area that the piece joins to the PWL limit at the diffusion joined
  at that step. A driver or diode counts only from the layer at which metal
  joins it. At the top, each engine pin is replaced by the engine's own
  routed net behind it, with its wires, vias and cells, placed as the
  instance is. The ring macros are seen through their LEF pins (0.06 um2 a
  input); the metal inside them is not seen.

3. The check on release 1.8
===========================

``checks/antenna.py`` on the rebuilt release 1.8 databases finds the nets
that the measurement named, at the same limits, with ratios 0.4 to 2.3%
lower (the 15 nets named on both sides):

.. list-table::
   :header-rows: 1

   * - Net
     - Gate named
     - Measured on the GDS
     - ``checks/antenna.py``
   * - engine ``net3713``
     - ``spare_20_flop/SCD``
     - 6,474 on met3, against 4,279
     - 6,443 on met3, against 4,279
   * - engine ``net3587``
     - ``u_best/best_score[3]/SCD``
     - 6,462 on met3, against 5,047
     - 6,413 on met3, against 5,047
   * - engine ``net1951``
     - ``g_pipe[0].u_pipe/dx[8]/D``
     - 3,493 on met3, against 3,130
     - 3,437 on met3, against 3,130
   * - top ``net7422``
     - ``u_engine2/ring_word[20]``
     - 11,405 on met3, against 5,785
     - 11,352 on met3, against 5,785 (``u_engine2/hold3982/A``)
   * - top ``net7721``
     - ``u_merge/g_engine[1].port_data_q[24]/D``
     - 5,703 on met5, against 3,308
     - 5,617 on met5, against 3,308
   * - top ``net7392``
     - ``u_engine2/ring_word[26]``
     - 8,414 on met3, against 5,582
     - 8,229 on met3, against 5,582 (``u_engine2/hold3973/A``)
   * - top ``net8440``
     - ``hold_eco_10307/A``
     - 5,640 on met1, against 4,513
     - 5,605 on met1, against 4,513

The engine check ends ``btm_engine: 3 of 17708 nets over the antenna rule``
and the top's ``btm_top: 27 of 20483 nets over the antenna rule``, against
19 measured; the ten worst of the top are the measurement's ten worst, in
its order. With the diode's gate area counted, the script agreed with
``check_antennas`` net for net on the engine's routed database (38 nets
over the rule before the antenna rounds, one after the first).

4. The rebuild
==============

Commit c7eebfb was built from the floorplan in this checkout's build folder
on eight threads (``make build/btm_engine/8_final.gds``, then
``make build/btm_top/8_final.gds``, ``NUM_CORES=8``), and each level signed
off with ``make signoff-LEVEL NUM_CORES=8 SIGNOFF_JOBS=6
SIGNOFF_FLAGS=--record``. The third ECO round of commit 1e45f6a was then
run on each level's ECO database by the Makefile's commands for it, and
the final stage and GDS made again (section 4.1). It is no release: it was
not made from a clean clone in one call, and ``make handoff`` was not run.

4.1 Engine
----------

Global routing's repair now sees the diodes as diffusion only. Its five
rounds (jumpers, then diodes) went on where release 1.8's had stopped::

  release 1.8   275, 152 -> 704 diodes; 14, 6 -> 36 diodes; 1, 0
  rebuild       275, 152 -> 704 diodes; 41, 34 -> 191 diodes; 14, 11 -> 47;
                6, 6 -> 23; 1, 1 -> 6

The antenna rounds after detailed routing::

  antenna: round 1, 47 nets over the rule, 115 diodes, 0 placed cells moved
  antenna: round 1, 0 detailed-routing violations, 5 nets over the rule
  antenna: round 2, 5 nets over the rule, 35 diodes, 0 placed cells moved
  antenna: round 3, 2 nets over the rule, 14 diodes, 0 placed cells moved
  antenna: round 3, 0 detailed-routing violations, 0 nets over the rule
  antenna: round 4, no net over the rule

The engine holds 1,135 diodes, against 856 in release 1.8.
``checks/antenna.py``::

  note  highest ratio against its limit: 0.991 (start_track[130]$_DFF_P_/SCD,
        net start_track[166], 396 on met1 against 400)
  note  1 nets within the rule but above 97% of it somewhere
  pass  btm_engine: 0 of 17703 nets over the antenna rule

The first sign-off of this engine failed ``slack`` on one endpoint::

  hold/func/ff_n40C_1v95: -0.070222 ns (at least 0),
    g_pipe[0].u_pipe/norm_sum[16]$_DFF_P_/Q to spare_23_flop/SCD;
    1 of 3780 endpoints miss
  hold/func/tt_025C_1v80: -0.028805 ns

The flow's second hold check had not listed that endpoint within 0.06 ns
of a miss. The second ECO round then put two clock repeaters on each of two
leaf nets (``eco: clknet_2_1__leaf_core_clk_regs, 1551 um of route to its
farthest load, 2 repeaters``, and ``clknet_2_3__leaf_core_clk_regs``, 1,559
um), which move their flops' clocks after that check, and nothing judged
hold after them. Commit 1e45f6a adds a third check, ECO round and antenna
round to the ECO stage::

  eco hold: 7 endpoints within 0.06 ns of a hold miss at the fast corner
    (spare_23_flop/SCD -0.070, six others +0.030 to +0.060)
  eco: 0 clock nets over the slew limit
  eco: 7 endpoints given a hold delay
  eco: 14 nets routed again after the repair
  antenna: round 5, no net over the rule

The engine's views written from the final database differ from those the
top was built on by at most 0.2 ps in clock latency (``core_clk 3.2250``
against ``3.2249`` at ss) and 0.7 ps in its output delays; the top's
sign-off and checks read the final ones. A clean rebuild would build the
top on the final views.

The sign-off of the final engine (``make signoff-btm_engine``, after the
third round)::

  SIGNOFF OPEN btm_engine (not signed off): 28 passed; open: goals
  figures: setup_slack_ns=0.15398 hold_slack_ns=0.061441 power_mw=31.531
    cell_area_um2=1.4644e+05 wire_length_um=7.9471e+05

``antenna`` passes with the diode counted as diffusion only. The project's
engine checks on the final database pass: ``scan_shift`` 56, ``memory_paths``
21, ``clock_tree`` 14, floorplan 1,055, ``spares`` 4 and ``antenna`` 4
(with its self-test)::

  note  highest ratio against its limit: 0.991 (start_track[130]$_DFF_P_/SCD,
        net start_track[166], 396 on met1 against 400)
  note  1 nets within the rule but above 97% of it somewhere
  pass  btm_engine: 0 of 17710 nets over the antenna rule

That one net stands within the 2.3% by which the script read below the GDS
measurement on release 1.8; a measurement on the GDS may find it over.

4.2 Top
-------

The top was built on the engine's views from before the engine's third
round. Global routing's repair, then the antenna rounds::

  1340 -> 1320 jumpers, 326 -> 1418 diodes; 131, 67 -> 524; 30, 21 -> 186;
  3, 3 -> 20; 1, 1 -> 11
  antenna: round 1, 259 nets over the rule, 1026 diodes, 0 placed cells moved
  antenna: round 2, 29 nets over the rule, 297 diodes, 0 placed cells moved
  antenna: round 3, 7 nets over the rule, 78 diodes, 0 placed cells moved
  antenna: round 3, 0 detailed-routing violations, 6 nets over the rule
  eco: 7 gates over the antenna rule given a buffer          (second round)
  antenna: round 4, 0 detailed-routing violations, 0 nets over the rule
  eco: 5 endpoints given a hold delay                        (third round)
  antenna: round 5, 2 nets over the rule, 3 diodes, 0 placed cells moved
  antenna: round 5, 0 detailed-routing violations, 0 nets over the rule

The third round ran after ``make build/btm_top/8_final.gds`` had finished,
by the Makefile's commands for it, followed by the final stage and the GDS.
The top holds 3,567 diodes and 7 antenna buffers, against 2,824 diodes in
release 1.8. ``checks/antenna.py`` through the engines::

  note  btm_top: 20233 signal nets, with btm_engine's nets behind its pins
  note  highest ratio against its limit: 0.697 (u_extrap/input_fine_q[0]$_DFF_P_/SCD,
        net net8412, 3032 on met3 against 4347)
  note  0 nets within the rule but above 97% of it somewhere
  pass  btm_top: 0 of 20233 nets over the antenna rule

The project's checks on the final databases of both levels, each run alone
by the command that ``make checks`` gives it. ``reset_xprop.py`` and
``bank_read.py``, which read only the unchanged RTL, were not run;
``ir_levels.py`` ran after the top's sign-off, below.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``antenna.py`` (both, with self-test)
     - pass, 0 nets over at each level
   * - ``flat_timing.py``
     - 117 passed: setup +0.631 ns at ss (``u_engine1/reset_n`` from
       ``scan_in``), hold +0.327 ns at ss and +0.061 ns at ff
   * - ``clock_tree.py`` (top)
     - 38 passed: engine flops -0.105 to -0.019 ns from the top's mean at
       ss, +0.012 to +0.030 ns at ff
   * - ``scan_shift.py``
     - 99 passed (top), 56 passed (engine)
   * - ``bist_netlist.py``
     - 9 passed
   * - floorplan
     - 629 passed (top), 1,055 (engine)
   * - ``memory_paths.py``, ``clock_tree.py`` (engine)
     - 21 and 14 passed
   * - ``spares.py``
     - engine 4 passed; top 3 passed, 1 failed: farthest logic cell 186.8 um
       from a cluster (plan at most 150 um), listed
   * - ``cell_sources.py``
     - 10 passed: 4 x 17,272 + 19,718 = 88,806 cells placed, with 8,107
       antenna diodes apart (release 1.8 rebuilt: 4 x 856 + 2,824 = 6,248)

The top's sign-off, run as ``make signoff-btm_top`` runs it
(``signoff run signoff/btm_top.toml -j 6 --record --out
build/signoff/btm_top``), since that target reruns the engine's first::

  SIGNOFF OPEN btm_top (not signed off): 29 passed; open: levels
  figures: setup_slack_ns=0.72971 hold_slack_ns=0.059096 power_mw=139.36
    cell_area_um2=2.2896e+05 wire_length_um=1.8662e+06
  pass  port_skew/func/ss_100C_1v60/core_clk: 0.35653 ns (at most 0.5),
        u_regs/threshold[1]$_DFFE_PN1P_/CLK at 6.332, mean 5.975
  pass  drop/VDD 0.035556 %, drop/VSS 0.026333 %
  pass  mutants 30 of 30 and 20 of 20

``antenna``, ``drc``, ``lvs`` and ``routing`` pass. ``levels`` is open
because it reads the engine's OPEN report. ``checks/ir_levels.py`` on both
sign-off IR folders then passed 28 items: 9.062 mV on VDD (0.503%) and
8.790 mV on VSS (0.488%), within 3%.

The layout pictures ``engine-route-antenna.png`` and
``top-route-antenna.png`` are the final stage's ``save_image`` of each
level (``flow/finish.tcl``).
