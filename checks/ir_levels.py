#!/usr/bin/env python3
# ===========================================================================
# ir_levels.py : static drop of both levels and block supply current
# ===========================================================================
#
# Run under OpenROAD's Python:
#   openroad -python -exit checks/ir_levels.py -- IR_FOLDER DATABASE [--engine IR_FOLDER DATABASE] [--selftest]

import argparse
import csv
import re
import shutil
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import common

# Every ampere that a block draws must cross from the level's wires onto its
# pin shapes. The solver's file gives each segment's current to four digits,
# and current that leaves again through another via only adds to the sum, so
# a share below 99% means that part of the block's power was drawn elsewhere.
PIN_SHARE = 0.99

# The solver's log gives its figures to three digits.
LOG_TOLERANCE = 0.006


def limit_pct(block):
    path = common.existing(common.ROOT / "signoff" / f"{block}.limits.toml", "limits file")
    limits = tomllib.loads(path.read_text()).get("limits", {})
    if "ir_drop_pct" not in limits:
        raise common.ToolError(f"{path.name} sets no ir_drop_pct")
    return float(limits["ir_drop_pct"])


def tcl_text(value):
    return re.sub(r"\\(.)", r"\1", value)


# ---------------------------------------------------------------------------
# Sign-off outputs of one net
# ---------------------------------------------------------------------------
def figure(text, label, path):
    match = re.search(rf"^{label}\s*:\s*(\S+)", text, re.M)
    if not match:
        raise common.ToolError(f"{path} has no '{label}' line")
    return float(match[1])


def read_net(folder, net, terminals):
    """The solver's inputs, figures and files for one supply net.

    terminals is the set of instances that the database connects to the net,
    and the voltage file must list exactly these.
    """
    log_path = common.existing(folder / f"{net}.log", "solver log")
    log = log_path.read_text(errors="replace")
    if "SCRIPT FINISHED" not in log:
        raise common.ToolError(f"{log_path} does not end with SCRIPT FINISHED")
    result = {
        "net": net,
        "log_power": figure(log, "Total power", log_path),
        "log_worst": figure(log, "Worstcase IR drop", log_path),
        "resistors": int(figure(log, "Number of resistors", log_path)),
    }

    # Supply and instance power
    tcl_path = common.existing(folder / f"{net}.tcl", "solver script")
    tcl = tcl_path.read_text(errors="replace")
    volts = re.search(r'^set ::so::volts "([^"]+)"', tcl, re.M)
    watts = re.search(r"^set ::so::watts \[list (.*)\]$", tcl, re.M)
    if not volts or not watts or "analyze_power_grid" not in tcl:
        raise common.ToolError(f"{tcl_path} holds no supply, power list or solver call")
    items = re.findall(r'"((?:[^"\\]|\\.)*)"', watts[1])
    if len(items) % 2:
        raise common.ToolError(f"{tcl_path}: the power list has an odd number of items")
    result["volts"] = float(volts[1])
    result["power"] = {tcl_text(name): float(value) for name, value in zip(items[0::2], items[1::2])}
    total = sum(result["power"].values())
    if abs(total - result["log_power"]) > LOG_TOLERANCE * result["log_power"]:
        raise common.ToolError(f"{tcl_path} sets {total * 1e3:.3f} mW, and its log solved "
                               f"{result['log_power'] * 1e3:.3f} mW")

    # Terminal voltages
    path = common.existing(folder / f"{net}.voltage.csv", "voltage file")
    rows = read_csv(path, ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"])
    voltages = {row[0].replace("\\", ""): float(row[5]) for row in rows}
    missing = terminals - voltages.keys()
    extra = voltages.keys() - terminals
    if missing or extra or len(rows) != len(voltages):
        raise common.ToolError(f"{path} lists {len(rows)} terminals against {len(terminals)} instances on {net} "
                               f"in the database ({len(missing)} missing, such as {sorted(missing)[:1]}, "
                               f"{len(extra)} not in the database)")
    result["voltages"] = voltages

    # Segment currents
    path = common.existing(folder / f"{net}.current.csv", "current file")
    rows = read_csv(path, ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer",
                           "Node1 X location", "Node1 Y location", "Current"])
    if len(rows) != result["resistors"]:
        raise common.ToolError(f"{path} holds {len(rows)} segments, and its log solved {result['resistors']}")
    result["segments"] = [(row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]),
                           float(row[6])) for row in rows]
    return result


def read_csv(path, header):
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream))
    if not rows or rows[0] != header:
        raise common.ToolError(f"{path} does not start with the header {','.join(header)}")
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(header):
            raise common.ToolError(f"{path} line {number} has {len(row)} fields, not {len(header)}")
    if len(rows) < 2:
        raise common.ToolError(f"{path} holds no rows")
    return rows[1:]


def worst_drop(result, ground):
    voltages = result["voltages"]
    if ground:
        name = max(voltages, key=voltages.get)
        return voltages[name], name
    name = min(voltages, key=voltages.get)
    return result["volts"] - voltages[name], name


# ---------------------------------------------------------------------------
# Current onto a block's pin shapes
# ---------------------------------------------------------------------------
# A segment with one node on the pin shapes and one off them carries current
# onto the pins. Segments with both nodes on the shapes run along a strap of
# the block, and carry the same current again, once for each strap length
# that it passes, so they are counted apart and left out of the sum.
def pin_current(shapes, segments, dbu):
    layers = {}
    for layer, box in shapes:
        layers.setdefault(layer.getName(), []).append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    def on_pins(layer, x, y):
        x = round(x * dbu)
        y = round(y * dbu)
        return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in layers.get(layer, ()))

    onto = 0.0
    along = 0.0
    crossings = 0
    for layer0, x0, y0, layer1, x1, y1, current in segments:
        first = on_pins(layer0, x0, y0)
        second = on_pins(layer1, x1, y1)
        if first != second:
            onto += current
            crossings += 1
        elif first:
            along += current
    return onto, crossings, along


def measure(folder, block):
    """Drop and block pin currents of each supply net of a level."""
    dbu = block.getDbUnitsPerMicron()
    nets = [net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")]
    if not nets:
        raise common.ToolError(f"{block.getName()} has no supply net")
    level = {"block": block.getName(), "nets": {}}
    for net in nets:
        terminals = {iterm.getInst().getName().replace("\\", "") for iterm in net.getITerms()}
        result = read_net(folder, net.getName(), terminals)
        result["ground"] = net.getSigType() == "GROUND"
        result["drop"], result["at"] = worst_drop(result, result["ground"])
        result["blocks"] = []
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not inst.getMaster().isBlock():
                continue
            name = inst.getName().replace("\\", "")
            onto, crossings, along = pin_current(iterm.getGeometries(), result["segments"], dbu)
            terminal = result["voltages"][name]
            result["blocks"].append({
                "name": name, "master": inst.getMaster().getName(), "pin": iterm.getMTerm().getName(),
                "power": result["power"].get(name, 0.0), "current": onto, "crossings": crossings,
                "along": along, "drop": terminal if result["ground"] else result["volts"] - terminal})
        result["blocks"].sort(key=lambda entry: entry["name"])
        level["nets"][net.getName()] = result
    return level


# ---------------------------------------------------------------------------
# Judgement
# ---------------------------------------------------------------------------
def judge_level(tally, level, pin_share):
    limit = limit_pct(level["block"])
    for name, result in level["nets"].items():
        volts = result["volts"]
        drop = result["drop"]
        tally.note(f"{level['block']} {name:4} worst drop {drop * 1e3:6.3f} mV ({100 * drop / volts:.3f}% of "
                   f"{volts} V, its share {limit}%) at {result['at']}, {sum(result['power'].values()) * 1e3:.3f} mW, "
                   f"{len(result['segments'])} segments, {len(result['voltages'])} terminals")
        tally.check(abs(drop - result["log_worst"]) <= LOG_TOLERANCE * result["log_worst"] + 1e-6,
                    f"{level['block']} {name:4} worst drop equals the solver log's "
                    f"{result['log_worst'] * 1e3:.3f} mV")

        for entry in result["blocks"]:
            expected = entry["power"] / volts
            if expected <= 0.0:
                tally.check(False, f"{name:4} {entry['name']}: the solver gave it no power")
                continue
            share = entry["current"] / expected
            tally.check(share >= pin_share,
                        f"{name:4} {entry['name']:20} {entry['current'] * 1e3:7.3f} mA onto its {entry['pin']} "
                        f"pins over {entry['crossings']} segments, {100 * share:5.1f}% of "
                        f"{entry['power'] * 1e3:.3f} mW at {volts} V (at least {100 * pin_share:.0f}%)")
        if result["blocks"]:
            along = sum(entry["along"] for entry in result["blocks"])
            onto = sum(entry["current"] for entry in result["blocks"])
            power = sum(entry["power"] for entry in result["blocks"])
            tally.note(f"{name:4} every segment that ends on the blocks' pin shapes would give "
                       f"{(onto + along) * 1e3:.3f} mA ({100 * (onto + along) * volts / power:.0f}%), because those "
                       f"along the straps ({along * 1e3:.3f} mA) carry the same current again")


def judge(tally, top, engine=None, pin_share=PIN_SHARE, scale=1.0):
    for level in (engine, top):
        if level is not None:
            judge_level(tally, level, pin_share)

    if engine is None:
        return

    # Engine power share
    top_limit = limit_pct(top["block"])
    engine_limit = limit_pct(engine["block"])
    own = {name: sum(result["power"].values()) for name, result in engine["nets"].items()}
    for name, result in top["nets"].items():
        engines = [entry for entry in result["blocks"] if entry["name"] in common.ENGINES]
        if not engines:
            tally.check(False, f"{name:4} the top connects no engine instance")
            continue
        for entry in engines:
            power = own.get(entry["pin"])
            if power is None:
                tally.check(False, f"{name:4} {entry['name']}: no sign-off output of the engine's {entry['pin']}")
                continue
            tally.check(abs(entry["power"] - power) <= 0.01 * power,
                        f"{name:4} {entry['name']} is given {entry['power'] * 1e3:.3f} mW, the engine's own run "
                        f"{power * 1e3:.3f} mW")
        total = sum(entry["current"] for entry in engines) * result["volts"]
        wanted = sum(own.get(entry["pin"], 0.0) for entry in engines)
        tally.check(total >= pin_share * wanted,
                    f"{name:4} engine pins carry {total * 1e3:.2f} mW, against {len(engines)} x "
                    f"{wanted / len(engines) * 1e3:.3f} mW = {wanted * 1e3:.2f} mW of the engine's own run")

    # Sum of both levels on each rail
    bound = top_limit + engine_limit
    tally.note("The top's voltage file holds one voltage for each engine, at a single terminal, and none "
               "along its pin straps, over which the top's solver spreads the engine's current in its own way. "
               "The engine's drop is therefore added to the top's worst drop on the rail, which bounds the top's "
               "drop at every strap, and not to the drop at the terminals.")
    for name, result in top["nets"].items():
        engines = [entry for entry in result["blocks"] if entry["name"] in common.ENGINES]
        for pin in sorted({entry["pin"] for entry in engines}):
            if pin not in engine["nets"]:
                tally.check(False, f"{name:4} the engine's {pin} has no sign-off output")
                continue
            inner = engine["nets"][pin]
            volts = result["volts"]
            at_pins = max(entry["drop"] for entry in engines if entry["pin"] == pin)
            total = inner["drop"] + result["drop"]
            tally.note(f"{name:4} top's drop at the engine terminals {at_pins * 1e3:.3f} mV at most, "
                       f"{inner['drop'] * 1e3 + at_pins * 1e3:.3f} mV with the engine's")
            tally.check(total <= scale * bound / 100 * volts,
                        f"{name:4} engine {inner['drop'] * 1e3:.3f} mV at {inner['at']} + top "
                        f"{result['drop'] * 1e3:.3f} mV = {total * 1e3:.3f} mV ({100 * total / volts:.3f}%), "
                        f"within {scale * bound:g}% ({scale * bound / 100 * volts * 1e3:.1f} mV)")


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------
def faulty_folder(folder, work, fault):
    """A copy of an IR folder with one net's log left out or its current file cut to half its rows."""
    copy = work / fault
    if copy.exists():
        shutil.rmtree(copy)
    copy.mkdir(parents=True)
    files = sorted(folder.iterdir())
    victim = {"missing-log": [path for path in files if path.name.endswith(".log")][-1],
              "short-current-file": [path for path in files if path.name.endswith(".current.csv")][0]}[fault]
    for path in files:
        target = copy / path.name
        if path == victim and fault == "short-current-file":
            lines = path.read_text().splitlines(keepends=True)
            target.write_text("".join(lines[:len(lines) // 2]))
        elif path != victim:
            target.symlink_to(path.resolve())
    return copy


def selftest(tally, folder, block, work, top, engine):
    for fault in ("missing-log", "short-current-file"):
        try:
            measure(faulty_folder(folder, work, fault), block)
            tally.check(False, f"self-test: '{fault}' is caught (it was read)")
        except common.ToolError as error:
            tally.check(True, f"self-test: '{fault}' is caught ({str(error).splitlines()[0]})")

    faults = [("block power doubled", 2 * PIN_SHARE, 1.0, "pins")]
    if engine is not None:
        faults.append(("a hundredth of the bound", PIN_SHARE, 0.01, "within"))
    for fault, share, scale, word in faults:
        inner = common.Tally("fault", quiet=True)
        judge(inner, top, engine, pin_share=share, scale=scale)
        caught = [line for line in inner.failed if word in line]
        tally.check(len(caught) > 0, f"self-test: '{fault}' is caught ({len(caught)} failures)")


def main():
    arguments = sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:]
    parser = argparse.ArgumentParser(prog="ir_levels.py", description="static drop of both levels")
    parser.add_argument("folder", help="the level's sign-off ir folder (build/signoff/LEVEL/ir)")
    parser.add_argument("database", help="the level's final database")
    parser.add_argument("--engine", nargs=2, metavar=("IR_FOLDER", "DATABASE"),
                        help="the engine's own sign-off ir folder and final database, for a top")
    parser.add_argument("--selftest", action="store_true", help="also judge faulty inputs, which must fail")
    arguments = parser.parse_args(arguments)

    tally = common.Tally("ir_levels")
    try:
        folder = Path(arguments.folder)
        if not folder.is_dir():
            raise common.ToolError(f"IR folder {folder} does not exist")
        block = common.read_database(arguments.database).getChip().getBlock()
        top = measure(folder, block)

        engine = None
        if arguments.engine:
            engine_folder = Path(arguments.engine[0])
            if not engine_folder.is_dir():
                raise common.ToolError(f"IR folder {engine_folder} does not exist")
            engine = measure(engine_folder, common.read_database(arguments.engine[1]).getChip().getBlock())
        judge(tally, top, engine)

        if arguments.selftest:
            selftest(tally, folder, block, common.work_folder("ir_levels", arguments.database), top, engine)
    except common.ToolError as error:
        tally.check(False, f"could not run: {error}")
    sys.exit(tally.close())


main()
