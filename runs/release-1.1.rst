.. ===========================================================================
.. release-1.1.rst : memory path, clock split, ECO repeaters, release 1.1
.. ===========================================================================

======================================
Run record: release 1.1 of both levels
======================================

1. The dispatch gate delay, routed
==================================

The ``clkbuf_8`` ahead of the dispatch clock gate (release 1.0 run record,
section 19) was routed in a trial of the top from its clock tree stage,
around the release 1.0 engine, on ten threads. Both global routes of the
route stage had no overflow. The antenna repair that follows them then
stopped in its first iteration, while it rerouted 681 nets::

  [INFO GRT-0012] Found 1309 antenna violations.
  [INFO GRT-0302] Inserted 1262 jumpers for 1091 nets.
  [INFO GRT-0015] Inserted 1745 diodes.
  [INFO GRT-0009] rerouting 681 nets.
  [ERROR GRT-0183] Net clknet_0_u_beam_writer\/g_entry\[30\].entry_clk: heap underflow during 3D maze routing.

The net is the root of one of the bin table's gated clocks, and it carries
the non-default rule of double width and spacing that the tree builder gives
each tree's root nets. The top's clock nets are now put on the default rule
at the start of the route stage. The candidate run, from a clean clone of
commit ccc21ce on twelve threads, put 583 nets on it. At 23:59 UTC, during
the engine's ECO check, that clone was moved to commit 88299f4, which
changes only the testbench's macro model and documents. Its top,
around the engine of section 2, went through the same antenna repair (762
nets rerouted, 1,738 diodes in five iterations) and into detailed routing,
where it was stopped for the engine fix of section 3. The port register
skew with the delay buffer was therefore first measured on extracted wires
in the release run (section 5).

2. Read capture registers on the far strip
==========================================

The memory-path check of release 1.0 left the odd macro's port-0 read at
0.323 ns of setup slack, against 0.5 ns. The path leaves ``dout0[27]`` on
the macro's north edge at x = 1,025 um, into the far strip, and its
capture register stood in the gap between the macros, at x = 813 um, with
the BIST logic that reads it. Repair on global-route parasitics had put 15
buffers on a route that ran east along the strip to x = 1,487 um and back
west along another row, so that the data, launched on the falling edge,
spent 4.0 ns between the macro pin and the register::

  u_ring_odd/u_macro/dout0[27]   9.945   (sky130_sram_2kbyte_1rw1r_32x512_8)
  wire4370 ... wire4364         10.193 to 11.645   x 1,094 to 1,487 um, row 576.6
  wire4363 ... wire4358         11.874 to 13.161   x 1,448 to 1,023 um, row 590.2
  wire3784, wire3783            13.592, 13.986     x 936 and 813 um
  u_ring_odd/capture0[27]/D     13.989   slack 0.323 ns

Each register whose data input a ring macro's north-edge output drives is
now placed beside its pin, 12 um above the macro edge, before the clock
gates are centred among their registers and the scan chains are stitched.
The long wire then lies behind the register, on a whole cycle. A trial from
the release 1.0 floorplan on four threads placed 64 registers there and was
judged at global route, and the candidate run (twelve threads) gave the
engine below. The table compares the engine of release 1.0 with both.

=====================================  ================  ================  ================
Figure                                 Release 1.0       Trial (GR)        Candidate run
=====================================  ================  ================  ================
worst setup after the route stage's    +0.35 ns          +1.31 ns          not read
repair (global-route parasitics)       (odd capture0)    (even capture0)
overflowed routing cells after repair  16                1                 not read
read0 slack, even / odd macro          0.613 / 0.323     \-                1.222 / 3.391
setup at sign-off                      +0.325 ns         \-                +1.221 ns
hold at sign-off                       +0.038 ns         \-                +0.022 ns
cell area                              140,492 um2       \-                140,780 um2
engine port register skew (signoff)    0.226 ns          \-                0.502 ns
=====================================  ================  ================  ================

Every other memory-path group of that run kept at least 5.742 ns. Its
sign-off failed one check: the port register ``bist_select`` arrived
0.502 ns after the registers' mean, against 0.5 ns (section 3). The
memory-path check itself failed once on that run, on one capture-gate delay
buffer without loads whose name the annotation report writes with escaped
slashes. The check now sets such a driver aside as it does any other
unloaded one, and then passes.

3. Halving an overloaded engine clock net
=========================================

The engine's tree hangs the far-sink copies and the macro clock copies on
the nets above their leaves, and a clock net whose loads see more than
0.70 ns at the slow corner gets a copy of its driver, which takes half of
the loads. The half was the farther one by distance. With the capture
registers on the far strip, the first split's copy took leaves 400 um on
either side of the buffer and the even macro's port-0 clock copy on the far
strip, loads 835 um apart, and it drove them at 0.706 ns of slew on the
final stage's extraction. The leaf of ``bist_select`` behind it came out
0.502 ns after the mean at sign-off.
The engine now halves the loads across their wider extent and gives the
copy the half whose centre lies farther from the buffer. The candidate run's
tree (twelve threads) and two trial trees built from its placement (three
threads) were read on placement estimates at ``ss_100C_1v60``, beside the
release 1.0 engine's:

=====================================  ==============  ==============
Tree                                   bist_select     Splits
=====================================  ==============  ==============
Release 1.0 engine                     +0.422 ns       3
Halved by distance (candidate run)     +0.667 ns       2
Limit 0.60 ns, three rounds            +0.590 ns       3
Halved across the wider extent         +0.441 ns       2
=====================================  ==============  ==============

Sign-off read the candidate run's ``bist_select`` 0.165 ns earlier than its
estimate. Adding each register's change at the tree stage to its sign-off
arrival put the worst port register of the new tree at about +0.41 ns
(``u_mbist/drain[0]``), an estimate that the release run has to confirm.
The same halving at the top moved the dispatch registers from -0.092 to
+0.451 ns to +0.100 to +0.644 ns on a top tree built from that run's
placement, so the top keeps the halving by distance.

4. ECO repeaters along the routed wire
======================================

The top's electrical misses of release 1.0 were four point-to-point nets
of 1.3 to 1.8 mm. A buf_8 beside the driver, as the ECO gave them, does not
shorten a resistive wire. The ECO now walks each listed net's routed wire
from its driver and, where the farthest load lies more than 600 um of wire
away, puts a buf_8 at each even step along that wire. Each repeater takes
the loads that lie beyond it, and only the new cells are legalised. A net
with a shorter route still gets a buf_8 beside its driver. After the three
antenna rounds, the extracted block is checked again, and a second ECO
round and a fourth antenna round follow. Each of them leaves the block
unchanged when it finds nothing.

The ECO was tried on the release 1.0 top's routed database, on three
threads. The check listed the release's five nets, and the ECO gave them
nine repeaters:

========================  =================  ==========
Net                       Route to far load  Repeaters
========================  =================  ==========
``net7217``               1,320 um           2
``net7515``               1,254 um           2
``net8210``               1,188 um           1
``net8211``               1,241 um           2
``u_reg_port/net8273``    1,399 um           2
========================  =================  ==========

The first attempt stopped on ``u_reg_port/net8273``, whose repeater took
the name of its hierarchy. In the second, the router rerouted 70 nets to 0
violations, and the check after the round listed one net, ``net7217`` at
0.73 ns (``place7216/A``), against the check's 0.675 ns. Two of its four
loads had stayed on the driver's side. The router writes each segment as
a path of its own, a branch can start inside another segment, and a pin
joins the wire through its own shapes, so the wire graph had left those
loads unreached. The graph now splits segments where another one starts
inside them, and a load is taken at the nearest node that the driver
reaches. Read again on the same database, all four loads of ``net7217``
lie 1,300 to 1,319 um from the driver. The antenna rounds of this test
were stopped during the first (252 nets, 963 diodes) to free the cores for
the candidate run.

In the candidate run the engine's first check listed 18 nets. Eleven of
them got 32 repeaters, on routes of 1,234 to 2,445 um, and the reroute reached 0
violations. The antenna rounds added 97 and 8 diodes, the second check
listed three nets, two got three more repeaters (1,224 and 622 um), and
the fourth antenna round found no net over the rule.

5. Release run of 2fe561d
=========================

Release 1.1 was built by one run of the sign-off target from a clean clone
of commit 2fe561d into an empty build folder, on twelve threads, started at
00:45 UTC on 2026-12-27::

  make -j2 signoff NUM_CORES=12 SIGNOFF_FLAGS=--record

At 00:47, during the engine's global placement, the clone was moved on to
commit 9b1799a, which changes only the checks' shared module
(``checks/common.py``, section 2). No build stage reads it.

The engine
----------

The following table gives the engine's stages.

=========================  ==============  ================================
Stage                      Time (UTC)      Result
=========================  ==============  ================================
Synthesis to placement     00:45 to 00:48  64 read capture registers beside
                                           their macro pins
Clock tree                 00:48 to 00:49  two clock nets split across
                                           their extent
Route stage                00:49 to 01:08  no overflow before repair, one
                                           cell at a macro edge after it;
                                           0 router violations
ECO check and ECO          01:08 to 01:12  23 nets, 25 repeaters; reroute
                                           of 61 nets to 0 violations
Antenna rounds 1 to 3      01:12 to 01:17  46 nets and 100 diodes, then 2
                                           and 4, then none
Second check and ECO       01:17 to 01:21  2 nets, 1 repeater, 0 violations;
                                           round 4 found no net
Final stage and views      01:21 to 01:22
Sign-off                   01:22 to 01:33  SIGNOFF OPEN, 28 passed
=========================  ==============  ================================

Only the die-area goal is open (listed). Setup is +1.381 ns (func, ss), hold
+0.023 ns (ff), and the port registers lie within 0.394 ns of the mean
(``u_mbist/bist_fail[1]``, against 0.5 ns and the estimate of 0.41 ns in
section 3). The memory-path check gives at least 3.176 ns on every read
group (``dout0[29]`` of the even macro), 5.836 ns on every write group and
7.126 ns on every address group. The engine has 18,070 cells as placed,
31.31 mW and 0.468% of static drop. The following picture shows it after
routing, with the read capture registers along the far strip above the
macros.

.. image:: engine-route-1.1.png

The top
-------

The following table gives the top's stages.

=========================  ==============  ================================
Stage                      Time (UTC)      Result
=========================  ==============  ================================
Floorplan to placement     01:22 to 01:28
Clock tree                 01:28 to 01:31  engine pins within -0.09 to
                                           -0.01 ns of their edge
                                           registers; ``delaybuf_82`` split
                                           twice by distance
Route stage                01:31 to 02:13  565 nets on the default rule; no
                                           overflow before or after repair
                                           (677 buffers, 3,158 resized, 80
                                           hold buffers); router 25,927 to
                                           0 in 13 passes
ECO check and ECO          02:13 to 02:17  2 nets, 4 repeaters, 1 hold
                                           delay; reroute of 8 nets to 0
Antenna rounds 1 to 3      02:17 to 02:48  227 nets and 909 diodes, then 13
                                           and 25, then 2 and 16; 1 net left
Second check and ECO       02:48 to 02:50  no net, no hold endpoint
Antenna round 4            02:50 to 02:52  3 diodes; the same net left
Final stage and GDS        02:52 to 02:53
Sign-off                   02:53 to 03:13  SIGNOFF FAIL (below)
=========================  ==============  ================================

The top's sign-off passed 25 checks, among them the port-register skew
(0.391 ns, against 0.622 ns in release 1.0), DRC, LVS, routing and the
outline goals. Setup is +0.489 ns. The others:

* antenna fails on one net, ``u_regs/_0267_``, at a met1 ratio of 512
  against 400, which four antenna rounds (19 diodes on it in the last two)
  left over the rule. The net feeds the A2 inputs of ten ``o21ai_0`` in
  ``u_regs``, and the ratio is the side area of the met1 piece that joins
  ``_0868_/A2`` before its first via, which the net's four diodes do not
  bring under the rule;
* slack fails on hold at the typical and fast corners: ``scan_in[0]`` to
  ``u_extrap/input_id_q[0]`` at -0.030 ns (tt) and -0.045 ns (ff), three
  endpoints at ff;
* electrical is open on three pins of one clock net, ``clock_far_207/A``
  at 0.820 ns and ``clock_far_206/A`` at 0.813 ns at ss. The clock tree's
  second split gave ``clock_split_2`` the two farthest loads of its net,
  far-sink copies 1.3 mm to either side of it, and the ECO repaired data
  nets only. No data net is over the limit;
* clocks failed only on its pending row, which no longer had a miss under
  it. The row goes at commit 292ccc2;
* levels is open because the engine is OPEN.

The hold miss comes from the port delays' reference register. The SDC
takes the register nearest the mean clock arrival as the reference of
every port delay. Sign-off, with the fast corner alone, takes
``u_extrap/input_x_q[0]`` (2.164 ns at ff). The flow's ECO check, with all
three corners loaded, takes ``u_beam_writer/entry_start[512]``, which lies
at 2.332 ns at ff. It read the path at +0.124 ns and gave it no hold delay:

==============================  ==============================  ============
Session                         Reference register (ff)         Hold slack
==============================  ==============================  ============
Sign-off (ff alone)             ``input_x_q[0]``, 2.164 ns      -0.045 ns
ECO check (three corners)       ``entry_start[512]``, 2.332 ns  +0.124 ns
Flow's extraction, ff alone     ``entry_start[784]``, 1.978 ns  -0.230 ns
==============================  ==============================  ============

A session of the fast corner alone on the flow's own extraction and
constraints takes yet another register, and it lists 63 endpoints within
0.03 ns of a hold miss where sign-off finds three misses. The flow's
constraints leave the test inputs free, and its extraction is not
sign-off's, so the register nearest the mean differs in each session.
Judging port hold one corner at a time would catch this path, with about
60 hold delays more than sign-off needs. That change has not been made or
run; a reference that does not move between sessions is the other way.

Correction: the free test inputs and the other extraction were not the
cause. The flow read the SDC before the parasitics, so its reference was
the register nearest the mean of the unwired tree; read after the SPEF, as
sign-off reads it, the flow's own session gives the path -0.04 ns at ff and
-0.03 ns at tt (release 1.2 run record, section 1).

The following picture shows the top after routing.

.. image:: top-route-1.1.png

6. Trial: clock-net repeaters in the ECO
========================================

The ECO now also takes a clock net whose extracted slew exceeds the SDC's
0.75 ns, and gives it ``clkbuf_16`` repeaters along its longest routed
branch. A repeater takes only the loads that lie beyond it on the wire,
each located on the segment nearest it, so the loads of another branch
stay with the driver, one branch a round. A buffer beside the driver of a
clock net would delay every sink behind it, so a clock net gets nothing
else.

The trial started from the release build's routed top (``7_route.odb``)
at commit eec22f5, outside make, since the ECO's scripts are also inputs
of the engine's ECO stage. The ECO and antenna rounds ran on three
threads, the final stage, GDS and sign-off on eight, with the release
engine's views and sign-off report. The first ECO round gave
``clock_split_2_net`` two repeaters on the 1,320 um branch to
``clock_far_206``; the other far-sink copy, 1,297 um the other way,
stayed with the driver, whose net then read under the check's 0.675 ns.
The data nets got the same four repeaters as in the release.

===========================  ==============  ==============
Top figure                   Release 1.1     Trial
===========================  ==============  ==============
slew pins over 0.75 ns (ss)  3 (0.820 ns)    0
setup (func, ss)             +0.489 ns       +0.477 ns
hold (ff)                    -0.045 ns       -0.012 ns
hold misses (ff)             3               2
port register skew           0.391 ns        0.428 ns
antenna nets over the rule   1 (ratio 512)   1 (ratio 431)
cells as placed              23,814          23,825
===========================  ==============  ==============

Sign-off of the trial ended SIGNOFF FAIL with 26 checks passed. The
electrical check failed only on its pending row, which had no miss under
it. The hold misses moved to ``down_valid`` to
``u_extrap/input_valid_q`` (-0.012 ns at ff), because the register nearest
the mean clock arrival, which every port delay takes as its reference,
changed with the layout (section 5). The same net ``u_regs/_0267_`` stayed
over the antenna rule after four rounds. The record check failed because
``runs/signoff.csv`` held the release 1.0 figures at the time. This trial
is not a release, and its commit has not been built from a clean checkout.
