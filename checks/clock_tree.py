#!/usr/bin/env python3
# ===========================================================================
# clock_tree.py : skew, insertion delay and clock slew at both levels
# ===========================================================================

import argparse
import re
import statistics
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import common

CORNERS = ["slow", "fast"]
BALANCE_NS = 0.150
MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"


def clock_path_limit(top, mode):
    """The least set_max_transition -clock_path of a mode's SDC and the files it sources, or None."""
    pending = [common.ROOT / "constraints" / f"{top}.{mode}.sdc"]
    limits = []
    while pending:
        path = common.existing(pending.pop(), "SDC")
        text = path.read_text()
        for name in re.findall(r"^\s*source\s.*?([\w.]+\.sdc)\b", text, re.M):
            pending.append(path.parent / name)
        for line in re.findall(r"^\s*set_max_transition\b.*$", text, re.M):
            if "-clock_path" in line:
                values = re.findall(r"(?<![\w\[])(\d+(?:\.\d+)?)(?![\w\]])", line)
                if not values:
                    raise common.ToolError(f"no value read from '{line.strip()}' in {path.name}")
                limits.append(float(values[0]))
    return min(limits) if limits else None


def measure(flat, mode, corner, folder):
    run_folder = folder / f"{mode}.{corner}"
    text = common.session("clock_tree.tcl", flat, mode, corner, run_folder, clock_tree=True)
    count = re.search(r"^CLOCK_PINS (\d+)$", text, re.M)
    if not count:
        raise common.ToolError(f"no clock pins listed (log: {run_folder / 'sta.log'})")
    pins = []
    for line in (run_folder / "clock_pins.tsv").read_text().splitlines():
        name, cell, direction, register, clocks, slew, late, early = line.split("\t")
        level = name.split("/")[0] if re.match(r"u_engine\d/", name) else flat["top"]
        pins.append({"name": name, "cell": cell, "register": register == "1", "clocks": clocks,
                     "slew": float(slew), "late": float(late), "early": float(early), "level": level})
    if len(pins) != int(count[1]):
        raise common.ToolError(f"{len(pins)} of {count[1]} clock pins read from {run_folder}")
    boundary = {name: float(value) for name, value in re.findall(r"^BOUNDARY (\S+) (\S+)$", text, re.M)}
    return text, pins, boundary


def judge(tally, flat, mode, corner, text, pins, boundary, limit, balance=BALANCE_NS):
    label = f"{mode:5} {corner:4}"
    boxes = common.black_boxes(text)
    tally.check(not boxes, f"{label} every instance linked" + (f" ({', '.join(boxes)} missing)" if boxes else ""))
    annotated, words = common.annotation(text)
    tally.check(annotated, f"{label} " + words)

    # Arrival and skew at the flops of each level and clock
    means = {}
    for level in sorted({pin["level"] for pin in pins}):
        for clock in sorted({pin["clocks"] for pin in pins if pin["level"] == level}):
            flops = [pin for pin in pins if pin["level"] == level and pin["clocks"] == clock
                     and pin["register"] and pin["cell"] != MACRO]
            if not flops:
                continue
            late = [pin["late"] for pin in flops]
            offset = boundary.get(level, 0.0)
            means[(level, clock)] = statistics.mean(late)
            tally.note(f"{label} {level:10} {clock:9} {len(flops):5} flops, insertion "
                       f"{statistics.mean(late) - offset:6.3f} mean {max(late) - offset:6.3f} max, "
                       f"skew {max(late) - min(late):6.3f} ns"
                       + (f" (from its clock pin, reached at {offset:.3f} ns)" if level in boundary else ""))
            macros = [pin["late"] for pin in pins if pin["level"] == level and pin["clocks"] == clock
                      and pin["cell"] == MACRO]
            if macros:
                tally.note(f"{label} {level:10} {clock:9} {len(macros):5} macro clock pins at "
                           f"{min(macros) - offset:6.3f} to {max(macros) - offset:6.3f} ns")

    # Balance of each engine against the top's own flops
    top = means.get((flat["top"], "core_clk"))
    for engine in common.ENGINES:
        if (engine, "core_clk") not in means:
            continue
        if top is None:
            tally.check(False, f"{label} {engine}: no top flop on core_clk to balance against")
            continue
        difference = means[(engine, "core_clk")] - top
        tally.check(abs(difference) <= balance, f"{label} {engine} flops {difference:+.3f} ns from the top's "
                                                f"mean clock arrival (within {balance})")

    # Slew at every clock network pin
    worst = max(pins, key=lambda pin: pin["slew"])
    if limit is None:
        tally.note(f"{label} worst clock slew {worst['slew']:.3f} ns at {worst['name']}, "
                   f"and the SDC sets no clock-path limit")
    else:
        over = [pin for pin in pins if pin["slew"] > limit]
        tally.check(not over, f"{label} {len(pins)} clock pins, worst slew {worst['slew']:.3f} ns at "
                              f"{worst['name']}, {len(over)} over the SDC's {limit} ns")


def judge_idle(tally, text):
    summary = re.search(r"^CLOCK_CELLS (\d+) IDLE (\d+)$", text, re.M)
    idle = re.findall(r"^IDLE_CLOCK_CELL (\S+) (\S+)$", text, re.M)
    if not summary or int(summary[2]) != len(idle):
        tally.check(False, "clock buffers and inverters without loads: the count was not read")
        return
    shown = ", ".join(f"{name} ({cell.split('__')[-1]})" for name, cell in idle[:6])
    tally.check(not idle, f"{len(idle)} of {summary[1]} clock buffers and inverters drive no load"
                          + (f": {shown}" + (", ..." if len(idle) > 6 else "") if idle else ""))


def plant_idle_buffer(flat, folder):
    """The flat design with a clock buffer on the first level's core_clk net and nothing on its output."""
    folder.mkdir(parents=True, exist_ok=True)
    source = Path(flat["netlists"][0])
    text = source.read_text()
    start = re.search(rf"^module\s+{re.escape(flat['top'])}\b", text, re.M)
    if not start:
        raise common.ToolError(f"{source} has no module {flat['top']}")
    end = text.index("\nendmodule", start.end())
    text = text[:end] + "\n sky130_fd_sc_hd__clkbuf_1 planted_idle_buffer (.A(core_clk));" + text[end:]
    planted = folder / source.name
    planted.write_text(text)
    return dict(flat, netlists=[planted] + list(flat["netlists"][1:]))


def main():
    parser = argparse.ArgumentParser(description="skew, insertion delay and clock slew at both levels")
    parser.add_argument("design", help="netlist (.v) or database (.odb) of btm_top, or of btm_engine alone")
    parser.add_argument("--engine", help="netlist or database of btm_engine, linked below a top")
    parser.add_argument("--spef", action="append", metavar="[CORNER=]FILE", help="the design's SPEF")
    parser.add_argument("--engine-spef", action="append", metavar="[CORNER=]FILE")
    parser.add_argument("--out", help="work folder (default: build/checks/clock_tree/DESIGN)")
    parser.add_argument("--selftest", action="store_true", help="also judge against limits no tree meets")
    arguments = parser.parse_args()

    folder = Path(arguments.out or common.work_folder("clock_tree", arguments.design))
    tally = common.Tally("clock_tree")
    try:
        if arguments.engine:
            flat = common.design(folder, arguments.design, arguments.engine, arguments.spef, arguments.engine_spef)
        else:
            flat = common.design(folder, engine=arguments.design, engine_spef=arguments.spef)
        for note in flat["notes"]:
            tally.note(note)
        tally.check(flat["clock_tree"], "a clock tree is built at every level"
                    + ("" if flat["clock_tree"] else " (the clock ports still drive their registers, "
                                                     "so the figures below are those of bare nets)"))
        for name, facts in flat["facts"].items():
            if name == "btm_engine" and "utilization" in facts:
                copies = ", ".join(common.ENGINES) if flat["top"] == "btm_top" else "btm_engine"
                tally.note(f"utilization {float(facts['utilization']):.3f} of the core that the macros leave free "
                           f"({copies})")

        runs = [(mode, corner) for mode in common.MODES for corner in CORNERS]
        with ThreadPoolExecutor(max_workers=common.THREADS) as pool:
            results = list(pool.map(lambda run: measure(flat, run[0], run[1], folder / "run"), runs))
        for (mode, corner), (text, pins, boundary) in zip(runs, results):
            judge(tally, flat, mode, corner, text, pins, boundary, clock_path_limit(flat["top"], mode))

        # Clock buffers and inverters without loads, from the first run: the
        # netlist is the same in every mode and corner.
        judge_idle(tally, results[0][0])

        # The first run is judged again against a clock-path limit of 1 ps
        # and a balance of 0 ps, which must both fail.
        if arguments.selftest:
            (mode, corner), (text, pins, boundary) = runs[0], results[0]
            for name, limit, balance, word in (("a 1 ps clock-path limit", 0.001, BALANCE_NS, "over the SDC"),
                                               ("a balance of 0 ps", None, 0.0, "mean clock arrival")):
                inner = common.Tally("fault", quiet=True)
                judge(inner, flat, mode, corner, text, pins, boundary, limit, balance)
                caught = [line for line in inner.failed if word in line]
                tally.check(len(caught) > 0, f"self-test: '{name}' is caught ({len(caught)} failures)")
                for line in caught[:2]:
                    tally.note(f"  caught: {line}")

            # A clock buffer planted on the clock port's net, with no load
            planted = plant_idle_buffer(flat, folder / "fault")
            inner = common.Tally("fault", quiet=True)
            judge_idle(inner, measure(planted, mode, corner, folder / "fault" / "run")[0])
            caught = [line for line in inner.failed if "planted_idle_buffer" in line]
            tally.check(len(caught) > 0, f"self-test: 'a clock buffer without loads' is caught "
                                         f"({len(caught)} failures)")
    except common.ToolError as error:
        tally.check(False, f"could not run: {error}")
    sys.exit(tally.close())


if __name__ == "__main__":
    main()
