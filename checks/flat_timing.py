#!/usr/bin/env python3
# ===========================================================================
# flat_timing.py : setup and hold over both levels in every mode
# ===========================================================================

import argparse
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import common

CORNERS = ["slow", "fast"]

# Engine port groups, with the patterns of their pins and the modes in which
# each must be timed. The test inputs are constant in every mode and the
# BIST select in bist, so neither is timed there. Scan data pins are timed
# in every mode, because the scan flops' SCD checks take no condition.
ALL = ["func", "bist", "shift"]
PORT_GROUPS = [
    ("dispatch",    "in",  ["disp_valid", "disp_data*"],             ALL),
    ("ring_write",  "in",  ["ring_wen", "ring_slot*", "ring_word*"], ALL),
    ("credit",      "in",  ["rec_credit"],                           ALL),
    ("reset",       "in",  ["core_rst_n"],                           ALL),
    ("bist_select", "in",  ["bist_sel"],                             ["func", "shift"]),
    ("test",        "in",  ["test_mode", "scan_en"],                 []),
    ("scan_in",     "in",  ["scan_in*"],                             ALL),
    ("take",        "out", ["disp_take"],                            ALL),
    ("records",     "out", ["rec_valid", "rec_data*"],               ALL),
    ("bist_status", "out", ["bist_done", "bist_fail*"],              ALL),
    ("scan_out",    "out", ["scan_out*"],                            ALL),
]

# Setup at the slow corner, hold at both
GROUP_SIDES = {"slow": ["max", "min"], "fast": ["min"]}


def measure(flat, mode, corner, folder):
    run_folder = folder / f"{mode}.{corner}"
    for old in run_folder.glob("group.*.rpt"):
        old.unlink()
    groups = " ".join(f"{name} {{{' '.join(patterns)}}}" for name, _, patterns, _ in PORT_GROUPS)
    text = common.session("flat_timing.tcl", flat, mode, corner, run_folder, extra={
        "PORT_GROUPS": groups,
        "ENGINES": " ".join(common.ENGINES),
        "GROUP_SIDES": " ".join(GROUP_SIDES[corner]),
        "MACRO": common.SRAM,
    })
    found = {}
    for side, slack, violations, endpoint in re.findall(r"^TIMING (max|min) (\S+) (\d+) (\S+)$", text, re.M):
        found[side] = (float(slack), int(violations), endpoint)
    for side in re.findall(r"^TIMING (max|min) none$", text, re.M):
        found[side] = None
    return text, found, port_groups(text, corner, run_folder)


# ---------------------------------------------------------------------------
# Engine port groups
# ---------------------------------------------------------------------------
POINT = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$")
LATENCY = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock network delay", re.M)
ARRIVAL = re.compile(r"^\s*(-?\d+\.\d+)\s+data arrival time", re.M)
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", re.M)
IN_ENGINE = re.compile(r"^(u_engine\d+)/")


def split_path(text, direction, means):
    """Slack, delays in the top and in the engine, clock latencies and arrival at the engine's edge.

    The net that crosses the engine's edge is counted in the top, whose
    route makes up nearly all of it. The arrival at the edge counts from the
    engine's mean clock arrival, as its port budgets do.
    """
    arrival = ARRIVAL.search(text)
    slack = SLACK.search(text)
    latencies = [float(match[1]) for match in LATENCY.finditer(text)]
    if not arrival or not slack:
        return None
    points = []
    for line in text[:arrival.start()].splitlines():
        point = POINT.match(line)
        if point:
            points.append((float(point[2]), point[3]))
    inside = [index for index, (_, pin) in enumerate(points) if IN_ENGINE.match(pin)]
    outside = [index for index, (_, pin) in enumerate(points) if not IN_ENGINE.match(pin)]
    if not inside or not outside:
        return None
    start = points[0][0]
    end = float(arrival[1])
    cross = points[inside[0]][0] if direction == "in" else points[inside[-1]][0]
    engine = end - cross if direction == "in" else cross - start
    top = cross - start if direction == "in" else end - cross
    instance = IN_ENGINE.match(points[inside[0]][1])[1]
    if instance not in means:
        return None
    return {"slack": float(slack[1]), "top": top, "engine": engine, "edge": cross - means[instance],
            "start": points[0][1], "end": points[-1][1], "launch": latencies[0] if latencies else None,
            "capture": latencies[1] if len(latencies) > 1 else None}


def port_groups(text, corner, folder):
    """{(group, side): worst path, None when no path is timed}; a report that cannot be read is left out."""
    counts = dict(re.findall(r"^GROUP (\S+) (\d+)$", text, re.M))
    means = {engine: float(mean) for engine, mean in re.findall(r"^ENGINE_MEAN (\S+) (\S+) \d+$", text, re.M)}
    found = {}
    for name, direction, _, _ in PORT_GROUPS:
        if int(counts.get(name, 0)) == 0:
            continue
        for side in GROUP_SIDES[corner]:
            report = folder / f"group.{name}.{side}.rpt"
            if not report.is_file():
                continue
            paths = [split_path(part, direction, means) for part in report.read_text().split("Startpoint:")[1:]]
            if any(path is None for path in paths):
                continue
            found[(name, side)] = min(paths, key=lambda path: path["slack"]) if paths else None
    return found


def judge(tally, mode, corner, text, found, groups):
    boxes = common.black_boxes(text)
    tally.check(not boxes, f"{mode} {corner}: every instance linked" + (f" ({', '.join(boxes)} missing)" if boxes else ""))
    annotated, words = common.annotation(text)
    tally.check(annotated, f"{mode} {corner}: " + words)
    block = re.search(r"^CHECK_SETUP BEGIN\n(.*?)^CHECK_SETUP END$", text, re.M | re.S)
    if block is None:
        tally.check(False, f"{mode} {corner}: no check_setup result read")
    else:
        warnings = [line.strip() for line in block[1].splitlines() if line.strip()]
        tally.check(not warnings, f"{mode} {corner}: every register clocked and every endpoint constrained"
                    + (f" ({'; '.join(warnings)})" if warnings else ""))
    for side, name in (("max", "setup"), ("min", "hold")):
        if side not in found:
            tally.check(False, f"{mode} {corner}: no {name} result read")
        elif found[side] is None:
            tally.check(False, f"{mode} {corner}: no constrained {name} path")
        else:
            slack, violations, endpoint = found[side]
            tally.check(slack >= 0.0, f"{mode:5} {corner:4} {name:5} WNS {slack:+7.3f} ns, "
                                      f"{violations} failing endpoints, worst at {endpoint}")
    judge_groups(tally, mode, corner, text, groups, annotated)


# A group that must be timed in this mode passes when its worst path is read
# and split on complete parasitics. Its slack is judged with the WNS above.
def judge_groups(tally, mode, corner, text, groups, annotated):
    counts = dict(re.findall(r"^GROUP (\S+) (\d+)$", text, re.M))
    for name, direction, patterns, modes in PORT_GROUPS:
        label = f"{mode:5} {corner:4} {name:11}"
        if int(counts.get(name, 0)) == 0:
            tally.check(False, f"{label} no engine pin matches {' '.join(patterns)}")
            continue
        for side in GROUP_SIDES[corner]:
            kind = "setup" if side == "max" else "hold"
            if (name, side) not in groups:
                tally.check(False, f"{label} {kind:5} report not read")
                continue
            path = groups[(name, side)]
            if path is None:
                words = f"{label} {kind:5} no timed path"
                if mode in modes:
                    tally.check(False, words)
                else:
                    tally.note(words)
                continue
            words = (f"{label} {kind:5} slack {path['slack']:+7.3f} ns, top {path['top']:6.3f} ns, "
                     f"engine {path['engine']:6.3f} ns, at edge {path['edge']:+6.3f} ns, "
                     f"clock {clock_words(path)}, to {path['end']}")
            if mode in modes:
                tally.check(annotated, words + ("" if annotated else " (drivers left unannotated)"))
            else:
                tally.note(words)


def clock_words(path):
    if path["launch"] is None or path["capture"] is None:
        return "ideal"
    return f"{path['launch']:.3f} to {path['capture']:.3f} ns"


def main():
    parser = argparse.ArgumentParser(description="setup and hold over both levels in every mode")
    parser.add_argument("top", help="netlist (.v) or database (.odb) of btm_top")
    parser.add_argument("--engine", required=True, help="netlist or database of btm_engine")
    parser.add_argument("--top-spef", action="append", metavar="[CORNER=]FILE")
    parser.add_argument("--engine-spef", action="append", metavar="[CORNER=]FILE")
    parser.add_argument("--out", help="work folder (default: build/checks/flat_timing/DESIGN)")
    parser.add_argument("--selftest", action="store_true", help="also time faulted netlists, which must fail")
    parser.add_argument("--jobs", type=int, default=common.THREADS, help="timing sessions at once")
    arguments = parser.parse_args()

    folder = Path(arguments.out or common.work_folder("flat_timing", arguments.top))
    tally = common.Tally("flat_timing")
    try:
        flat = common.design(folder, arguments.top, arguments.engine, arguments.top_spef, arguments.engine_spef)
        for note in flat["notes"]:
            tally.note(note)
        tally.note("clocks propagated through the built trees" if flat["clock_tree"]
                   else "clocks ideal, because no clock tree is built yet")

        runs = [(mode, corner) for mode in common.MODES for corner in CORNERS]
        with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            results = list(pool.map(lambda run: measure(flat, run[0], run[1], folder / "run"), runs))
        for (mode, corner), (text, found, groups) in zip(runs, results):
            judge(tally, mode, corner, text, found, groups)

        if arguments.selftest:
            selftest(tally, flat, folder / "selftest")
    except common.ToolError as error:
        tally.check(False, f"could not run: {error}")
    sys.exit(tally.close())


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------
# Each fault changes the engine's netlist or drops its parasitics, and the
# functional mode at the slow corner must then fail. On a final netlist the
# clock port drives only the root of the engine's tree, so every pin on
# core_clk is cut.
def selftest(tally, flat, folder):
    engine = flat["netlists"][-1]
    text = engine.read_text()
    cut, count = re.subn(r"\.(\w+)\(core_clk\)", r".\1(1'b0)", text)
    if not count:
        raise common.ToolError(f"no pin on core_clk found in {engine}")
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / engine.name
    copy.write_text(cut)

    instances, exported, _ = flat["levels"][-1]
    bare = flat["levels"][:-1] + [(instances, dict(exported, spef=None), {})]
    faults = [("engine netlist left out", dict(flat, netlists=flat["netlists"][:-1]), "unlinked"),
              ("engine clock pins cut", dict(flat, netlists=flat["netlists"][:-1] + [copy]), "unclocked"),
              ("engine SPEF left out", dict(flat, levels=bare), "unannotated")]
    for name, faulty, tag in faults:
        inner = common.Tally("fault", quiet=True)
        try:
            text, found, groups = measure(faulty, "func", "slow", folder / tag)
            judge(inner, "func", "slow", text, found, groups)
        except common.ToolError as error:
            inner.check(False, str(error))
        tally.check(len(inner.failed) > 0, f"self-test: '{name}' is caught ({len(inner.failed)} failures)")
        for line in inner.failed:
            tally.note(f"  caught: {line}")


if __name__ == "__main__":
    main()
