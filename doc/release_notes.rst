.. ===========================================================================
.. release_notes.rst : releases, what was run and what is open
.. ===========================================================================

========================
Volans-BTM release notes
========================

1. Release 1.0
==============

Release 1.0 is commit ``39a2247``. **It is not signed off**: the engine
ends SIGNOFF OPEN with its die-area goal open, and the top ends
SIGNOFF OPEN with the open items of section 1.3.

1.1 How it was made
-------------------

The build is one run of the sign-off target from a clean clone into an
empty build folder, on twelve threads, started at 17:45 UTC on 2026-12-26
(release run record, section 17)::

  git clone <repository> release && cd release
  make -j2 signoff NUM_CORES=12 SIGNOFF_FLAGS=--record

The clone was of commit f4aff3d and was moved on to f4e6a76 at 17:53,
before any stage of the top had begun; f4e6a76 changes only the top's
clock tree script. That run synthesised both levels, built the engine and
then the top to GDS with the engine's views, and ran the full ``signoff``
of each level, in 3 h 7 min. It then stopped without the project's checks,
because the sign-off target lost the top run's exit status.

Commits 168e78a and 39a2247 mend that target (the status is kept, and the
top's ``signoff`` run waits for the engine's, whose report its LVS reads)
and bring ``signoff/pending`` to the run's results. No build stage reads
either file. The same command was run again at 39a2247 in the same build
folder from 21:10 UTC: every stage's digest was unchanged, the engine's
final stage ran again and wrote a database with the first run's digest,
no view and no stage of the top was rebuilt, both ``signoff`` runs were
made again, and then the project's checks (``make checks``). The figures
of the README's table come from that run, and ``runs/signoff.csv`` holds
the figures that its ``--record`` wrote. The release run record, section
17, gives each step and its times.

1.2 Results
-----------

======================  ==============================  ==============================
Item                    btm_engine                      btm_top
======================  ==============================  ==============================
Verdict                 SIGNOFF OPEN, 28 passed         SIGNOFF OPEN, 27 passed
Open checks             goals (die area, listed)        electrical, clocks (listed);
                                                        levels (the engine is OPEN)
Setup (func, ss)        +0.325 ns                       +0.282 ns
Hold (ff)               +0.038 ns                       +0.019 ns
Cells as placed         18,136                          23,391
Outline                 1,525.8 x 601.1 um,             3,172.2 x 1,585.8 um,
                        917,201 um2                     5,030,284 um2, 2.00:1
Power (workload, tt)    31.16 mW                        135.65 mW with four engines
Static IR drop          0.468%                          0.019%; sum 0.487%
======================  ==============================  ==============================

The project's checks (``make checks``) passed, except two:

* ``checks/memory_paths.py`` fails: the port-0 read data of the odd macro
  reaches its capture registers with 0.323 ns of setup slack at the slow
  corner (``dout0[27]``), against 0.5 ns. The figure is an estimate on
  the SRAM's typical-only Liberty view. It is an open item of this
  release.
* ``checks/cell_sources.py`` failed, because it had no entry for the
  clock-split cells that the flow's ``split_clock_nets`` adds. The commit
  after the release adds it; the same check on the release databases then
  passes (10 of 10) and counts 90,145 cells as placed without the 5,790
  antenna diodes (+3.6% against about 87,000).

Flat timing across both levels (setup +0.271 ns at ss, hold +0.021 ns at
ff, every engine port group met), scan shift on the final netlists (no
chain over 845 flops, each engine with five chains of its own), BIST on
the final netlists (5,137 cycles; a fault injected in each of the eight
macros in turn, seven of them in runs after the sign-off target, was
found and named),
the reset checks, the clock balance across the levels (engine flops
-0.064 to +0.212 ns from the top's mean) and the floorplan checks passed.

1.3 Open items
--------------

These rows stand in ``signoff/pending`` at the release commit, and the
memory-path miss of section 1.2 is open besides:

* ``btm_engine:goals:die_area_um2`` and ``engine_utilization``: the
  engine is 917,201 um2 against 830,000, and its synthesized cells fill
  0.337 of the core that its macros leave free, after three floorplans at
  the specification's area overflowed global routing (engine outline
  trials record).
* ``btm_top:electrical``: 44 pins over the 0.75 ns slew limit at
  ss_100C_1v60 (none at tt or ff) on four point-to-point nets of 1.3 to
  1.8 mm with 1 to 22 antenna diodes each, worst 0.963 ns. No electrical repair follows the antenna
  stage; moving the ECO after it was tried and not adopted (release run
  record, section 18).
* ``btm_top:clocks``: port-register skew 0.622 ns at ss (at most 0.5), one
  of 176 port registers (``u_dispatch/disp_data[150]``).

The top's ``levels`` check is open because the engine's report is OPEN.

1.4 What was not run
--------------------

* ``signoff run --release`` was not run, because its bars fail on any open
  item and both levels have one.
* ``make handoff`` is not part of the sign-off target. It was run after
  the release run in the same build folder, at 39a2247. It ran the top's
  final stage again (files of the same sizes; that they are the same
  bytes as the signed-off ones was not shown), wrote the top's views and
  the hand-off folder, whose manifest names each file and its database.
  The manifest gives the commit as ``39a2247-modified``, because the
  run's ``--record`` had rewritten ``runs/signoff.csv`` in the clone.
* The flow's own ``make lvs`` fails as installed and is not used. LVS is
  that of the ``signoff`` runs.
* The SRAM macro has a typical Liberty view only, so every figure on a
  macro path is an estimate.
* No silicon exists.

1.5 Known weaknesses
--------------------

* The engine's timing view gives its clock latency without the clock
  pin's driver, so the top reads the engine's hold from the view without
  that driver's delay.
* The memory-path figures rest on the SRAM's typical-only view, read at
  the slow corner.
* The top's part of the scan inputs' path reaches the engine's edge at
  8.462 ns, over the 7.0 ns that the engine's input budget leaves it; the
  flat path still has +1.161 ns of setup slack. The dispatch inputs miss
  the hold budget's edge (-0.321 ns at ss, -0.159 ns at ff) while their
  flat hold slack is +0.624 and +0.100 ns (integration notes, section
  3.1).
* A register access acknowledged before a core reset can be answered
  with stale data after it (the stale-acknowledge hazard of the design
  review).
* The top's ``core_clk`` tree is about 6.3 ns deep at the slow corner
  (mean insertion 6.323 ns, skew 1.896 ns), which every path across the
  engine boundary pays for in OCV.
* Three mutants of the engine and one of the top survive (verification
  document, section 3.3).
* A second make in a finished build folder could run a level's final
  stage again, though no digest changed; the results had the same digest
  (engine) or the same sizes (top). Make's debug output gave "unknown
  reasons" for the final database, one of three targets of one pattern
  rule. Commit e4ee4bf makes the DEF and netlist hang on the
  database alone, and a second make on a copy of the release folder then
  ran no final stage, with one job and with two.
* No electrical check or repair follows the antenna stage.

1.6 Changes after the release
-----------------------------

* Commit fb0b45f gives the cell-source check the clock-split cells as a
  known source, so that it passes on the release databases.
* Commit bd48622 puts a ``clkbuf_8`` ahead of the top's dispatch clock
  gate, to bring the dispatch port registers nearer the mean clock
  arrival. It was judged at the clock tree stage alone (release run
  record, section 19) and is not part of release 1.0.
* The ring macro model of the testbench fails a run on a port 0 read
  without a port 1 read of the same word (verification document,
  section 3.2). The top's surviving mutant, which selects port 0 in idle
  BIST cycles, is caught by it, and the top's mutant check catches 30 of
  30 and 20 of 20. The engine's three surviving mutants stand.
