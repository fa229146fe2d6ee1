.. ===========================================================================
.. closure.rst : engine and top closure at the new outlines
.. ===========================================================================

=================================
Run record: closure of both levels
=================================

1. Engine at 917,201 um2
========================

The engine was rebuilt from its floorplan at 1,525.8 x 601.1 um with the
channel rules of the engine outline trials record, taps in every row
segment, the clock gates among their registers, hold repaired at all three
corners, and the route stage stopping after 20 passes
(``make btm_engine-gds``, twelve threads). Global routing after the clock
tree and after repair ended with 10 and 13 overflowed cells, all in the
rows that the macros' far edges cover in part.

The detailed router came down as follows, reaching 0 in pass 16::

  19,646  14,936  13,812  4,242  1,898  866  609  454  315  281
     139      71      45     40     40   40    0

The 40 violations of passes 13 to 15 were 26 met1 shorts and 12 spacing
markers on met1 and met2, which the router cleared in its last pass of
that setting.

2. Engine clock latency
=======================

The engine's registers see the clock 3.00 ns after its pin at
``ss_100C_1v60`` (1.70 ns at the typical corner, 1.16 ns at the fast). The
pipe's 695 registers, the largest gated group, set that figure. Their clock
passes the root buffer, two levels of ``clkbuf_16`` and ``clkbuf_8`` over
an average of 730 um to the pipe's clock gate, the gate itself, and three
or four levels over the 1,500 um strip (695 sinks, average sink wire
671 um), and the leaf trim then delays the early leaves by one or two
``clkbuf_4`` to the 90th percentile. Before the trim the leaves spread
from 2.86 to 3.13 ns, after it from 2.89 to 3.21 ns. The latency comes
from the strip's length and from the gate that stands between the root
and most registers. No change was made to it in this run.
