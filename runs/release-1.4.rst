.. ===========================================================================
.. release-1.4.rst : engines left late at the tree stage, release 1.4
.. ===========================================================================

======================================
Run record: release 1.4 of both levels
======================================

1. Change against release 1.3
=============================

Release 1.3 missed one project check. Flat timing across both levels failed
hold at ff by 12 ps on the input path from ``match_ready`` to
``u_merge/last_q[1]``, because the engines' registers ended 0.03 to
0.12 ns before the top's mean at ff and drew the flat port reference
earlier. The top's tree had balanced each engine clock pin to the top's
mean at the tree stage, on placement parasitics. From there to the
extracted wires the top's mean rose by about 0.28 ns at ss and the engine
pins by less, so every engine ended early (release 1.3 run record,
section 5).

Commit 5f24739 leaves each engine pin up to 0.2 ns late at the tree stage.
The balancing rounds of ``flow/btm_top/clock.tcl`` add one ``clkbuf_8``
to an engine's branch only while the engine is still early, and no longer
stop within 0.1 ns of the mean. A routed trial of the change on the
release 1.3 placement passed flat timing and the clock-tree check (release
1.3 run record, section 6). Release 1.4 is the first clean build with it.
Of the engine's inputs only ``flow/eco.tcl`` has changed, by 172ca4d,
which gathers the edges of the ECO's wire graph into one procedure and
builds the same graph.

2. Release run of cbd695e
=========================

Release 1.4 is one run of the sign-off target from a clean clone of commit
cbd695e into an empty build folder, on twelve threads, started at 15:55
UTC, and the hand-off target after it in the same folder::

  make -j2 signoff NUM_CORES=12 SIGNOFF_FLAGS=--record
  make handoff NUM_CORES=12

Commit cbd695e differs from 5f24739 only in documents. The hand-off
manifest names the commit ``cbd695e-modified``, because ``--record``
rewrites ``runs/signoff.csv`` in the clone during the run. That file is
committed as written.

The engine
----------

The engine took 23 minutes to its views (15:55 to 16:18), and its
database and DEF are byte for byte those of release 1.3. It ended
SIGNOFF OPEN, 28 passed, with only the die-area goal open (listed): setup
+1.227 ns (func, ss), hold +0.037 ns, port register skew 0.386 ns, 18,022
cells as placed, 31.28 mW and 0.468% of static drop. Its picture is that
of release 1.3.

.. image:: engine-route-1.3.png

The top
-------

The following table gives the top's stages from the build log and the
stage logs.

=========================  ==============  ================================
Stage                      Time (UTC)      Result
=========================  ==============  ================================
Floorplan to placement     16:18 to 16:22
Clock tree                 16:22 to 16:24  engines +0.114 to +0.192 ns
                                           after the top's mean (6.130 ns)
Route stage                16:24 to 16:38  no overflow before or after
                                           repair (728 buffers, 3,088
                                           resized, 57 hold buffers);
                                           router to 0
ECO check, hold and ECO    16:38 to 16:41  2 nets, 2 repeaters and a
                                           buffer; 32 hold delays; 65
                                           nets rerouted, 75 violations
                                           left
Antenna rounds 1 to 3      16:41 to 16:47  212 nets and 878 diodes, then
                                           15 and 27, then 1 and 3; the
                                           first round's router took the
                                           75 violations to 0
Second check and ECO       16:47 to 16:49  1 net, 2 repeaters; no hold
                                           delay; 3 nets rerouted to 0
Antenna round 4            16:49           no net over the rule
Final stage and GDS        16:49 to 16:50
Sign-off                   16:50 to 16:59  SIGNOFF OPEN, 29 passed
=========================  ==============  ================================

The clock tree stage reported each engine's registers against the top's
mean as follows::

  clock: u_engine0 registers at 6.311 ns, the top's registers at 6.130 ns (its edge registers, 255, at 6.232 ns), offset +0.180 ns
  clock: u_engine1 registers at 6.249 ns, the top's registers at 6.130 ns (its edge registers, 255, at 6.182 ns), offset +0.118 ns
  clock: u_engine2 registers at 6.244 ns, the top's registers at 6.130 ns (its edge registers, 255, at 6.188 ns), offset +0.114 ns
  clock: u_engine3 registers at 6.322 ns, the top's registers at 6.130 ns (its edge registers, 255, at 6.255 ns), offset +0.192 ns

The top passes 29 checks and fails none. levels is open only because the
engine is OPEN. The worst setup is +0.442 ns (func, ss, from
``match_ready`` to the clock-gate enable of
``u_merge/g_engine[1].g_entry[1]``), the worst hold +0.033 ns (ff,
``u_beam_writer/beam_data_q[7]`` to ``u_beam_writer/ring_word[7]``), and
every core-clock port register lies within 0.401 ns of the mean at ss
(``u_bist_seq/bist_done``, late; 0 of 175 over). No pin is over the slew
limit and no net over the antenna rule. The top has 23,764 cells as
placed, 136.96 mW and 0.019% of static drop. Both sign-offs were done
1 h 04 min after the start, the project's checks at 17:08 and the
hand-off at 17:10.

.. image:: top-route-1.4.png

The project's checks
--------------------

The project's checks followed in the same run, and all 13 passed. The
following table compares them with release 1.3.

=================================  ====================  ====================
Check                              Release 1.3           Release 1.4
=================================  ====================  ====================
flat timing, setup (ss)            +0.204 ns             +0.492 ns (func,
                                                         bist)
flat timing, hold (ss)             +0.251 ns             +0.299 ns
flat timing, hold (ff)             **-0.012 ns**         +0.017 ns
clock balance, ss                  -0.299 to -0.081 ns   -0.172 to +0.137 ns
clock balance, ff                  -0.124 to -0.034 ns   -0.070 to +0.043 ns
memory paths, worst read           2.895 ns              2.895 ns
                                   (``dout0[25]``)       (``dout0[25]``)
IR drop summed on VDD              0.487%                0.487%
cells as placed                    90,390                90,382 (+3.9%),
                                                         95,852 with diodes
BIST on the netlists               5,137 cycles,         5,137 cycles,
                                   macro 5 named         macro 5 named
scan shift                         top 844, 819, 832,    the same
                                   82; engines 372,
                                   312, 344, 341, 343
=================================  ====================  ====================

The worst flat hold at ff is +0.017 ns, at ``u_beam_writer/beam_valid_q``,
in every mode. The release 1.3 miss, ``match_ready`` to
``u_merge/last_q[1]``, no longer appears among the worst paths. The engines
now lie on both sides of the top's mean, and the flat port reference moves
with them. Of the engine port groups, records keep the least hold at ff
(+0.063 ns, 0.235 ns at the edge) and scan inputs the least setup at ss
(+0.839 ns), arriving 8.937 ns after the engine's mean clock arrival
against the 7.0 ns budget (integration notes, section 3.1).

3. Clock paths of the top's views
=================================

The top's slow view of release 1.3 gave a shortest ``core_clk`` path of
2.39 ns on the falling edge against 4.76 ns on the rising one. The probe
``runs/fall_arc.tcl`` loads the routed top as the view's session does and
lists the sinks with the earliest and latest arrivals. Each of the view's
four figures equals the arrival at one sink without the SDC's derate
(0.95 early, 1.05 late), which the view leaves out. The following table
gives them for both releases.

==================  ================================  ===========  ===========
Figure              Sink                              Release 1.3  Release 1.4
==================  ================================  ===========  ===========
min, rising         dispatch registers                4.756 ns     4.766 ns
min, falling        release 1.3: ``u_engine1`` clock  2.392 ns     4.834 ns
                    pin; release 1.4: dispatch
                    registers
max, rising         beam writer registers             6.388 ns     6.373 ns
max, falling        release 1.3: ``u_regs``;          6.399 ns     6.378 ns
                    release 1.4: beam writer
==================  ================================  ===========  ===========

In release 1.3 the falling minimum was the falling arrival at
``u_engine1``'s clock pin (2.272 ns with the derate), without the engine's
own tree. In release 1.4 the engine pins arrive at 2.41 to 2.85 ns falling,
still earlier than any register, and do not set the figure. Why the engine
pin set it in release 1.3 only was not found. The views hold only
rising-edge checks and arcs, so the falling figure enters no check of the
level above.

4. Build of 8372edd after the release
=====================================

The engine's tree of release 1.4 left two ``clkbuf_16`` without loads
(``delaybuf_0_core_clk`` and ``u_ring_even/u_capture0_gate/delaybuf_5_core_clk``)
and the top's three. A rerun of the engine's tree stage on the release
placement, with a trace after each step of ``flow/cts.tcl``, found both
engine buffers without loads first while ``gather_far_sinks`` gave far
sinks (more than 100 um from their leaf) a copy of their driver. Every
sink of each buffer had moved or been given a copy, so the original kept
no load. Commit 8372edd removed every clock buffer
that the gathering leaves without loads, and then their drivers in turn.
On the release placement the tree stage then removed two buffers in the
engine and three in the top, and the engines' offsets at the tree stage
stayed within 1 ps of release 1.4's.

A clean build of 8372edd was run as release 1.4 was, on twelve threads,
from 17:29 UTC. The following table compares it with release 1.4.

==============================  ===================  ===================
Figure                          Release 1.4          Build of 8372edd
==============================  ===================  ===================
engine sign-off                 OPEN, 28 passed      OPEN, 28 passed
engine setup, hold              +1.227, +0.037 ns    +1.154, +0.039 ns
engine power                    31.28 mW             31.24 mW
top sign-off                    OPEN, 29 passed      **FAIL**, 28 passed
top port register skew (ss)     0.401 ns             **0.577 ns**
top setup, hold                 +0.442, +0.033 ns    +0.344, +0.048 ns
unloaded buffers removed (top)  \-                   17
flat timing, hold (ff)          +0.017 ns            +0.039 ns
clock balance (ss)              -0.172 to +0.137 ns  -0.038 to +0.106 ns
cells as placed                 90,382               90,235
project checks                  13 of 13             13 of 13
==============================  ===================  ===================

The top failed the clocks check at ss in func and bist::

  fail port_skew/func/ss_100C_1v60/core_clk: 0.57654 ns (at most 0.5), u_merge/match_data[2]$_DFF_PN0_/CLK at 5.62, mean 6.197; 26 of 175 port registers over

The engine's views changed with its netlist, so the top's timing-driven
placement and its tree changed as well, and on that placement the tree
stage removed 17 buffers. The early registers are the merge unit's record
outputs, below the clock gate ``u_merge/u_output_gate``, which the tree
builder reached through a chain of eight delay buffers. No step of the
top's tree balances its port registers to the mean, so their skew passes
or fails with the placement: 0.401 ns in release 1.4, 0.577 ns here. The
change was reverted on main, so main builds release 1.4's flow again, and
the unloaded buffers stay a listed weakness.

.. image:: top-route-unloaded-buffers.png

5. Trials: clock delays on early port registers
===============================================

The port register skew is judged at ss on extracted wires without the
SDC's derates, and the tree stage sees placement estimates only. The trial
patch ``runs/port-clock-eco.patch`` moves the correction to the routed
block. The slow corner's hold session of the first ECO round
(``eco_hold.tcl``) lists every core-clock port register more than 0.30 ns
before the mean, and the ECO (``eco.tcl``) puts a ``clkbuf_4`` on its clock
pin, two beyond 0.50 ns. On the build of 8372edd, at the route stage, the
record outputs ``u_merge/match_data`` lay up to 0.425 ns before the mean of
6.200 ns. Each trial ran ``make -j2 signoff NUM_CORES=6`` from the ECO
stage in a copy of a build folder, with the patch applied to that build's
commit.

==============================  ===================  ===================
Figure                          Build of 8372edd     Release 1.4 build
==============================  ===================  ===================
registers given clock delays    44                   1 (two delays)
top sign-off                    **FAIL** (clocks)    design checks pass
port register skew (ss)         0.577 to **0.544**   0.401 to 0.399 ns
                                ns, 3 of 175 over
top setup, hold                 +0.337, +0.048 ns    +0.439, +0.033 ns
flat timing, hold (ff)          +0.039 ns            +0.016 ns
project checks                  12 of 13             12 of 13
==============================  ===================  ===================

The patch is not adopted, for three faults that the trials showed:

- The search for port registers follows buffers both ways from a port, so
  from an output's driver it can reach registers that are no port
  register. It listed ``u_dispatch/lookup_w_d_q[6]`` (0.724 ns early) in
  the release 1.4 build and one ``u_dispatch/lookup_threshold_q`` register
  in the other, and it finds 147 core-clock port registers where sign-off
  counts 175.
- The same ECO round put two repeaters on ``clock_split_2_net``, over the
  slew limit, which lies on the record outputs' clock path. The outputs
  then arrived earlier than the list had measured, and
  ``u_merge/match_data[26]`` ended 0.544 ns before the mean.
- ``checks/cell_sources.py`` knows no source for the new cells
  (``port_clock_eco_``) and failed, as it is meant to. The other project
  checks passed. In the release 1.4 build the top's ``record`` check also
  failed, because the trial's checkout held release 1.3's
  ``runs/signoff.csv``.

Two more trials on the build of 8372edd took up those faults
(``runs/port-clock-eco-2.patch`` and ``runs/port-clock-eco-3.patch``, on
twelve threads). The search follows ports forward from inputs and
backward from outputs (146 registers, no lookup register), the list is
made by the second round's check, after every repeater, and the new cells
have a source in ``checks/cell_sources.py``. Since no hold check follows
the second round, each corner's check also lists the hold slack at every
port register's data and scan inputs, and a register is delayed only
where that slack covers the delay.

The second round's check found the record outputs 0.505 to 0.576 ns before
the mean of 6.196 ns, as sign-off did, and 28 port registers more than
0.30 ns before it. Their hold slack at ff is 0.167 to 0.328 ns.

- With 0.25 ns of hold slack asked for each delay at every corner, one
  register was delayed, and the top failed as before (0.577 ns, 26 of 175
  over).
- With each delay taken at its own corner (0.22, 0.14 and 0.10 ns) and
  0.05 ns of margin, 9 registers got 13 delays and the 19 furthest out were
  left for their hold slack at ff. That run stopped in the second ECO round
  on a fault of the trial code, whose hold lists overwrote the ECO's list
  of hold endpoints, and it was not run again.

So the record outputs cannot take the clock delay that they need without
hold repair on their inputs. Their early arrival comes from the ECO's
repeaters on ``clock_split_2_net``, the split copy of the tree that
drives their clock gate. A fix would have to act there, or repair hold at
those registers along with the delay.

6. Not run and open
===================

- The engine's die area stays a listed miss, 917,201 against 830,000 um2
  (engine outline trials record).
- The falling clock-tree figure of the top's views in release 1.3 is
  traced to its sink, but the rule by which the view takes an engine pin
  on one edge only is not known.
- The probe of section 3 was run at ss only.
- The top's port register skew has no step of its own in the tree
  (section 4), and the ECO step of section 5 was tried and not adopted.
