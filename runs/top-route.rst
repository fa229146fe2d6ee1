.. ===========================================================================
.. top-route.rst : top spine, clock tree and routing
.. ===========================================================================

======================================
Run record: top-level clock and route
======================================

1. Spine height
===============

With the routed engine's outline (1,523.1 x 631.0 um), a 2:1 die leaves a
spine of 266.6 um between the engine rows. The top's logic fills the spine
from about x = 300 um to x = 1,950 um, and the nets whose pins lie on both
sides of a vertical cut were counted on the placed top (engine views from
the placed engine, four threads). The following table gives the counts.

==============  ==================  ==================
Cut (x, um)     Aspect 2.0 (nets)   Aspect 1.8 (nets)
==============  ==================  ==================
317             443                 398
633             375                 438
950             777                 904
1,267           959                 1,075
1,583           876                 914
1,900           527                 275
==============  ==================  ==================

A 266.6 um spine offers about 780 met1, 390 met3 and 78 met5 tracks across
a cut, and met1 also carries the cells' own wiring. Global routing of the
placed top at 2:1 was still in its overflow rounds after 19 of 30 when it
was stopped. At 1.8:1, the lowest aspect that the outline allows, the
spine is 440.6 um and the same global route ended with no overflow in
2 minutes. The die is now 3,166.6 x 1,757.1 um.

2. Layer adjustments
====================

After the clock tree, global routing with adjustments of 0.3, 0.2, 0.1,
0.1 and 0.1 on met1 to met5 spent about 30 s a round in its overflow
rounds and was still in them after 24 rounds (12 minutes). Two rounds left
1,934 overflowed cells, 1,301 of them on four scan nets that crossed a
south engine where the router has no capacity::

  violation type: Vertical congestion
    srcs: net:scan_out[13]
    comment: capacity:0 usage:1 overflow:1
    bbox = (331.2000, 400.2000) - (338.1000, 407.1000) on Layer -

The spine is 10.8% full, so the top keeps its capacity on met3 to met5 and
holds back 10% on met1 and met2 only. Global routing of the same database
then ended with no overflow in 18 s, with met1 at 28% and met2 at 21% of
their capacity.

3. Placement density
====================

At the engine's global-placement density of 0.60, the top's dispatch
multiplexers (about 11,400 cells, 75,900 um2) were packed into one block in
the middle of the spine. Detailed routing of that top, on four threads,
ended its first pass with 52,661 violations, 30,197 of them met1 shorts,
and its second with 43,970. It was stopped there, since each pass took
17 minutes.

Two changes were judged on the placed top:

=====================================  ===========  ===========  ==============
Placement                              Setup WNS    Cut at       Global route
                                       (placed)     x = 1,267
=====================================  ===========  ===========  ==============
density 0.60                           +1.15 ns     1,075 nets   no overflow
table in sixteen bit columns           +0.46 ns     1,345 nets   not done in
                                                                 15 minutes
density 0.35                           +0.54 ns     1,188 nets   no overflow,
                                                                 15 s
=====================================  ===========  ===========  ==============

The bit columns moved each bit's 64 registers, and the 9,587 cells that
only one bit reaches, into a column of their own. Synthesis built the
multiplexers from ``nand2`` and ``o21ai`` cells whose select lines serve
every bit, so the columns added crossings rather than removing them, and
they were dropped. The top is placed at a density of 0.35.

4. Clock tree and routing
=========================

The top was built on the routed engine's views (LEF and one Liberty view
a corner). The tree builder reads the engine's insertion delay
(``max_clock_tree_path``, 3.33 ns at the slow corner) and left the engine
clock pins 0.5 to 1.3 ns early, so the clock stage now delays each engine
pin by one ``clkbuf_8`` a round for up to eight rounds. The engines'
registers then lie within -0.08 to +0.09 ns of the top's registers on
their edges at the slow corner (placement estimates)::

  clock: u_engine0 registers at 6.323 ns, its top edge registers (255) at 6.349 ns, offset -0.027 ns
  clock: u_engine1 registers at 6.312 ns, its top edge registers (255) at 6.395 ns, offset -0.083 ns

Global routing ended with no overflow before and after repair. Detailed
routing on 10 threads was stopped, as planned, after 8 passes, which took
about 45 minutes. The following table gives the violations after each
pass.

=====  ======  ======  ======  =====  =====  =====  ====  ====  ====
Pass   0       1       2       3      4      5      6     7     8
=====  ======  ======  ======  =====  =====  =====  ====  ====  ====
Count  47,171  38,102  34,494  8,128  2,809  1,185  648   433   331
=====  ======  ======  ======  =====  =====  =====  ====  ====  ====

The 331 left are 233 shorts, 97 spacing faults and one cut short, mostly
on met1 (233) and met2 (97). Half of them (165) lie in one 200 x 100 um
area at x = 1,200 um, y = 900 um, in the dispatch multiplexers. The ECO
stage's reroute of their 139 nets came down to 163 after 10 of its 16
passes (about 25 minutes) and was stopped there for time, so the top's GDS
is made from the route stage's database with its 331 violations.

The top's CTS and routing ran on the engine views written before the
engine's ECO gained its antenna round. That round changed the engine's
Liberty views by less than 0.3 ps on a few arcs and 12.5 um2 of area, and
left its LEF unchanged. The top's finish, GDS and sign-off read the final
views. A rebuild from a clean checkout runs the top on the final views.

5. Sign-off run
===============

The full ``signoff run`` of the top (eight cores, 17 minutes, every mode
at every corner, the engines from their signed-off run) ends with::

  SIGNOFF FAIL btm_top (not signed off): 21 passed; failed: structure, crossings,
  routing, antenna, drc, lvs, slack, clocks, electrical

The following table gives the failures.

.. image:: top-route.png

============  ================================================================
Check         Figure
============  ================================================================
routing       305 router violations in the sign-off's own count, 85 shorts
drc           73 markers (m1.2 46, m2.2 24, m1.7 1, m2.7 2), all near the
              router's violations
lvs           40 shorts, one of them a clock-trim net to VSS at x = 2,025 um
antenna       311 nets over a ratio of 400, worst 480 (no antenna round after
              detailed routing)
slack         setup -0.008 ns (func, ss) at two bin-table clock-gate enables;
              hold -0.050 ns (ss), -0.114 ns (tt), -0.083 ns (ff) on scan
              paths between bin-table registers
clocks        port register skew 0.796 ns (at most 0.5), clock-pin slew
              187.85 ps at tt (at most 150), both on bin-table registers
electrical    239 pins over 0.75 ns at ss, worst 1.061 ns
structure     write-data bits 31 to 24 unread and not listed
crossings     2,148 register-port crossings with no entry
============  ================================================================

Bench, gate-level simulation, coverage (100% lines and branches), mutants
(30 of 30 and 19 of 20), equivalence, grid, placement, IR drop (0.017%,
the top's own cells), power (135.5 mW with each engine at 31.4 mW),
constraints and ``levels`` pass. The write-data bits were then listed
under ``[[allow]]`` and the register port's crossings under
``[[crossing]]`` (a synchroniser for the pending and done flags, qualified
buses each way), and every other miss in ``signoff/pending``. A second full
run of the same layout ends with::

  SIGNOFF OPEN btm_top (not signed off): 23 passed; open: routing, antenna,
  drc, lvs, slack, clocks, electrical

The bin table drives most of what is left. Its 1,024 registers feed six
64:1 multiplexers a bit, about 3,000 select pins, and its 64 gated clocks
reach registers spread over the spine. A next pass can cap the top's
placement density in that area, give the router its full 64 passes and an
antenna round, and run the electrical ECO at the top once it handles port
nets.
