# Volans-BTM

Volans-BTM is the beam-to-downstream track matcher of a kaon experiment's
Level-1 trigger ASIC, in sky130hd at 80 MHz. For every downstream track it
finds the beam track of a five-bin window that passes closest in space and
time, and returns a 32-bit match record. The top level `btm_top` writes the
beam stream into four time rings, extrapolates and dispatches downstream
tracks, and merges the records. The hardened partition `btm_engine`, placed
four times, holds one ring of two 512x32 1RW+1R SRAM macros and scores the
candidates. Memory BIST (March C- on all eight macros) and full scan are
built in.

![Top level after routing, release 1.1](runs/top-route-1.1.png)

**Release 1.1 (the build of commit 2fe561d) is not signed off.** Its build
is one `make signoff` from a clean checkout of commit 2fe561d into an empty
build folder; the clone was moved to 9b1799a during the engine's global
placement, a commit that changes only the checks' shared module (release
1.1 run record, section 5; release notes, section 1). The engine ends
SIGNOFF OPEN: it passes 28 checks and misses only its die-area goal,
917,201 against 830,000 um2, where three floorplans at the goal overflowed
global routing (engine outline trials record). The top ends SIGNOFF FAIL.
It passes 25 checks, among them setup in every mode and corner, the port
register skew, DRC, LVS, routing, IR drop and its outline goals. These
fail or stay open:

- antenna (fails): one net, `u_regs/_0267_`, at a met1 ratio of 512
  against 400, which four antenna rounds left over the rule;
- slack (fails): hold at the typical and fast corners on one scan input
  path, `scan_in[0]` to `u_extrap/input_id_q[0]`, -0.045 ns at ff. The
  flow judged port hold with all three corners loaded, where the port
  delays take a later reference register than sign-off's session of one
  corner does;
- clocks (fails): only on its pending row for the port register skew,
  which this build met (0.391 ns). Commit 292ccc2 removes the row;
- electrical (open, listed): three pins of one clock net at up to
  0.820 ns at the slow corner, where a split copy of the top's tree drives
  two far-sink copies 1.3 mm to either side. No data net is over the
  limit;
- levels (open): the engine's report is OPEN.

Every project check of `make checks` passed except two. Flat timing
misses hold on the same scan input path (-0.028 ns at ff). The
cell-source check failed on the dispatch gate delay buffer, whose name
carries a number that its entry did not allow; with that entry mended
(c750d1a) it passes on the same databases. The memory-path check, a miss
in release 1.0 (0.323 ns), now passes with at least 3.176 ns, because the
read capture registers stand beside their macro pins.

Against release 1.0, the engine's setup went from +0.325 to +1.381 ns, the
top's port register skew from 0.622 to 0.391 ns, and the top's slew misses
from 44 pins on four data nets to three pins on one clock net (release 1.1
run record, sections 2 to 5). The run built the engine in 37 minutes and
the top in 1 h 31 min, and both sign-offs were done 2 h 28 min after the
start.

## Targets and results

The following table gives each target of the requirements against its
measured figure. "Release 1.1" is the release run (commit 2fe561d from a
clean checkout, moved to 9b1799a as above): the check named is that run's
`signoff` check or the project's own check in `make checks`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 80 MHz (12.5 ns) | 12.5 ns in func, bist and shift | release 1.1, `sdc` |
| Setup and hold, every mode and corner, engine | no negative slack | +1.381 ns setup (func, ss), +0.023 ns hold (ff) | release 1.1, engine `slack` |
| Setup and hold, every mode and corner, top | no negative slack | +0.489 ns setup (func, ss); **hold -0.045 ns** (ff) and -0.030 ns (tt) on `scan_in[0]` to `u_extrap/input_id_q[0]`, a miss | release 1.1, top `slack` |
| Track interval x pipes | at most 8.0 cycles | 7.967 | release 1.1, `bench` (`workload`) |
| Idle latency beyond the fetch | at most 24 cycles | 19 (51 - 32) | release 1.1, `bench` (`workload`) |
| Pair pipes (`PAIR_PIPES`) | 1 to 2 | 1 | release 1.1, `bench` |
| BIST cycles | at most 12,000 | 5,128 | release 1.1, `bench` (`bist`) |
| Memory-path slack (estimates, typical-only SRAM model) | at least 0.5 ns | read 3.176 ns or more (`dout0[29]` of the even macro), write 5.836 ns, address and select 7.126 ns | release 1.1, `checks/memory_paths.py` |
| Size as placed | about 87,000 cells | 89,929 without antenna diodes (4 x 17,294 + 20,753, +3.4%), 96,094 with them | release 1.1 databases, `checks/cell_sources.py` at c750d1a |
| Engine cells | at most 36,000 | 14,875 synthesized, 18,070 placed | release 1.1, `size` |
| Top's own cells | 45,000 at most in synthesis | 13,691 synthesized | release 1.1, `size` |
| Scan chains | at most 1,000 flops | top 845, 818, 832 and 82 flops, each engine 5 chains of its own; 9,425 scan flops shifted end to end on the final netlists | release 1.1, `checks/scan_shift.py` |
| Flat timing across both levels | no negative slack | setup +0.444 ns (func, bist, ss), hold +0.092 ns (ss); **hold -0.028 ns** (ff) on the same scan path, a miss | release 1.1, `checks/flat_timing.py` |
| Clock balance across the levels | engine flops within 0.3 ns of the top's mean | -0.027 to +0.147 ns at ss | release 1.1, `checks/clock_tree.py` |
| BIST on the final netlists | within 12,000 cycles, faulted macro reported | 5,137 cycles; a fault in macro 5 found and named (release 1.0 also faulted the other seven in turn) | release 1.1, `checks/bist_netlist.py` |
| Engine outline | die area at most 830,000 um2 | **917,201 um2** (1,525.8 x 601.1 um), listed miss | release 1.1, engine `goals` |
| Engine utilization | 50% start | **0.337** of the free core synthesized (listed miss), 0.434 routed | floorplan log and `flow/check_floorplan.py`, release 1.1 |
| Die | aspect 1.8 to 2.2, area at most 5,120,000 um2 | 2.00, 5,030,284 um2 (3,172.2 x 1,585.8 um) | release 1.1, top `goals` |
| Macro area per engine | at least 569,000 um2 | 569,077 um2 | release 1.1, engine sign-off figures |
| Static IR drop per rail | 1.5% a level, 3% together | engine 0.468% (8.42 mV); top 0.025% (0.453 mV, with the engines' 4 x 31.31 mW through its grid); sum 0.493% (8.88 mV) on VDD | release 1.1, `ir`; `checks/ir_levels.py` |
| DRC and LVS | clean | clean at both levels, 0 router violations | release 1.1, `drc`, `lvs`, `routing` |
| Antenna | no net over the rule | engine clean; **top one net** at a met1 ratio of 512 against 400, a miss | release 1.1, `antenna` |
| Electrical (slew, capacitance) | Liberty and SDC limits | engine clean; top **3 pins over 0.75 ns at ss** on one clock net, worst 0.820 ns (listed miss) | release 1.1, `electrical` |
| Port-register skew | within 0.5 ns of the mean | engine 0.394 ns; top 0.391 ns | release 1.1, `clocks` |
| Coverage, lines and branches | 90% | 100%, 100% | release 1.1, `coverage` (also in CI) |
| Mutants caught, engine | 85% and 70% | 96.7% (29/30), 85% (17/20) | release 1.1, engine `mutants` |
| Mutants caught, top | 85% and 70% | 100% (30/30), 100% (20/20) | release 1.1, top `mutants` |
| Power | | engine 31.31 mW, block 136.58 mW with four engines (workload, tt) | release 1.1, `power` |
| Sign-off | SIGNOFF PASS | **engine OPEN** (goals); **top FAIL** (antenna, slack, clocks; open electrical, levels) | release 1.1 |

Release 1.0 (commit 39a2247) and its figures are described in the release
notes, section 2, and its run record.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and the tools of the machine: Yosys (with `read_slang`), OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, Magic and Netgen, and Python 3. It uses
the sky130A kit in `$PDK_ROOT` (`sky130_fd_sc_hd` and `sky130_sram_macros`)
and OpenROAD-flow-scripts' sky130hd platform in `$FLOW_HOME` for its tracks
and RC settings.

## Building and testing

The test command, which CI runs, is:

    .ci/run

It runs the reference model's self-test, checks that the committed test
cases equal freshly generated ones, runs `signoff` on the RTL (bench,
coverage and mutants), takes the engine through global placement with the
tools' own checks in every mode and on to placement and its early views,
holds the placed engine
to the floorplan and scan targets (`flow/check_floorplan.py`, with its
self-test), synthesises the top and runs `signoff --early` on both levels.

It takes about 10 minutes on four cores. Other targets: `make synth`,
`make btm_engine-place`, `make btm_engine-gds`, `make btm_engine-abstract`
(the engine's views), `make btm_top-gds` (which builds the engine first),
`make checks` (the project's own scripts in `checks/` on the final
databases, see the verification document, section 4), `make handoff`
(GDS, LEF, Liberty, netlist, SPEF and SDC of both levels with a manifest,
see the integration notes, section 1) and `make signoff`,
which builds every level to GDS, runs `signoff` on each as soon as its GDS
is built (with `-j2` the engine is judged while the top is built; the
top's run waits for the engine's) and then the checks. Each stage saves a
database in `build/LEVEL/` and runs again only when the content of its
inputs changes. `build/` holds every result and is rebuilt from the
committed files. In the release 1.1 run, on twelve threads, the engine took
37 minutes from synthesis to its views, the top 1 h 31 min from its
floorplan to its GDS, and both sign-offs were done 2 h 28 min after the
start (release 1.1 run record, section 5).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench and the quiet macro model |
| `model/` | reference model and case generator |
| `tests/cases/` | generated stimulus and expected records |
| `constraints/` | SDC per level and mode |
| `flow/` | Tcl flow library, per-block setup, floorplan and grid, own checks |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, integration notes, verification, review |
| `runs/` | run table and records, with layout pictures |
