#!/usr/bin/env python3
# ===========================================================================
# spares.py : spare cell clusters, ties, clocks, chains and reach
# ===========================================================================
#
# Run under OpenROAD's Python:
#   openroad -python -exit checks/spares.py -- DATABASE [--used NAME ...] [--selftest]

import argparse
import collections
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import common

# Spare plan of the integration notes, section 5
REACH_UM = 150.0
SHARE = (0.010, 0.020)
CLUSTER_SIZE = {"btm_engine": 8, "btm_top": 7}
NAME = re.compile(r"spare_(\d+)_(\w+)")
# A cluster holds its flop only where a register lies within 400 um of its
# site at global placement (flow/spares.tcl); the final cells may lie up to
# 100 um from there after legalisation.
FLOP_REACH_UM = 400.0
LEGALISE_UM = 100.0
REGISTER = re.compile(r"__s?e?df[a-z]*_\d+$")
CLOCK_BUFFER = re.compile(r"sky130_fd_sc_hd__(clkbuf|clkinv|buf|inv)_\d+$")


def logic(inst):
    master = inst.getMaster()
    if master.isBlock() or master.getType() != "CORE" or NAME.fullmatch(inst.getName()):
        return False
    return not re.search(r"__(tapvpwrvgnd|decap|fill|diode|conb)_", master.getName())


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def reaches_port(net, port):
    """The net comes from the port through buffers and inverters alone."""
    for _ in range(64):
        if net is None:
            return False
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        source = driver(net)
        if source is None or not CLOCK_BUFFER.match(source.getInst().getMaster().getName()):
            return False
        inputs = [iterm for iterm in source.getInst().getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return False


def on_chain(net):
    """The net comes from a scan flop or a scan input through buffers and delay cells alone."""
    for _ in range(64):
        if net is None:
            return False
        if any(bterm.getName().startswith("scan_in") for bterm in net.getBTerms()):
            return True
        source = driver(net)
        if source is None:
            return False
        master = source.getInst().getMaster().getName()
        if "__sdf" in master:
            return True
        if not re.search(r"__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$", master):
            return False
        inputs = [iterm for iterm in source.getInst().getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return False


# ---------------------------------------------------------------------------
# Measure
# ---------------------------------------------------------------------------
def nearest_register(registers, x, y):
    return min((abs(x - rx) + abs(y - ry) for rx, ry in registers), default=math.inf)


def measure(block, used):
    dbu = block.getDbUnitsPerMicron()
    clusters = collections.defaultdict(list)
    registers = []
    for inst in block.getInsts():
        match = NAME.fullmatch(inst.getName())
        if match:
            clusters[int(match.group(1))].append(inst)
        elif REGISTER.search(inst.getMaster().getName()):
            registers.append(centre(inst))
    faults = []
    kinds = collections.Counter()
    unused = 0
    flopless = []
    for number, members in sorted(clusters.items()):
        prefix = f"spare_{number:02d}"
        low, high = block.findNet(f"{prefix}_low"), block.findNet(f"{prefix}_high")
        ties = [inst for inst in members if "__conb_" in inst.getMaster().getName()]
        has_flop = any("__sdf" in inst.getMaster().getName() for inst in members)
        size = CLUSTER_SIZE[block.getName()] - (0 if has_flop else 1)
        if len(members) != size or len(ties) != 1 or low is None or high is None:
            faults.append(f"{prefix}: {len(members)} cells, {len(ties)} tie cells, tie nets "
                          f"{'present' if low and high else 'missing'}")
            continue
        site = tuple(sum(values) / len(values) for values in zip(*[centre(inst) for inst in members]))
        nearest = nearest_register(registers, *site) / dbu
        if not has_flop:
            flopless.append(prefix)
            if nearest <= FLOP_REACH_UM - LEGALISE_UM:
                faults.append(f"{prefix}: no flop, with a register {nearest:.0f} um away")
        elif nearest > FLOP_REACH_UM + LEGALISE_UM:
            faults.append(f"{prefix}: a flop, with no register within {nearest:.0f} um")
        for inst in members:
            master = inst.getMaster().getName()
            kinds[re.sub(r"sky130_fd_sc_hd__", "", master)] += 1
            if inst in ties:
                continue
            flop = "__sdf" in master
            if not flop and not inst.isDoNotTouch():
                faults.append(f"{inst.getName()}: not kept from repair")
            if inst.getName() in used:
                continue
            unused += 1
            for iterm in inst.getITerms():
                pin = iterm.getMTerm().getName()
                net = iterm.getNet()
                if iterm.isOutputSignal():
                    if not flop and net is not None:
                        faults.append(f"{inst.getName()}/{pin}: drives {net.getName()}")
                    continue
                if not iterm.isInputSignal():
                    continue
                if pin == "CLK":
                    good = reaches_port(net, "core_clk")
                elif pin == "SCE":
                    good = reaches_port(net, "scan_en")
                elif pin == "SCD":
                    good = on_chain(net)
                elif pin == "RESET_B":
                    good = net is not None and net.getName() == high.getName()
                else:
                    good = net is not None and net.getName() == low.getName()
                if not good:
                    faults.append(f"{inst.getName()}/{pin}: on {net.getName() if net else 'no net'}")

    cells = [centre(inst) for inst in block.getInsts() if logic(inst)]
    sites = [tuple(sum(values) / len(values) for values in zip(*[centre(inst) for inst in members]))
             for members in clusters.values() if members]
    farthest = 0.0
    if sites:
        for x, y in cells:
            farthest = max(farthest, min(math.hypot(x - sx, y - sy) for sx, sy in sites))
    spares = sum(len(members) for members in clusters.values())
    return {"clusters": len(clusters), "spares": spares, "unused": unused, "cells": len(cells),
            "kinds": kinds, "faults": faults, "farthest": farthest / dbu, "flopless": flopless}


def report(tally, name, level, used):
    tally.check(level["clusters"] > 0, f"{name}: {level['clusters']} spare clusters, {level['spares']} cells")
    tally.check(not level["faults"], f"{name}: every cluster complete, kept, tied, clocked and on a chain"
                + (f" ({len(level['faults'])} faults, such as {level['faults'][0]})" if level["faults"] else ""))
    share = level["spares"] / max(1, level["cells"])
    tally.check(SHARE[0] <= share <= SHARE[1], f"{name}: spares are {100 * share:.2f}% of the "
                f"{level['cells']:,} logic cells (plan {100 * SHARE[0]:.0f} to {100 * SHARE[1]:.0f}%)")
    tally.check(level["farthest"] <= REACH_UM, f"{name}: farthest logic cell {level['farthest']:.1f} um "
                f"from its nearest cluster (plan at most {REACH_UM:.0f} um)")
    tally.note(f"{name}: {len(level['flopless'])} clusters without a flop, no register near: "
               + (", ".join(level["flopless"]) or "none"))
    tally.note(f"{name}: {level['unused']} spares unused, {len(used)} named as used; "
               + ", ".join(f"{count} {kind}" for kind, count in sorted(level["kinds"].items())))


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------
def selftest(tally, path, used, clean):
    def faulty(label, plant):
        block = common.read_database(path).getChip().getBlock()
        plant(block)
        level = measure(block, used)
        caught = bool(set(level["faults"]) - set(clean["faults"])) or \
            (level["farthest"] > REACH_UM >= clean["farthest"])
        tally.check(caught, f"self-test: '{label}' is caught")

    # Kept cells and nets refuse edits, so a fault releases them first
    def untie(block):
        inst = next(inst for inst in block.getInsts() if inst.getName().endswith("_nand2"))
        inst.setDoNotTouch(False)
        inst.findITerm("A").getNet().setDoNotTouch(False)
        inst.findITerm("A").disconnect()
        inst.setDoNotTouch(True)

    def drive(block):
        inst = next(inst for inst in block.getInsts() if inst.getName().endswith("_inv"))
        net = block.findNet(inst.getName().rsplit("_", 1)[0] + "_high")
        inst.setDoNotTouch(False)
        net.setDoNotTouch(False)
        inst.findITerm("Y").connect(net)
        inst.setDoNotTouch(True)

    def unclock(block):
        inst = next(inst for inst in block.getInsts() if inst.getName().endswith("_flop"))
        inst.findITerm("CLK").disconnect()

    def release(block):
        inst = next(inst for inst in block.getInsts() if inst.getName().endswith("_nor2"))
        inst.setDoNotTouch(False)

    def drop(block):
        import odb
        inst = next(inst for inst in block.getInsts() if inst.getName().endswith("_inv"))
        inst.setDoNotTouch(False)
        for iterm in inst.getITerms():
            if iterm.getNet() is not None:
                iterm.getNet().setDoNotTouch(False)
        odb.dbInst.destroy(inst)

    def unflop(block):
        import odb
        registers = [centre(inst) for inst in block.getInsts()
                     if REGISTER.search(inst.getMaster().getName()) and not NAME.fullmatch(inst.getName())]
        flops = [inst for inst in block.getInsts()
                 if NAME.fullmatch(inst.getName()) and inst.getName().endswith("_flop")]
        inst = min(flops, key=lambda flop: nearest_register(registers, *centre(flop)))
        for iterm in inst.getITerms():
            if iterm.getNet() is not None:
                iterm.getNet().setDoNotTouch(False)
        odb.dbInst.destroy(inst)

    def gather(block):
        for inst in block.getInsts():
            if NAME.fullmatch(inst.getName()):
                inst.setLocation(0, 0)

    for label, plant in (("a spare input off its tie", untie), ("a spare output driving a net", drive),
                         ("a spare flop without a clock", unclock), ("a spare gate left free for repair", release),
                         ("a spare removed", drop), ("a flop taken from a cluster among registers", unflop),
                         ("every cluster in one corner", gather)):
        faulty(label, plant)


def main():
    arguments = sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:]
    parser = argparse.ArgumentParser(prog="spares.py", description="spare cell clusters of a level")
    parser.add_argument("database", help="final database (build/LEVEL/8_final.odb)")
    parser.add_argument("--used", nargs="*", default=[], help="spares that a metal-only change took into use")
    parser.add_argument("--selftest", action="store_true", help="also plant faults, which must fail")
    arguments = parser.parse_args(arguments)

    tally = common.Tally("spares")
    try:
        block = common.read_database(arguments.database).getChip().getBlock()
        used = set(arguments.used)
        level = measure(block, used)
        report(tally, block.getName(), level, used)
        if arguments.selftest:
            selftest(tally, arguments.database, used, level)
    except common.ToolError as error:
        tally.check(False, f"could not run: {error}")
    sys.exit(tally.close())


main()
