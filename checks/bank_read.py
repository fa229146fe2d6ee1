#!/usr/bin/env python3
# ===========================================================================
# bank_read.py : banked bin-table read against its table entries
# ===========================================================================

import argparse
import re
import sys
from pathlib import Path

import common

BENCH = common.CHECKS / "bank_read_tb.sv"
RTL = common.ROOT / "rtl"
SOURCES = ["btm_pkg.sv", "btm_clock_gate.sv", "btm_beam_writer.sv", "btm_dispatch.sv"]
PAIRS = 256 * 256
MIN_LOADS = 500
MIN_LOADS_ENTERING = 100

# A fault is one text change in one RTL file.
FAULTS = [
    ("next row without its wrap", "no_wrap", "btm_beam_writer.sv",
     "{row_here[TABLE_ROWS-2:0], row_here[TABLE_ROWS-1]}", "{row_here[TABLE_ROWS-2:0], 1'b0}"),
    ("previous row one bank short", "previous_short", "btm_beam_writer.sv",
     "lookup_bank + 4'd6", "lookup_bank + 4'd7"),
    ("rotation by two turned the wrong way", "rotate_back", "btm_dispatch.sv",
     "{rotate_1[1:0], rotate_1[7:2]}", "{rotate_1[5:0], rotate_1[7:6]}"),
]


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------
def check(tally, sources, folder, seed):
    folder.mkdir(parents=True, exist_ok=True)
    common.run(["iverilog", "-g2012", "-o", folder / "bank_read.vvp", "-s", "bank_read_tb"]
               + sources + [common.CLOCK_GATE_MODEL, BENCH], folder / "compile.log", timeout=300)
    text = common.run(["vvp", "-n", folder / "bank_read.vvp", f"+seed={seed}"], folder / "bank_read.log",
                      timeout=900)
    done = re.search(r"^BANK_READ DONE checks (\d+) faults (\d+)$", text, re.M)
    if not done:
        raise common.ToolError(f"the run ended early (log: {folder / 'bank_read.log'})")
    cover = {key: int(value) for key, value in re.findall(r"^COVER (\S+) (\d+)$", text, re.M)}
    checks, faults = int(done[1]), int(done[2])
    tally.check(faults == 0, f"{checks} starts and lookup loads against the table entries, {faults} wrong")
    for line in re.findall(r"^FAULT .*$", text, re.M)[:4]:
        tally.note("  " + line)
    tally.check(cover.get("pairs", 0) == PAIRS,
                f"{cover.get('pairs', 0)} of {PAIRS} pairs of newest bin and track bin swept")
    tally.check(cover.get("loads", 0) >= MIN_LOADS, f"{cover.get('loads', 0)} lookup loads (at least {MIN_LOADS})")
    tally.check(cover.get("loads_entering", 0) >= MIN_LOADS_ENTERING,
                f"{cover.get('loads_entering', 0)} loads in a cycle that enters a bin (at least {MIN_LOADS_ENTERING})")


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------
def selftest(tally, folder, seed):
    for name, tag, file_name, old, new in FAULTS:
        fault_folder = folder / tag
        fault_folder.mkdir(parents=True, exist_ok=True)
        text = (RTL / file_name).read_text()
        if text.count(old) != 1:
            tally.check(False, f"self-test: '{name}' cannot be planted, {file_name} holds {text.count(old)} copies")
            continue
        (fault_folder / file_name).write_text(text.replace(old, new))
        sources = [fault_folder / name if name == file_name else RTL / name for name in SOURCES]
        inner = common.Tally("fault", quiet=True)
        try:
            check(inner, sources, fault_folder, seed)
        except common.ToolError as error:
            inner.check(False, str(error))
        tally.check(len(inner.failed) > 0, f"self-test: '{name}' is caught ({len(inner.failed)} failures)")
        for line in inner.failed[:1]:
            tally.note(f"  caught: {line}")


def main():
    parser = argparse.ArgumentParser(description="window starts of the banked bin-table read")
    parser.add_argument("--out", default=common.BUILD / "bank_read")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--selftest", action="store_true", help="also run planted faults, which must fail")
    arguments = parser.parse_args()

    folder = Path(arguments.out)
    tally = common.Tally("bank_read")
    try:
        check(tally, [RTL / name for name in SOURCES], folder / "run", arguments.seed)
        if arguments.selftest:
            selftest(tally, folder / "selftest", arguments.seed)
    except common.ToolError as error:
        tally.check(False, f"could not run: {error}")
    sys.exit(tally.close())


if __name__ == "__main__":
    main()
