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

![Top level placed around the 917,201 um2 engines](runs/top-place-917k.png)

Neither level is signed off. Both full `signoff` runs of the closure
record end SIGNOFF OPEN with every miss listed in `signoff/pending`, and
the table below gives their figures (flow of commit 1704df6). The engine
(1,525.8 x 601.1 um, 917,201 um2) passes 28 checks and misses its die-area
goal of 830,000 um2, where three floorplans overflowed global routing
(engine outline trials record). Its port registers then spread 0.567 ns
about their mean clock arrival, against 0.5 ns. The top (2:1, 3,172.2 x
1,585.8 um, 5,030,284 um2) passes 28 checks, and its scan ports at the
column ends missed the slew limit, one port register sat 0.706 ns from the
mean, and nine clock pins read over 150 ps at the typical corner.

Later commits act on the causes of those misses, so far judged at the
clock tree, at global routing and, for the engine, through detailed
routing (release run record). The top's south corridor now holds rows for
the port buffers, and global routing of that top had no overflow. Far
clock sinks move to a nearer leaf or get a copy of their driver beside
them. At placement estimates no clock pin reads over 0.13 ns at the
typical corner. The engine's leaves are no longer trimmed: the trim's
549 buffers crowded its strip, and without them its port registers lie
0.05 ns before to 0.29 ns after the mean clock arrival at the slow corner
(section 11). A clock net that its copies overload is split by a copy of
its driver.

Release 1.0 has not been made. Three release runs, each one `make signoff`
from a clean checkout into an empty build folder, were stopped in the
engine:

- commit 612dcaf, in its first antenna round, whose passes ran at 5 to 10
  minutes each (release run record, section 3);
- commit cd4bc14, in the ECO stage, after the detailed router had left
  143 violations, all in the band beside the pin edge, where the clock
  tree stage had raised the cell density from about 0.6 to 1.0
  (section 7);
- commit 38aeb70, in the ECO stage (section 12). Its engine routed clean:
  the detailed router reached 0 violations in its 16th pass, 42 minutes
  into the route stage. The ECO's check on extracted wires then found 29
  nets over or near the slew limit, up to 2.47 ns, and its reroute of them
  stood at 784 violations after ten passes, around the mouth of the gap
  between the macros.

The pin band's density cap had moved about a thousand cells of the strip
into that gap (2,584 logic cells, against 1,586 in the closure engine),
and their nets to the strip all pass its mouth. Three trials did not
remove that cause (section 13): routing every wire again in the ECO,
capping the gap's density, and a region adjustment of the global router,
which this block's run could not use. Capping the band only under the
dispatch pins, where its violations had lain, did (commit 211fb76,
section 15): the gap held 1,833 logic cells, the router reached 0 in 10
passes, and the ECO's reroute reached 0 in 7. That engine, finished and
judged by a full `signoff` run outside a release, passed 28 checks with
only its die-area goal open and its `record` check failed, since its
figures were not recorded: setup +0.325 ns, hold +0.038 ns, port-register
skew 0.226 ns (the closure record's listed miss was 0.567 ns), and the
whole engine took 50 minutes from its floorplan.

The antenna rounds run as a stage of their own, one fresh session a round
with every cell locked. On the routed top a round's routing began at
10,310 violations against 25,200 in the ECO's session, and reached 0 in 16
passes (section 8). The top trial was taken through that stage, its final
stage and a full `signoff` run with the flow of 38aeb70, around the closure
record's engine (section 14). It ended SIGNOFF FAIL with 24 checks passed,
the clock-pin slew among them. The antenna stage took 1 h 54 min, and
after it 509 pins on 40 long nets read over the slew limit, up to 6.93 ns
on a net with 12 diodes, since no electrical check follows that stage.
One endpoint missed hold by 0.0004 ns, two port registers lay 0.659 ns
from the mean, and one met2 short was left. `signoff/pending` lists these
misses.

## Targets and results

The following table gives each target of the requirements against the
latest measured figure, with the run and commit that gave it. "Engine
sign-off" and "top sign-off" are the full runs of the closure record, on
the databases built by the flow of commit 1704df6; "engine trial of
211fb76" is the full `signoff` run of that flow's engine, outside a
release run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 80 MHz (12.5 ns) | 12.5 ns in func, bist and shift | engine sign-off, `sdc` |
| Setup and hold, every mode and corner, engine | no negative slack | +0.325 ns setup (func, ss), +0.038 ns hold (ff) | engine trial of 211fb76 (release run record, section 15), `slack` |
| Setup and hold, every mode and corner, top | no negative slack | +0.812 ns setup (func, ss), +0.035 ns hold | top sign-off, `slack` |
| Track interval x pipes | at most 8.0 cycles | 7.967 | engine sign-off, `bench` (`workload`) |
| Idle latency beyond the fetch | at most 24 cycles | 19 (51 - 32) | engine sign-off, `bench` (`workload`) |
| Pair pipes (`PAIR_PIPES`) | 1 to 2 | 1 | engine sign-off, `bench` |
| BIST cycles | at most 12,000 | 5,128 | engine sign-off, `bench` (`bist`) |
| Memory-path slack (estimates, typical-only SRAM model) | at least 0.5 ns | 0.852 ns at `dout0[22]`, 4.22 ns on port 1 | `checks/memory_paths.py`, engine of 1704df6 |
| Size as placed | about 87,000 cells | 89,066 without antenna diodes (4 x 17,527 + 18,958), 95,762 with them (101,560 before the banked lookup) | `checks/cell_sources.py` on both final databases, 1704df6 |
| Engine cells | at most 36,000 | 14,875 synthesized, 18,136 placed | engine trial of 211fb76, `size` |
| Top's own cells | 45,000 at most in synthesis | 13,695 synthesized | `make synth`, ce0e289 |
| Scan chains | at most 1,000 flops | top 833, 844, 818 and 82, engines 5 each of 341 to 344, shifted end to end on the final netlists | `checks/scan_shift.py` on both final databases, 1704df6 |
| Flat timing across both levels | no negative slack | setup +0.575 ns (func, bist, ss), hold +0.033 ns (ff), every engine port group met | `checks/flat_timing.py` on both final databases, 1704df6 |
| Clock balance across the levels | engine flops within 0.3 ns of the top's mean | -0.096 to +0.298 ns at ss | `checks/clock_tree.py`, 1704df6 |
| BIST on the final netlists | within 12,000 cycles, faulted macro reported | 5,137 cycles, macro 5 found | `checks/bist_netlist.py`, 1704df6 |
| Engine outline | die area at most 830,000 um2 | 917,201 um2 (1,525.8 x 601.1 um), listed miss | engine sign-off, `goals` |
| Engine utilization | 50% start | 0.337 of the free core synthesized, 0.436 routed | floorplan log and `flow/check_floorplan.py`, 1704df6 |
| Die | aspect 1.8 to 2.2, area at most 5,120,000 um2 | 2.00, 5,030,284 um2 (3,172.2 x 1,585.8 um) | top sign-off, `goals` |
| Macro area per engine | at least 569,000 um2 | 569,077 um2 | engine sign-off |
| Static IR drop per rail | 1.5% a level, 3% together | engine 0.47% (8.4 mV); top 0.017% (0.305 mV, with the engines' current through its grid); sum 0.49% (8.73 mV) | engine and top sign-off, `ir`; `checks/ir_levels.py` on those runs (each engine's 30.96 mW enters through its supply pins, 100.0%) |
| DRC and LVS | clean | clean at both levels, 0 router violations | engine and top sign-off |
| Coverage, lines and branches | 90% | 100%, 100% | engine sign-off, `coverage` (also in CI) |
| Mutants caught, engine | 85% and 70% | 96.7% (29/30), 85% (17/20) | engine sign-off, `mutants` |
| Mutants caught, top | 85% and 70% | 100% (30/30), 95% (19/20) | `signoff --only mutants`, ce0e289 |
| Power | | engine 30.96 mW, block 133.3 mW with four engines (workload, tt) | engine and top sign-off, `power` |
| Sign-off | SIGNOFF PASS | engine OPEN (goals, clocks), top OPEN (clocks, electrical, levels) in the closure record; engine of 211fb76: 28 passed, goals open, `record` failed (not recorded); top trial of 38aeb70's later stages: FAIL (electrical, slack, clocks, routing, lvs, record; release run record, section 14) | engine and top sign-off; release run record, sections 14 and 15 |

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
is built (with `-j2` the engine is judged while the top is built) and
then the checks. Each stage saves a database in `build/LEVEL/` and runs again only
when the content of its inputs changes. `build/` holds every result and is
rebuilt from the committed files. With the flow of commit 1704df6 on
twelve threads the engine took about 1 h 40 min to GDS and the top about
1 h 30 min. With the clock tree of commit 612dcaf the engine's route stage
alone ran over 2 h 30 min (release run record, section 3), and with the
flow of commit cd4bc14 1 h 52 min (section 7).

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
