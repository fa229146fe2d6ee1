.. ===========================================================================
.. engine-floorplan.rst : engine outline trials at the 50% start
.. ===========================================================================

=====================================
Run record: engine outline trials
=====================================

1. Goal
=======

The specification sets the engine's die area at 830,000 um2 at most, the
outline at which the synthesized cells fill about half of the core that the
two macros leave free. The routed engine of the first sign-off was
1,523.1 x 631.0 um (961,112 um2). Each trial below was taken through
placement (``make btm_engine-place``, four threads) and judged by global
routing of the placed database on met1 to met4. The congestion pictures are
those of the global router's heat map.

2. Trials
=========

The first floorplan at the 50% start (1,523.1 x 535.8 um) kept the fixed
channels of 40, 60 and 35 um, capped at 40%, and its strip below the macros
was about 60 um tall. It overflowed by 33,747 (engine global routing
overflow record).

The next three trials took their channels from the pins that they serve.
The outer sides are 15 um (ten port-0 control pins and their drivers), the
far strip 20 um plus the routing-cell offset (the 70 port-0 data pins of
each macro and one row of drivers), and the pins lie under the logic of
their interface: the ring write under the gap, dispatch under the west
half and records under the east half. The gap is open to the logic, and
global placement runs at density 0.70.

- Gap open. The engine keeps its 1,512 um core width and the gap takes
  the rest (117.3 um). Die 1,525.8 x 530.4 um, strip 82.5 um.
- Narrow. The gap stays at 60 um and the die narrows to 1,470.6 x 549.4 um,
  for a strip of 96.3 um.
- At the goal. The gap-open floorplan grown to 825,896 um2 (strip 89.4 um),
  once with the sides and far strip capped at 20% and once with them closed
  to the placer, so that only the macro pin drivers, which are placed after
  global placement, stand there.

The following table gives global routing of each trial at the flow's
adjustments (0.10 on met1, 0.05 on met2), and in two trials with none.

===================  ===========  =========  ==========  ==========  ============
Trial                Die (um2)    Strip      Overflow    No adjust.  met1 / met2
===================  ===========  =========  ==========  ==========  ============
first (50%)          816,055      about 60   33,747      not run     not read
gap open             809,295      82.5 um    4,252       1,539       77% / 76%
narrow               808,017      96.3 um    5,327       not run     79% / 70%
goal, capped         825,896      89.4 um    not run     5,378       79% / 76%
goal, closed         825,896      89.4 um    7,494       4,238       81% / 75%
880,000 um2, closed  879,849      123.9 um   24          not run     53% / 33%
===================  ===========  =========  ==========  ==========  ============

.. image:: engine-floorplan-gap-open.png

.. image:: engine-floorplan-goal.png

3. Diagnosis
============

In the gap-open trial the router's overflowed cells lay over the macros,
where no horizontal track exists. The nets there join two points of the
strip, for example a repair buffer chain from x = 788 um to x = 1,179 um at
y = 44 um, which the router took round over the east macro because the
strip had no horizontal track left::

  violation type: Horizontal congestion
    srcs: net:net1676
    comment: capacity:0 usage:1 overflow:1
    bbox = (821.1000, 345.0000) - (828.0000, 351.9000) on Layer -

The strip carries the pair pipe along 1,500 um, and its horizontal demand
on met1 and met3 grows faster than its height shrinks. Global routing
demand rose from 94,000 to 141,000 between the 124 um and the 89 um strip,
at the same netlist, as the placer's detours took the freed tracks. The
narrow die, with a taller strip and a narrower gap, did no better, because
its gap took less of the logic. Met4 stayed below 35% in every trial, so
the shortage is on the horizontal layers, which the macros block.

At 880,000 um2 the strip is 123.9 um and global routing overflows in 24
cells, all in the row of routing cells that the macros' far edges cover in
part, where the port-0 pins are. The route stage accepts up to 30 such
cells, as it accepted two to five in the first sign-off.

.. image:: engine-floorplan-880k.png

4. The 880,000 um2 outline through the clock tree
=================================================

The first full run of the 880,000 um2 outline (global placement at 0.70)
passed global routing after the clock tree with 41 overflowed cells, ten of
them in one column along a supply strap beside the control pins, once met1
was given no adjustment. Its detailed router then ended the first pass with
55,840 violations, most of them met1 shorts, with 44% of all wire on met1::

  Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
  Metal Spacing        0      0   5008      0   1444      0    800      0     12
  Short                0      2  33177     88   9776      8   3424      5    267

The second pass was no better after half of it, and the run was stopped.
With global placement back at 0.60 and met1 at 0.10, global routing after
the clock tree overflowed in 2,111 cells, 1,703 of them away from the macro
edges, and the route stage stopped before detailed routing.

5. Outcome
==========

The engine's die is 917,201 um2 (1,525.8 x 601.1 um, strip 151.5 um), with
the channel rules of section 2. Global routing after the clock tree ended
with 8 overflowed cells, all on the macro edges (met1 55%, met2 33%), and
the detailed router started at 20,293 violations and came down to 16,219 in
its second pass. The die area stays a listed miss, 917,201 um2 against
830,000. Outlines between 880,000 and 920,000 um2 were not tried.

6. Outlines not built
=====================

No outline with the macros stacked or turned was built. The following figures
are arithmetic on the floorplan logs, and they are the reason. The engine's
synthesized cells take 109,541 um2 (floorplan log of release 1.4), and the
table below gives their share of the region that holds the logic, the strip
and the gap, in the outlines of sections 2 to 5.

=====================  ===========  ==============  ===========  ============
Outline                Die (um2)    Logic region    Cells share  Result
=====================  ===========  ==============  ===========  ============
goal, closed           825,896      184,281 um2     59%          overflow
880,000 um2            879,849      236,541 um2     46%          router stopped
release                917,201      278,349 um2     39%          routed
=====================  ===========  ==============  ===========  ============

The top's outline goal holds four engines of the same shape. Stacked macros
are 833 um tall, so a 2:1 top of 5,120,000 um2 takes the engines in one row,
at most 755 um wide and therefore at least 1,099 um tall at 830,000 um2.
After the die margins, a 20 um far strip and a 20 um channel between the
macros for the upper macro's read pins, the strip below is about 215 um by
744 um, 160,000 um2, and the cells would fill 68% of it, or 49% with both
30 um side columns counted. That is denser than the 880,000 um2 outline,
which did not route, and the upper macro's 125 pins would reach the strip
only along the side columns, over up to 833 um.

With the macros turned by 90 degrees (416.5 um wide, 683.1 um tall) and
side by side, the logic takes a column between them. The engine is then at
least about 725 um tall, for a 30 um channel round one end of the macros
that takes each macro's 80 port-0 nets to its outer side, and so at most
1,145 um wide. After two 20 um outer strips and the die margins, the column
is about 261 um wide, 189,000 um2, and the cells would fill 58% of it,
about as much as the goal outline that overflowed. Four such engines fit
the top's aspect goal only turned by 90 degrees in one row, where their
pins face the channels between them. Each channel would then carry the
540 nets of two engines, against about 195 vertical tracks on met2 and
met4 in 60 um, so it would need about 150 um.

7. Macro pin drivers
====================

``repair_design`` at the placement stage stopped on a net into a macro pin
driver (RSZ-3006) once the logic moved away from the outer sides. The
drivers are now released for every ``repair_design`` of the flow, as the
route stage already did.
