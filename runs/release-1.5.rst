.. ===========================================================================
.. release-1.5.rst : clock trees balanced on the timer, release 1.5
.. ===========================================================================

======================================
Run record: release 1.5 of both levels
======================================

1. Faults of the release 1.4 trees
==================================

Release 1.4 passed every sign-off check but the engine's die area, yet its
trees kept their margins only on the placement they were built for. A build
whose one change removed five unloaded clock buffers moved the top's
placement, and the top failed its port register skew at 0.577 ns (release
1.4 run record, section 4). The trees were read again on the release 1.4
placement, stage by stage, with the tree stage run on its own from the
saved placement of each level. Figures are at ss on placement parasitics
unless the text says otherwise, and arrivals are without the SDC's derates,
as sign-off judges port registers.

The tree builder balances its register tree against the sinks that it
takes for macros, which at the top are the 84 clock gates and the four
engines. It does so with chains of ``delaybuf`` cells sized from its own
delay model. Left alone (trial X1), those chains put the clock gates'
registers from 0.90 ns before to 1.51 ns after the mean, the merge unit's
record outputs 1.07 ns after it, and the top's registers 2.42 ns apart.
The release 1.4 flow hid this behind the leaf trim, which delayed 828 and
then 673 of 916 leaves by a ``clkbuf_4`` each, and behind a chain of eight
``clkbuf_8`` on each engine pin. It still left the registers 1.64 ns apart
and the port registers from -0.257 to +0.484 ns around the mean (trial
base9), at a mean arrival of 6.115 ns.

Two further faults made the balance across the levels rest on an
allowance.

- The engine's latency file was written with an ideal edge at its clock
  port, 2.699 ns at ss. Behind a ``clkbuf_8`` the engine's flops sit
  2.811 ns after the first pin inside the port, as in the flat top.
- The placement parasitics overstate the long clock nets of the top. On
  release 1.4's routed top they put ``clock_split_1_net``, a split copy
  that drives leaves 1.6 mm apart, at 0.429 pF against 0.333 pF
  extracted, and three of the four engines 0.15 to 0.24 ns later against
  the mean than the extracted wires did.

The unloaded cells had two sources. The far-sink step left leaf buffers
whose sinks it had moved (two in the engine, three in the top). The tree
builder's dummy loads have no output net at all, 63 in the engine's final
database and 184 in the top's. Their inputs hang on leaf nets, where the
engine's branch-register step took them for branches and gave 165
registers a buffer of their own.

2. Trials at the tree stage
===========================

Each trial ran ``flow/cts.tcl`` of one level from release 1.4's saved
placement, or for trials marked 10 from that of the build of 8372edd, and
was measured in one session a corner. The port registers are those that
the timer finds on paths from an input port or to an output port (177 at
the top, 261 in the engine), and their offsets count from the mean.

The following table gives the top's trials.

=========  ========================================  ========  ========  ==================  ========
Trial      Tree                                      Mean ss   Skew ss   Port registers ss   Clock
                                                                                             cells
=========  ========================================  ========  ========  ==================  ========
base9      release 1.4 flow                          6.115     1.642     -0.257 to +0.484    2,961
X1         tree builder only, engine chains          5.682     2.424     -0.725 to +1.084    536
X5         X1 without the builder's delay chains     3.307     2.041     -0.957 to +0.125    428
X8         X5 with far sinks, splits and balancing   5.332     0.452     -0.285 to +0.128    1,111
X8 (10)    the same on the build of 8372edd          5.391     0.545     -0.148 to +0.153    1,134
X9         X8 without far sinks, branch buffers      5.339     0.305     -0.102 to +0.062    858
           and splits
X11        X8 with engine pin drivers, timed         5.572     0.408     -0.100 to +0.198    1,102
           rounds (release flow)
X11 (10)   the same on the build of 8372edd          5.664     0.507     -0.214 to +0.093    1,107
=========  ========================================  ========  ========  ==================  ========

Trial X5 shows the natural arrivals that the balancing starts from. The
engines are the latest points there, their registers 1.73 to 2.06 ns after
the top's mean, so they set the target. In trial X9 one net of the
register tree reached 0.813 ns of slew at ss against the SDC's 0.75, and
register clock pins of ``u_reg_port`` came within 2 ps of the typical
corner's 150 ps limit, so the top keeps the far-sink step, the branch
buffers and the net splits. With them (trial X8) no register clock pin
exceeds 140 ps at the typical corner. Trial X6, with the builder's
``-distance_between_buffers 300``, raised the worst clock slew at ss to
1.44 ns and was dropped. Trial X7 placed the delay chains where the tool
put them, and the last one of an engine's chain left 0.170 ns of slew on
the engine's pin at the typical corner, so chains now stand at the pin
that they drive. X7 also showed a fault of the first balancing code, which
raised the target below a branch that needed no delay.

In trial X11 the engines lay +0.022 to +0.069 ns after the top's mean at
ss on release 1.4's placement and +0.005 to +0.106 ns on the other, and
+0.021 to +0.036 ns and +0.025 to +0.056 ns at ff. Both trials read the
latency files that the new ``flow/abstract.tcl`` writes for their engines
(2.811 and 2.793 ns at ss, 1.033 and 1.029 ns at ff).

The following table gives the engine's trials.

=========  ========================================  ========  ========  ==================  ========
Trial      Tree                                      Mean ss   Skew ss   Port registers ss   Clock
                                                                                             cells
=========  ========================================  ========  ========  ==================  ========
E_main     release 1.4 flow                          3.003     0.651     -0.168 to +0.405    454
E2         no dummy loads                            2.971     0.680     -0.139 to +0.370    265
E3         E2 with balancing                         3.347     0.397     -0.109 to +0.089    302
E4         E3 without the builder's delay chains     3.412     0.293     -0.055 to +0.123    342
E5         E3 without far sinks, branch buffers      3.427     0.330     +0.009 to +0.148    216
           and splits
E6         E3 without far sinks and branch buffers   3.380     0.268     -0.100 to +0.126    229
=========  ========================================  ========  ========  ==================  ========

Trial E0 took the tree builder's dummy loads out after the far-sink step,
and the next ``repair_design`` stopped with signal 11 in
``sta::dbNetwork::findFlatDbNet``, so the engine builds without them (E2).
In trial E5 the input of ``u_ring_even``'s ``clk0`` copy saw 0.769 ns of
slew at ss, so the engine keeps its net splits. Trial E6 needs neither the
far-sink step nor the branch buffers: its worst register clock pin sees
0.127 ns at the typical corner. Trial E4 took out the builder's 15 delay
buffers first and needed 91 of its own, so the engine keeps the builder's.

3. Routed trial A of the top
============================

Trial A routed the top of commit 6a5d04d, which balances the top's tree as
trial X8 does, on release 1.4's engine and placement, with the engine's
latency file written again by the new ``flow/abstract.tcl`` (2.811 ns at ss
and 1.033 ns at ff). The top's stages ran from the tree onward with the
engine's files held as they were (``make -o``).

The following table compares the tree stage with the route stage's
extracted wires.

========================  =================  ==========================
Figure at ss              Tree stage         Route stage, extracted
========================  =================  ==========================
Mean arrival              5.332 ns           5.348 ns
Port registers            -0.250 to +0.085   -0.286 to +0.044
Engines against the mean  -0.182, +0.172,    -0.160, +0.099, -0.151,
                          -0.022, -0.015     -0.148
========================  =================  ==========================

The mean arrival now moves by 16 ps from the tree stage to the extracted
wires, against 0.28 ns in release 1.3. The engines still move by +0.02 to
-0.13 ns, and three of them end just outside 0.15 ns at ss. At ff they lie
-0.025 to +0.064 ns from the mean.

4. Engine clocks on extracted wires
===================================

A first ECO step gave an engine more than 0.10 ns early one ``clkbuf_8``
at its clock pin. On trial A's routed top it moved u_engine0, u_engine2 and
u_engine3 from -0.160, -0.151 and -0.148 ns to +0.157, +0.147 and
+0.126 ns at ss on the next extraction. A ``clkbuf_8`` that drives the
engine's 0.093 pF clock pin takes about 0.37 ns at ss, not the 0.2 ns of a
buffer with one small load (design review, C2).

Each engine pin now has a clock buffer of its own, and its size sets the
engine's arrival in finer steps. The following table gives the engines'
offsets on trial A's extracted route stage with each size of the pin's
driver, from ``replace_cell`` in a session with the extracted parasitics.

=========  ==========  =============  ==========  ==========  ==========
Engine     Corner      Driver         clkbuf_4    clkbuf_8    clkbuf_16
=========  ==========  =============  ==========  ==========  ==========
u_engine0  ss          shared leaf    +0.181      -0.048      -0.160
u_engine1  ss          clock_delay    +0.239      +0.099      +0.039
u_engine0  ff          shared leaf    +0.104      +0.014      -0.025
u_engine1  ff          clock_delay    +0.115      +0.064      +0.044
=========  ==========  =============  ==========  ==========  ==========

The tree stage picks the size nearest the mean at ss on placement
estimates, and the first ECO round picks the size that brings the engine
nearest the mean at both ss and ff on the extracted wires, where that
gains more than 10 ps. The second round moves no engine, since no hold
check follows it (design review, C5).

5. The clock-tree check on release 1.4
======================================

``checks/clock_tree.py`` now fails on any buffer or inverter on a clock
network that drives no pin or port, and holds each engine's flops to
0.15 ns of the top's mean arrival. It was run on the final databases and
extracted parasitics of release 1.4, as ``make checks`` runs it::

  python3 checks/clock_tree.py build/btm_engine/8_final.odb --spef ...
  python3 checks/clock_tree.py build/btm_top/8_final.odb --engine ...

The following lines are from its reports.

.. code-block:: text

  FAIL  65 of 494 clock buffers and inverters drive no load: clkload0 (clkinv_8), ...
  clock_tree: 13 passed, 1 failed
  FAIL  func  slow u_engine2 flops -0.172 ns from the top's mean clock arrival (within 0.15)
  FAIL  447 of 5018 clock buffers and inverters drive no load: clkbuf_3_5__f_reg_clk (clkbuf_16), ...
  clock_tree: 34 passed, 4 failed

The engine's 65 are its 63 dummy loads and the two delay buffers that the
far-sink step left. The flat top's 447 are those of the four engines, the
top's own 184 dummy loads and its three unloaded buffers. A first version of
the section missed every output without a net, because OpenSTA returns
``NULL`` for its net, and listed only 2 and 11 (design review, C6).

6. Reading of the tree changes
==============================

Before the release run, a separate reading of the tree changes against the
requirements and the plan hunted faults with failing cases and added rows
C1 to C10 to the design review. The following table gives each finding and
what the release holds.

=====  =============================================  ==========================================
Row    Failing case                                   In the release
=====  =============================================  ==========================================
C1     last round of the balancing not timed;         every round timed, the last change too,
       engines -0.206 to +0.205 ns at the tree stage  six rounds at most
C2     a ``clkbuf_8`` at an engine pin takes          delay buffers ahead of the engine's own
       0.37 ns at ss, not 0.2                         pin driver, whose size is timed
C3     late delay buffers inside modules never        the name test takes module prefixes
       taken out
C4     the ECO unlocked a destroyed cell              the ECO only resizes the pin driver
C5     the second ECO round moved engines with no     engines move in the first round only
       hold check after it
C6     the unloaded-cell check missed outputs         ``NULL`` nets counted as none,
       without a net (2 of 65 listed)                 ``bufinv`` taken; 65 now listed
C7     the 9.5 ns scan-in budget leaves the engine    kept; the engine meets it (+0.714 ns)
       2.625 ns
C8     the fixed ECO hold margin against the moving   kept; open (release notes, section 2.5)
       flat reference
C9     no error without a latency file, and the       error, and the views and latency files
       ECO's digest without the views                 in the ECO's digest
C10    trials cited that ``runs/`` did not hold       this record
=====  =============================================  ==========================================

Trial A2 ran the top of commit d9fab19, before the fixes of C1 and C2, on
release 1.4's placement. Its first ECO round listed the engines at +0.030,
-0.020, -0.109 and -0.138 ns at ss on the extracted wires, resized the
drivers of u_engine2 and u_engine3 to ``clkbuf_4`` (+0.031 and +0.003 ns)
and routed to 0 violations. It was stopped after that round, and trial A3
below is the same placement with the release flow.

7. Release run of ccba67c
=========================

Release 1.5 is one run of the sign-off target from a clean clone of commit
ccba67c into an empty build folder, on eight threads, started at 00:53 UTC
on 2026-12-28, and the hand-off target after it in the same folder::

  make -j2 signoff NUM_CORES=8 SIGNOFF_FLAGS=--record
  make handoff NUM_CORES=8

Other runs shared the machine during the engine's stages. The hand-off
manifest names the commit ``ccba67c-modified``, because ``--record``
rewrites ``runs/signoff.csv`` in the clone. That file is committed as
written.

The engine
----------

The engine took 37 minutes to its views (00:53 to 01:30) and ended SIGNOFF
OPEN, 28 passed, with only the die-area goal open (listed). Its placement
differs from release 1.4's, which was made on twelve threads. The tree stage
balanced 38 points to 3.540 ns at ss. Two of them ended the rounds in turn
0.104 ns early and 0.113 ns late, since one delay buffer moves them by
0.217 ns, and the loop stopped after six rounds of changes with them late.

The following table compares the engine's sign-off figures.

=========================  ============  ============
Figure                     Release 1.4   Release 1.5
=========================  ============  ============
Setup (func, ss)           +1.227 ns     +0.714 ns
Hold (worst corner)        +0.037 ns     +0.059 ns
Port register skew (ss)    0.386 ns      0.208 ns
Clock skew                 0.614 ns      0.433 ns
Cells as placed            18,022        17,761
Power (workload, tt)       31.28 mW      30.95 mW
Clock power                3.21 mW       2.90 mW
Static IR drop             0.468%        0.468%
=========================  ============  ============

The worst setup path now runs from ``scan_in[2]`` to the scan input of
``disp_take``, against the scan-in budget of 9.5 ns. Without the scan
inputs the engine's worst setup slack in ``func`` at ss is +1.65 ns, at
``scan_out[0]`` (an OpenSTA session on the final netlist and SPEF).

The top
-------

The following table gives the top's stages from the build log and the
stage logs.

=========================  ==============  ================================
Stage                      Time (UTC)      Result
=========================  ==============  ================================
Floorplan to placement     01:30 to 01:35
Clock tree                 01:35 to 01:37  150 points balanced to 6.221 ns
                                           in four rounds; engines -0.018
                                           to +0.077 ns from the mean
Route stage                01:37 to 02:05  no overflow before or after
                                           repair; router to 0
ECO check, hold and ECO    02:05 to 02:09  146 hold delays; engine drivers
                                           u_engine0 and u_engine1 to
                                           ``clkbuf_16``, u_engine3 to
                                           ``clkbuf_4``; 293 nets rerouted,
                                           0 violations
Antenna rounds and ECO 2   02:09 to 02:23  214 nets and 838 diodes, then 15
                                           and 41; 5 hold delays; 0
                                           violations
GDS                        02:23
Sign-off                   to 02:34        SIGNOFF OPEN, 29 passed
=========================  ==============  ================================

The first ECO round read the engines at +0.055, +0.033, -0.029 and
-0.129 ns from the mean at ss on the extracted wires, and the second round
read them at +0.005, -0.023, -0.024 and +0.008 ns.

The following table compares the top's sign-off figures.

=========================  ============  ============
Figure                     Release 1.4   Release 1.5
=========================  ============  ============
Setup (func, ss)           +0.442 ns     +1.271 ns
Hold (worst corner)        +0.033 ns     +0.060 ns
Port register skew (ss)    0.401 ns      0.296 ns
Port register skew (tt)    \-            0.158 ns
Port register skew (ff)    \-            0.105 ns
Clock skew                 1.605 ns      0.599 ns
Mean clock arrival (ss)    6.092 ns      6.099 ns
Clock slew (tt)            120 ps        120 ps
Cells as placed            23,764        21,738
Power (workload, tt)       136.96 mW     135.67 mW
Clock power                8.62 mW       8.65 mW
Static IR drop             0.019%        0.023%
=========================  ============  ============

The earliest port register is ``u_extrap/input_fine_q[3]`` (5.803 ns against the mean of
6.099 ns).

.. image:: top-route-1.5.png

Project checks
--------------

All 13 project checks of ``make checks`` pass. The following table gives
their figures.

==========================  ==========================  ==========================
Check                       Release 1.4                 Release 1.5
==========================  ==========================  ==========================
Flat setup (func, ss)       +0.492 ns                   +1.289 ns
Flat hold                   +0.299 ns ss, +0.017 ns ff  +0.275 ns ss, +0.062 ns ff
Engines from the top's      -0.172 to +0.137 ns ss,     -0.067 to +0.082 ns ss,
mean (derated)              -0.070 to +0.043 ns ff      +0.015 to +0.056 ns ff
Unloaded clock cells        65 engine, 447 flat top     0 of 235, 0 of 2,135
Scan inputs at the engine   8.937 ns (budget 7.0)       8.777 ns (budget 9.5)
Memory read slack           2.895 ns or more            3.646 ns or more
Memory write slack          5.826 ns                    5.360 ns
Memory address slack        6.979 ns                    6.609 ns
IR sum on VDD               0.487% (8.769 mV)           0.491% (8.834 mV)
Cells as placed             90,382 (+3.9%)              87,124 (+0.1%)
Scan chains                 844, 819, 832, 82; engine   839, 824, 832, 82; engine
                            up to 372                   up to 344
BIST on the netlists        5,137 cycles, macro named   5,137 cycles, macro named
==========================  ==========================  ==========================

The flat hold at ff is now worst at ``u_dispatch/disp_data[122]``'s scan
input, inside the top, and the flat top's flops are 0.627 ns apart at ss
(derated), against 1.688 ns in release 1.4. The memory write and address
slacks are lower, and the IR sum is 0.004% higher, because the top's own
drop rose from 0.345 to 0.410 mV with its clock buffers and 151 ECO hold
delays.

8. Second build on release 1.4's placement
==========================================

Trial A3 built the top of commit ccba67c on release 1.4's engine and top
placement, the engine's latency files written again by the release flow's
``flow/abstract.tcl`` (2.811 ns at ss, 1.033 ns at ff), with the engine's
files held as they were (``make -o``), and then ran the top's sign-off
without ``--record``. Its placement is that of release 1.4, against the
release run's own.

=========================  ============  ============
Figure                     Release 1.5   Trial A3
=========================  ============  ============
Port register skew (ss)    0.296 ns      0.221 ns
Port register skew (tt)    0.158 ns      0.110 ns
Port register skew (ff)    0.105 ns      0.067 ns
Setup (func, ss)           +1.271 ns     +1.210 ns
Hold (worst corner)        +0.060 ns     +0.061 ns
Clock skew                 0.599 ns      0.483 ns
Flat hold at ff            +0.062 ns     +0.037 ns
Engines from the top's     -0.067 to     -0.064 to
mean at ss (derated)       +0.082 ns     +0.173 ns
=========================  ============  ============

The trial's sign-off passed 29 checks and failed only ``record``, which
compares the figures with the committed ``runs/signoff.csv`` of release
1.4. Its clock-tree check fails the balance of u_engine2 (+0.173 ns at ss)
and lists the 260 dummy loads of release 1.4's engines. Its flat hold at
ff is +0.037 ns, inside the engine (``u_engine0/contexts[122]``), whose
database is release 1.4's with its hold margin of 0.03 ns.

The ECO's second round had read u_engine2 at +0.090 ns and u_engine3 at
+0.052 ns on the top's own timing, both behind a ``clkbuf_4``. In the flat
design they lie 0.08 ns later, and the two engines behind a ``clkbuf_16``
0.04 ns earlier, because the latency file holds the engine's latency behind
the SDC's ``clkbuf_8``, and a weaker driver gives the engine's clock pin a
slower edge. The release's u_engine3, behind a ``clkbuf_4``, shows the same
shift (+0.008 ns in the top, +0.082 ns flat).

9. Open items
=============

* Engine die area and utilization stay listed (pending file).
* The engines' latency depends on the size of their pin driver, which the
  views do not state (section 8). A latency file for each driver size would
  let the tree stage and the ECO choose with it.
* The engine's balancing can alternate between two states a step apart
  (section 7).
* The ECO's hold list does not follow the flat reference (design review,
  C8).
