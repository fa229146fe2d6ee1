.. ===========================================================================
.. closure.rst : engine and top closure at the new outlines
.. ===========================================================================

==================================
Run record: closure of both levels
==================================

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

3. Engine ECO and sign-off
==========================

The route stage's three antenna rounds found 77, 24 and 11 nets, and each
ended with no router violation. The ECO stage's check, on wires extracted
at all three corners, listed 10 nets over a slew or capacitance limit and
one endpoint within 0.03 ns of a hold miss
(``u_best/best_score[1]$_DFF_P_/D``, 0.030 ns, with 6.47 ns of setup
slack). Each net got a ``buf_8`` and the endpoint a ``dlygate4sd3_1``, 22
nets were routed again, and one antenna round left no violation. The first
run of that stage stopped, because the endpoint's name holds escapes that
the database lookup does not take, and the endpoints are now found through
the timer.

The full ``signoff`` run of the result passed 28 checks and ended SIGNOFF
OPEN. The following table compares it with the signed-off engine of the
first outline.

==============================  ===================  ===================
Figure                          1,523.1 x 631.0 um   1,525.8 x 601.1 um
==============================  ===================  ===================
die area                        961,112 um2          917,201 um2
cells as placed                 18,101               18,544
setup WNS (func, ss)            +1.255 ns            +0.848 ns
hold WNS (ff)                   +0.033 ns            +0.033 ns
router violations, DRC, LVS     0, clean, clean      0, clean, clean
antenna nets                    0                    0
static drop                     0.46% (8.3 mV)       0.47% (8.4 mV)
power (workload, tt)            31.4 mW              30.96 mW
clock skew at ss                1.18 ns              0.86 ns
port register skew at ss        0.429 ns             0.567 ns
verdict                         SIGNOFF PASS         SIGNOFF OPEN
==============================  ===================  ===================

The run's two open checks are listed in ``signoff/pending``::

  OPEN  clocks   port_skew/func/ss_100C_1v60/core_clk: 0.56727 ns (at most 0.5),
                 start_track[45]$_DFF_P_/CLK at 3.537, mean 2.97; 8 of 258 port registers over
  OPEN  goals    die_area_um2 917,201 against 830,000

The late port register's clock passes three of the tree builder's delay
buffers, a leaf that the trim delayed by one ``clkbuf_4`` (0.29 ns), and
then a ``clock_sink`` buffer (0.36 ns), which the branch-net step adds after
the trim::

   0.29   15.17 ^ clock_trim_1_3716/X (sky130_fd_sc_hd__clkbuf_4)
   0.33   15.50 ^ clkbuf_4_7__f_waiting_clk/X (sky130_fd_sc_hd__clkbuf_16)
   0.36   15.85 ^ clock_sink_3845/X (sky130_fd_sc_hd__clkbuf_4)
   0.01   15.86 ^ start_track[45]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)

The flow now gives the branch-net registers their buffers ahead of the
trim, so that the trim sees their delay. That change was run through the
clock tree of the engine only, where the leaves spread from 3.23 to 3.43 ns
after the trim at placement estimates. The engine and top databases of this
record were built before it.

The project's own checks on this engine passed: scan shift (five chains of
341 to 344 flops), memory paths (least 0.852 ns at ``dout0[22]``, where the
port-0 capture registers now stand in the strip, 4.22 ns on port 1, both
estimates on the SRAM's typical-only model), the clock tree (13 items;
insertion 3.117 ns mean and 0.901 ns skew at ss from the clock port with its
driver) and the floorplan (1,055 items).

4. Top around the 917,201 um2 engine
====================================

The top was rebuilt from its synthesis with the banked lookup at 2:1
(3,172.2 x 1,585.8 um, spine 329.1 um) around the final views of the engine
of section 3 (``make btm_top-gds``, ten threads). Its scan chains hold 833,
844 and 818 flops on ``core_clk`` and 82 on ``reg_clk``. With the engine's
mean register latency of 2.67 ns from its views, the engine clock pins came
out within 0.08 ns of the top's registers on their edges::

  clock: u_engine0 registers at 6.635 ns, its top edge registers (255) at 6.652 ns, offset -0.017 ns
  clock: u_engine2 registers at 6.541 ns, its top edge registers (255) at 6.617 ns, offset -0.076 ns

Hold repair at the three corners inserted 367 buffers after the clock tree
and 56 at the route stage. Global routing after repair ended with 3
overflowed cells, all beside the channel's edge at x = 821 um (met1 27%,
met2 19%), and setup slack on global-route parasitics was +0.92 ns, on the
enable of a merge entry's clock gate.

The detailed router reached 0 violations in its 13th pass, against the 331
that the earlier top left after its planned 8::

  22,983  15,638  14,148  2,708  679  239  176  126  79  47  7  7  0

Its antenna rounds found 308 and then 46 nets, and each round's routing came
back to 0 or near it.
The ECO stage's check, on wires extracted at the three corners, listed 18
nets over a slew or capacitance limit and 19 endpoints within 0.03 ns of a
hold miss. Each got its buffer or delay, 74 nets were routed again, and
three antenna rounds later the router reported no violation. On the finish
stage's extracted parasitics the top meets setup with +1.13 ns at
``ss_100C_1v60`` (an engine's ``scan_in[1]``) and hold on ``core_clk``
with +0.28 ns there, +0.10 ns at ``tt_025C_1v80`` and +0.04 ns at
``ff_n40C_1v95``, where the earlier top missed by 0.114 and 0.083 ns. The top holds 21,586 cells as placed,
antenna diodes included, against 29,156 before the banked lookup.

The finish stage's run of the engine was repeated inside the top's build.
The engine's database came out byte for byte the same, but its GDS did
not, because KLayout writes the date into it, so the engine's sign-off was
run again on that GDS before the top's.

5. Top sign-off
===============

The top's full ``signoff`` run at this layout passed 28 checks and ended
SIGNOFF OPEN. The following table compares it with the top's last run at
1.8:1 with the six 64:1 reads.

==============================  ==============================  =========================
Figure                          1.8:1, six reads (ffa0019)      2:1, banked lookup
==============================  ==============================  =========================
die                             3,166.6 x 1,757.1 um            3,172.2 x 1,585.8 um
die area                        5,564,170 um2                   5,030,284 um2
top's cells as placed           29,156                          21,586
router violations               305 (85 shorts)                 0
DRC markers, LVS shorts         73, 40                          0, 0
antenna nets                    311                             0
setup WNS                       -0.008 ns                       +0.812 ns
hold WNS                        -0.114 ns (tt)                  +0.035 ns
slew pins over 0.75 ns (ss)     239                             38
port register skew (ss)         0.796 ns (25 of 176)            0.706 ns (1 of 176)
clock-pin slew (tt)             187.85 ps (66 pins)             192.02 ps (9 pins)
static drop                     0.017% (0.30 mV)                0.017% (0.305 mV)
power, four engines included    135.5 mW                        133.3 mW
==============================  ==============================  =========================

The open checks, each listed in ``signoff/pending``::

  OPEN  electrical  slew/func/ss_100C_1v60: 38 pins over; worst eco_buffer_9656/A 1.081 ns (at most 0.75)
  OPEN  clocks      port_skew/func/ss_100C_1v60/core_clk: 0.70553 ns (at most 0.5),
                    u_merge/fill_q[7]$_DFF_PN0_/CLK at 5.537, mean 6.243; 1 of 176 port registers over
                    slew/func/tt_025C_1v80: 192.02 ps (at most 150), u_dispatch/disp_data[75]$_SDFF_PN1_/CLK
  OPEN  levels      btm_engine: build/signoff/btm_engine/report.json says OPEN

The project's own checks on both final databases passed (verification
document, section 4.9). Flat timing over both levels gives +0.575 ns of
setup and +0.033 ns of hold, and the engines' flops lie -0.096 to +0.298 ns
from the top's mean clock arrival, against the 0.54 to 0.62 ns of the
earlier top. The two levels' static drops add to 8.73 mV (0.485%) on VDD,
and each engine's 30.96 mW enters through its own supply pins.

6. Not run
==========

The electrical misses were not diagnosed, and the port-skew change of
section 3 was run through the engine's clock tree only. No ``make signoff``
from a clean checkout was run.
