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

![Top level after routing, release 1.0](runs/top-route-release.png)

**Release 1.0 (commit 39a2247) is not signed off.** Its build is one
`make signoff` from a clean checkout of commit f4e6a76 into an empty build
folder, and `make signoff` at 39a2247, whose changes no build stage reads,
judged that build again (release run record, section 17; release notes,
section 1). The engine ends SIGNOFF
OPEN: it passes 28 checks and misses only its die-area goal, 917,201
against 830,000 um2, where three floorplans at the goal overflowed global
routing (engine outline trials record). The top ends SIGNOFF OPEN too: it
passes 27 checks, among them slack in every mode and corner,
DRC, LVS, antenna, IR drop and its outline goals. Three stay open, the
first two as rows in `signoff/pending`:

- electrical: 44 pins over the 0.75 ns slew limit at the slow corner (none
  at the typical or fast one), on four point-to-point nets of 1.3 to
  1.8 mm with 1 to 22 antenna diodes each, worst 0.963 ns. No electrical
  repair follows the antenna stage;
- clocks: one of 176 port registers lies 0.622 ns before the mean clock
  arrival at the slow corner, against 0.5 ns;
- levels: open because the engine's report is OPEN.

Of the project's own checks on the final databases (`make checks`), the
memory-path check misses: the odd macro's port-0 read data reaches its
capture registers with 0.323 ns of setup slack at the slow corner
(`dout0[27]`), against 0.5 ns, an estimate on the SRAM's typical-only
view. The cell-source check failed too, for a cause in the check itself
(see below the table).

The run built the engine in 36 minutes and the top in 2 h 31 min. Against
the top trial before it (release run record, section 14), a 50% slew
margin for the top's repair after global routing took the ECO's list from
70 nets to 5 and the antenna stage from 1 h 54 min to 39 minutes, and the
top's slew misses from 509 pins on 40 nets (up to 6.93 ns) to 44 on four.
Hold (+0.019 ns) and the layout (no router violation, DRC and LVS clean)
now pass at the top. Moving the ECO after the antenna rounds was tried on
the trial's database and not adopted: the global router sent two nets
round the die again, and a buffer beside the driver does not shorten a
long net (section 18).

## Targets and results

The following table gives each target of the requirements against its
measured figure. "Release 1.0" is the build of the release run (commit
f4e6a76 from a clean checkout) judged by `make signoff` at the release
commit 39a2247 (release run record, section 17): the check named is that
run's `signoff` check or the project's own check in `make checks`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 80 MHz (12.5 ns) | 12.5 ns in func, bist and shift | release 1.0, `sdc` |
| Setup and hold, every mode and corner, engine | no negative slack | +0.325 ns setup (func, ss), +0.038 ns hold (ff) | release 1.0, engine `slack` |
| Setup and hold, every mode and corner, top | no negative slack | +0.282 ns setup (func, ss), +0.019 ns hold (ff) | release 1.0, top `slack` |
| Track interval x pipes | at most 8.0 cycles | 7.967 | release 1.0, `bench` (`workload`) |
| Idle latency beyond the fetch | at most 24 cycles | 19 (51 - 32) | release 1.0, `bench` (`workload`) |
| Pair pipes (`PAIR_PIPES`) | 1 to 2 | 1 | release 1.0, `bench` |
| BIST cycles | at most 12,000 | 5,128 | release 1.0, `bench` (`bist`) |
| Memory-path slack (estimates, typical-only SRAM model) | at least 0.5 ns | **0.323 ns** at `dout0[27]` of the odd macro (port 0 read data), a miss; address and write 6.94 ns or more, port 1 read 3.92 ns | release 1.0, `checks/memory_paths.py` |
| Size as placed | about 87,000 cells | 90,145 without antenna diodes (4 x 17,389 + 20,589, +3.6%), 95,935 with them | release 1.0, `checks/cell_sources.py` (run again after the release with the clock-split cells known to it; see below) |
| Engine cells | at most 36,000 | 14,875 synthesized, 18,136 placed | release 1.0, `size` |
| Top's own cells | 45,000 at most in synthesis | 13,691 synthesized | release 1.0, `size` |
| Scan chains | at most 1,000 flops | top 845, 818, 832 and 82 flops, each engine 5 chains of its own of 342 to 343; 9,425 scan flops shifted end to end on the final netlists | release 1.0, `checks/scan_shift.py` |
| Flat timing across both levels | no negative slack | setup +0.271 ns (func, bist, ss), hold +0.021 ns (ff), every engine port group met | release 1.0, `checks/flat_timing.py` |
| Clock balance across the levels | engine flops within 0.3 ns of the top's mean | -0.064 to +0.212 ns at ss | release 1.0, `checks/clock_tree.py` |
| BIST on the final netlists | within 12,000 cycles, faulted macro reported | 5,137 cycles; a fault in each of the eight macros in turn found and named | release 1.0, `checks/bist_netlist.py` (macro 5 in `make checks`, the other seven with `--fault-macro` after it) |
| Engine outline | die area at most 830,000 um2 | **917,201 um2** (1,525.8 x 601.1 um), listed miss | release 1.0, engine `goals` |
| Engine utilization | 50% start | **0.337** of the free core synthesized (listed miss), 0.432 routed | floorplan log and `flow/check_floorplan.py`, release 1.0 |
| Die | aspect 1.8 to 2.2, area at most 5,120,000 um2 | 2.00, 5,030,284 um2 (3,172.2 x 1,585.8 um) | release 1.0, top `goals` |
| Macro area per engine | at least 569,000 um2 | 569,077 um2 | release 1.0, engine sign-off figures |
| Static IR drop per rail | 1.5% a level, 3% together | engine 0.468% (8.42 mV); top 0.019% (0.339 mV, with the engines' current through its grid); sum 0.487% (8.76 mV) | release 1.0, `ir`; `checks/ir_levels.py` |
| DRC and LVS | clean | clean at both levels, 0 router violations | release 1.0, `drc`, `lvs`, `routing` |
| Electrical (slew, capacitance) | Liberty and SDC limits | engine clean; top **44 pins over 0.75 ns at ss** on four nets, worst 0.963 ns (listed miss) | release 1.0, `electrical` |
| Port-register skew | within 0.5 ns of the mean | engine 0.226 ns; top **0.622 ns**, one of 176 registers (listed miss) | release 1.0, `clocks` |
| Coverage, lines and branches | 90% | 100%, 100% | release 1.0, `coverage` (also in CI) |
| Mutants caught, engine | 85% and 70% | 96.7% (29/30), 85% (17/20) | release 1.0, engine `mutants` |
| Mutants caught, top | 85% and 70% | 100% (30/30), 95% (19/20) | release 1.0, top `mutants` |
| Power | | engine 31.16 mW, block 135.65 mW with four engines (workload, tt) | release 1.0, `power` |
| Sign-off | SIGNOFF PASS | **engine OPEN** (goals); **top OPEN** (electrical, clocks, levels) | release 1.0 |

In that run's `make checks`, `checks/cell_sources.py` failed at both
levels: it did not know the clock-split cells that `split_clock_nets`
adds (three in the engine, two at the top), a cell source that the flow
gained after the check was written. With that source added, the same
check on the same databases passes (10 of 10), and gives the figures
above; every other check of `make checks` passed except the memory-path
check.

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
committed files. In the release run, on twelve threads, the engine took
36 minutes from synthesis to its views, the top 2 h 31 min from its
floorplan to the end of its sign-off, and the whole run 3 h 7 min before
the checks (release run record, section 17).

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
