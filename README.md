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

![Top level after routing, release 1.5](runs/top-route-1.5.png)

**Release 1.5 (the build of commit ccba67c) is not signed off.** Its
build is one `make signoff` from a clean checkout of commit ccba67c into
an empty build folder (release 1.5 run record, section 7; release notes,
section 1). Both levels end SIGNOFF OPEN and neither fails a check:

- the engine passes 28 checks and misses only its die-area goal, 917,201
  against 830,000 um2, where three floorplans at the goal overflowed
  global routing (engine outline trials record);
- the top passes 29 checks, among them setup and hold in every mode and
  corner, clocks (port register skew 0.296 ns at ss), antenna, electrical,
  DRC, LVS, routing, IR drop and its outline goals. Only levels is open,
  because the engine's report is OPEN.

All 13 project checks of `make checks` pass, flat timing across both
levels among them (setup +1.289 ns, hold +0.062 ns at ff). Release 1.5
rebuilds the clock trees of both levels. The tree builder's delay chains
are taken out of the top's tree, every clock gate, leaf and engine pin is
balanced on the timer's arrivals, and each engine pin's own driver is sized
on the extracted wires in the first ECO round. The top's registers are
0.60 ns apart at ss (1.61 ns in release 1.4), the engine flops lie -0.067
to +0.082 ns from the top's mean, and neither database holds a clock buffer
or inverter without loads (release 1.5 run record, sections 1 to 7). A
second build of the top on release 1.4's placement kept its port register
skew at 0.221 ns, but left one engine 0.173 ns after the top's mean in flat
timing, because the engines' latency depends on the size of their pin
driver (release 1.5 run record, section 8). The run built the engine in 37
minutes and the top in 54 minutes on eight threads, with other runs on the
machine, and both sign-offs were done 1 h 41 min after the start.

## Targets and results

The following table gives each target of the requirements against its
measured figure. "Release 1.5" is the release run (commit ccba67c from a
clean checkout): the check named is that run's `signoff` check or the
project's own check in `make checks`, all of which passed.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 80 MHz (12.5 ns) | 12.5 ns in func and bist, 50 ns in shift | release 1.5, `sdc` |
| Setup and hold, every mode and corner, engine | no negative slack | +0.714 ns setup (func, ss, on a scan input; +1.65 ns without them), +0.059 ns hold | release 1.5, engine `slack` |
| Setup and hold, every mode and corner, top | no negative slack | +1.271 ns setup (func, ss), +0.060 ns hold | release 1.5, top `slack` |
| Track interval x pipes | at most 8.0 cycles | 7.967 | release 1.5, `bench` (`workload`) |
| Idle latency beyond the fetch | at most 24 cycles | 19 (51 - 32) | release 1.5, `bench` (`workload`) |
| Pair pipes (`PAIR_PIPES`) | 1 to 2 | 1 | release 1.5, `bench` |
| BIST cycles | at most 12,000 | 5,128 | release 1.5, `bench` (`bist`) |
| Memory-path slack (estimates, typical-only SRAM model) | at least 0.5 ns | read 3.646 ns or more, write 5.360 ns, address 6.609 ns, select 5.414 ns | release 1.5, `checks/memory_paths.py` |
| Size as placed | about 87,000 cells | 87,124 without antenna diodes (4 x 17,008 + 19,092, +0.1%), 92,782 with them | release 1.5, `checks/cell_sources.py` |
| Engine cells | at most 36,000 | 14,875 synthesized, 17,761 placed | release 1.5, `size` and `placement` |
| Top's own cells | 45,000 at most in synthesis | 13,691 synthesized | release 1.5, `size` |
| Scan chains | at most 1,000 flops | top 839, 824, 832 and 82 flops, each engine 5 chains of its own (344 flops at most); 9,425 scan flops shifted end to end on the final netlists | release 1.5, `checks/scan_shift.py` |
| Flat timing across both levels | no negative slack | setup +1.289 ns (func, bist, ss), hold +0.275 ns (ss) and +0.062 ns (ff); every engine port group met | release 1.5, `checks/flat_timing.py` |
| Clock balance across the levels | engine flops within 0.15 ns of the top's mean (the plan's 0.3 ns) | -0.067 to +0.082 ns at ss, +0.015 to +0.056 ns at ff | release 1.5, `checks/clock_tree.py` |
| Clock buffers and inverters without loads | none | 0 of 235 in the engine, 0 of 2,135 in the flat top (release 1.4: 65 and 447) | release 1.5, `checks/clock_tree.py` |
| BIST on the final netlists | within 12,000 cycles, faulted macro reported | 5,137 cycles; a fault in macro 5 found and named (release 1.0 also faulted the other seven in turn) | release 1.5, `checks/bist_netlist.py` |
| Engine outline | die area at most 830,000 um2 | **917,201 um2** (1,525.8 x 601.1 um), listed miss | release 1.5, engine `goals` |
| Engine utilization | 50% start | **0.337** of the free core synthesized (listed miss), 0.439 routed | floorplan log and `checks/clock_tree.py`, release 1.5 |
| Die | aspect 1.8 to 2.2, area at most 5,120,000 um2 | 2.00, 5,030,284 um2 (3,172.2 x 1,585.8 um) | release 1.5, top `goals` |
| Macro area per engine | at least 569,000 um2 | 569,077 um2 | release 1.5, engine sign-off figures |
| Static IR drop per rail | 1.5% a level, 3% together | engine 0.468% (8.42 mV); top 0.023% (0.410 mV, with the engines' 4 x 30.95 mW through its grid); sum 0.491% (8.83 mV) on VDD | release 1.5, `ir`; `checks/ir_levels.py` |
| DRC and LVS | clean | clean at both levels, 0 router violations | release 1.5, `drc`, `lvs`, `routing` |
| Antenna | no net over the rule | clean at both levels | release 1.5, `antenna` |
| Electrical (slew, capacitance) | Liberty and SDC limits | clean at both levels | release 1.5, `electrical` |
| Port-register skew | within 0.5 ns of the mean (0.40 ns at ss for release 1.5) | engine 0.208 ns; top 0.296 ns (ss), 0.158 ns (tt), 0.105 ns (ff); top on release 1.4's placement 0.221 ns (ss) | release 1.5 and trial A3, `clocks` |
| Coverage, lines and branches | 90% | 100%, 100% | release 1.5, `coverage` (also in CI) |
| Mutants caught, engine | 85% and 70% | 96.7% (29/30), 85% (17/20) | release 1.5, engine `mutants` |
| Mutants caught, top | 85% and 70% | 100% (30/30), 100% (20/20) | release 1.5, top `mutants` |
| Power | | engine 30.95 mW, block 135.67 mW with four engines (workload, tt) | release 1.5, `power` |
| Sign-off | SIGNOFF PASS | **engine OPEN** (goals); **top OPEN** (levels only) | release 1.5 |

Release 1.4 (commit cbd695e), release 1.3 (commit 1ba5dd3), release 1.2
(commit 9a1368a), release 1.1 (commit 2fe561d) and release 1.0 (commit
39a2247) and their figures are described in the release notes, sections 2
to 6, and their run records.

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
committed files. In the release 1.5 run, on eight threads and with other
runs on the machine, the engine took 37 minutes from synthesis to its
views, the top 54 minutes from its floorplan to its GDS, and both
sign-offs were done 1 h 41 min after the start (release 1.5 run record,
section 7).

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
