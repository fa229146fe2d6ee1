.. ===========================================================================
.. engine-signoff.rst : clean engine routing and its sign-off runs
.. ===========================================================================

=========================================
Run record: engine routing and sign-off
=========================================

1. Supply straps on the macro pins
==================================

The first routed trial left 15 shorts, most of them between the core
supply straps and the macros' ``dout1`` pins. The grid stops each met4
strap at the macro outline, and the macros' signal pins are met4 shapes
along that same edge. A scan of the database found 40 straps ending within
1.5 um of a used pin, some of them overlapping it::

  VSS strap 527850 5200 529450 170160 near pin dout1[27] 529180 170760 529560 171820
  VDD strap 279450 5200 281050 170160 near pin dout1[7]  279620 170760 280000 171820

Every core strap that meets a macro's top or bottom edge away from the
macro's own supply bars is now cut back to the routing cell beyond the pin
row (to a multiple of 6.9 um), together with its vias and its pin shape
(92 straps). The grid script then checks that every supply pin shape lies
on a strap of its net. That check failed on the database of the first run
of the cut, which had shortened the straps but left their pin shapes
whole::

  pdn: pin shape 1438650 587280 1440250 625840 of VDD lies on no strap

With the pin shapes left whole, the router still saw supply metal below
``u_ring_even/dout1[7]`` and stopped on two shorts at that pin.

2. Global routing at the macro edges
====================================

With the straps cut, global routing of the engine ends with 2 overflowed
routing cells (14 before the cut), both in the row of cells that a macro's
top edge covers by 0.8 um. The router gives no vertical capacity to a cell
that a macro covers in part, and that row holds the 80 port-0 pins of each
macro::

  violation type: Vertical congestion
    srcs: net:din0\[10\]
    comment: capacity:0 usage:1 overflow:1
    bbox = (869.4000, 586.5000) - (876.3000, 593.4000) on Layer -

The route stage accepts overflow only in cells on a macro edge, at most 10
of them, and stops otherwise before detailed routing. The guard was seen to
stop on a planted overflow away from the edges and on a limit of 0. Antenna
repair reroutes with the same allowance, since its incremental reroute
stopped on those cells (GRT-0232).

3. Routed engine
================

The following table compares the first trial with the routed engine of
commit d7234bd (slack from the finish stage's extracted parasitics).

============================  ================  ================
Figure                        First trial       Straps cut back
============================  ================  ================
global-route overflow         14 (allowed)      2, macro edge
router violations             15 shorts         0
antenna nets after repair     11                0
setup WNS at ss_100C_1v60     +1.415 ns         +1.76 ns
hold WNS at ff_n40C_1v95      +0.036 ns         +0.05 ns
============================  ================  ================

The detailed router reached 0 violations in its first pass. The two antenna
rounds that followed (42 and then 4 nets) each took about ten minutes.

4. First sign-off run
=====================

A full ``signoff run`` of this engine passed routing, DRC, LVS, antennas,
IR drop, slack in every mode and corner, gate-level simulation, coverage
and mutants, and failed three checks::

  FAIL  electrical   slew/*/ss_100C_1v60: 15 pins over; worst u_ring_even/u_macro/din0[14]
                     0.863 ns (at most 0.75)
                     port_buffers: 39 ports meet logic with no buffer or pad between
  FAIL  clocks       slew/*/tt_025C_1v80: 205.04 ps (at most 150),
                     g_pipe[0].u_pipe/cross_carry[22]$_DFF_P_/CLK; 1 of 1712 pins over
  ERROR record       runs/signoff.csv has no row for btm_engine

The fixes were these:

- Every port now meets a buffer. Placement runs ``buffer_ports`` and gives
  the inputs under case analysis (``test_mode``, ``scan_en``) a buffer with
  ``insert_buffer``.
- The register on the pipe's gated clock hung on a branch net, 290 um from
  its ``clkbuf_16``. After the tree, every register on a net that also feeds
  clock cells gets a ``clkbuf_4`` of its own.
- Every signal input of a macro now gets a ``buf_8`` 6 um outside the
  macro edge, as the address and chip-select pins already had, so the
  data, mask and write-enable pins see a short wire from a strong driver.
  ``repair_design`` at the route stage stopped on the long nets into those
  drivers, because a kept cell is a load there (RSZ-3006), so the drivers
  are released for that repair and kept again after it.

Two other fixes were tried and dropped. A ``repair_design`` round in the
ECO stage on the extracted wires left wires off the routing grid, and the
detailed router then stopped (DRT-1010, non-orthogonal wires). A slew
margin of 50% at the route stage stopped on RSZ-3006 before the drivers
were released.

5. Second sign-off run and the electrical ECO
=============================================

With the port buffers, the branch-net clock buffers and a driver at every
macro input, the engine routed with 5 overflowed cells on the macro edges,
0 router violations after two antenna rounds, and 0 antenna nets. Its
sign-off run failed only ``electrical``, on three nets at the slow corner
and on one macro output at every corner::

  fail slew/func/ss_100C_1v60: 7 pins over; worst
       u_ring_even/u_ring_even_u_macro_addr1_0_driver2782/A 1.004 ns (at most 0.75),
       u_mbist/_478_/Y 1.003 ns (at most 0.75)
  fail capacitance/func/ss_100C_1v60: 1 pins over; worst
       u_ring_odd/u_macro/dout0[4] 64.45 fF (at most 27.56)

The flow's own report of the routed engine, on its extracted wires, lists
the same pins. The ECO stage now runs a check in a session of its own,
which extracts the routed wires with the kit's maximum rules and lists the
nets over a slew or capacitance limit (4 nets: ``addr1[0]``,
``contexts[113]``, ``net1787`` and ``u_ring_odd/dout0[4]``). Each gets a
``buf_8`` beside its driver, only the new cells may move, the 8 nets whose
pins changed lose their wires, and the router finishes them incrementally.
It reached 0 violations, and the same check on the result lists no net.
Extraction in the routing session itself left the router's patches as
off-grid wires, and the router then stopped on them (DRT-1010), so the
check stays in a session of its own.

6. Signed-off engine
====================

The ECO's new nets first broke the antenna rule on two nets (ratios 623
and 903 against 400), so the ECO now repairs antennas after its reroute
as the route stage does (5 diodes, one round). The sign-off run of that
engine (the flow of commit b3f1808, sign-off on four cores) ends with
``SIGNOFF PASS btm_engine: 29 passed``. The following table gives its
figures.

==================================  ==========================================
Figure                              Value
==================================  ==========================================
setup WNS                           +1.255 ns (func, ``ss_100C_1v60``)
hold WNS                            +0.033 ns (func, ``ff_n40C_1v95``)
router violations, DRC, LVS         0, clean, clean (macros as black boxes)
antenna nets                        0
static IR drop                      0.46% (8.3 mV) on VDD, 0.46% on VSS
power                               31.4 mW (workload, ``tt_025C_1v80``),
                                    20.9 mW of it in the macros
clock latency, skew, slew           3.154 ns mean at ss, 1.180 ns skew,
                                    124 ps worst pin slew at tt
port register skew                  0.429 ns at ss (at most 0.5)
cells                               14,875 synthesized, 18,101 placed
                                    (139,090 um2, 76.2% with the macros)
coverage, mutants                   100% lines and branches, 27 of 30 and
                                    17 of 20 caught
==================================  ==========================================

.. image:: engine-route-clean.png

Three mutants survive, which the testbench does not yet catch: bit 12 of
the first partial product in the pair pipe's multiplier
(``btm_pair_pipe.sv``, line 75), bit 0 of the fetch's latched index
(``btm_cand_fetch.sv``, line 218) and bit 0 of the result queue's first
entry (``btm_result_queue.sv``, line 96). The check ``levels`` does not
apply to the engine alone, and ``record`` wrote the run's figures to
``runs/signoff.csv``.
