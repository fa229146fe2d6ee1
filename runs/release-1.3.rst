.. ===========================================================================
.. release-1.3.rst : scan chain ends on free-running flops, release 1.3
.. ===========================================================================

======================================
Run record: release 1.3 of both levels
======================================

1. Scan chain ends on free-running flops
========================================

The top of release 1.2 failed sign-off's port register skew on one
register, ``u_dispatch/lookup_threshold_q[9]``, 0.695 ns before the core
clock's mean at ss (release 1.2 run record, section 4). It is a port
register only because it heads scan chain 2 and so captures
``scan_in[2]``. Its tree, the lookup clock gate's, lay 0.74 ns before the
mean after the tree stage; the port budgets of every level count from the
mean arrival. Delaying every early gated tree was tried and reverted
(release 1.2 run record, section 5).

The stitching (``flow/scan.tcl``) cuts each clock's flops into columns in
location order and keeps the flops of a gated clock of 64 flops or fewer
together. A chain began with the lowest run of its column and ended with
the last, whatever their clock gate. The probe ``runs/chain_ends.tcl``
listed the flop at each scan port after global placement, with the gate
that drives its clock pin, in release 1.2 and in the release 1.3 run
(section 2):

===========  ============================================  ============================================
Port         Release 1.2 (9a1368a)                         Release 1.3 (13fbb5d)
===========  ============================================  ============================================
top in 0     ``u_extrap/input_id_q[0]``, input gate        ``u_extrap/offer_bin_q[1]``, none
top in 1     ``engine_rst_n_q[1]``, none                   ``engine_rst_n_q[1]``, none
top in 2     ``u_dispatch/lookup_threshold_q[9]``, lookup  ``u_bist_seq/u_run_sync/stage1``, none
top in 3     ``u_reg_port/access_addr[12]``, none          ``u_reg_port/access_addr[9]``, none
top out 0    ``u_dispatch/disp_data[149]``, dispatch       ``u_extrap/offer_bin_q[6]``, none
top out 1    ``u_dispatch/disp_data[24]``, dispatch        ``u_regs/w_d[6]``, none
top out 2    ``u_merge/...port_data_q[4]``, port gate      ``engine_rst_n_q[3]``, none
top out 3    ``u_reg_port/access_addr[13]``, none          ``u_reg_port/access_addr[12]``, none
engine in    3 of 5 on the waiting gate                    none on a gate
engine out   4 of 5 on the waiting or pipe gate            none on a gate
===========  ============================================  ============================================

Commit 13fbb5d makes each chain begin with its first run, and end with
its last run, of flops that no clock gate drives, where the chain holds
one (``scan_chain_ends``). The chains keep their lengths (top 844, 819, 832
and 82; engine 372, 312, 344, 341 and 343). A first version, e28f658,
tested only the small gated groups; the lookup gate's 220 flops are cut
like free-running flops, so chain 2 still began on it at global
placement in a trial of the global placement stage alone (release 1.2's
top, eight threads), and that version was not built further. The same
trial with 13fbb5d began chain 2 on ``u_regs/core_rdata[2]``; the release
run, on twelve threads, placed the flops otherwise and began it as in the
table.

2. First release run, of 13fbb5d
================================

The first run for release 1.3 was one run of the sign-off target from a
clean clone of commit 13fbb5d into an empty build folder, on twelve
threads, started at 10:37 UTC on 2026-12-27::

  make -j2 signoff NUM_CORES=12 SIGNOFF_FLAGS=--record

The engine took 36 minutes to its views and ended SIGNOFF OPEN, 28 passed,
with only the die-area goal open (listed): setup +1.227 ns (func, ss),
hold +0.037 ns, port register skew 0.386 ns, 18,022 cells as placed. The
top took 66 minutes from its floorplan to its GDS (route stage 35 minutes:
no overflow, 721 repair buffers, 3,093 cells resized, 63 hold buffers,
router down to 0; antenna rounds of 222, 9, 2 and 1 nets), and its
sign-off, done at 12:35, ended SIGNOFF FAIL with 28 checks passed:

* clocks now passes. Every core-clock port register lies within 0.425 ns
  of the mean at ss (``u_bist_seq/bist_done`` late, 6.466 ns against
  6.041 ns; 0 of 175 over), against 0.695 ns in release 1.2.
* electrical fails on the slew limit at ss in all three modes: 50 pins
  over, the worst ``u_engine3/disp_data[121]`` and the diode
  ``ANTENNA_704`` at 0.994 ns against 0.75 ns. They are the pins of two
  nets, ``net7206`` (into ``u_engine3/disp_data[121]``) and ``net7114``,
  each about 1.42 mm of route from the dispatch unit to an engine, with
  22 antenna diodes beside the engine.
* levels is open because the engine is OPEN.

Setup was +0.491 ns (func, ss), hold +0.031 ns, and the top had 23,772
cells as placed, 137.00 mW and 0.020% of static drop.

3. The ECO's repeaters on a wire that runs through a pin
========================================================

The ECO check listed both nets in each round, and the ECO gave them only a
``buf_8`` beside the driver, since it found no wire from the driver to one
of the diodes::

  eco: net7114, the routed wire joined from the driver ends 41.3 um from ANTENNA_607
  eco: net7206, the routed wire joined from the driver ends 37.6 um from ANTENNA_704
  eco: 0 repeaters along routed wires

The ECO builds a graph of each net's routed wire from the points of its
paths (``wire_graph``). A probe of ``net7206`` on the run's route-stage
database, in the same way, found three pieces: the driver's, with five of
the diodes and the input of buffer ``place7205``; the engine pin's, with
the rest of the diodes and the same buffer input; and two points between
four diodes. The router had entered that buffer's input pin at one point
and left it at another, and the pin's own shape joined the pieces.

Commit 9bb5575 (``join_through_pins``, ``flow/eco.tcl``): where a load lies
more than 30 um off the wire that the driver reaches, the nodes that lie
within one pin of the net (its box grown by 0.1 um) are joined by edges of
their length, and the loads are located again. A net whose loads were
reached before is not changed, so every other repeater stands where it
stood. On the route-stage database of the run above, both nets then reach
every load, at 1,421 and 1,420 um of route to the farthest, which gives
each two repeaters at the ECO's 600 um spacing; ``net8195``, reached
before, reads 1,239.8 um either way. In the engine's ECO rounds of the same
run no net missed a load, so the engine's ECO is unchanged.

4. Engine clock pins balanced to the top's mean
===============================================

The first run's project checks (``make checks``, after its sign-off) all
passed but one: the clock-tree check found the flops of ``u_engine0``
0.550 ns and those of ``u_engine3`` 0.381 ns after the top's mean clock
arrival at ss (6.341 ns on extracted wires), where 0.3 ns is allowed;
``u_engine1`` and ``u_engine2`` lay +0.126 and +0.185 ns off. Flat timing
passed (setup +0.264 ns, hold +0.033 ns at ff).

The top's tree stage put ``clkbuf_8`` delays in front of each engine's
clock pin until the engine's register mean lay no more than 0.1 ns before
the mean of the top's registers on that engine's edge (255 for each engine). In
that run those edge registers lay at 6.52 to 6.68 ns at the tree stage,
0.41 to 0.57 ns after the mean of all the top's core-clock registers
(6.115 ns), so the engines were balanced late by as much. After the
balancing, the stage also split one clock net over 0.70 ns of slew
(``clkbuf_1_1_0_core_clk``), which moved ``u_engine3`` 0.27 ns earlier than
the balancing had left it, and put the fixed delay ahead of the dispatch
clock gate. The port budgets of both levels count from each level's mean
arrival (design review, section 1, finding R10), and the clock-tree check judges
the engine flops against the top's mean.

Commit 1ba5dd3 (``flow/btm_top/clock.tcl``) balances each engine's
register mean to the mean arrival at all the top's core-clock registers at
the slow corner on placement parasitics, and makes the dispatch delay and
the net split first, so that the balancing sees the finished tree. The
edge registers' mean is printed beside it. The tree stage alone, on the
first run's placement and on three threads, then read:

=============  =================  ===============  ==================
Engine         Engine registers   Top's mean       Its edge registers
=============  =================  ===============  ==================
``u_engine0``  6.112 ns           6.130 ns         6.232 ns
``u_engine1``  6.050 ns           6.130 ns         6.182 ns
``u_engine2``  6.046 ns           6.130 ns         6.188 ns
``u_engine3``  6.124 ns           6.130 ns         6.255 ns
=============  =================  ===============  ==================

The release run's tree stage (section 5), on twelve threads, printed the
same figures. The edge registers read 6.18 to 6.26 ns here, against 6.52
to 6.68 ns in the first run, where they were measured before the split
and the dispatch delay. The split took 0.747 ns of slew off a net near the
root, which is the likely cause; the registers below that net were not
counted. Moving the engines earlier against
their edge registers takes setup slack from the top-to-engine paths, whose
least flat slack in the first run was +0.834 ns (``scan_in``), and gives
hold slack to them, and the other way round for the engine-to-top paths,
whose least flat hold slack was +0.139 ns at ff (``bist_status``). The
tree stage's hold repair and the ECO's hold check see both.

5. Release run of 1ba5dd3
=========================

Release 1.3 is one run of the sign-off target from a clean clone of commit
1ba5dd3 into an empty build folder, on twelve threads, started at 12:56
UTC::

  make -j2 signoff NUM_CORES=12 SIGNOFF_FLAGS=--record

A run of 9bb5575 had been started at 12:37 and was stopped in the engine's
route stage when the clock-tree miss of section 4 was read; nothing of it
is used.

The engine
----------

The engine's inputs are those of the first run (section 2), and its
database and views came out byte for byte the same: its ECO reached every
load without the pin join. It took 37 minutes (12:56 to 13:33) and ended
SIGNOFF OPEN, 28 passed, only the die-area goal open (listed): setup
+1.227 ns (func, ss), hold +0.037 ns, port register skew 0.386 ns, 18,022
cells as placed, 31.28 mW and 0.468% of static drop.

.. image:: engine-route-1.3.png

The top
-------

=========================  ==============  ================================
Stage                      Time (UTC)      Result
=========================  ==============  ================================
Floorplan to placement     13:33 to 13:38
Clock tree                 13:38 to 13:41  engines -0.085 to -0.007 ns from
                                           the top's mean (section 4)
Route stage                13:41 to 14:11  no overflow before or after
                                           repair (727 buffers, 3,082
                                           resized, 58 hold buffers);
                                           router to 0
ECO check, hold and ECO    14:11 to 14:14  7 nets, 14 repeaters, three of
                                           the nets joined through pins;
                                           14 hold delays; 49 nets
                                           rerouted to 0 violations
Antenna rounds 1 to 3      14:14 to 14:23  199 nets and 822 diodes, then
                                           11 and 20, then 3 and 7
Second check and ECO       14:23 to 14:27  1 net, 2 repeaters (joined
                                           through pins); 4 hold delays;
                                           2 gates given a ``buf_8``
Antenna round 4            14:27 to 14:28  3 nets and 17 diodes, then none
Final stage and GDS        14:28 to 14:30
Sign-off                   14:30 to 14:42  SIGNOFF OPEN, 29 passed
=========================  ==============  ================================

The top passes 29 checks and fails none. levels is open only because the
engine is OPEN. The worst setup is +0.204 ns (func, ss, from
``u_extrap/track_bin[0]`` to ``u_dispatch/lookup_start_q[74]``), the worst
hold +0.037 ns (ff, ``u_merge/g_engine[1].port_data_q[1]`` to
``u_merge/match_data[1]``), and every core-clock port register lies within
0.410 ns of the mean at ss (``u_bist_seq/bist_done``, late; 0 of 175
over). No pin is over the slew limit and no net over the antenna rule.
The top has 23,886 cells as placed, 136.92 mW and 0.019% of static drop.
Both sign-offs were done 1 h 46 min after the start.

.. image:: top-route-1.3.png

The project's checks followed in the same run. All passed but flat timing:

=================================  ==========================================
Check                              Release 1.3
=================================  ==========================================
flat timing, setup (ss)            +0.204 ns (func, bist)
flat timing, hold                  +0.251 ns (ss); **-0.012 ns (ff)**, one
                                   endpoint, in every mode
memory paths, worst read           2.895 ns (``dout0[25]``, even macro)
clock balance across the levels    -0.299 to -0.081 ns (ss), -0.124 to
                                   -0.034 ns (ff)
IR drop summed on VDD              0.487% (8.772 mV)
cells as placed                    90,390 (+3.9%), 95,974 with diodes
BIST on the netlists               5,137 cycles, macro 5 faulted and named
scan shift                         top 844, 819, 832 and 82; engines 372,
                                   312, 344, 341 and 343 each
=================================  ==========================================

The flat hold miss is the input path from ``match_ready`` to
``u_merge/last_q[1]``, at ff: 2.488 ns of arrival against 2.500 ns
required. Its input delay counts from the register nearest the mean
arrival, which the flat session takes over the registers of both levels
(2.082 ns at ff), while the top's sign-off takes it over the top's own
registers. The engines' 6,848 registers lie 0.03 to 0.12 ns before the
top's mean at ff, which draws the flat reference earlier, and the
capturing register lies 0.425 ns after it. The flow's final report of the
top, with the engines' views, times the same path at +0.041 ns from a
reference at 2.135 ns, and the top's sign-off meets hold on every path
(+0.037 ns at worst); the ECO's fast-corner hold lists (endpoints within
0.03 ns of a miss) did not name it.

The clock balance at ss ended 0.2 ns earlier than the tree stage's
estimate: the top's mean rose from 6.115 ns at the tree stage to 6.398 ns
on extracted wires, and the engine pins by less, so ``u_engine1`` lies
0.299 ns before the top's mean, 1 ps inside the plan's 0.3 ns.

``make handoff`` then ran in the same folder, wrote the top's views one
corner a session and the SDC of each mode, and gathered 24 files with a
manifest in 1 min 47 s; it rebuilt no stage.

6. Trial: the engines left late at the tree stage
=================================================

In the release run the top's mean rose from 6.115 ns at the tree stage to
6.398 ns on extracted wires at ss, and the engine pins rose less, so the
engines that the tree stage had left -0.085 to -0.007 ns from the mean
ended -0.299 to -0.081 ns from it. At ff they lay -0.124 to -0.034 ns off,
which drew the flat session's port reference 0.053 ns before the top's own
and gave the flat hold miss of section 5.

Commit 5f24739 puts one more ``clkbuf_8`` in front of each engine pin while
the engine is still early at all, so that the tree stage leaves the
engines 0 to 0.2 ns late. The trial ran the top's stages from the release
placement (its tree stage onward) with ``make btm_top-gds`` on ten threads,
in a copy of the release build folder, followed by the top's sign-off and
the flat-timing and clock-tree checks:

=================================  ==================  ==================
Figure                             Release 1.3         Trial
=================================  ==================  ==================
engines at the tree stage (ss)     -0.085 to -0.007    +0.114 to +0.192
engine flops, extracted (ss)       -0.299 to -0.081    -0.172 to +0.137
engine flops, extracted (ff)       -0.124 to -0.034    -0.070 to +0.043
flat setup (ss)                    +0.204 ns           +0.492 ns
flat hold (ss)                     +0.251 ns           +0.299 ns
flat hold (ff)                     **-0.012 ns**       +0.017 ns
top setup (func, ss)               +0.204 ns           +0.442 ns
top hold (worst)                   +0.037 ns           +0.033 ns
port register skew (ss)            0.410 ns            0.401 ns
hold delays in the ECO             14 and 4            32 and 0
cells as placed, top               23,886              23,764
=================================  ==================  ==================

Flat timing passed 117 of 117 items and the clock-tree check 37 of 37. The
trial's sign-off of the top passed every design check (slack, clocks,
electrical, antenna, routing, DRC, IR) and failed three that judge the
trial's setting, not the design: lvs and levels, because the trial's
``make`` wrote the engine's GDS again and no engine sign-off had judged
that file, and record, which compares against the release figures in
``runs/signoff.csv``. The first ECO round left 75 router violations after
its reroute, which the antenna rounds' detailed routes cleared (routing
and DRC pass).

The trial is not a release. A clean run of 5f24739 was started at 15:42
UTC on twelve threads.
