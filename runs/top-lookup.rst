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

4. After the clock tree, around the 917,201 um2 engine
======================================================

With the engine at 1,525.8 x 601.1 um the spine is 329.1 um. The same top
was placed around that engine's placed views and taken through the clock
tree, and global routing of the result again ended with no overflow, with
794 nets across the cut at 0.3 of the die and 476 across the middle. Setup
slack on global-route parasitics was -0.59 ns at ``ss_100C_1v60``, on the
enable of a merge entry's clock gate::

  Endpoint: u_merge/g_engine[3].g_entry[0].u_entry_gate/u_cell/GATE
     3.68   clock network delay (propagated), at the gate
    15.92   data arrival time
    -0.55   slack (VIOLATED)

The gate's clock arrives 3.68 ns after the clock port, while the
registers that launch its enable sit at the end of the tree, about 6.5 ns
after it, so the enable path loses the difference. The placed views give
the engine a register latency of 1.93 ns rather than the routed engine's,
so the engine pin offsets of this run are not those of the final tree.

5. Not run
==========

These runs used the engine's placed views, so the top was not routed in
detail. The routed top is in the top-level closure record.
