.. ===========================================================================
.. top-lookup.rst : top placement and global routing with the banked lookup
.. ===========================================================================

=======================================
Run record: top-level banked lookup
=======================================

1. Cause
========

Half of the top's 331 router violations, and most of the nets that crossed
the middle of the spine, came from the window lookup. Its six 64:1 reads of
the 16-bit bin-table entries shared their select lines across every bit,
took 7,548 synthesized cells, and drew the table's 1,024 entry bits into the
dispatch. The banked read (specification, section 4.3) makes one 8:1 read in
each of eight banks inside the beam writer and rotates the eight results
into edge order in the dispatch, so only 128 bits leave the table.

2. Synthesis
============

The following table compares the synthesized top before and after the
change (``make synth``).

=================  ============  ============
Figure             Six reads     Banked
=================  ============  ============
top's own cells    19,281        13,695
top's own area     131,798 um2   107,453 um2
dispatch           9,704 cells   2,902 cells
beam writer        2,804 cells   4,043 cells
lookup logic       7,548 cells   1,925 cells
=================  ============  ============

3. Placement and global routing
===============================

The banked top was placed at 2:1 (3,172.2 x 1,585.8 um, spine 378.1 um)
around the placed views of the 879,849 um2 engine, and its placed database
was routed globally on met1 to met5 with the flow's adjustments. The
earlier figures are those of the 1.8:1 die with the six reads at global
placement density 0.35 (top-level clock and route record), so the two
columns differ in die and engine as well as in the lookup. The count is of
nets whose pins lie on both sides of a vertical cut of the die.

==================  ==============  ==============
Cut (share of die)  Six reads       Banked
==================  ==============  ==============
0.1                 454             273
0.2                 467             398
0.3                 841             786
0.4                 1,188           404
0.5                 922             451
0.6                 543             360
0.7                 199             218
0.8                 152             161
0.9                 54              56
==================  ==============  ==============

Global routing of the banked top ended with no overflow, with met1 and met2
below 30% of their capacity, and setup slack of +1.12 ns on global-route
parasitics at ``ss_100C_1v60``. The largest count now lies at 0.3 of the
die, inside the group of the top's logic in the spine's west half, and the
middle cut carries half as many nets as before.

.. image:: top-place-banked.png

4. Not run
==========

This placement used the engine's placed views, so its clock tree and
routing were not run. The routed top is in the top-level closure record.
