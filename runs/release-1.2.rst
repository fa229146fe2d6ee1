.. ===========================================================================
.. release-1.2.rst : port delay reference, antenna buffer, release 1.2
.. ===========================================================================

======================================
Run record: release 1.2 of both levels
======================================

1. The port delays' reference, chosen before the parasitics
===========================================================

Every port delay of both levels counts from the register nearest the mean
clock arrival (``at_mean_arrival``), and that register is chosen when the
SDC is read, on the delays known then. Sign-off reads each corner's SPEF
first and the SDC after it. The flow read the SDC first in every session
after the tree: the route stage before any parasitics, the ECO check and
the final stage before their SPEF. Its reference was therefore the register
nearest the mean of the unwired tree, which on the extracted wires can lie
well off the mean. In release 1.1 this gave the top's scan-input hold miss,
which the ECO check read as met (release 1.1 run record, section 5; the
cause given there, the free test inputs and the other extraction, was not
the cause).

The probe below read release 1.1's final top (``8_final.odb`` and the
flow's own ``8_final`` extraction), one corner a session, and timed the
hold path from ``scan_in[0]`` to ``u_extrap/input_id_q[0]``:

============  ================  ====================================  ==========  ==========
Corner        SDC read          Reference register                    Off mean    Hold slack
============  ================  ====================================  ==========  ==========
ff            before the SPEF   ``u_beam_writer/entry_start[784]``    -0.194 ns   -0.23 ns
ff            after the SPEF    ``u_merge/match_data[1]``             about 0     -0.04 ns
tt            before the SPEF   ``u_beam_writer/entry_start[259]``    \-          +0.22 ns
tt            after the SPEF    ``u_beam_writer/entry_start[535]``    about 0     -0.03 ns
sign-off, ff  after the SPEF    ``u_extrap/input_x_q[0]``             \-          -0.045 ns
sign-off, tt  after the SPEF    ``u_beam_writer/entry_start[535]``    \-          -0.030 ns
============  ================  ====================================  ==========  ==========

The mean clock arrival of the top's registers on that extraction is
2.277 ns at ff, 3.452 ns at tt and 6.181 ns at ss. Read after the SPEF, the
flow's sessions take the same register as sign-off at tt and give the
same slack within 5 ps at both corners; with the SDC first, the fast
session listed 63 endpoints within 0.03 ns of a hold miss and the typical
one none.

The fix, at commit ad69c9d:

* ``read_constraints`` (``flow/common.tcl``) runs the commands that load
  the parasitics after the wire models are set and before the SDC. The
  route stage estimates placement parasitics first, and the ECO check and
  the final stage read their extraction first.
* The ECO's hold list is made one corner a session (``flow/eco_hold.tcl``),
  on the ECO check's extraction, as sign-off judges each corner alone. With
  three corners loaded, one register must serve them all, and the one that
  does can lie far off the mean at one corner. The slow session also lists
  the endpoints with less than 1.5 ns of setup slack, which get no hold
  delay.

The route stage's hold repair still runs with three corners loaded, on
global-route parasitics, and the ECO takes what it leaves.

2. A buffer ahead of a gate that its diodes do not protect
==========================================================

In release 1.1 the top's net ``u_regs/_0267_`` stayed over the antenna rule
after four rounds. Its route is 291 um of met1, 63 um of met2, 74 um of met3
and 8 um of met4 for one ``buf_6`` and ten ``o21ai_0`` inputs along 350 um.
The piece of met1 that reaches ``_0868_/A2`` runs about 115 um before its
first via, a side-area ratio of 512 against 400 on the pin's 0.159 um2 of
gate. The repair put four diodes 10 to 13 um along the row, the nearest
free sites, and the router joined them to the net through met2, so they
do not share that piece.

In the second ECO round, a gate that the last antenna round left over the
rule now gets a ``buf_8`` beside it. Its input, 0.743 um2 of gate, then
ends the long piece in place of the 0.159 um2 pin, which brings the ratio of
that piece to about 110, and the fourth antenna round repairs what the
reroute of the net leaves.

3. Trial of both fixes on the clock-repeater trial's top
========================================================

The second ECO round, the fourth antenna round, the final stage, the GDS
and sign-off ran at commit ad69c9d on the routed top of the clock-net
repeater trial (release 1.1 run record, section 6), outside make, on three
threads, with the release 1.1 engine's views and sign-off report:

* the per-corner hold lists gave 12 endpoints at ff within 0.03 ns, none
  at tt or ss, and 21 endpoints with less than 1.5 ns of setup slack at ss;
* the ECO gave the 12 endpoints a hold delay and ``u_regs/_0868_/A2`` a
  ``buf_8``, and rerouted 26 nets to no router violation;
* the fourth antenna round found one net over the rule, gave it three
  diodes, and left no net over.

Sign-off of the trial ended SIGNOFF FAIL with 29 checks passed, against 26
in the repeater trial and 25 in release 1.1:

===========================  ==============  ==============  ==============
Top figure                   Release 1.1     Repeater trial  This trial
===========================  ==============  ==============  ==============
setup (func, ss)             +0.489 ns       +0.477 ns       +0.477 ns
hold (worst corner)          -0.045 ns       -0.012 ns       +0.034 ns
antenna nets over the rule   1 (ratio 512)   1 (ratio 431)   0
slew pins over 0.75 ns (ss)  3               0               0
port register skew           0.391 ns        0.428 ns        0.427 ns
cells as placed              23,814          23,825          23,841
===========================  ==============  ==============  ==============

slack and antenna pass. The electrical check failed only on its pending
row, which had no miss under it, so the row goes at the next commit; levels
is open because the engine is OPEN. This trial is not a release: it ran a
third ECO round on a database that had had two, and its commit was not
built from a clean checkout.

4. Release run of 9a1368a
=========================

A first run from a clean clone of commit d95c7d9, started at 04:44 UTC on
2026-12-27, built the engine (SIGNOFF OPEN, the die-area goal only) and
routed the top, and then stopped in the top's first ECO round::

  [ERROR DRT-1231] Pin u_extrap/down_ready$_DFF_PN0_/RESET_B does not have access point
  Error: eco.tcl, 546 DRT-1231

No cell that the ECO had added lay within 3 um of that register. Commit
9a1368a routes the nets of the pins that the message names afresh and runs
the router again, three times at most. On that run's routed top, outside
make on three threads, the router then passed pin access and came down
from 421 violations to none in the same session.

Release 1.2 was then built by one run of the sign-off target from a clean
clone of commit 9a1368a into an empty build folder, on twelve threads,
started at 06:47 UTC::

  make -j2 signoff NUM_CORES=12 SIGNOFF_FLAGS=--record

At 08:10, during the top's route stage, the clone was moved on to commit
d2336d5, which changes only the cell-source check (it names the ECO's
antenna buffers). No build stage reads it.

The engine
----------

=========================  ==============  ================================
Stage                      Time (UTC)      Result
=========================  ==============  ================================
Synthesis to clock tree    06:47 to 06:50
Route stage                06:50 to 07:11  0 router violations
ECO check, hold and ECO    07:11 to 07:18  23 nets, 29 repeaters; no hold
                                           endpoint at any corner; reroute
                                           of 64 nets to 0 violations
Antenna rounds 1 to 3      07:18 to 07:26  54 nets and 126 diodes, then 1
                                           and 2, then 1 and 3; 1 net left
Second check and ECO       07:26 to 07:29  2 nets, 1 repeater, one
                                           ``buf_8`` ahead of the gate left
                                           over the rule; 6 nets rerouted
Antenna round 4            07:29           no net over the rule
Final stage and views      07:29 to 07:30
Sign-off                   07:30 to 07:36  SIGNOFF OPEN, 28 passed
=========================  ==============  ================================

Only the die-area goal is open (listed). Setup is +1.362 ns (func, ss),
hold +0.041 ns, and the port registers lie within 0.414 ns of the mean. The
engine has 18,105 cells as placed, 31.33 mW and 0.468% of static drop.

.. image:: engine-route-1.2.png

The top
-------

=========================  ==============  ================================
Stage                      Time (UTC)      Result
=========================  ==============  ================================
Floorplan to placement     07:30 to 07:37
Clock tree                 07:37 to 07:39
Route stage                07:39 to 08:14  no overflow before or after
                                           repair (724 buffers, 3,112
                                           resized, 35 hold buffers);
                                           router 27,065 to 0
ECO check, hold and ECO    08:14 to 08:17  3 nets, 6 repeaters, 1 hold
                                           delay (ff); 11 nets rerouted
Antenna rounds 1 to 3      08:17 to 08:30  216 nets and 737 diodes, then
                                           15 and 31, then 2 and 14; none
                                           left
Second check and ECO       08:30 to 08:32  no net; 1 hold delay (ff)
Antenna round 4            08:32 to 08:33  no net over the rule
Final stage and GDS        08:33 to 08:34
Sign-off                   08:34 to 08:49  SIGNOFF FAIL (below)
=========================  ==============  ================================

The top's sign-off passed 28 checks, against 25 in release 1.1. Antenna,
slack and electrical pass: no net is over the antenna rule, no pin over
the slew limit, and the worst slacks are +0.164 ns of setup (a recovery
check from ``u_core_reset/stage2`` at ss) and +0.029 ns of hold. DRC, LVS,
routing, IR drop (0.018%) and the outline goals pass. The top has 23,749
cells as placed.

* clocks fails on the port register skew at ss in func and bist:
  ``u_dispatch/lookup_threshold_q[9]``, the first register of scan chain 2,
  is clocked at 5.489 ns against the mean of 6.184 ns, 0.695 ns off where
  0.5 ns is allowed; it is the only one of 176 port registers over. The
  register hangs from the lookup clock gate, whose 220 registers the tree
  stage left 0.74 ns before the mean after its two leaf-trim rounds
  (section 5). In release 1.1 the same chain began at
  ``lookup_threshold_q[7]`` of the same tree, which then lay about 0.2 ns
  before the mean.
* levels is open because the engine is OPEN.

The following picture shows the top after routing.

.. image:: top-route-1.2.png

The project's checks followed in the same run and all passed (scan shift,
reset unknowns, bank read, BIST on the netlists, memory paths, flat
timing, clock trees, floorplan, IR across the levels and cell sources):

=================================  ==========================================
Check                              Release 1.2
=================================  ==========================================
flat timing, setup (ss)            +0.135 ns (func, bist)
flat timing, hold                  +0.246 ns (ss), +0.031 ns (ff)
memory paths, worst read           3.182 ns (``dout0[29]``, even macro)
clock balance across the levels    -0.079 to +0.148 ns (ss)
IR drop summed on VDD              0.486% (8.749 mV)
cells as placed                    90,275 (+3.8%), 96,169 with diodes
BIST on the netlists               5,137 cycles, macro 5 faulted and named
=================================  ==========================================

``make handoff`` then ran in the same folder at d2336d5, wrote the top's
views and gathered 24 files with a manifest, and rebuilt no stage.

5. Trial: early gated trees delayed at the tree stage
=====================================================

Commit 6528dbb measures every clock gate's registers after the leaf trim,
on placement parasitics at the slow corner, and puts one more ``clkbuf_8``
ahead of each gate whose registers' mean lies more than 0.2 ns before the
mean of all registers of its clock, in up to six rounds, before the engine
clock pins are balanced against their edge registers. The tree stage ran
alone, on three threads, on the release 1.2 top's placement:

==============================  ==================  ==================
Tree stage figure               Release 1.2         Trial
==============================  ==================  ==================
lookup gate's registers         -0.740 ns           -0.194 ns
dispatch gate's registers       \-                  -0.168 ns
gated groups (84 gates)         down to -0.823 ns   -0.206 to +0.487 ns
engines against edge registers  -0.016 to +0.043    -0.087 to +0.095 ns
gate delays added               1 (dispatch)        1 + 73 on 28 gates
hold buffers after the tree     394                 289
==============================  ==================  ==================

The release's lookup group is the first round's reading before any delay.

The trial then went on from its tree through the route stage, the ECO and
antenna rounds, the final stage and sign-off, on twelve threads, outside
make, with the release engine's views and sign-off report:

================================  ==================  ==================
Top figure                        Release 1.2         Trial
================================  ==================  ==================
mean clock arrival (ss)           6.184 ns            6.438 ns
``lookup_threshold_q[9]`` (ss)    5.489 ns            on the mean within
                                                      0.07 ns (flow's
                                                      extraction)
port register skew                0.695 ns, 1 over    0.561 ns, 31 over
slew pins over 0.75 ns (ss)       0                   25, one net
hold delays in the ECO            1 and 1             39 and 1
setup (func, ss)                  +0.164 ns           +0.281 ns
hold (worst corner)               +0.029 ns           +0.032 ns
================================  ==================  ==================

The delays brought the lookup group to the mean, but they also raised the
mean by 0.254 ns, which left the registers of free-running leaves near the
ports early: 31 of the 176 port registers lie more than 0.5 ns before it,
the worst ``u_merge/head_q[1]`` at 5.878 ns. The slew misses are 25 diode
pins of one net at up to 0.836 ns (``ANTENNA_2241``). Sign-off ended
SIGNOFF FAIL with 28 checks passed (clocks and electrical failed). The
change is reverted at 3de02e3. A delay that moves a group toward the mean
must be judged against the mean it leaves, and a fix for one early group
alone (the lookup gate's) is the next attempt.
