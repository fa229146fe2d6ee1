.. ===========================================================================
.. release-1.6.rst : spare cells and the ENGINE_OFF ECO, release 1.6
.. ===========================================================================

========================================
Run record: release 1.6 and its ECO
========================================

1. Clock balance and the engine pin driver
==========================================

Release 1.5 balanced each engine with the latency that its views gave for
the SDC's ``clkbuf_8`` at the clock pin, while the top's tree and ECO sized
each pin's own driver from ``clkbuf_4`` to ``clkbuf_16``. The engine's
first clock buffer sees the driver's slew, so its latency follows the
driver. Trial A3 of release 1.5 drove ``u_engine2`` with a ``clkbuf_4`` and
left its flops 0.173 ns after the top's mean in flat timing, against 0.15.

The engine's views now state the driver. Each corner's latency file gives,
beside the SDC driver's line, one line ``core_clk:CELL`` for each size that
the top may put at the pin, read in the same session with that cell as the
port's driver (``flow/abstract.tcl``). The top's tree stage, its driver
sizing and its first ECO round read the line of each pin's own driver, and
a stage stops when the view has none for it (``block_latency`` in
``flow/common.tcl``). The following table gives the lines for release
1.5's engine and for release 1.6's.

==============  ==========  ============  ============  =============
Engine          Corner      ``clkbuf_4``  ``clkbuf_8``  ``clkbuf_16``
==============  ==========  ============  ============  =============
release 1.5     ss          3.468 ns      3.396 ns      3.357 ns
release 1.5     tt          1.908 ns      1.876 ns      1.859 ns
release 1.5     ff          1.256 ns      1.244 ns      1.235 ns
release 1.6     ss          3.140 ns      3.065 ns      3.023 ns
release 1.6     tt          1.729 ns      1.695 ns      1.677 ns
release 1.6     ff          1.135 ns      1.124 ns      1.113 ns
==============  ==========  ============  ============  =============

Trial T1 ran the release 1.6 tree, route, ECO and final stages of the top
on release 1.5's placement and engine, whose views were written again by
the release 1.6 flow. The tree stage gave the engines ``clkbuf_8``,
``clkbuf_8``, ``clkbuf_16`` and ``clkbuf_8`` at +0.042, +0.024, +0.080 and
+0.043 ns from the top's mean, and the first ECO round sized two of them
to ``clkbuf_16`` on the extracted wires:

::

   eco: u_engine0/core_clk at +0.096 ns (ss) and +0.063 ns (ff) with its _clkbuf_8, resized to _clkbuf_16: +0.005 and +0.037 ns
   eco: u_engine1/core_clk at +0.096 ns (ss) and +0.065 ns (ff) with its _clkbuf_8, resized to _clkbuf_16: -0.002 and +0.036 ns
   eco: u_engine2/core_clk at -0.010 ns (ss) and +0.041 ns (ff) with its _clkbuf_16, kept
   eco: u_engine3/core_clk at -0.088 ns (ss) and +0.005 ns (ff) with its _clkbuf_8, kept

``checks/clock_tree.py`` on T1's final top over release 1.5's engine
passed all 38 items. The following table compares the engine flops'
offsets from the top's mean in flat timing.

==========================================  ==================  ==================
Build                                       ss                  ff
==========================================  ==================  ==================
release 1.5 (its own placement)             -0.067 to +0.082    +0.015 to +0.056
trial A3 of release 1.5                     up to +0.173        not read
trial T1, release 1.6 flow on 1.5's place   -0.102 to +0.008    +0.002 to +0.040
==========================================  ==================  ==================

T1 also left no clock buffer or inverter without loads (0 of 2,112). The
figures on release 1.6's own placement are in section 4.

2. The balance's alternation
============================

In release 1.5 two engine points alternated between a delay buffer more
and a buffer less from round to round, and the last round left them
0.113 ns late. A point that loses a delay buffer now gets none back in a
later round (``delay_loads`` in ``flow/cts.tcl``), so every point changes
direction at most once and ends within half a step plus one buffer's
spread of the target. On release 1.6's engine the rounds read:

::

   clock balance: core_clk round 1, 64 points from 2.625 to 3.255 ns, target 3.255 ns, 46 early and 0 late
   clock balance: 69 delay buffers added, 0 taken out
   clock balance: core_clk round 2, 64 points from 3.136 to 3.615 ns, target 3.255 ns, 2 early and 25 late
   clock balance: 2 delay buffers added, 25 taken out
   clock balance: core_clk round 3, 64 points from 3.170 to 3.438 ns, target 3.255 ns, 0 early and 4 late
   clock balance: 0 delay buffers added, 4 taken out
   clock balance: core_clk round 4, 64 points from 3.165 to 3.355 ns, target 3.255 ns, 0 early and 1 late
   clock balance: 0 delay buffers added, 1 taken out
   clock balance: core_clk round 5, 64 points from 3.155 to 3.351 ns, target 3.255 ns, 1 early and 0 late
   clock balance: 0 delay buffers added, 0 taken out

The last round found one point 0.1 ns early whose delay buffer had been
taken out, gave it none back, and stopped with every point within
0.10 ns of the target.

3. Spare cells
==============

The spare plan of the integration notes, section 5, places clusters at
the logic cell farthest from every cluster so far. Three trials and a
first release candidate shaped it.

- Trial T2 (engine, 19f55c6, four threads, to the tree stage) placed 24
  clusters of eight before the macro pin drivers existed. After the tree
  those drivers, 6 um outside the macros' edges, lay up to 251 um from a
  cluster. The clusters now follow the drivers.
- Trial T3 (top, 19f55c6, on release 1.5's floorplan and engine, to its
  final database) placed 50 clusters of eight. Its port buffers in the
  south strip, which is closed to global placement, lay up to 389.5 um
  from a cluster (``output8193``), and the spares were 2.10% of 19,091
  logic cells.
- The first release candidate (19f55c6) built the engine to sign-off,
  which passed 28 checks with the die area open. One repeater of the
  ECO, at the engine's west edge, lay 156.1 um from a cluster.

So the sites now also cover the signal pins, beside which later stages
place port buffers and repeaters, and the top's clusters hold two gates in
turn instead of three, seven cells in all (ea3a53d). On release 1.5's
placements that gives the engine 29 clusters at a reach of 134.6 um and the
top 59 at 138.6 um after global placement.

A spare flop is left free for the tree builder, and repair sized 38 of
T3's 50 spare flops up for their scan-chain hops. The binding of an ECO
takes flops by kind, so no spare is lost.

4. The release 1.6 base run
===========================

The base was built from a clean clone of ea3a53d into an empty build
folder with ``make -j2 signoff-btm_engine signoff-btm_top NUM_CORES=8
SIGNOFF_FLAGS=--record``, started at 04:54 UTC. The engine was done with
its sign-off at 05:50 and the top's sign-off at 06:34, with trials and
reviews on the machine beside it. An earlier candidate, the build of
19f55c6, was stopped after the engine's sign-off because of the reach
misses of section 3.

The following table gives the main figures against release 1.5.

================================  ======================  ======================
Figure                            Release 1.5             Release 1.6 (base)
================================  ======================  ======================
Engine setup (func, ss)           +0.714 ns               +0.137 ns
Engine hold                       +0.059 ns               +0.060 ns
Engine port register skew (ss)    0.208 ns                0.127 ns
Top setup (func, ss)              +1.271 ns               +0.974 ns
Top hold                          +0.060 ns               +0.059 ns
Top port register skew (ss)       0.296 ns                0.343 ns
Flat setup, hold at ff            +1.289, +0.062 ns       +0.970, +0.060 ns
Engine flops from the top's mean  -0.067 to +0.082 (ss)   +0.021 to +0.362 (ss)
Clock cells without loads         0 and 0                 0 of 262 and 0 of 2,315
Memory write, read slack          5.360, 3.646 ns         3.454, 2.511 ns
IR sum on VDD                     0.491%                  0.501%
Power, engine and block           30.95, 135.67 mW        31.49, 139.33 mW
Scan chains, top                  839, 824, 832, 82       856, 846, 852, 82
================================  ======================  ======================

The engine's sign-off failed electrical on 15 pins of one net, which was
then listed, and its second run in the same folder ended SIGNOFF OPEN with
27 checks passed:

::

   fail slew/func/ss_100C_1v60: 15 pins over; worst ANTENNA_753/DIODE 1.985 ns (at most 0.75), ANTENNA_750/DIODE 1.985 ns (at most 0.75)

The net is ``eco_repeater_net_4245``, the last net of a chain of repeaters
that the second ECO round put on the route to
``g_pipe[0].u_pipe/norm_carry[11]``, and the fourth antenna round gave it
11 diodes (``antenna: round 4, 3 nets over the rule, 17 diodes``). No
electrical check follows that round. The top's sign-off failed antenna on
one net that the same round left:

::

   fail nets: 1 nets break an antenna rule: net7433 on met4 at u_engine1/ring_word[25] (ratio 2878.40, at most 2778.20)

The engines' balance held at the tree stage and in the first ECO round,
which sized ``u_engine3``'s driver to ``clkbuf_16`` for +0.020 ns on the
extracted wires. The second round read it again after the antenna rounds:

::

   u_engine3/core_clk sky130_fd_sc_hd__clkbuf_16 0.020     (eco_engine_clocks_slow_1.txt)
   u_engine3/core_clk sky130_fd_sc_hd__clkbuf_16 0.344     (eco_engine_clocks_slow_2.txt)

and the flat check put its flops +0.362 ns after the top's mean at ss and
+0.193 ns at ff. The second round sizes no pin driver, because no hold
check would follow the change (design review, C5). All three misses come
from the last rounds of the flow, which end without a check of what they
change. The fix proposed is a third check and ECO round, with the pin
drivers sized again and a hold check after it, ahead of the final stage.
It was not built, since a change of the flow would have rebuilt the base
that the ECO starts from.

``runs/engine-spares-1.6.png`` and ``runs/top-spares-1.6.png`` show the
spare clusters of both levels as built (red), drawn by
``runs/spare_map.py`` over the macros (grey) and the logic cells (green).
The engine's 29 clusters reach every logic cell within 149.0 um. At the top
the 59 clusters cover the spine, the channel and the south strip, and one
clock trunk buffer between the north engines lies 326.5 um away.

The engine's least setup slack is on a scan input, from ``scan_in[2]`` to
``spare_14_flop/SCD``, the spare flop that heads that chain. It was not
traced further.

5. The ENGINE_OFF change
========================

``ENGINE_OFF`` (0x0028, RW, reset 0, bits 3:0) takes engines out of
service, for instance one whose macro failed BIST (specification, sections
4.8 and 6). Its RTL is ``eco/engine_off.rtl.patch``: four flops in
``btm_regs`` with their write decode and read-back, a port through
``btm_top``, and in ``btm_dispatch`` an engine counts as free only while its
bit is clear, so the choice never picks it and a track already in the
dispatch register still goes out. The base RTL in ``rtl/`` is unchanged.

Its tests are ``eco/engine_off.tb.patch`` (verification document, section
3.3), written from the specification by an engineer other than the RTL's
author. On the sources of ``make eco-source``:

::

   PASS  coverage     10 of 10 items passed   lines 100 % (865 of 865), branches 100 % (329 of 329)
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed     all 30 of 30 caught (3 proved equivalent); control 20 of 20 caught (2 proved equivalent)
   figures: bench_cycles_per_track=7.967 bench_idle_latency_cycles=51 bench_pair_pipes=1 bench_bist_cycles=5128

The tests failed on the base RTL (74 and 80 errors in the two ``regs``
runs), on an RTL with the engine bits reversed and on one that applies
the mask 64 cycles late. A mask applied 16 cycles late passed, because the
tests judge the write's effect only to within about 10 core cycles of
``reg_ack``.

6. The metal-only ECO
=====================

6.1 Procedure
-------------

The change is made on the base's final database, and nothing of the base
is rebuilt.

1. ``make eco-source`` copies ``rtl/``, ``tb/``, ``model/``, ``tests/``
   and ``design.json`` to ``build/eco/src`` and applies ``eco/*.patch``.
   The copy is synthesised as the base was (``build/synth/eco/btm_top.v``),
   for the equivalence check.
2. The patch logic is written by hand as a module whose inputs are base
   nets and whose outputs take over base pins (``eco/engine_off.v``), with
   its hookup in ``eco/engine_off.tcl``. For ``ENGINE_OFF`` each engine's
   waiting flag is replaced, for the choice alone, by ``busy = waiting |
   engine_off``: every logic load of ``u_dispatch/waiting_q[e]`` moves to
   ``busy[e]``, and the flag's own D takes ``waiting_next_base & (waiting
   | ~engine_off)``, so that the base's hold term, which now reads
   ``busy``, cannot set the flag of an engine out of service. The write
   decode and the read-back OR are added in front of the register's flops
   and of ``u_regs/core_rdata[3:0]``.
3. ``flow/eco_patch.py`` maps the module onto the spare gates' functions
   (52 gates for ``ENGINE_OFF``).
4. ``flow/spare_eco.tcl`` binds the gates and the four register flops to
   free spares, takes their inputs off the tie nets, connects them, removes
   the wires of every net whose pins changed, routes those nets again with
   ``global_route -start_incremental`` and ``-end_incremental`` and
   ``detailed_route``, and checks the routing and the antenna rule.
5. The base's final stage (``flow/finish.tcl``) then writes the database,
   DEF, netlist and parasitics, and the GDS rule streams it, as level
   ``btm_top_eco``. Fill finds no free site, so no cell is added.
6. ``signoff/btm_top_eco.toml`` judges it, with the locked top limits, the
   patched sources as its design and a [frozen] table against the base.

6.2 Trials on T3's top
----------------------

The following table gives the ECO trials, each on trial T3's top (spare
clusters of eight), judged by sign-off's checks with ``--only``.

======  =================================================  =========  ========  ========  ========
Trial   Binding and repair                                 Setup      Slew      Antenna   Frozen,
                                                           at ss      pins      nets      equiv
======  =================================================  =========  ========  ========  ========
E0      in input order, reset from the root; base before   -0.594 ns  196       263       pass
        its hold and antenna rounds
E1      as E0, on T3's final database                      -0.943 ns  180       21        not run
E2      passes to the spare nearest the nets' other ends,  -0.335 ns  161       28        pass
        flops bound with the gates, reset from a leaf
E3      E2 and ``repair_antennas -jumper_only``            not run    not run   not run   not run
E4      E2, placed as if unbound first, base wire three    -8.527 ns  162       28        pass
        times, spare repeaters on far loads
======  =================================================  =========  ========  ========  ========

Trial E0 was the separate reading's (design review, rows S1 to S3), on a
copy of T3's routed database before its hold and antenna rounds. In trial
E3 the router's jumpers left nets whose guides missed a pin, and detailed
routing stopped:

::

   Error: eco_patch_net_28 1 pin not visited #guides = 37
   Error: checkConnectivity break, net eco_patch_net_28
   [ERROR DRT-0206] checkConnectivity error.

In trial E4 the repeaters were ``and2`` and ``or2`` spares with both
inputs on the net, and the worst of them saw 5.079 ns of slew at its
input. The release keeps E2's binding. Its worst pins in trial E2 were:

::

   fail slew/func/ss_100C_1v60: 161 pins over; worst spare_12_inv/A 4.996 ns (at most 0.75), u_dispatch/_2631_/Y 4.996 ns (at most 0.75)
   fail capacitance/func/ss_100C_1v60: 21 pins over; worst spare_17_nand2/Y 276.2 fF (at most 184), spare_45_flop/Q 188.7 fF (at most 115.4)

The patch needs the gates of about 18 clusters, which stand some 280 um
apart, and its nets run up to 1.2 mm (``runs/eco-trial-e2.png``). Its
inputs come from registers 500 um apart, from ``u_reg_port``'s address
flops in the channel between the south engines to the waiting flags of
``u_dispatch``. Base cells as small as ``o21ai_0`` drive patch nets, and a
metal-only change cannot resize them. Meeting the slew limit would take a
denser spare plan around the register file and the dispatch, spare
diodes, or spare buffers placed along the patch's routes.

7. Findings of the release 1.5 reading
======================================

The slow view of release 1.5's top gives 2.21 ns as its shortest rising
``core_clk`` path, below the typical view's 2.93 ns. Traced on release
1.5's final top, one corner a session with that corner's extracted wires
and no port driver, as the views are written (``min.tcl`` sessions of
OpenSTA's ``arrival_min_rise`` over every clock pin):

::

   slow SINK 2.205887 u_engine2/core_clk btm_engine
   slow FLOP 5.329451 {u_extrap/input_fine_q[3]$_DFF_P_/CLK} sky130_fd_sc_hd__sdfxtp_1
   typical SINK 1.239980 u_engine1/core_clk btm_engine
   typical FLOP 2.928486 {u_extrap/input_fine_q[3]$_DFF_P_/CLK} sky130_fd_sc_hd__sdfxtp_1
   fast SINK 0.819887 u_engine1/core_clk btm_engine
   fast FLOP 1.933513 {u_extrap/input_fine_q[3]$_DFF_P_/CLK} sky130_fd_sc_hd__sdfxtp_1

The slow figure is the arrival at an engine's clock pin, and the typical
and fast figures are the arrival at the top's earliest flop, so the view
writer takes the engine pins as sinks of the shortest path at the slow
corner only. Why it treats the corners differently was not found. The
figure holds no register, and it is listed in the integration notes,
section 4.3, for a level above that reads the clock tree paths.

``checks/clock_tree.py --selftest`` now plants a ``clkbuf_1`` with no
load on ``core_clk`` in a copy of the netlist, and on release 1.5's engine
the unloaded-cell item caught it (one failure). The same self-test run
showed that the balance fault ("a balance of 0 ps") is caught only where a
top is given, since the engine alone has no engines to balance:

::

   FAIL  self-test: 'a balance of 0 ps' is caught (0 failures)
   pass  self-test: 'a clock buffer without loads' is caught (1 failures)

The ECO hold list still takes its reference from the top alone, not from
flat timing (design review, C8). It was not changed, and flat hold is
judged by ``checks/flat_timing.py`` (section 4).

6.3 The release ECO run
-----------------------

The ECO ran at af01a0e in the base's folder, once the base top's GDS was
written. Its first GDS stream stopped, because the stream took the level's
name for the top cell (``'NoneType' object has no attribute
'cell_index'``), and af01a0e names the design ``btm_top`` for it. The ECO
stage itself was not run again. It bound the gates to 56 spares and
rerouted 118 nets:

::

   spare eco: binding pass 1, 37375 um of wire to add
   spare eco: binding pass 2, 36146 um of wire to add
   spare eco: binding pass 3, 36188 um of wire to add
   spare eco: engine_off[0]          spare_23_flop      reset from net6288, 139.6 um away
   spare eco: engine_off[1]          spare_55_flop      reset from net6303, 9.8 um away
   spare eco: engine_off[2]          spare_29_flop      reset from net6295, 77.8 um away
   spare eco: engine_off[3]          spare_51_flop      reset from net6291, 17.9 um away
   spare eco: 56 spares used, 118 nets rerouted
   spare eco: net eco_patch_net_35                      1953.7 um
   spare eco: 0 routing violations, 22 nets over the antenna rule

``runs/release-1.6-eco-netlist.diff`` is the change to the final netlist,
generated with ``diff -u`` from the base's and the ECO'd netlists, and
``runs/top-eco-1.6.png`` shows the spares used and the rerouted nets.
The first sign-off of ``btm_top_eco`` passed 27 checks:

::

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        12 of 12 items passed
   FAIL  antenna      0 of 1 items passed
   FAIL  electrical   1 of 19 items passed
   FAIL  slack        58 of 60 items passed
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=329 setup_slack_ns=-3.386898 hold_slack_ns=0.053763

The frozen check counts 329 rerouted nets against the 118 that the stage
rerouted, because the detailed router also moved the wires of their
neighbours. The failures are those of trial E2 at the scale of the
release's spares (section 6.2):

::

   fail slew/func/ss_100C_1v60: 179 pins over; worst spare_55_mux2/A0 4.012 ns (at most 0.75), spare_42_nor2/A 4.007 ns (at most 0.75)
   fail setup/func/ss_100C_1v60: -3.3869 ns (at least 0), u_dispatch/waiting_q[3]$_DFF_PN0_/Q to u_dispatch/waiting_q[3]$_DFF_PN0_/D; 2 of 6192 endpoints miss, by 3.673 ns in all

The path of the setup miss runs from the waiting flag through the
patch's ``busy`` gates (``spare_40_nor2``, 186 fF and 3.148 ns of slew,
then ``spare_18_nand2``), the base's choice logic and the base's
``u_dispatch/_4831_`` (o21ai_1), which now drives 133 fF to a far spare
at 4.007 ns of slew, to the patch's ``waiting_next`` gate and back to the
flag's own D. At tt the same mode's worst setup slack is +3.532 ns. All three
failures are listed in ``signoff/pending``, and the second sign-off in the
same folder ended SIGNOFF OPEN with 28 checks passed (record included) and
antenna, slack, electrical and levels open.

``make checks`` in the same folder then ran the project's checks on the
engine, the base top and the ECO'd top. On the ECO'd top scan shift (99
items) and BIST on the netlists (9 items) pass, and flat timing fails
setup on the same two endpoints (-3.387 ns at ss). ``make handoff`` rebuilt
no stage and gathered 24 files with a manifest, which names the checkout
``0fc08a7-modified`` (documents committed since af01a0e, and
``runs/signoff.csv`` as ``--record`` wrote it). Its engine files are those
of the base build: the engine's GDS has the SHA-256 ``a7fa9d0b`` (first
eight digits) in both, since the change rebuilt nothing of the engine.

8. Open items
=============

The following were not met or not run, and each miss stands in
``signoff/pending``.

* The base's engine electrical (one net), its top's antenna (one net) and
  ``u_engine3``'s balance (+0.362 ns at ss), all left by the flow's last
  antenna round, with the fix proposed in section 4 not built.
* The top's spare share (2.14%) and reach (326.5 um).
* The ECO'd top's antenna (22 nets), slew (179 pins), capacitance (23
  pins) and setup (-3.387 ns at ss), with flat timing failing on the same
  paths. No repair of them with routing and spares was found (section
  6.2).
* ``signoff run --release`` was not run. The self-tests of the project's
  checks other than ``spares.py`` and ``clock_tree.py`` were not run again
  on the release 1.6 databases.
* No trial of the spare plan in its final form ran before the release: the
  release build was its first build to a routed top.
