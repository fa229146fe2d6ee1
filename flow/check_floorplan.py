# ===========================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ===========================================================================
#
# Run under OpenROAD's Python:
#   openroad -python -exit flow/check_floorplan.py -- BLOCK DATABASE [--selftest] [-v]

import math
import re
import sys

import odb

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
ENGINE = {
    "utilization":      (0.40, 0.70),
    "gap_um":           (60.0, 120.0),
    "far_strip_um":     20.0,
    "side_margin_um":   15.0,
    "pin_centre_um":    150.0,
    "grid_um":          6.9,
    "grid_offset_um":   0.8,
    "driver_um":        45.0,
    "chains":           5,
    "chain_flops":      900,
    "top_layer":        "met4",
}
TOP = {
    "aspect":           (1.8, 2.2),
    "channel_um":       60.0,
    "chains":           4,
    "chain_flops":      900,
    "top_layer":        "met5",
    "engines":          {"u_engine0": ("west", "north", "R0"),
                         "u_engine1": ("west", "south", "MX"),
                         "u_engine2": ("east", "north", "R0"),
                         "u_engine3": ("east", "south", "MX")},
}
ENGINE_PIN_GROUPS = [("west", ("disp_",)),
                     ("centre", ("ring_", "core_clk", "core_rst_n", "test_mode", "scan_", "bist_")),
                     ("east", ("rec_",))]
TOP_PIN_SIDES = [("west", ("beam_", "down_")),
                 ("east", ("match_",)),
                 ("south", ("reg_", "bist_", "test_mode", "scan_", "core_clk", "core_rst_n"))]

failures = []
passes = []
verbose = "-v" in sys.argv


def check(condition, text):
    if verbose or not condition:
        print(("pass  " if condition else "FAIL  ") + text)
    (passes if condition else failures).append(text)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


# ---------------------------------------------------------------------------
# Shared pieces
# ---------------------------------------------------------------------------
def pin_edge(block, bterm):
    die = block.getDieArea()
    box = bterm.getBBox()
    x = (box.xMin() + box.xMax()) / 2
    y = (box.yMin() + box.yMax()) / 2
    distances = {"west": x - die.xMin(), "east": die.xMax() - x,
                 "south": y - die.yMin(), "north": die.yMax() - y}
    return min(distances, key=distances.get), x


def signal_bterms(block):
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


BUFFER = re.compile(r"__(buf|clkbuf|dlygate|dlymetal|inv|clkinv)")


def next_in_chain(net):
    """The next scan flop or scan output behind a net, through buffer trees."""
    queue = [net]
    seen = set()
    while queue:
        net = queue.pop(0)
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if iterm.getMTerm().getName() in ("SCD", "SI") and iterm.isInputSignal():
                return iterm.getInst(), None
        for bterm in net.getBTerms():
            if bterm.getName().startswith("scan_out"):
                return None, bterm.getName()
        for iterm in net.getITerms():
            if iterm.isInputSignal() and BUFFER.search(iterm.getInst().getMaster().getName()):
                queue += [term.getNet() for term in iterm.getInst().getITerms() if term.isOutputSignal()]
    return None, None


def chains(block, own=None):
    """Follows each scan_in port through scan data pins to a scan_out port."""
    found = []
    for bterm in block.getBTerms():
        match = re.fullmatch(r"scan_in\[(\d+)\]", bterm.getName())
        if not match or (own is not None and int(match[1]) >= own):
            continue
        net = bterm.getNet()
        count = 0
        end = None
        visited = set()
        while True:
            flop, end = next_in_chain(net)
            if flop is None or flop.getId() in visited:
                break
            visited.add(flop.getId())
            count += 1
            net = next((term.getNet() for term in flop.getITerms()
                        if term.isOutputSignal() and term.getNet() is not None), None)
        found.append((bterm.getName(), count, end))
    return found


def scan_flops(block):
    return [inst for inst in block.getInsts()
            if any(term.getName() == "SCD" for term in inst.getMaster().getMTerms())]


def check_chains(block, targets, own=None):
    found = chains(block, own)
    check(len(found) == targets["chains"], f"{len(found)} scan inputs, {targets['chains']} planned")
    total = 0
    for name, count, end in found:
        total += count
        check(end is not None, f"chain {name} ends on a scan output ({end})")
        check(0 < count <= targets["chain_flops"], f"chain {name} holds {count} flops (1 to {targets['chain_flops']})")
    flops = len(scan_flops(block))
    check(total == flops, f"chains hold {total} of {flops} scan flops")


def check_layer(block, top_layer):
    tech = block.getDb().getTech()
    highest = None
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > 0 and \
                    (highest is None or layer.getRoutingLevel() > highest.getRoutingLevel()):
                highest = layer
    limit = tech.findLayer(top_layer)
    check(limit is not None, f"routing limit layer {top_layer} exists")
    for bterm in signal_bterms(block):
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                check(layer.getRoutingLevel() <= limit.getRoutingLevel(),
                      f"pin {bterm.getName()} on {layer.getName()}, at or below {top_layer}")
                break
            break
    if highest is not None:
        check(highest.getRoutingLevel() <= limit.getRoutingLevel(), f"signal wires reach {highest.getName()}, at or below {top_layer}")


# ---------------------------------------------------------------------------
# Engine
# ---------------------------------------------------------------------------
def check_engine(block):
    targets = ENGINE
    die = block.getDieArea()
    core = block.getCoreArea()
    macros = sorted([inst for inst in block.getInsts() if inst.getMaster().isBlock()],
                    key=lambda inst: inst.getBBox().xMin())
    check(len(macros) == 2, f"{len(macros)} ring macros, 2 planned")
    if len(macros) != 2:
        return
    west, east = macros

    # Orientation and grid
    check(west.getOrient() == "MX", f"west macro {west.getName()} is {west.getOrient()}, MX planned")
    check(east.getOrient() == "R180", f"east macro {east.getName()} is {east.getOrient()}, R180 planned")
    for inst in macros:
        box = inst.getBBox()
        for edge, value in (("top", box.yMax()),):
            offset = (microns(block, value) - targets["grid_offset_um"]) % targets["grid_um"]
            off_grid = min(offset, targets["grid_um"] - offset)
            check(off_grid < 0.01, f"{inst.getName()} {edge} edge at {microns(block, value):.2f} um, "
                                   f"{targets['grid_offset_um']} um above a multiple of {targets['grid_um']} um")

    # Keep-outs
    gap = microns(block, east.getBBox().xMin() - west.getBBox().xMax())
    low, high = targets["gap_um"]
    check(low <= gap <= high, f"gap between macros {gap:.1f} um ({low} to {high})")
    far = min(microns(block, core.yMax() - inst.getBBox().yMax()) for inst in macros)
    check(far >= targets["far_strip_um"], f"far strip {far:.1f} um (at least {targets['far_strip_um']})")
    left = microns(block, west.getBBox().xMin() - core.xMin())
    right = microns(block, core.xMax() - east.getBBox().xMax())
    check(min(left, right) >= targets["side_margin_um"],
          f"side margins {left:.1f} and {right:.1f} um (at least {targets['side_margin_um']})")

    # Utilization of the logic strip below the macros, where the logic is
    # meant to sit; the channels around the macros carry routes and port 0
    strip_top = min(inst.getBBox().yMin() for inst in macros)
    strip_area = core.dx() * (strip_top - core.yMin())
    strip_cells = 0
    free_cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        area = master.getWidth() * master.getHeight()
        free_cells += area
        box = inst.getBBox()
        if (box.yMin() + box.yMax()) / 2 < strip_top:
            strip_cells += area
    utilization = strip_cells / strip_area
    low, high = targets["utilization"]
    check(low <= utilization <= high, f"utilization of the logic strip {utilization:.3f} ({low} to {high})")
    macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros)
    print(f"note  utilization of the whole free core {free_cells / (core.dx() * core.dy() - macro_area):.3f}")

    # Pins by interface on the south edge
    centre = (die.xMin() + die.xMax()) / 2
    for bterm in signal_bterms(block):
        edge, x = pin_edge(block, bterm)
        check(edge == "south", f"pin {bterm.getName()} on the {edge} edge, south planned")
        name = bterm.getName()
        for group, prefixes in ENGINE_PIN_GROUPS:
            if name.startswith(prefixes):
                if group == "west":
                    check(x < centre, f"pin {name} west of centre")
                elif group == "east":
                    check(x > centre, f"pin {name} east of centre")
                else:
                    check(microns(block, abs(x - centre)) < targets["pin_centre_um"],
                          f"pin {name} within {targets['pin_centre_um']} um of the centre")
                break

    # Drivers of macro signal inputs
    for inst in macros:
        for iterm in inst.getITerms():
            pin = iterm.getMTerm().getName()
            if not re.match(r"(addr[01]\[\d+\]|csb[01]|din0\[\d+\]|wmask0\[\d+\]|web0)$", pin):
                continue
            net = iterm.getNet()
            drivers = [term for term in (net.getITerms() if net else []) if term.isOutputSignal()]
            check(len(drivers) == 1, f"{inst.getName()}/{pin} has one driver")
            if len(drivers) != 1:
                continue
            ok, px, py = iterm.getAvgXY()
            driver_box = drivers[0].getInst().getBBox()
            dx = (driver_box.xMin() + driver_box.xMax()) / 2 - px
            dy = (driver_box.yMin() + driver_box.yMax()) / 2 - py
            distance = microns(block, math.hypot(dx, dy))
            check(distance <= targets["driver_um"],
                  f"{inst.getName()}/{pin} driven from {distance:.1f} um (at most {targets['driver_um']})")

    check_chains(block, targets)
    check_layer(block, targets["top_layer"])


# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------
def check_top(block):
    targets = TOP
    die = block.getDieArea()
    aspect = die.dx() / die.dy()
    low, high = targets["aspect"]
    check(low <= aspect <= high, f"die aspect {aspect:.2f} ({low} to {high})")

    engines = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() == "btm_engine"}
    check(sorted(engines) == sorted(targets["engines"]), f"engines {sorted(engines)}")
    centre_x = (die.xMin() + die.xMax()) / 2
    centre_y = (die.yMin() + die.yMax()) / 2
    for name, (column, row, orient) in targets["engines"].items():
        inst = engines.get(name)
        if inst is None:
            continue
        box = inst.getBBox()
        check((box.xMax() <= centre_x) == (column == "west"), f"{name} in the {column} column")
        check((box.yMin() >= centre_y) == (row == "north"), f"{name} in the {row} row")
        check(inst.getOrient() == orient, f"{name} is {inst.getOrient()}, {orient} planned")
    if len(engines) == 4:
        channel = microns(block, engines["u_engine2"].getBBox().xMin() - engines["u_engine0"].getBBox().xMax())
        check(channel <= targets["channel_um"] + 0.5, f"channel between columns {channel:.1f} um (at most {targets['channel_um']})")

    for bterm in signal_bterms(block):
        edge, _ = pin_edge(block, bterm)
        for side, prefixes in TOP_PIN_SIDES:
            if bterm.getName().startswith(prefixes):
                check(edge == side, f"pin {bterm.getName()} on the {edge} edge, {side} planned")
                break

    check_chains(block, targets, own=targets["chains"])
    check_pass_through(block, targets["chains"])
    check_layer(block, targets["top_layer"])


def engine_pin(net, direction):
    """The engine scan pin behind a net, through buffer trees."""
    queue = [net]
    seen = set()
    while queue:
        net = queue.pop(0)
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if inst.getMaster().getName() == "btm_engine" and iterm.getMTerm().getName().startswith(direction):
                return f"{inst.getName()}/{iterm.getMTerm().getName()}"
            if BUFFER.search(inst.getMaster().getName()):
                wanted = iterm.isInputSignal() if direction == "scan_in" else iterm.isOutputSignal()
                if wanted:
                    queue += [term.getNet() for term in inst.getITerms()
                              if (term.isOutputSignal() if direction == "scan_in" else term.isInputSignal())]
    return None


def check_pass_through(block, own):
    """Engine chains run from top pin 4 + 5e + i to engine e's pin i and back."""
    for bterm in block.getBTerms():
        match = re.fullmatch(r"scan_(in|out)\[(\d+)\]", bterm.getName())
        if not match or int(match[2]) < own:
            continue
        bit = int(match[2]) - own
        wanted = f"u_engine{bit // 5}/scan_{match[1]}[{bit % 5}]"
        found = engine_pin(bterm.getNet(), f"scan_{match[1]}")
        check(found == wanted, f"{bterm.getName()} reaches {found}, {wanted} planned")


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------
# Each fault is applied to the loaded database alone, and must fail a check.
def faults(block):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]

    def turn_macro():
        macros[0].setPlacementStatus("PLACED")
        macros[0].setOrient("R180" if macros[0].getOrient() == "R0" else "R0")
    yield "macro turned", turn_macro
    pins = signal_bterms(block)

    def move_pin():
        bpin = pins[0].getBPins()[0]
        box = bpin.getBoxes()[0]
        die = block.getDieArea()
        layer = box.getTechLayer()
        odb.dbBox.destroy(box)
        odb.dbBox_create(bpin, layer, die.xMax() - 400, die.yMax() - 400, die.xMax(), die.yMax())
    yield "pin moved to the north-east corner", move_pin


def main(arguments):
    if len(arguments) < 2:
        sys.exit("usage: check_floorplan.py BLOCK DATABASE [--selftest]")
    block_name, path = arguments[0], arguments[1]
    check_block = check_engine if block_name == "btm_engine" else check_top

    def load():
        database = odb.dbDatabase.create()
        odb.read_db(database, path)
        return database.getChip().getBlock()

    if "--selftest" in arguments:
        global verbose
        verbose = False
        check_block(load())
        clean = set(failures)
        names = [name for name, _ in faults(load())]
        results = []
        for index, name in enumerate(names):
            failures.clear()
            block = load()
            list(faults(block))[index][1]()
            check_block(block)
            results.append((name, set(failures) - clean))
        failures.clear()
        passes.clear()
        verbose = True
        for name, caught in results:
            check(bool(caught), f"self-test: '{name}' is caught ({len(caught)} new failures)")
    else:
        check_block(load())

    print(f"floorplan check {block_name}: {len(passes)} passed, {len(failures)} failed")
    if failures:
        sys.exit(1)


main(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:])
