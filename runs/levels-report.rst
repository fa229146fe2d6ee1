.. ===========================================================================
.. levels-report.rst : supply current and cell count over both levels
.. ===========================================================================

==========================================================
Run record: supply current and cell count over both levels
==========================================================

Two scripts were run on the final databases of the layout of commit
ffa0019 and on the IR outputs of both levels' last full sign-off runs,
which judged exactly these databases. The top's database is
``build/btm_top/8_final.odb`` (SHA-256 2a5ebe4f33a5207a) and the engine's
``build/btm_engine/8_final.odb`` (d25cc420f7af8ba5). The synthesized
netlists are ``build/synth/btm_top.v`` (aa5cee9a117b7466) and
``build/synth/btm_engine.v`` (e7dfbb54c660dc81). The commands were these::

  openroad -python -exit checks/ir_levels.py -- build/signoff/btm_top/ir build/btm_top/8_final.odb \
    --engine build/signoff/btm_engine/ir build/btm_engine/8_final.odb --selftest
  openroad -python -exit checks/cell_sources.py -- build/btm_top/8_final.odb build/synth/btm_top.v \
    --engine build/btm_engine/8_final.odb build/synth/btm_engine.v --selftest

Both ended with no failure (``ir_levels: 32 passed, 0 failed`` and
``cell_sources: 14 passed, 0 failed``), and both now run in ``make checks``.

1. Engine current at the top
============================

The top's solver script gives each engine instance the power of the
engine's own sign-off run, 31.396 mW, out of 135.531 mW in all. Each engine
has 61 met4 pin straps on each net, and the top's met5 straps meet them
over via segments (123 on VDD). The current file lists every grid segment
with the current through it, but no node voltages and no current into a
cell.

Two ways of counting were compared. A segment with one node on an engine's
pin shapes and the other off them carries current onto the pins, and these
segments form a cut between the top's grid and the engine. A sum over every
segment that ends on the pin shapes also takes in the segments that run
along a strap between two of its own nodes. Those carry the same current
again, once for each strap length that it passes, so that sum is wrong. The
following table gives both for the four engines against 4 x 31.396 mW at
1.8 V (69.77 mA).

=====================================  =========  ======  =========  ======
Count                                  VDD (mA)   Share   VSS (mA)   Share
=====================================  =========  ======  =========  ======
segments onto the pin shapes           69.766     100.0%  69.766     100.0%
every segment ending on the shapes     138.087    198%    113.411    163%
=====================================  =========  ======  =========  ======

The cut gives each engine 17.441 to 17.442 mA on both nets, which is its
power at 1.8 V to four digits::

  pass  VDD  u_engine0             17.441 mA onto its VDD pins over 123 segments, 100.0% of 31.396 mW at 1.8 V (at least 99%)
  pass  VDD  engine pins carry 125.58 mW, against 4 x 31.396 mW = 125.58 mW of the engine's own run

The check fails below 99%. The solver must pass every ampere of an engine
across the cut, its file rounds each segment to four digits, and current
that flows out again through another via can only raise a sum of
magnitudes. A lower share therefore means that part of the engine's power
was drawn at nodes that are not its pins. The top's own figure of 0.30 mV
is thus not that of its own cells alone, since the 125.58 mW of the engines
flows through the same grid. Inside the engine the same count gives each
ring macro 5.804 mA, all of it over 4 segments where the engine's met4
straps run into the macro's supply bars (about 1.45 mA each, the largest
current in the engine's solver log).

2. Drop over both levels
========================

The specification shares the 3% static drop a rail as 1.5% in each level,
and the drops of the levels add. The top's voltage file holds one voltage
for each engine, at a single terminal, and none along the pin straps, over
which the top's solver spreads the engine's current in its own way. The
engine's own run fed its straps over their whole length at 1.8 V, so by
superposition no node of the engine lies lower than its own drop below the
lowest of its strap voltages. The engine's drop is therefore added to the
top's worst drop on the rail. That bounds the top's voltage at every node
of its grid, the straps included, because the lowest voltage of a grid fed
at fixed sources lies at a node that draws current. The drop at the engine
terminals is given for comparison. The following table gives the figures.

==========================================  ========  ========
Figure                                      VDD (mV)  VSS (mV)
==========================================  ========  ========
engine, worst (at ``u_ring_even/u_macro``)  8.301     8.247
top, worst on the rail                      0.270     0.301
top, at the engine terminals                0.182     0.118
sum, engine and top's worst                 8.571     8.548
sum, engine and top at the terminals        8.483     8.365
bound, 3% of 1.8 V                          54.0      54.0
==========================================  ========  ========

The sums are 0.476% and 0.475% of the supply::

  pass  VDD  engine 8.301 mV at u_ring_even/u_macro + top 0.270 mV = 8.571 mV (0.476%), within 3% (54.0 mV)
  pass  VSS  engine 8.247 mV at u_ring_even/u_macro + top 0.301 mV = 8.548 mV (0.475%), within 3% (54.0 mV)

3. Cells as placed
==================

Every placed cell is matched by name to the synthesized netlist, taps,
fill and macros aside, and every cell that synthesis did not make is
given a source from the instance names that the flow scripts and tools
give. The following table gives the counts of each level.

=============================  ==========  =======
Figure                         Engine      Top
=============================  ==========  =======
synthesized                    14,875      19,277
removed by repair              449         935
kept from synthesis            14,426      18,342
added after synthesis          2,905       8,466
placed                         17,331      26,808
antenna diodes                 770         2,348
=============================  ==========  =======

The removed cells are buffers, and one tie cell at each level. With the
diodes the placed counts are those of the sign-off runs' ``placed_cells``
(18,101 and 29,156). The following table gives the sources of the added
cells.

=====================  ==============================================  ======  =====
Source                 Flow step                                       Engine  Top
=====================  ==============================================  ======  =====
port buffers           ``buffer_ports`` and ``insert_buffer``, place   267     247
macro pin drivers      global placement                                114     0
placement repair       timing-driven global placement (``place``)      1,281   4,876
electrical repair      ``repair_design`` (``wire``, ``load_slew``,     238     730
                       ``max_cap``)
setup repair           ``repair_timing -setup``                        0       0
hold repair            ``repair_timing -hold``                         301     703
clock tree             ``clock_tree_synthesis``                        257     736
clock leaf trim        leaf trim of the clock tree stage               216     410
branch-net registers   clock tree stage                                223     749
engine clock pins      top clock script                                0       15
macro clock leaves     engine clock script                             4       0
ECO buffers            ECO stage                                       4       0
total                                                                  2,905   8,466
=====================  ==============================================  ======  =====

The timing-driven global placer keeps its repair buffers, and at the top
they are 58% of what was added. Of the 6,309 repair buffers of the top,
3,004 sit at the top level and 2,524 in ``u_dispatch``, and the nets with
the most are ``scan_en`` (183), ``track_bin[0]`` (105) and
``core_rst_sync_n`` (31). In the engine, 680 of 1,824 are in the pair pipe
and 87 on ``scan_en``.

The whole design places 4 x 17,331 + 26,808 = 96,132 cells, 10.5% over the
plan of about 87,000 (specification, section 10), and 101,560 with the
5,428 antenna diodes. The engine is 4% under its 18,000, and the top's own
26,808 cells are 79% over its 15,000. Its synthesis already gave 19,277.

4. Faulty inputs
================

Each script was run on faulty inputs, and each run failed with exit 1.
The inputs were a missing IR folder, the top's folder with its VSS voltage
file cut inside a line and with its VDD voltage file cut to 200,000 lines,
the engine's folder given with the top's database, the top's netlist cut
to 1.2 MB and the engine's netlist given for the top. The following lines
are from those runs::

  FAIL  could not run: IR folder build/bad/nothing does not exist
  FAIL  could not run: .../ir_cut/VSS.voltage.csv line 113345 has 4 fields, not 6
  FAIL  could not run: .../ir_lines/VDD.voltage.csv lists 199999 terminals against 205246 instances
        on VDD in the database (5247 missing, such as ['_3_'], 0 not in the database)
  FAIL  could not run: build/signoff/btm_engine/ir/VDD.voltage.csv lists 57582 terminals against
        205246 instances on VDD in the database (204378 missing, such as ['ANTENNA_1000'], 56714 not in
        the database)
  FAIL  could not run: build/bad/btm_top_cut.v does not end with endmodule
  FAIL  could not run: build/synth/btm_engine.v holds no module btm_top

The self-tests also read a folder without a VSS log, a current file cut to
half its rows (caught against the segment count of the log), a netlist cut
inside a module and one cut after a module, and a missing netlist and
database. ``ir_levels.py`` must also fail with each engine's power doubled
and with a hundredth of the bound. A database cut to half its length made
OpenROAD abort with exit 134 before the script could print a line, which
still fails ``make checks``.

5. Open points
==============

- The top's share of the drop along the engine's pin straps rests on the
  top's own spreading of the engine current, because no voltage along the
  straps is written.
- The 99% share judges a sum of current magnitudes. A current that enters
  an engine over one via and leaves over another would raise it and can't
  be told apart.
- ``repair_design`` names its buffers alike at global placement,
  placement, clock tree and routing, so electrical repair is given in one
  line for all four stages.
- No setup repair ran at either level, so the names of its moves
  (``rebuffer``, ``split``, ``clone``) were not seen in a database.
