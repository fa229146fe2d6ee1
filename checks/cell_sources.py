#!/usr/bin/env python3
# ===========================================================================
# cell_sources.py : placed cells against synthesis, by flow step
# ===========================================================================
#
# Run under OpenROAD's Python:
#   openroad -python -exit checks/cell_sources.py -- DATABASE NETLIST [--engine DATABASE NETLIST] [--selftest]

import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import common

# Cells as planned in the specification, section 10
PLANNED = {"btm_engine": 18000, "btm_top": 15000}

# ---------------------------------------------------------------------------
# Names that the flow gives
# ---------------------------------------------------------------------------
# Each rule matches the last part of a hierarchical name. The clock tree
# builder names its buffers after the clock net, which can itself hold an
# escaped slash, so that part is split at unescaped slashes only.
SOURCES = [
    ("port buffers",         "place.tcl, buffer_ports, insert_buffer", r"(input|output)\d+"),
    ("port buffers",         "place.tcl, buffer_ports, insert_buffer", r"port_buffer_\d+"),
    ("macro pin drivers",    "global_place.tcl, insert_buffer",        r".+_driver\d*"),
    ("placement repair",     "global_place.tcl, timing-driven placer", r"place\d+"),
    ("electrical repair",    "repair_design",                          r"(wire|load_slew|max_cap|max_length|fanout)\d+"),
    ("setup repair",         "repair_timing -setup",                   r"(rebuffer|split|clone)\d+"),
    ("hold repair",          "repair_timing -hold",                    r"hold\d+"),
    ("clock tree",           "clock_tree_synthesis",                   r"(clkbuf|delaybuf)_.+|clkload\d+"),
    ("clock balance",        "cts.tcl, balance_clock",                 r"clock_delay_\d+_\d+"),
    ("branch-net registers", "cts.tcl",                                r"clock_sink_\d+"),
    ("far clock sinks",      "cts.tcl, gather_far_sinks",              r"clock_far_\d+"),
    ("clock net splits",     "cts.tcl, split_clock_nets",              r"clock_split_\d+"),
    ("engine pin drivers",   "btm_top/clock.tcl",                      r"engine_clock_\d+"),
    ("macro clock leaves",   "btm_engine/clock.tcl",                   r".+_clk\d_clock_\d+"),
    ("ECO buffers",          "eco.tcl",                                r"eco_buffer_\d+"),
    ("ECO hold delays",      "eco.tcl",                                r"hold_eco_\d+"),
    ("ECO repeaters",        "eco.tcl, repeat_along_route",            r"eco_repeater_\d+"),
    ("ECO clock repeaters",  "eco.tcl, repeat_along_route",            r"eco_clock_repeater_\d+"),
    ("ECO antenna buffers",  "eco.tcl, buffer_at_pin",                 r"antenna_eco_\d+"),
]
REPAIRS = {"placement repair", "electrical repair", "setup repair", "hold repair", "ECO buffers",
           "ECO hold delays", "ECO repeaters", "ECO clock repeaters", "ECO antenna buffers"}
REMOVABLE = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|conb)_\d+$")


def parts(name):
    return [part.replace("\\", "") for part in re.split(r"(?<!\\)/", name)]


def source(name):
    last = parts(name)[-1]
    for label, step, pattern in SOURCES:
        if re.fullmatch(pattern, last):
            return label, step
    return None


# ---------------------------------------------------------------------------
# Synthesized netlist
# ---------------------------------------------------------------------------
MODULE = re.compile(r"^module\s+(\\\S+|\w+)\s*\((.*?)^endmodule\b", re.S | re.M)
INSTANCE = re.compile(r"^\s+(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$", re.M)


def read_netlist(path, top, blocks):
    """Every cell of a hierarchical netlist by its flat name, as the database names it.

    blocks holds the macro and partition masters of the database, which the
    netlist uses without defining them. Any other type that it leaves
    undefined means a file cut short.
    """
    text = common.existing(path, "netlist").read_text(errors="replace")
    if not text.rstrip().endswith("endmodule"):
        raise common.ToolError(f"{path} does not end with endmodule")
    modules = {}
    for match in MODULE.finditer(text):
        modules[match[1].lstrip("\\")] = [(kind.lstrip("\\"), name.lstrip("\\"))
                                          for kind, name in INSTANCE.findall(match[2])]
    ended = len(re.findall(r"^endmodule\b", text, re.M))
    if ended != len(modules):
        raise common.ToolError(f"{path}: {len(modules)} modules read, {ended} ended")
    if top not in modules:
        raise common.ToolError(f"{path} holds no module {top}")

    cells = {}

    def walk(module, prefix):
        for kind, name in modules[module]:
            if kind in modules:
                walk(kind, f"{prefix}{name}/")
            elif kind.startswith("sky130_fd_sc_hd__") or kind in blocks:
                cells[prefix + name] = kind
            else:
                raise common.ToolError(f"{path}: {prefix}{name} is a {kind}, which the netlist does not define")
    walk(top, "")
    return cells


# ---------------------------------------------------------------------------
# Placed database
# ---------------------------------------------------------------------------
def role(inst):
    master = inst.getMaster()
    if master.isBlock():
        return "block"
    if re.fullmatch(r"spare_\d+_\w+", inst.getName()):
        return "spare"
    name = master.getName()
    if master.getType() == "CORE_ANTENNACELL" or "__diode_" in name:
        return "diode"
    if master.getType() == "CORE_WELLTAP" or "__tap" in name:
        return "tap"
    if master.getType() == "CORE_SPACER" or re.search(r"__(fill|decap)_", name):
        return "fill"
    return "cell"


def root_net(inst, added):
    """The net behind a repair buffer, traced back through other added cells to its first driver."""
    for _ in range(100):
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
        if not inputs:
            return "(no input)"
        net = inputs[0].getNet()
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers or drivers[0].getName().replace("\\", "") not in added:
            return net.getName().replace("\\", "")
        inst = drivers[0]
    return "(loop)"


def measure(database_path, netlist_path):
    database = common.read_database(database_path)
    block = database.getChip().getBlock()
    blocks = {inst.getMaster().getName() for inst in block.getInsts() if inst.getMaster().isBlock()}
    synthesized = read_netlist(netlist_path, block.getName(), blocks)

    counts = collections.Counter()
    placed = {}
    for inst in block.getInsts():
        counts[role(inst)] += 1
        if role(inst) in ("cell", "block"):
            placed[inst.getName().replace("\\", "")] = inst
    diodes = [inst.getName() for inst in block.getInsts() if role(inst) == "diode"]
    odd = [name for name in diodes if not re.fullmatch(r"ANTENNA_\d+", name)]

    added = {name: inst for name, inst in placed.items() if name not in synthesized}
    removed = collections.Counter(cell for name, cell in synthesized.items() if name not in placed)
    level = {
        "block": block.getName(), "counts": counts, "odd_diodes": odd,
        "synthesized": sum(1 for cell in synthesized.values() if cell not in blocks),
        "synthesized_blocks": sum(1 for cell in synthesized.values() if cell in blocks),
        "removed": removed, "kept": len(placed) - len(added) - counts["block"],
        "sources": collections.Counter(), "steps": {}, "unknown": [], "modules": collections.Counter(),
        "nets": collections.Counter()}
    for name, inst in added.items():
        found = source(inst.getName())
        if found is None:
            level["unknown"].append(name)
            continue
        label, step = found
        level["sources"][label] += 1
        level["steps"].setdefault(label, set()).add(step)
        if label in REPAIRS:
            path = parts(inst.getName())
            level["modules"][path[0] if len(path) > 1 else "(top level)"] += 1
            level["nets"][root_net(inst, added)] += 1
    level["added"] = added.keys()
    return level


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
def report(tally, level):
    counts = level["counts"]
    placed = counts["cell"]
    name = level["block"]
    tally.note(f"{name}: {level['synthesized']:,} cells synthesized, {placed:,} placed, "
               f"{counts['diode']:,} antenna diodes and {counts['spare']:,} spare cells apart (taps "
               f"{counts['tap']:,}, fill {counts['fill']:,} and {counts['block']} macros or partitions left out)")
    tally.check(level["synthesized_blocks"] == counts["block"],
                f"{name}: {counts['block']} macros or partitions placed, {level['synthesized_blocks']} synthesized")
    tally.check(not level["odd_diodes"], f"{name}: every antenna diode is named ANTENNA_N"
                + (f" ({len(level['odd_diodes'])} not, such as {level['odd_diodes'][0]})" if level["odd_diodes"] else ""))

    removed = level["removed"]
    others = {cell: count for cell, count in removed.items() if not REMOVABLE.match(cell)}
    ties = sum(count for cell, count in removed.items() if "conb" in cell)
    tally.check(not others, f"{name}: {sum(removed.values()):,} synthesized cells removed, "
                            f"{sum(removed.values()) - ties:,} buffers and {ties} tie cells"
                + (f", and {sum(others.values())} others such as {sorted(others)[0]}" if others else ""))
    tally.check(not level["unknown"], f"{name}: every one of the {len(level['added']):,} added cells has a known source"
                + (f" ({len(level['unknown'])} not, such as {sorted(level['unknown'])[0]})" if level["unknown"] else ""))
    tally.check(level["kept"] + len(level["added"]) == placed and level["kept"] + sum(removed.values())
                == level["synthesized"], f"{name}: {level['kept']:,} kept + {len(level['added']):,} added = "
                                         f"{placed:,} placed, {level['kept']:,} kept + {sum(removed.values()):,} "
                                         f"removed = {level['synthesized']:,} synthesized")

    header = f"{'source':22} {'flow step':42} {'cells':>6}"
    print(f"\n{name}, cells added after synthesis\n{header}\n{'-' * len(header)}")
    order = []
    for label, _, _ in SOURCES:
        if label not in order:
            order.append(label)
    for label in order:
        steps = "; ".join(sorted(level["steps"].get(label, {"-"})))
        print(f"{label:22} {steps:42} {level['sources'][label]:6,}")
    print(f"{'total':22} {'':42} {sum(level['sources'].values()):6,}")

    repairs = sum(level["sources"][label] for label in REPAIRS)
    print(f"\n{name}, {repairs:,} repair buffers by module")
    for module, count in level["modules"].most_common(10):
        print(f"  {count:6,}  {module}")
    print(f"{name}, repair buffers by the net that they buffer, traced to its first driver")
    for net, count in level["nets"].most_common(10):
        print(f"  {count:6,}  {net}")
    print()


def total(tally, top, engine):
    copies = len(common.ENGINES)
    placed = copies * engine["counts"]["cell"] + top["counts"]["cell"]
    diodes = copies * engine["counts"]["diode"] + top["counts"]["diode"]
    spares = copies * engine["counts"]["spare"] + top["counts"]["spare"]
    synthesized = copies * engine["synthesized"] + top["synthesized"]
    planned = copies * PLANNED["btm_engine"] + PLANNED["btm_top"]
    tally.note(f"whole design: {copies} x {engine['counts']['cell']:,} + {top['counts']['cell']:,} = {placed:,} cells "
               f"placed ({100 * placed / planned - 100:+.1f}% against about {planned:,}), {placed + diodes:,} with "
               f"{diodes:,} antenna diodes, {placed + spares:,} with {spares:,} spare cells "
               f"({copies} x {engine['counts']['spare']:,} + {top['counts']['spare']:,}), {synthesized:,} synthesized")
    tally.note(f"against the estimates: engine {engine['counts']['cell']:,} placed of about "
               f"{PLANNED['btm_engine']:,}, top {top['counts']['cell']:,} of about {PLANNED['btm_top']:,}")


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------
def selftest(tally, arguments, work):
    work.mkdir(parents=True, exist_ok=True)
    netlist = Path(arguments.netlist).read_text()
    middle = work / "netlist_cut_in_a_module.v"
    middle.write_text(netlist[:len(netlist) // 2])
    boundary = work / "netlist_cut_after_a_module.v"
    boundary.write_text(netlist[:netlist.rindex("\nendmodule", 0, len(netlist) // 2) + len("\nendmodule\n")])
    for fault, database, path in (("netlist cut in a module", arguments.database, middle),
                                  ("netlist cut after a module", arguments.database, boundary),
                                  ("missing netlist", arguments.database, work / "missing.v"),
                                  ("missing database", work / "missing.odb", arguments.netlist)):
        try:
            measure(database, path)
            tally.check(False, f"self-test: '{fault}' is caught (it was read)")
        except common.ToolError as error:
            tally.check(True, f"self-test: '{fault}' is caught ({str(error).splitlines()[0]})")


def main():
    arguments = sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:]
    parser = argparse.ArgumentParser(prog="cell_sources.py", description="placed cells against synthesis")
    parser.add_argument("database", help="final database (build/LEVEL/8_final.odb)")
    parser.add_argument("netlist", help="synthesized netlist (build/synth/LEVEL.v)")
    parser.add_argument("--engine", nargs=2, metavar=("DATABASE", "NETLIST"), help="the engine's, for a top")
    parser.add_argument("--selftest", action="store_true", help="also read faulty inputs, which must fail")
    arguments = parser.parse_args(arguments)

    tally = common.Tally("cell_sources")
    try:
        levels = []
        if arguments.engine:
            levels.append(measure(arguments.engine[0], arguments.engine[1]))
        levels.append(measure(arguments.database, arguments.netlist))
        for level in levels:
            report(tally, level)
        if arguments.engine:
            total(tally, levels[1], levels[0])
        if arguments.selftest:
            selftest(tally, arguments, common.work_folder("cell_sources", arguments.database))
    except common.ToolError as error:
        tally.check(False, f"could not run: {error}")
    sys.exit(tally.close())


main()
