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

![Routed top level](runs/top-route.png)

![Routed engine](runs/engine-route-clean.png)

The engine is signed off: its full `signoff` run ends with SIGNOFF PASS
(29 checks, every mode at every corner). The top is routed to GDS, and its
full sign-off run in every mode at every corner ends with SIGNOFF OPEN: 23
checks pass and 7 fail, each listed in `signoff/pending` with its figure.
Its router was stopped after a planned 8 passes with 331 violations, most
of them in one area of the dispatch multiplexers, and routing, DRC, LVS
and antennas fail with them. Slack, clock skew and slew fail by small
margins on the bin table. The run records in `runs/` give the causes and
fixes.

The RTL is frozen at commit ce0e289, which changed the top's window lookup
after the first freeze at 7d11a37 (specification, section 11). The engine
is 1,523.1 x 631.0 um, placed at 0.45 of its logic strip, and its routed
cells fill 0.394 of the core that its macros leave free. The die is
3,166.6 x 1,757.1 um (aspect 1.80), and the top's cells fill 0.172 of the
core that the engines leave free.

## Targets and results

The following table gives each target of the specification's limits
against the latest measured figure, with the run that gave it. "Engine
sign-off" is the engine's run in the engine routing and sign-off record,
and "top sign-off" the top's run in the top-level clock and route record.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Pair pipes (`PAIR_PIPES`) | 1 to 2 | 1 | engine sign-off, `bench` |
| Track interval x pipes | at most 8.0 cycles | 7.967 | engine sign-off, `bench` (`workload`) |
| Idle latency beyond the fetch | at most 24 cycles | 19 (51 - 32) | engine sign-off, `bench` (`workload`) |
| BIST cycles | at most 12,000 | 5,128 | engine sign-off, `bench` (`bist`) |
| Die aspect | 1.8 to 2.2 | 1.80 (3,166.6 x 1,757.1 um) | top sign-off |
| Engine cells | at most 36,000 | 14,875 synthesized, 18,101 placed | engine sign-off |
| Top's own cells | 30,000 planned, 45,000 at most in synthesis | 19,277 synthesized (18,283 without buffers and ties), 29,156 placed | top sign-off |
| Macro area per engine | at least 569,000 um2 | 569,077 um2 | engine sign-off |
| Coverage, lines and branches | 90% | 100%, 100% | engine sign-off, `coverage` (also in CI) |
| Mutants caught | 85% and 70% (engine) | 96.7% (29/30), 85% (17/20) | engine sign-off, `mutants` |
| Setup and hold, every mode and corner, engine | no negative slack | +1.255 ns setup (func, ss), +0.033 ns hold (ff) | engine sign-off |
| Setup and hold, every mode and corner, top | no negative slack | -0.008 ns setup (func, ss), -0.114 ns hold (tt), both on bin-table paths | top sign-off |
| Static IR drop per rail | 1.5% | engine 0.46% (8.3 mV), top 0.017% (0.30 mV, its own cells) | engine and top sign-off |
| DRC and LVS | clean | engine clean; top 73 DRC markers and 40 LVS shorts, from the router's violations | engine and top sign-off |
| Power | | engine 31.4 mW (workload, tt), block 135.5 mW with four engines | engine and top sign-off |
| Mutants caught, top | 85% and 70% | 100% (30/30), 95% (19/20) | top sign-off, `mutants` |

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
which builds every level to GDS, runs `signoff` on each and then the
checks. Each stage saves a database in `build/LEVEL/` and runs again only
when the content of its inputs changes. `build/` holds every result and is
rebuilt from the committed files. On 10 cores the engine takes about 45
minutes to GDS and the top about two hours.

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
