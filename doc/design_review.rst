.. ===========================================================================
.. design_review.rst : review findings of the plan and their cover
.. ===========================================================================

========================
Volans-BTM design review
========================

1. Findings
===========

The plan was reviewed against the statement of work before design work
began, and again later by a second reading of the plan and the
requirements. Each finding below gives the failing case, its severity, the
fix taken into the specification and the testbench run or flow run that
covers it. Row T1 records a change to the top's RTL after the freeze, with
the failing case that led to it. Rows L1 to L3 come from a later reading of
that change and of the engine outline at 880,000 um2 against the plan, and
say what is still open. Runs are the testbench's ``+test`` names and the
flow's stages.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - Ref.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A track that passes the lost check waits under back-pressure while
       the beam keeps writing, and its fetch later reads overwritten slots,
       one of them in the cycle that port 0 writes it.
     - serious
     - Windows carry a 16-bit write sequence. The engine checks it against
       its own write count with a margin of 48, and a fetch starts only
       with a reserved result entry, so it never pauses.
     - ``backpressure`` and the SVA on each macro that port 1 never reads
       the address port 0 writes: pass
   * - R2
     - An unsigned or modular compare of 8-bit bins drops words after a
       beam pause or at the 255 to 0 wrap, and a long gap aliases old
       entries.
     - serious
     - Every word is accepted and a bin change is a forward step mod 256.
       Steps of 64 or more, a gap of ``GAP_LIMIT`` cycles, a reset and the
       end of BIST clear the table. Windows older than 60 bins are lost.
     - ``windows`` (wrap, gap, empty bins, steps of 63 and 64): pass
   * - R3
     - Parallel pairs give cross = n = 0, so d = 0 and a distant track wins
       on time alone.
     - serious
     - Below ``max(N_FLOOR, 1)`` on n, d is taken at the reference plane as
       max + min/2 of the offsets, in the RTL and the model.
     - ``windows`` (parallel and one-LSB pairs): pass
   * - R4
     - A core reset clears the core's view of ``reg_req`` and an
       acknowledged access runs again, completing the next read with stale
       data.
     - serious
     - A pending flag in the ``reg_clk`` domain, reset only by
       ``reg_rst_n``, is what crosses, and it clears at the acknowledge.
     - ``resets`` (core reset in each cycle of a register access): pass
   * - R5
     - The macro address pins miss their 0.04 ns transition limit when
       driven from the logic edge through a collar.
     - serious
     - Pin sides corrected, and each address and chip-select pin has a
       strong driver placed by script within about 40 um.
     - floorplan check on the routed engine: every macro input driven by
       its own ``buf_8`` within 45 um, pass; slew at sign-off of the
       engine: 0 pins over after the electrical ECO, pass (engine routing
       and sign-off record)
   * - R6
     - About 140 south pins overfill the central channel's met2 and met4
       tracks.
     - moderate
     - A 50 um corridor along the south edge, pins spread by interface,
       routes up the channel and both side margins.
     - top global route at 1.8:1: no overflow, pass; the top's detailed
       routing is not clean (top-level clock and route record)
   * - R7
     - Dispatch only to engines that report free costs two cycles a track.
     - moderate
     - Each engine holds one waiting track, and the top dispatches to an
       engine whose waiting register is empty.
     - ``workload``: 7.967 cycles a track at one pipe, pass
   * - R8
     - Comparing saturated record scores picks the worse candidate.
     - moderate
     - The compare and the threshold use the full 24-bit score. Only the
       record carries a shifted, saturated copy.
     - ``windows`` (large and small scores in one window): pass
   * - R9
     - Round-robin merge cannot keep completion order across engines.
     - moderate
     - The order between engines is free. One engine's records keep
       dispatch order, and records are matched by track id.
     - every traffic run (match by id): pass
   * - R10
     - Port budgets counted from the engine's clock pin leave the top too
       little of the input budget.
     - moderate
     - Budgets count from the mean clock arrival at the registers on both
       sides, with the top balanced to the engines.
     - port register skew at sign-off: engine 0.429 ns (at most 0.5),
       pass; top 0.796 ns on bin-table registers, fail; flat timing on
       the final databases: setup -0.006 ns and hold -0.084 ns, the
       worst on bin-table paths inside the top, fail (verification,
       section 4.9)
   * - R11
     - Reset synchronisers on a chain clear registers in mid-shift.
     - moderate
     - ``test_mode`` holds every synchroniser's output released, and reset
       registers use ``sdfrtp``.
     - scan shift simulation through every chain of the final netlists
       of both levels: pass (verification, section 4.9)
   * - S1
     - A track held at the port or before lookup while the beam advances
       256 bins is looked up against a window of the same bin number 256
       bins later, and returns a match with unrelated beam tracks.
     - serious
     - A sticky lost flag follows the track from its first offer: at the
       port on the offered bin, then in every stage to lookup, set when the
       window leaves the newest 60 bins or the table is cleared.
     - ``stall_alias``: pass
   * - S2
     - The engine's 16-bit lost check wraps after 65,536 writes, so a track
       that waits that long is judged present.
     - serious
     - The sequence check runs every cycle in the dispatch register and in
       the engine's waiting register, and its result is sticky.
     - ``long_wait`` (65,736 writes): pass
   * - S3
     - A register-clock reset during a write lets the core sample the
       requester's buses while they change, writing a wrong value to a
       wrong register.
     - serious
     - ``reg_write``, ``reg_addr`` and ``reg_wdata`` are captured in
       ``reg_clk`` flops at the request, and the core reads only those.
     - ``resets`` (register reset during a write with changing buses):
       pass
   * - T1
     - The window lookup read its six starts through six 64:1
       multiplexers of the bin table, whose select lines served all
       1,024 entry bits. Up to 1,075 of the top's nets crossed the middle
       of the spine, and detailed routing of the top stopped with 331
       violations, half of them among these multiplexers.
     - serious
     - The table is read in eight banks (entry mod 8), one 8:1 read a bank
       in the beam writer, and the dispatch rotates the bank outputs by
       the first bin's bank, in the same cycle and with the same results.
       The synthesized top falls from 19,281 to 13,695 cells.
     - every bench run on the RTL (``signoff --only bench``), with
       ``windows`` for empty bins, the bin wrap and windows across bank
       rows, and ``workload`` for 7.967 cycles a track and 51 cycles of
       latency: pass; coverage and mutants: pass;
       ``checks/bank_read.py``: every start of all 65,536 pairs of newest
       and track bin against entry (t - 2 + k) mod 64 of random tables,
       and lookup loads in cycles that enter a bin, pass; the top is not
       yet placed and routed again
   * - L1
     - Section 4.3 of the specification and the beam writer's comment say
       that bins t + 1 to t + 3 lie in the next row when t mod 8 is 5 to
       7, and bins t - 2 and t - 1 in the previous row when it is 0 or 1.
       Read as written, bin 6 of a track in bin 5 comes from row 1
       (entry 14), but it is entry 6. Only a bin whose bank passes 7 or
       falls below 0 changes row, which is what the RTL does.
     - minor
     - Section 4.3 now gives the rule per bin: bin t + d lies in the next
       row when (t mod 8) + d is 8 or more, and in the previous row when it
       is below 0. The beam writer's comment stays, because the RTL is
       frozen.
     - ``checks/bank_read.py`` on the RTL: pass; the RTL comment's wording
       is open
   * - L2
     - The engine floorplan at 880,000 um2 leaves a gap of 117.3 um
       between the macros (plan 60 um), a far strip of 25.3 um and side
       margins of 16.0 and 15.3 um (plan at least 30 um). It places 24
       ``ring_word`` pins east of the centre (plan west of it), and
       ``test_mode`` and ``scan_out[4:1]`` 116 to 130 um east of it. The
       floorplan check holds the plan's figures and fails 30 items on the
       placed engine, so the CI step ``engine_floorplan`` fails. With the
       far strip closed to the placer, the port-0 capture registers of
       the BIST compare stand 390 um (median) to 709 um from ``dout0``,
       against 18 to 84 um before. Global routing overflows in 12 to 24
       cells of the far strip's pin row, against 2 to 5 with the 38.3 um
       strip of the first sign-off.
     - serious
     - Section 9 of the specification gives each channel from the pins
       that it serves (sides at least 15 um, far strip at least 20 um, gap
       at least 60 um and open to the logic) and the pin spans by
       interface, and the floorplan check holds those targets (gap 60 to
       120 um, ring, clock, reset, test, scan and BIST pins within 150 um
       of the centre). The outline is now 917,201 um2.
     - ``flow/check_floorplan.py`` on the 917,201 um2 engine's
       ``4_global_place.odb``: 1,054 passed, 0 failed, with its self-test,
       pass; before the change 1,024 passed, 30 failed; ``dout0`` setup
       slack after the clock tree 3.197 ns (func and bist, slow,
       placement parasitics), pass; detailed routing of this outline is
       open
   * - L3
     - The engine die is 1,525.82 x 576.64 um (879,849 um2), over the goal
       ``die_area_um2`` of at most 830,000. The outline trials record
       calls it a listed miss, but ``signoff/pending`` holds no
       ``btm_engine`` row, so the engine's next full sign-off ends SIGNOFF
       FAIL on its goals rather than OPEN. The README still reports
       SIGNOFF PASS for the 1,523.1 x 631.0 um engine, and the pending row
       ``engine_utilization`` still gives 0.45 and 0.394, while the cells
       now start at 0.380 of the free core (109,541 of 287,925 um2) and
       fill 0.433 after placement.
     - serious
     - ``signoff/pending`` holds ``btm_engine:goals:die_area_um2`` and the
       utilization row at the new outline, and the README gives the
       outline and its miss.
     - the engine's ``goals`` check at its next full sign-off, not run;
       the figures are read from ``5_place.odb``
