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

![Top level after the ENGINE_OFF ECO, release 1.6: spare clusters red, spares in use cyan, rerouted nets yellow](runs/top-eco-1.6.png)

**Release 1.6 is not signed off.** It adds spare cells to both levels
and the register `ENGINE_OFF` (0x0028, engines out of service) to the top
as a metal-only ECO on those spares. Release 1.6 (base) is the build of
commit ea3a53d, and release 1.6 ECO is that build's routed top changed by
`flow/spare_eco.tcl` at commit af01a0e, in the same clean clone
(release notes, section 1; release 1.6 run record, sections 4 and 6).

- The engine ends SIGNOFF OPEN with 27 checks passed. Its die area is
  open as before, and its electrical check is open on 15 pins of one
  repeater net that the flow's last antenna round loaded with diodes.
- The base top ends SIGNOFF OPEN with 29 checks passed. Its antenna check
  is open on one net, which the flow's last antenna round left (ratio
  2,878 against 2,778), and its levels check because the engine's is.
- The ECO'd top ends SIGNOFF OPEN with 28 checks passed, among them
  frozen (no cell added, removed, resized or moved against the base, 329
  nets rerouted), equivalence with the resynthesised RTL, RTL, bench,
  gatesim, DRC and LVS. It misses setup at ss (-3.387 ns on two
  endpoints), slew (179 pins) and antenna (22 nets), which are listed. The patch needs the gates of about
  18 clusters some 280 um apart and its nets run up to 1.95 mm from base
  drivers that a metal-only change cannot resize.

The base's design is kept as the RTL, bench and model in `rtl/`, `tb/`,
`model/` and `tests/`, which are not changed. `ENGINE_OFF` stands as the
patches `eco/engine_off.rtl.patch` and `eco/engine_off.tb.patch`, which
`make eco-source` applies to a copy in `build/eco/src`, and as the patch
logic and hookup `eco/engine_off.v` and `eco/engine_off.tcl`. `make
signoff` builds the base, the ECO on its routed top and the sign-off of
every level, and `make handoff` gives the engine's views and those of the
ECO'd top, under the name `btm_top`.

The clock balance across the levels no longer depends on the engine pin
driver: the engine's views give its latency for each driver size, and on
release 1.5's placement the engines lie -0.102 to +0.008 ns from the top's
mean at ss and +0.002 to +0.040 ns at ff (trial T1). On release 1.6's own
placement `u_engine3` ends +0.362 ns late at ss, because the antenna
rounds after its driver was sized moved it, and this is listed.

## Targets and results

The following table gives each target of the requirements against its
measured figure. "Release 1.6" is the base build (commit ea3a53d from a
clean checkout) and "1.6 ECO" the ECO'd top (commit af01a0e, same
folder). The check named is that run's `signoff` check or the project's
own check in `make checks`. A figure in bold is a listed miss.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 80 MHz (12.5 ns) | 12.5 ns in func and bist, 50 ns in shift | release 1.6, `sdc` |
| Setup and hold, every mode and corner, engine | no negative slack | +0.137 ns setup (func, ss, a scan input), +0.060 ns hold | release 1.6, engine `slack` |
| Setup and hold, every mode and corner, top | no negative slack | base +0.974 ns setup, +0.059 ns hold; **ECO -3.387 ns setup at ss** (2 endpoints), +0.054 ns hold | release 1.6 and 1.6 ECO, top `slack` |
| Track interval x pipes | at most 8.0 cycles | 7.967 (base and ECO, `ENGINE_OFF` = 0) | release 1.6, `bench` (`workload`) |
| Idle latency beyond the fetch | at most 24 cycles | 19 (51 - 32) | release 1.6, `bench` (`workload`) |
| Pair pipes (`PAIR_PIPES`) | 1 to 2 | 1 | release 1.6, `bench` |
| BIST cycles | at most 12,000 | 5,128 | release 1.6, `bench` (`bist`) |
| Memory-path slack (estimates, typical-only SRAM model) | at least 0.5 ns | read 2.511 ns or more, write 3.454 ns, address 5.902 ns, select 6.535 ns | release 1.6, `checks/memory_paths.py` |
| Engine cells | at most 36,000 | 14,875 synthesized | release 1.6, `size` |
| Top's own cells | 45,000 at most in synthesis | 13,691 synthesized (13,740 with `ENGINE_OFF`) | release 1.6 and 1.6 ECO, `size` |
| Spare cells | about 1 to 2% of the cells, within about 150 um of every logic cell | engine 232 (1.36%), 149.0 um; top 413 (**2.14%**), **326.5 um** at one clock trunk buffer, 160 um at the next | release 1.6, `checks/spares.py` |
| Scan chains | at most 1,000 flops | top 856, 846, 852 and 82 flops, each engine 5 chains of its own (349 flops at most), spare flops included; 9,600 scan flops shifted end to end | release 1.6, `checks/scan_shift.py` |
| Flat timing across both levels | no negative slack, hold at least +0.05 ns at ff | setup +0.970 ns (ss), hold +0.358 ns (ss) and +0.060 ns (ff) | release 1.6, `checks/flat_timing.py` |
| Clock balance across the levels | engine flops within 0.15 ns of the top's mean | u_engine0 to u_engine2 +0.021 to +0.142 ns at ss; **u_engine3 +0.362 ns at ss, +0.193 ns at ff**; on release 1.5's placement -0.102 to +0.008 ns at ss, +0.002 to +0.040 ns at ff | release 1.6 and trial T1, `checks/clock_tree.py` |
| Clock buffers and inverters without loads | none | 0 of 262 in the engine, 0 of 2,315 in the flat top | release 1.6, `checks/clock_tree.py` |
| BIST on the final netlists | within 12,000 cycles, faulted macro reported | 5,137 cycles; a fault in macro 5 found and named | release 1.6, `checks/bist_netlist.py` |
| Engine outline | die area at most 830,000 um2 | **917,201 um2** (1,525.8 x 601.1 um), listed miss | release 1.6, engine `goals` |
| Engine utilization | 50% start | **0.337** of the free core synthesized (listed miss), 0.450 routed | floorplan log and `checks/clock_tree.py`, release 1.6 |
| Die | aspect 1.8 to 2.2, area at most 5,120,000 um2 | 2.00, 5,030,284 um2 (3,172.2 x 1,585.8 um) | release 1.6, top `goals` |
| Static IR drop per rail | 1.5% a level, 3% together | engine 0.468% (8.42 mV); top 0.033% (0.588 mV); sum 0.501% (9.01 mV) on VDD; ECO top 0.035% | release 1.6, `ir`; `checks/ir_levels.py` |
| DRC and LVS | clean | clean at every level, 0 router violations | release 1.6 and 1.6 ECO, `drc`, `lvs`, `routing` |
| Antenna | no net over the rule | engine clean; **base top 1 net; ECO top 22 nets** | release 1.6 and 1.6 ECO, `antenna` |
| Electrical (slew, capacitance) | Liberty and SDC limits | **engine 15 pins on one net**; base top clean; **ECO top 179 pins over slew, 23 over capacitance at ss** | release 1.6 and 1.6 ECO, `electrical` |
| Port-register skew | within 0.5 ns of the mean (0.40 ns at ss since release 1.5) | engine 0.127 ns; base top 0.343 ns (ss), 0.205 (tt), 0.146 (ff); ECO top 0.352 ns (ss) | release 1.6 and 1.6 ECO, `clocks` |
| Metal-only ECO | no base-layer change | 0 cells added, removed, resized or moved, base layers, placement, ports, clock tree, pins and outline unchanged, 329 nets rerouted | 1.6 ECO, `frozen` and `goals` |
| ECO function | equal to the changed RTL | equivalence with the resynthesised RTL and RTL checks pass; bench 16 of 16 and gatesim 24 of 24 on the ECO'd netlist | 1.6 ECO, `equiv`, `rtl`, `bench`, `gatesim` |
| Coverage, lines and branches | 90% | 100%, 100% (base and ECO sources) | release 1.6 and 1.6 ECO, `coverage` (also in CI) |
| Mutants caught, top | 85% and 70% | 100% (30/30), 100% (20/20), base and ECO sources | release 1.6 and 1.6 ECO, `mutants` |
| Mutants caught, engine | 85% and 70% | 96.7% (29/30), 85% (17/20) | release 1.6, engine `mutants` |
| Power | | engine 31.49 mW, block 139.33 mW with four engines (workload, tt) | release 1.6, `power` |
| Sign-off | SIGNOFF PASS | **engine OPEN** (electrical, goals); **base top OPEN** (antenna, levels); **ECO top OPEN** (antenna, electrical, slack, levels) | release 1.6 and 1.6 ECO |

Release 1.5 (commit ccba67c), release 1.4 (commit cbd695e), release 1.3
(commit 1ba5dd3), release 1.2 (commit 9a1368a), release 1.1 (commit
2fe561d) and release 1.0 (commit 39a2247) and their figures are described
in the release notes, sections 2 to 7, and their run records.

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
coverage and mutants) and its design check on the ECO's patched sources
(`make eco-source`), takes the engine through global placement with the tools'
own checks in every mode and on to placement and its early views, holds
the placed engine to the floorplan and scan targets
(`flow/check_floorplan.py`, with its self-test) and to the spare plan
(`checks/spares.py`, with its self-test), maps the ECO's patch logic onto
the spare gates, synthesises the top and runs `signoff --early` on both
levels. The ECO's bench, coverage and mutants are left to its sign-off in
`make signoff`, because the patched bench takes about eight minutes to
build under Verilator and CI would then run past 20 minutes; on the
release 1.6 sources they pass (16 of 16, 100% and 100%, 30 of 30 and 20
of 20).

Other targets: `make synth`, `make btm_engine-place`, `make btm_engine-gds`,
`make btm_engine-abstract` (the engine's views), `make btm_top-gds` (which
builds the engine first), `make eco-source` (the sources with the patches
of `eco/` applied, in `build/eco/src`), `make btm_top_eco-gds` (the
`ENGINE_OFF` change on the base's routed top), `make checks` (the
project's own scripts in `checks/` on the final databases of the engine,
the base top and the ECO'd top, see the verification document, section 4),
`make handoff` (GDS, LEF, Liberty, netlist, SPEF and SDC of the engine and
of the ECO'd top with a manifest, see the integration notes, section 1)
and `make signoff`, which builds every level to GDS, the ECO included,
runs `signoff` on each as soon as its GDS is built (each top's run waits
for the engine's) and then the checks. Each stage saves a database in
`build/LEVEL/` and runs again only when the content of its inputs changes.
`build/` holds every result and is rebuilt from the committed files. In
the release 1.6 run, on eight threads and with other runs on the machine,
the base was built and signed off in 1 h 40 min, and the ECO stage and
its sign-off took about 30 minutes beside the base top's sign-off
(release 1.6 run record, sections 4 and 6).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench and the quiet macro model |
| `model/` | reference model and case generator |
| `tests/cases/` | generated stimulus and expected records |
| `constraints/` | SDC per level and mode |
| `flow/` | Tcl flow library, per-block setup, floorplan and grid, spares and the spare ECO, own checks |
| `eco/` | the `ENGINE_OFF` change: RTL and bench patches, patch logic and hookup |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, integration notes, verification, review |
| `runs/` | run table and records, with layout pictures |
