.. ===========================================================================
.. release-1.0.rst : clock and corridor fixes, release 1.0 run
.. ===========================================================================

===================================
Run record: release 1.0 of both levels
===================================

1. Top electrical misses
========================

The top's 38 slew misses of the closure record were all on scan ports at
the column ends of the south edge and on the cells that the ECO put on
them. Each such pin lay 650 um of wire from the nearest row, because the
corridor and the side margins held no rows and the engines cover the rest
of the south edge. The port's driver (``buf_4`` in sign-off) then drove
the whole climb::

  scan_in[15]        at (2,934.4, 0.0)
  eco_buffer_9658/A  at (2,934.8, 655.5)   1.076 ns at ss_100C_1v60

The ECO's buffer, asked for beside the port, was legalised into the first
row above the engine. The corridor now holds rows, closed to the global
placer, so that each south pin gets its port buffer beside it. The
outline, the engines' places and the pins are unchanged. At placement the
same port fed a ``buf_12`` 19 um from the south edge, and the output
buffer of ``scan_out[16]`` stood at the pin. Global routing of the top
after the clock tree, without the route stage's repair, had no overflow::

  met1   29.60%   met2 18.62%   met3 22.24%   met4 3.14%   met5 17.06%
  Total overflow 0
  worst slack max -0.24   tns max -0.91   (u_dispatch/lookup_start_q[24], before repair)

The following picture shows that top after placement, with the corridor's
rows below the south engines and the south pins' buffers in them.

.. image:: top-place-corridor.png

The ECO's electrical check now lists nets within a tenth of the 0.75 ns
limit too, because the sign-off extraction read two output nets at
0.765 ns that the flow's extraction had left just under it.

2. Clock trials at placement estimates
======================================

Three clock misses remained open: eight engine port registers after the
mean (a branch-net buffer added after the leaf trim), one top port
register before it, and nine top clock pins over 150 ps at the typical
corner, the worst 529 um from its leaf buffer. The fixes were judged on the
clock tree stage alone, on the engine placement of 1704df6 and on a top
placed with the new corridor around that engine's views. The figures are
the spread of the port registers' clock arrival about their mean at
``ss_100C_1v60`` (limit 0.5 ns) on placement parasitics, which is how
sign-off judges the routed result.

=============================================  ==============  ============  ============================
Tree after the builder                         Engine (ns)     Top (ns)      Note
=============================================  ==============  ============  ============================
branch registers buffered before the trim      not measured    not measured  engines 0.39 to 0.49 ns early after eight rounds
far sinks moved, branch registers over 100 um  0.213           0.664         top ``input_y_q[8]`` early, unbuffered 85 um from a branch driver
far sinks moved, every branch register         0.578           0.352         engine ``u_queue/entry[17]`` late behind a macro clock wire
and the macro clock copies its trim buffers    0.318           0.352         kept
and a ``clkbuf_8`` beside every far sink       0.502           not run       the buffer hid its leaf from the trim
and one beside far clock gates only            0.286 to 0.344  0.460         two gate pins still at 0.24 ns
and a leaf copy among its far sinks            0.280           0.198         gate pins at 0.21 to 0.24 ns
and a driver copy beside each far sink         0.244           0.422         no clock pin over 0.13 ns
=============================================  ==============  ============  ============================

The release run (commit 612dcaf) keeps the fourth row, which does the
following after the builder, in both levels:

* a register or clock gate more than 100 um from its leaf buffer moves to
  the nearest leaf buffer of the same clock root and depth, where that one
  is at most half as far (49 in the engine, 47 in the top);
* every register on a net that also feeds clock cells gets a ``clkbuf_4``
  beside it, ahead of the trim, as before;
* each SRAM clock pin gets a copy of its nearest leaf and of the trim
  buffers above it. The 600 um wire to a port-0 clock pin had hung on a
  trim buffer's output and slowed the leaf behind it.

The top's engine clock pins took nine of the twelve rounds now allowed and
ended 0.015 to 0.092 ns from the registers on their edges. At the typical
corner four clock-gate pins of the top still read 0.24 to 0.26 ns on
placement parasitics. They share a leaf net that spans 800 um, with no
nearer leaf of the same depth, and a buffer beside the far gate leaves that
wire on the leaf net. They are expected to stay open in the release run.

A later commit (d698fe1) gives each far sink that has no nearer leaf, and
each far clock gate on a branch net, a copy of its driver beside it, fed
from the driver's input, so that the long wire hangs on the net above and
the sink stays as many buffers deep. The top took 213 copies and the engine
29, and no clock pin of either level read over 0.13 ns at the typical
corner. That change was judged at the clock tree stage alone and has not
been routed.

3. Release run
==============

Release 1.0 was started as one run of the sign-off target from a clean
clone of commit 612dcaf into an empty build folder::

  make -j2 signoff NUM_CORES=12 SIGNOFF_FLAGS=--record

Synthesis of both levels took 13 s, and the engine reached its route stage
3 min 30 s after the start, with the same clock tree as the trial of
section 2. Global routing after repair ended with 14 overflowed cells, all
at the macro edges. The detailed router then came down as follows in its 20
passes and stopped with nine violations (seven met1 and met2 shorts and two
spacing markers), where the engine of the closure record had
reached none in pass 16::

  20,441  16,457  14,251  6,125  2,813  1,863  1,159  757  689  621
     410     394     383    255    196    188     79   79   11    9

Its first antenna round found 81 nets, and the router's passes after their
diodes ran from 6,874 violations down to a few hundred, at 5 to 10 minutes
a pass, most of each pass on one thread in one region::

  6,874  3,946  3,473  1,966  1,614  1,488  1,242  1,143  869  692
    428    409    389    385    369    366    321    936

The first antenna round of the closure record's engine came down from 5,223
to none in 17 passes. At this run's rate the engine, the top and both
sign-off runs could not have finished in the hours left, so the run was
stopped 2 h 46 min after its start, in that round's 19th pass. Release 1.0
has not been made.

4. Antenna rounds
=================

Each antenna round of the route stage repaired the nets over the rule and
routed the block again, and its routing began with thousands of
violations: 6,874 in the engine above after 81 nets, and 23,281 in a top
trial after 400. The ECO stage's rounds on the saved database of the
closure record's top began with 1,212 and 117 violations after 30 and 4
nets, and took under two minutes a pass. The route stage now saves the
database after its detailed route, and the ECO stage runs the antenna
rounds, whether or not it made other changes, so that a run can start
again from the routed block. Section 5 shows that this alone saves no
time, because the cost follows the number of nets that get diodes.

5. Top trial with the later flow
================================

The top was then taken on from its clock tree with the flow of commit
b466f18 (corridor rows, the driver copies of d698fe1, antenna rounds in the
ECO stage), around the engine views, GDS and sign-off run of the closure
record (flow of 1704df6), twelve threads. Global routing after repair had
three overflowed cells beside the channel's edge and no setup miss. The
detailed router reached 0 in its 12th pass, with the same counts on twelve
threads as on three::

  32,940  24,349  23,522  5,702  1,875  975  660  368  267  229  45  41  0

The ECO stage's check on extracted wires listed 71 nets within a tenth of
the slew limit or over a limit, and 46 endpoints within 0.03 ns of a hold
miss. One of those nets is a clock net of the dispatch
(``clknet_1_1_0_u_dispatch/dispatch_clk``), which the driver copies of
d698fe1 load with long branches, and the ECO put a ``buf_8`` on it. The ECO
check now leaves clock nets to the clock tree (commit 8cafbb3).

Its detailed route of those changes reached 0 in 11 passes. The antenna
check then found 417 nets, and the first round's routing began with 26,589
violations, as the route stage's rounds had. The trial was still in that
round when its session ended, and it stopped there, so it has no sign-off
run.

6. Antenna nets after detailed routing
======================================

The top trial's routed database (``7_route.odb``, flow of b466f18) was read
in scratch sessions. Its 255 nets over the rule after detailed routing all
break the side-area ratio: 177 of the 291 pins on met3, 65 on met2, 43 on
met1 and 6 on met4. Half of them are at least 1.49 times the limit, and
the worst, ``net7162`` into a ``buf_4`` repeater, reads 7,120 against 400
on met3. 71 of those nets had a jumper from the repair at global routing,
of 1,065 nets with jumpers in all (6.7%); the other 184 had none (about
1% of the rest). A net with a jumper was about seven times as likely to
break the rule after detailed routing, but most of the nets that broke it
had none, so the repair's mode was left as it was.

The cost of a round lies in how the repair places its diodes. Each diode
goes beside its gate clear of fixed cells only, and the legaliser then
moves the placed cells that it overlaps. A scratch session locked every
cell of that database, ran the ECO stage's repair (400 violations, 1,201
diodes), restored the placement status and routed five passes on six
threads. No routed cell moved, and the counts were::

  9,521  4,532  4,303  995  657

against 26,589, 17,530 and 15,773 in the trial's own first round, with
cells free, and about two minutes a pass against three. After those five
passes 28 nets broke the rule, against 255 before the round. The ECO stage
of commit cd4bc14 locks every cell around its repair in the same way.
Section 8 shows that the lock was not what made the difference.


7. Release run of cd4bc14, stopped
==================================

Release 1.0 was started again at 06:08 UTC as one run of the sign-off
target from a clean clone of commit cd4bc14, with an empty build folder::

  make -j2 signoff NUM_CORES=12 SIGNOFF_FLAGS=--record

The engine reached its route stage at 06:12. Global routing left 10 and,
after repair, 17 overflowed cells, all at the macro edges, with no setup
miss (TNS 0.00), and its antenna repair left 3 nets. The route stage ended
at 08:04: the detailed router came down from 21,166 violations to 143
after its 20 passes, at up to 8 minutes a pass, and 56 nets broke the
antenna rule. The passes after the sixth ran at about one core, because
the violations lay in one place. The ECO stage's check listed 26 nets
over a slew or capacitance limit and no hold endpoint. Its reroute of the
63 nets of the 143 violations began at 1,479 and stood at 628 after 12
passes (08:44), and the run was stopped there, since the stage's
electrical repair and antenna rounds each route again and the top could
not have been finished within the session. Release 1.0 is not made.

All 143 violations (80 shorts and 63 spacing, 98 on met1 and 44 on met2)
lay in the band beside the pin edge at x 400 to 600 um, y 0 to 100 um,
133 of them at x 475 to 550 um, y 25 to 75 um. The cell density of the
band y 25 to 50 um at x 300 to 700 um, in 25 um bins (each cell counted in
the bin of its lower left corner), was:

=====================  ==============
Database               Density
=====================  ==============
after global placement 0.52 to 0.83
after placement        0.49 to 0.78
after the clock tree   0.79 to 1.07
after routing          0.81 to 1.07
=====================  ==============

The clock tree stage added, in the box x 300 to 700 um, y 0 to 75 um
(30,000 um2), 206 hold buffers (2,062 um2), 121 port trim buffers
(908 um2), 84 clock sink buffers (631 um2) and about 80 other clock
cells. The engine as a whole holds 907 clock cells against 519 in the
closure record's engine (flow of 1704df6), whose router reached 0. Over
the box x 400 to 600 um, y 0 to 100 um, that engine's cells filled 0.72
(98 clock cells), and this run's 0.74 (144 clock cells). The commits
since then put each far clock sink on a nearer leaf or beside a copy of
its driver, and give each SRAM clock a copy of its trim buffers.

8. Antenna rounds in sessions of their own
==========================================

The top trial of section 5 was taken on from its routed database with the
ECO stage of commit cd4bc14, on six threads. The ECO check listed 70 nets
and 46 hold endpoints, and the reroute of the 232 nets that the repair
touched reached 0 in its 13th pass. The antenna check then found 279 nets.
The locked repair (422 violations, 1,354 diodes) moved no placed cell, but
the round's routing, in the same session as the ECO's, began with 25,200
violations and stood at 15,817 after its second pass: no better than the
trial's round with cells free (26,589 and 17,530). The probe of section 6
had run the same repair on the routed top as the first router call of a
fresh session, and began with 9,521. The lock is therefore not what made
the difference; the session is.

The antenna rounds now run after the ECO as a stage of their own, one
session a round and up to three (``flow/antenna.tcl``), each with every
cell locked, and a round that would move a placed cell stops the run (a
scratch copy of the stage that moved one placed cell by 0.46 um after the
repair stopped with "the repair moved 1 placed cells"). On
the same top, after the ECO stage saved its database, the first such
round (279 nets, 1,354 diodes, 0 placed cells moved) began its routing
with 10,310 violations::

  10,310  4,893  4,415  1,272  670  536  382  271  200

The first round reached 0 in its 16th pass (37.5 minutes) and left 30
nets over the rule. The second (30 nets, 95 diodes, no placed cell moved)
began at 3,313 violations and ended its 30 passes (45.7 minutes) at 1,
with 7 nets over the rule::

  3,313  2,570  2,437  549  280  137  132  125  125  108  91  39  26  24
  24  24  2  2  2  2  2  2  2  2  2  2  1  1  1  1

That session then stopped with a Tcl error before writing its database,
because the stage's script had been edited while it ran, so the make
target deleted the ECO's database and the trial ends there, with no third
round and no sign-off run. The committed script ran to its end in a round
with no net over the rule (on the closure record's engine) and to its
guard on the routed top. The two rounds took 83 minutes together, so the
antenna stage alone costs the top about one and a half hours of a release
run.

9. Engine with the pin band capped
==================================

The engine was built from its floorplan with the flow of commit cd4bc14
and one change: a placement blockage at a density of 50% over the band
from the core's lower edge to 50 um above it, which steers the global
placer only and is removed after it. Eight threads, the release run's
synthesis.

The following pictures show the engine's strip after the clock tree stage
in the release run (top) and with the band capped (bottom), cells only;
the macros stand above the strip with the gap between them.

.. image:: engine-cts-release.png

.. image:: engine-cts-pin-band.png

=====================================  ==================  ==================
Figure                                 Release run         Band capped
=====================================  ==================  ==================
Band density after placement           0.49 to 0.78        0.22 to 0.42
Band density after the clock tree      0.79 to 1.07        0.33 to 0.73
Port-register spread (estimate, ss)    0.244 ns            0.083 ns
Clock pins over 0.13 ns (tt, estimate) 0                   0
Setup at global routing (ss)           +0.02 ns            +0.79 ns
Overflowed cells (all at macro edges)  17                  13
Antenna nets after global routing      3                   0
Router violations after 20 passes      143                 91
Antenna nets after detailed routing    56                  25
=====================================  ==================  ==================

The band densities are those of the band y 25 to 50 um at x 300 to 700
um, in 25 um bins. The spread is the largest distance of a port
register's clock arrival from their mean at placement estimates (258 and
256 port registers). The router's counts by pass were::

  19,374  14,293  13,077  4,432  2,204  1,292  999  675  635  583
  246  221  203  191  181  166  166  406  111  109  91

Its passes took about 2 minutes at first and up to 10 at the end, against
4 to 8 in the release run. None of the 91 violations (70 shorts and 21
spacing, 73 on met1 and 18 on met2) lies in the band: 80 lie at x 800 to
850 um, y 100 to 200 um, at the mouth of the gap between the macros, about
the east macro's port-1 clock pin (850.5, 157.0) and chip select (821.9,
177.4), on nets of the pair pipe (127 of the violations' net entries) at
a cell density of 0.43 to 0.65. Both macros' port-1 clocks hang on one
driver copy (``clock_far_10``), 85 and 91 um from it. The west macro's
same pins, mirrored, have none. This spot is the cause to work on next.

A fresh session that ran the router again on that routed engine, with
nothing destroyed, went from 406 violations in its first pass to 85 in its
eighth and stood there; it was stopped. The cap is
kept in the flow, since the band is clean and setup and the
antenna count improved; the engine does not yet route clean.

10. Where the added clock cells come from
=========================================

The engine of the release run holds 907 clock cells against 519 in the
closure record's engine. By name, from the routed databases:

=======================  =================  =====================
Cells                    Closure (1704df6)  Release run (cd4bc14)
=======================  =================  =====================
``clock_trim_*``         73                 425
``clock_sink_*``         181                180
``clock_far_*``          0                  29
tree buffers and loads   230                230
others                   35                 43
=======================  =================  =====================

Almost all of the growth is leaf trim (352 more ``clkbuf_4``, 2,643 um2).
The trim delays each leaf more than 0.10 ns ahead of the 90th percentile
of its clock's leaves by one buffer a round, in two rounds. In the release
run the 319 leaves (tree leaves, sink buffers and driver copies) lay from
2.836 to 3.505 ns, median 3.193 ns, at placement estimates; the target
came out at 3.440 ns, and 228 and then 197 leaves were delayed. With the
pin band capped the engine had 445 leaves, and 264 and 285 were delayed.
The closure engine's leaf arrivals were not kept, so what raised the count
is not shown. A likely cause is that the far sinks moved to a nearer leaf
or beside a driver copy lengthen the late end of the leaves and so raise
the target, and most leaves are then delayed twice. Two trials of the clock tree stage alone, on the capped engine's
placement, test that:

* without the far-sink moves and driver copies: 383 leaves (272 registers
  on branch nets, each with a buffer of its own) from 2.774 to 3.342 ns,
  median 3.114 ns, target 3.302 ns; 284 and then 125 leaves delayed;
* with the branch-net registers of one net within one 40 um square
  sharing a buffer: 252 registers on 102 buffers, 295 leaves from 2.833
  to 3.439 ns, median 3.055 ns, target 3.305 ns; 198 and then 214 leaves
  delayed.

Neither the far sinks nor the number of sink buffers sets the count: in
every case about two thirds of the leaves lie more than 0.10 ns ahead of
the target, and most get two buffers. Since commit 8b458e2 the sink
buffers are added ahead of the trim, which therefore also trims them; in
the closure record's flow they came after it. Neither trial is kept. The
trim's cost (about 400 ``clkbuf_4`` in the strip) is the next cause to
work on, with the placement of the pair pipe at the gap's mouth (section
9), for example one delay cell sized to each leaf's lag in place of up to
two buffers.

11. Engine clock tree without the leaf trim
===========================================

Two trials of the clock tree stage alone, on eight threads, judge the
trim's purpose against its cost. Port registers are the registers whose
data input or output reaches a port through buffers alone (256); their
clock arrivals are set against the mean of all 1,712 registers, as the
clock check sets them, at the slow corner and placement estimates. The
flow's own mean register arrival is given as well.

Trial A takes the capped engine's placement (section 9) and leaves out
the trim. Trial B is the flow of commit 38aeb70: the trim left out, the
mouth of the gap capped for the placer as well (below), and each clock net
whose loads see more than 0.70 ns of slew split by a copy of its driver,
placed at the centre of its farther half of loads and fed from the
driver's input, so that those loads stay as many buffers deep. Trial B
starts again from the floorplan.

=====================================  =============  =============  =============
Figure (after the clock tree stage)    Band capped    Trial A        Trial B
=====================================  =============  =============  =============
Leaf trim buffers                      549            0              0
Clock cells (``clkbuf``, ``clkinv``)   1,240          687            704
Hold buffers                           238            270            261
Design area                            716,842 um2    713,011 um2    714,639 um2
Mean register arrival (flow, ss)       3.203 ns       2.926 ns       2.932 ns
Mean register arrival (flow, ff)       1.235 ns       1.139 ns       1.145 ns
Port registers from the mean (ss)      not taken      -0.110 to      -0.050 to
                                                      +0.214 ns      +0.285 ns
Clock pins over 0.13 ns (tt)           0              0              0
Slew misses on clock nets (ss)         0              22 pins        0
=====================================  =============  =============  =============

Without the trim the port registers lie well within the 0.5 ns of the
mean that the clock check allows them where a block holds macros, and
the engine's clock latency falls by 0.27 ns at the slow corner. The trim
had a second effect, which trial A shows: its buffers took the leaves'
input load off the nets above them. Without it, one net
(``clknet_2_1_0_core_clk_regs``, a ``clkbuf_16`` with 21 loads, ten of
them driver copies beside far sinks) saw 0.79 ns of slew at its loads
against the SDC's 0.75 ns. In trial B the split copied three drivers:

* ``clkbuf_1_0__f_core_clk_regs``: 0.802 ns, 11 of its 22 loads moved;
* ``clkbuf_1_1__f_core_clk_regs``: 0.963 ns, 12 of its 24 loads moved;
* ``clock_split_2`` (the second one's copy): 0.746 ns, 6 of 12 moved.

The mouth of the gap is each macro's corner where the strip meets the
gap, which holds its port-1 clock and chip select. In section 9 the pair
pipe's partial-product cells (``nand2_1`` and ``inv_1`` mostly) filled the
east macro's corner from x 805 to 835 um and y 136 to 158 um, and two long
pipe nets passed the pins there (``net1500``, 100 um from a wire buffer to
an ``xor2_4``; ``net1898``, 400 um from a repair buffer to a product
register). Trial B caps the placer's density at half over 40 um on each
side of both corners. In 25 um bins over x 700 to 950 um and y 125 to
200 um, the density after the clock tree was 0.30 to 0.67 with the band
capped and 0.24 to 0.66 in trial B. The seven bins with cells at x 775
to 850 um, y 125 to 200 um, beside the east macro's corner, read 0.30 to
0.65 with the band capped and 0.24 to 0.44 in trial B. The cells moved
below the box: the bins at y 50 to 100 um, x 775 to 950 um rose to as
much as 0.90. Of 25 um bins over the whole strip (y below 175 um), 10
read 0.80 or more with the band capped and 15 in trial B.

These are placement estimates; the release run of section 12 is the first
to route the engine with this flow.

12. Release run of 38aeb70, stopped in the engine's ECO
=======================================================

Release 1.0 was started a third time at 11:52 UTC, as one run of the
sign-off target from a clean clone of commit 38aeb70 into an empty build
folder::

  make -j2 signoff NUM_CORES=12 SIGNOFF_FLAGS=--record

The engine's stages through the clock tree took under three minutes. Its
route stage ran from 11:55 to 12:37. Global routing left 12 and, after
repair, 15 overflowed cells, all at the macro edges, with setup +0.89 ns
(ss) and hold +0.02 ns (ff) on global-route parasitics, and its antenna
repair went from 171 nets to none. The detailed router reached 0
violations in its 16th pass, as the closure record's engine had::

  19,116  14,274  13,261  3,848  1,480  819  584  478  282  263
      68      38      38      3      3    3    0

In the section 9 engine, with the trim, the same passes had left 166 and
the 20th left 91. 47 nets then broke the antenna rule.

The ECO stage's check on extracted wires listed 29 nets (128 pins) within
a tenth of the 0.75 ns slew limit or over a limit, and no hold endpoint.
Its worst pins read far over the limit: 2.47 ns at ``u_mbist/_835_/B``,
2.25 ns on a pair-pipe net and 1.77 ns at the scan enables of 20 pipe
registers. The first, ``u_mbist/net2399``, is a ``buf_4`` with one load,
whose pins span 298 x 130 um from the strip east of the gap to a cell in
the gap, and its extracted wire holds 0.435 pF and 4.1 kOhm at the slow
corner: several times the wire that its pins' span asks for. The ECO put
a ``buf_8`` on each of the 29 nets and routed the 58 nets whose pins had
changed again. That routing came down slowly and stood still::

  2,488  1,371  1,330  1,081  939  895  892  848  784  784

Its tenth pass took 12 minutes on one thread, with no gain, and the run
was stopped at 13:14. At that rate the ECO alone would have run for hours,
and the top could not have been finished within the session. Release 1.0
is not made.

After two passes of the same routing (a copy of the stage, one pass
asked for), 986 of its 1,371 violations lay in 13 bins of 25 um at x 775
to 900 um, y 125 to 200 um: around the mouth of the gap, where the
strip meets it beside the east macro's corner. The gap between the
macros (x 705 to 822 um, y 157 to 580 um) held 2,584 logic cells after
the clock tree in this run and 2,553 in section 9, against 1,586 in the
closure record's engine (mean density in 25 um bins 0.35, 0.38 and 0.25).
The pin band's cap of section 9 moved about a thousand cells of the strip
into the gap, whose nets to the strip all pass its mouth. Four of the
five worst nets above have a load in the gap (at y 276 to 385 um) and a
driver in the strip. The likely cause of their extracted wire is that the
detailed router took them round the crowded mouth; the route's own wire
lengths were not read.

13. Trials after the stopped run
================================

Three trials took the routed engine of section 12 or its placement on,
each on six or seven threads beside the top trial of section 14.

**The ECO with every wire routed again.** The ECO stage's repair (29
``buf_8``) was run on a copy of the section 12 route, with every signal
net's wire destroyed so that the detailed router would route the whole
engine again from the guides, as its route stage had done. Destroying the
wires before ``global_route -end_incremental`` made the global router route
every net again, and it stopped with GRT-0232 (congestion too high).
Destroyed after it, the 18,030 nets were routed from the route stage's
guides and the router came down no faster than the ECO's own reroute::

  18,745  14,112  12,876  3,967  1,906  1,194  990  880  869  798

against 784 after as many passes in section 12, and the trial was
stopped. The flow's ECO is unchanged.

**The gap capped.** The placer's density cap over the pin band was kept
only under the dispatch pins and 50 um beyond them (x 293 to 743 um), and
the gap between the macros was capped at 30%. After the clock tree the gap
held 502 logic cells (mean 0.11 in 25 um bins, against 0.35), and of the
strip's 25 um bins 7 read 0.80 or more, against 15. The tree took 139
driver copies and split four clock nets (two of them the SRAM capture
clocks, at 1.16 and 0.82 ns of slew); 142 hold buffers were added,
against 261, and the mean register arrival at the slow corner fell to
2.759 ns. The port registers lay 0.205 ns before to 0.421 ns after the
mean, closer to the 0.5 ns limit than in section 11. Global routing
left 19 and then 18 overflowed cells at the macro edges, with setup
+0.49 ns. The detailed router's first passes came down more slowly than
in section 12::

  19,247  15,131  13,928  5,395  3,302  2,528  1,934

against 584 after as many passes in section 12, at 10 to 12 minutes a
pass on seven threads, and it was stopped. (It was stopped once for the
trial below and then run again from its global route, with the same
counts.) Where its violations lay was not read, since the router writes
its report only at its end. The strip held more logic at a higher density
in this trial, which is the likely cause. The gap is not capped in the
flow.

**Less global-route capacity at the mouth.** With the section 12
placement, ``set_global_routing_region_adjustment`` took 40% of met1 and
met2 over the mouth (x 664.6 to 861.9 um, y 117.0 to 197.0 um). The global
router then reported met1 and met2 resources of 1,135,370 and 1,657,419
(88,454 and 86,450 without the region), ran all 50 of its overflow
rounds, and left 1,726 overflowed edges, 1,566 cells of them away from the
macro edges and many over the macros, so the route stage stopped. The
region command does not serve this block as used here, and the trial
says nothing of the mouth's demand.

14. Top trial to sign-off
=========================

The top trial of sections 5 and 8 was taken on from its routed database
(flow of b466f18, around the engine views, GDS and sign-off run of the
closure record, flow of 1704df6) with the ECO stage, the antenna stage and
the final stage of commit 38aeb70, and then the top's full ``signoff``
run, all on eight threads. (A first start of it rebuilt the top's clock
tree stage, because the digest of ``flow/cts.tcl`` had changed; it was
stopped within a minute, and its log took the place of the earlier
``cts.log``; ``6_cts.odb`` was not touched.)

=========================  ==============  ================================
Stage                      Time (UTC)      Result
=========================  ==============  ================================
ECO check and ECO          13:16 to 13:45  70 nets, 46 hold delays; reroute
                                           of 232 nets 5,899 to 0 in 14
                                           passes
Antenna round 1            13:45 to 14:29  279 nets, 1,354 diodes, 0 placed
                                           cells moved; 10,310 to 0 in 16
                                           passes; 30 nets left
Antenna round 2            14:29 to 15:17  30 nets, 95 diodes; 3,313 to 1
                                           after 30 passes; 7 nets left
Antenna round 3            15:17 to 15:39  7 nets, 15 diodes; 2,378 to 1
                                           after 26 passes; 0 nets left
Final stage and GDS        15:39 to 15:40
Sign-off                   15:40 to 15:55  SIGNOFF FAIL
=========================  ==============  ================================

The first two rounds repeat those of section 8 count for count. The
antenna stage took 1 h 54 min, and the top's stages after routing took
2 h 24 min before its sign-off run.

Sign-off passed 24 checks, among them antenna, DRC, equivalence, IR drop,
the goals (2.00:1, 5,030,284 um2) and the clock-pin slew at the typical
corner, which the driver copies of d698fe1 meet. It failed these:

* ``electrical``: 509 pins over the 0.75 ns slew limit at ss_100C_1v60 in
  every mode (83 at tt, 47 at ff), on 40 nets, and 4 pins over their
  capacitance limit. The worst net, ``net7529`` (a ``buf_4`` with 14 loads
  over 376 x 10 um), holds 12 antenna diodes and, in the sign-off
  extraction, 0.79 pF and 8.6 kOhm, with 6.93 ns of slew at its far load.
  Three more nets of that kind read 5.6 to 6.6 ns. The other 36 read 0.75
  to 1.3 ns; most are nets of the ECO's own ``buf_8``, 1.3 to 1.4 mm
  long at y 649 to 684 um, each with 11 to 22 diodes. The ECO's check ran before the antenna stage,
  and no check or repair follows the diodes and the rounds' reroutes.
* ``slack``: hold -0.0004 ns at ff_n40C_1v95 in every mode, one endpoint
  (``u_dispatch/disp_data[53]`` to ``lookup_threshold_q[7]``, a scan
  path). Setup was +0.241 ns at ss (``match_ready`` to a merge clock gate).
* ``clocks``: port-register skew 0.659 ns at ss in func and bist (at most
  0.5), 2 of 176 port registers, ``u_dispatch/disp_data[149]`` at 5.862 ns
  against the mean 6.521 ns.
* ``routing`` and ``lvs``: the one violation that the antenna rounds left,
  a met2 short at (1,100.55, 766.70) um between a bin-table clock gate's
  output and its tree's first buffer
  (``u_beam_writer/g_entry[25].entry_clk``).
* ``record``: the figures differ from the recorded run of the closure
  record (cell area 212,908 against 191,880 um2, setup 0.241 against
  0.812 ns, wire 1.856 against 1.639 m), as the databases are not that
  run's.

The ECO stage's own check (``flow/eco_check.tcl``), run afterwards on the
database that the antenna stage saved (a copy of the script that reads
``7_eco.odb`` in place of ``7_route.odb``), lists 58 nets, among them the
four worst above with the same 6.93 ns, and 2 hold endpoints, one of them
the sign-off's miss. Before the antenna stage the same check had listed
70 nets, and the ECO had buffered them; the four worst nets were not among
them, since their drivers are not the ECO's buffers. The antenna stage
made them so.

The ``levels`` check is open, since the closure record's engine is OPEN
at its own level. The nets over the slew limit are the next cause at the
top: the antenna stage needs the electrical check and repair after it, or
diodes that do not lengthen the nets, before a release run can pass.

15. Engine with the band capped under the dispatch pins only
============================================================

The placer's density cap over the pin band was kept only under the
dispatch pins and 50 um beyond them (x 293 to 743 um), where all of the
band's violations of section 7 had lain, and the gap was left open as in
commit 38aeb70. The engine was built from its floorplan with that flow on
seven threads (twelve from the ECO on), the release run's synthesis.

=====================================  ==============  ==============
Figure                                 Section 12      Band under the
                                       (38aeb70)       dispatch pins
=====================================  ==============  ==============
Logic cells in the gap                 2,584           1,833
Gap density (mean of 25 um bins)       0.35            0.26
Strip bins at 0.80 or more             15              6
Hold buffers                           261             244
Mean register arrival (flow, ss)       2.932 ns        2.965 ns
Port registers from the mean (ss)      -0.050 to       -0.131 to
                                       +0.285 ns       +0.368 ns
Overflowed cells (all at macro edges)  15              16
Setup at global routing (ss)           +0.89 ns        +0.35 ns
Hold at global routing (ff)            +0.02 ns        +0.04 ns
Route stage                            42 min (12)     25 min (7)
Router passes to 0 violations          16              10
Antenna nets after detailed routing    47              25
ECO check: nets listed                 29              16
ECO check: worst slew (ss)             2.47 ns         1.66 ns
ECO reroute                            2,488 to 784    446 to 0
                                       after 10,       in 7 passes
                                       stopped
=====================================  ==============  ==============

The router's counts by pass were::

  15,953  11,416  10,316  1,870  331  85  22  20  20  0

and the ECO's reroute of the 32 nets that its 16 ``buf_8`` touched::

  446  226  206  43  3  3  0

The antenna stage's first round found 25 nets and placed 60 diodes with
no placed cell moved, and its routing left no violation and no net over
the rule, so the second and third rounds had nothing to do. The port
registers came 0.13 ns nearer the 0.5 ns limit than in section 12, at
placement estimates. This floorplan is the flow's from the commit that
adds this section.

The engine was then finished and judged by its full ``signoff`` run on
twelve threads. From the floorplan to the end of sign-off it took 50
minutes: route stage 25 minutes, ECO check and ECO 13 minutes, antenna
stage, final stage and GDS 3 minutes, sign-off 6 minutes. Sign-off passed
28 checks, among them routing, DRC, LVS, antenna, electrical, slack and
clocks. The die-area goal stayed open (listed), and the ``record`` check
failed, because the recorded figures are those of the closure record
(setup 0.848 ns against 0.325 ns, wire 752,720 against 732,400 um); a
run with ``--record`` writes them anew. Its figures:

=====================================  ==============  ==============
Figure (sign-off)                      Closure record  This run
                                       (1704df6)
=====================================  ==============  ==============
Setup (func, ss)                       +0.848 ns       +0.325 ns
Hold (ff)                              +0.033 ns       +0.038 ns
Mean clock latency (ss)                2.970 ns        2.913 ns
Clock skew (ss)                        0.858 ns        0.721 ns
Port-register skew (func, ss)          0.567 ns        0.226 ns
Cells as placed                        18,544          18,136
Standard-cell area                     141,571 um2     140,492 um2
Power (workload, tt)                   30.96 mW        31.16 mW
Static IR drop                         0.47%           0.468%
=====================================  ==============  ==============

The closure record's figures are those of its sign-off report. Against
the trimmed tree of sections 9 and 11 (3.203 ns at placement estimates)
the mean latency is 0.27 ns shorter, and the skew is 0.14 ns lower than
the closure record's. The port registers now lie well within the 0.5 ns
that the check allows them; in the closure record they were a listed
miss. Setup is lower, because the memory read
paths into the capture registers (``u_ring_odd/capture0``) bind, as at
global routing (+0.35 ns).

16. An electrical round after the top's antenna stage
=====================================================

The ECO stage was run once more, unchanged, on a copy of the top trial's
database after its antenna stage (section 14), twelve threads, with the
lists of the check in that section: 58 nets, 2 hold endpoints, and the
antenna stage's one router violation. Its first routing, of the two nets
of that short, came down from 1,638 to 1 in 30 passes and left it. The
repair then put a ``buf_8`` on each of the 58 nets and a delay on each
hold endpoint, and its routing of the 120 nets so changed went::

  3,659  1,299  1,001  326  143  104  76  36  36

It was stopped there, after 40 minutes in all, for the session's end, and
neither its electrical result nor the antenna rule on its new wires was
checked. The round is not in the flow. What it shows: the repair can be
run after the antenna stage, its reroute comes down at the top, and the
short left by the antenna rounds does not go by rerouting its two nets.
