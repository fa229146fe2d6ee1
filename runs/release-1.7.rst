.. ===========================================================================
.. release-1.7.rst : RTL mends and the rebuild of both levels, release 1.7
.. ===========================================================================

==========================
Run record: release 1.7
==========================

1. What changed
===============

Release 1.7 mends five faults of the release 1.6 RTL and takes
``ENGINE_OFF`` into the RTL, so both levels were built again. The flow,
constraints and floorplan are those of release 1.6. The following table
gives the changes.

=================================  ==========================================  ======================
Fault                              Mend                                        Test that fails before
=================================  ==========================================  ======================
Core reset after ``reg_ack`` rose  the core reset reaches ``reg_clk`` logic    ``reg_core_reset``:
loses the write, and the           only through a further two-flop             a write acknowledged at
acknowledge returns after the      synchroniser, and ``reg_ack`` has no        the fifth edge read 4
reset                              asynchronous clear (specification 8.2)
Core reset assertion reaches       as above                                    ``reg_ack`` monitor:
``reg_clk`` data logic unsynced                                                changed 0.25 to 10 ns
                                                                               after an edge
``GAP_LIMIT`` lowered below the    the gap timer clears at "at least" the      ``gap_limit``: code 0
idle time never clears the table   limit, on a 17-bit count (4.2)              where 2 is due
Windows of 65,536 words or more    a recent flag per bin table entry; a        ``long_windows``:
are matched from overwritten       window whose first bin has no flag is       windows of 65,539 and
slots                              lost (4.3)                                  65,574 words matched
Ring macros without scan wrap      53 observe flops per macro on the           ``scan_shift.py``
                                   chains, behind a clock gate open in test    capture test: 12 pin
                                   mode and BIST (8.4)                         groups unobserved
=================================  ==========================================  ======================

The dispatch's ring check now takes the write sequence as an argument,
because Icarus did not re-evaluate a continuous assignment whose function
read it from the module. The bank-read check's harness connects
``engine_off``, which had stalled its dispatch (2 lookup loads against at
least 500).

2. How it was run
=================

The engine and the top were built in one clean clone on eight threads,
with the testbench and documents still changing in other folders. The
engine started at commit 605ef77, which carried every RTL change. Later
commits changed only the bench, checks and documents, so ``git pull``
rebuilt no stage. Each level's sign-off ran in the same folder::

  git clone <repository> release17 && cd release17      # at 605ef77
  make btm_top-gds NUM_CORES=8
  git pull                                              # bench, checks, documents
  make signoff-btm_engine NUM_CORES=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record
  git pull                                              # pending row removed
  signoff run signoff/btm_engine.toml -j 5 --record --out build/signoff/btm_engine_2
  signoff run signoff/btm_top.toml -j 12 --record --out build/signoff/btm_top

The engine took 1 h 20 min to its views (19:37 to 20:57) and the top
1 h 59 min to its GDS (22:56). The engine's first sign-off failed only on
the pending row ``btm_engine:electrical``, since nothing failed under it,
and the row was removed. The second run's folder was then moved to
``build/signoff/btm_engine``, where the top's levels check reads it, and the
first run's to ``btm_engine_first``.

3. Engine
=========

The engine meets every check but its die area, which stays listed. Its
slew and capacitance, which release 1.6 missed on one repeater net, now
pass. The following table gives the figures against release 1.6.

=========================  ==================  ==================
Figure                     Release 1.6         Release 1.7
=========================  ==================  ==================
Verdict                    OPEN, 27 passed     OPEN, 28 passed
Setup (func, ss)           +0.137 ns           +0.131 ns
Hold (ff)                  +0.060 ns           +0.056 ns
Port register skew (ss)    0.127 ns            0.100 ns
Electrical                 15 pins (listed)    pass
Synthesized cells          14,875              15,020
Placed cells               \-                  18,350
Power (workload, tt)       31.49 mW            31.55 mW
IR drop                    0.468%              0.468%
Mutants                    29/30, 17/20        29/30, 17/20
Spares                     232, 149.0 um       224 (1.30%), 139.3 um
=========================  ==================  ==================

The worst setup path is again a scan input into a spare flop
(``scan_in[2]`` to ``spare_14_flop``). The project's checks on the engine
all pass: scan shift and the new capture test (56 items, 106 macro inputs
observed, each seen at 0 and 1 at least 9 times in 32 patterns), memory
paths (write 5.081 ns, read 2.830 ns, both read ports behind buffers only),
clock tree (14), floorplan (1,055), spares (4), reset (17) and bank read
(4).

4. Top
======

The top's first sign-off ended SIGNOFF FAIL with 27 checks passed. Setup,
hold, slew, DRC, LVS, crossings, equivalence, bench, gatesim, coverage and
mutants pass. Two checks failed:

* ``antenna`` failed only on its pending row: the top meets the antenna
  rule, and the row ``btm_top:antenna`` was removed.
* ``clocks`` failed on port register skew, 1.691 ns at ss against 0.5 ns
  (0.962 at tt, 0.632 at ff), from one of 177 port registers::

    fail port_skew/func/ss_100C_1v60/core_clk: 1.6912 ns (at most 0.5),
      spare_07_flop/CLK at 7.961, mean 6.27; 1 of 177 port registers over

  The register is a spare flop, and the cause is not traced. It stands as
  ``btm_top:clocks`` in ``signoff/pending``.

No second run was made with the rows changed, so the top's verdict stays
that of the first run. The following table gives the figures.

=========================  ==================  ==================
Figure                     Release 1.6 base    Release 1.7
=========================  ==================  ==================
Verdict                    OPEN, 29 passed     FAIL, 27 passed
Setup (func, ss)           +0.974 ns           +0.862 ns
Hold (ff)                  +0.059 ns           +0.061 ns
Antenna                    1 net (listed)      pass
Electrical                 pass                pass
Port register skew (ss)    0.343 ns            **1.691 ns**
Synthesized cells          13,691              14,202
Power (workload, tt)       139.33 mW           141.02 mW
IR drop (top, sum)         0.033%, 0.501%      0.030%, 0.498%
Mutants                    30/30, 20/20        30/30, 20/20
Coverage                   100%, 100%          100%, 100%
=========================  ==================  ==================

The project's checks on the top all pass but the spare plan. Flat timing
gives setup +0.848 ns at ss and hold +0.061 ns at ff (117 items). Clock
balance passes (38 items): the engines' flops lie -0.039 to +0.084 ns from
the top's mean at ss and +0.025 to +0.062 ns at ff, where release 1.6 had
``u_engine3`` at +0.362 ns. Scan shift passes through all 24 chains (99
items), BIST on the netlists in 5,137 cycles with a fault found (9),
floorplan (629), cell sources (10) and the IR sum (28, 0.498% on VDD).
The spare check fails on the share (406 cells, 2.02% against 2%) and on
the reach (224.0 um against 150 um), both listed.

.. image:: top-route-1.7.png

5. Not run or open
==================

* The top's second sign-off, with its rows changed, was not run.
* ``make handoff`` and ``make checks`` as one call were not run; each
  check of ``make checks`` was run alone on the final databases, with the
  results above.
* ``signoff run --release`` was not run, because its bars fail on any open
  check.
* The port skew of ``spare_07_flop`` and the top's spare reach are not
  traced.
* One top mutant in a sign-off draw of a helper run (``u_engine3.u_mbist``
  ``bist_done`` stuck at 0 in its set statement) survived while the bist
  run passed with 5,128 cycles, the same as without it, although the
  sequencer waits for every engine's done. It looks as if the mutant did
  not take effect, and it is not settled. The release run's draw caught
  30 of 30.
* The SRAM macro has a typical Liberty view only, so memory path figures
  are estimates.
