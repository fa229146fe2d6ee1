#!/usr/bin/env python3
# ===========================================================================
# scan_shift.py : shift simulation through every scan chain
# ===========================================================================

import argparse
import functools
import re
import sys
from pathlib import Path

import common
import netlist

CHAIN_LIMIT = 900
TOP_CHAINS = 4
ENGINE_CHAINS = 5
CHAINS = {"btm_engine": ENGINE_CHAINS, "btm_top": TOP_CHAINS + len(common.ENGINES) * ENGINE_CHAINS}
WINDOW = 128
MARGIN = 64
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)\w*$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv)\w*$")
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s\w*df\w*$")
PLAIN_FLOP = re.compile(r"^sky130_fd_sc_hd__(df|edf|dlx|dlr)\w*$")


# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------
def scan_outputs(module):
    return {module.net(bit): bit for port in module.ports if port.startswith("scan_out")
            for bit in module.port_bits(port)}


def successors(modules, module, net):
    """Chain elements that a net reaches through buffers and inverters."""
    exits = scan_outputs(module)
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        net, inverted = queue.pop(0)
        if net in seen:
            continue
        seen.add(net)
        if net in exits:
            found.append(("exit", exits[net], inverted))
        for instance, pin in module.loads.get(net, []):
            if SCAN_FLOP.match(instance.cell) and pin == "SCD":
                found.append(("flop", instance, inverted))
            elif instance.cell in modules and pin.startswith("scan_in"):
                found.append(("enter", (instance, pin), inverted))
            elif pin == "A" and (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)):
                flip = 1 if INVERTER.match(instance.cell) else 0
                for output in ("X", "Y"):
                    if output in instance.pins:
                        queue.append((instance.pins[output][output], inverted ^ flip))
    return found


class Chain:
    def __init__(self):
        self.length = 0
        self.inverted = 0
        self.levels = {}
        self.flops = []
        self.end = None
        self.problem = None


def trace(modules, top, port):
    """Flops, inversion and instances from a top scan input to the scan output it reaches."""
    chain = Chain()
    stack = []
    module = modules[top]
    net = module.net(port)
    while True:
        found = successors(modules, module, net)
        if len(found) != 1:
            chain.problem = f"{len(found)} successors after {chain.length} flops"
            return chain
        kind, item, flip = found[0]
        chain.inverted ^= flip
        if kind == "flop":
            chain.length += 1
            level = "/".join(instance.name for _, instance in stack) or top
            chain.levels[level] = chain.levels.get(level, 0) + 1
            chain.flops.append((level, item, chain.inverted))
            net = item.pins["Q"]["Q"]
        elif kind == "enter":
            instance, pin = item
            stack.append((module, instance))
            chain.levels.setdefault(f"{instance.name}/{pin}", 0)
            module = modules[instance.cell]
            net = module.net(pin)
        elif stack:
            parent, instance = stack.pop()
            net = instance.pins[re.sub(r"\[.*", "", item)][item]
            module = parent
        else:
            chain.end = item
            return chain


def count_flops(modules, name):
    scan = plain = 0
    for instance in modules[name].instances.values():
        if instance.cell in modules:
            inner = count_flops(modules, instance.cell)
            scan += inner[0]
            plain += inner[1]
        elif SCAN_FLOP.match(instance.cell):
            scan += 1
        elif PLAIN_FLOP.match(instance.cell):
            plain += 1
    return scan, plain


def top_module(modules):
    used = {instance.cell for module in modules.values() for instance in module.instances.values()}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise common.ToolError(f"the netlists hold {len(tops)} top modules: {tops}")
    return tops[0]


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
# Inputs change at the falling edge and outputs are read just before it, so
# a chain of N flops repeats its input exactly N cycles later.
def testbench(module, cycles, path):
    chains = len(module.port_bits("scan_in"))
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    connections = []
    for port in module.ports:
        if module.directions[port] != "input":
            continue
        width = len(module.port_bits(port))
        if port.endswith("clk"):
            lines += [f"  logic {port} = 1'b0;", f"  always #25 {port} = ~{port};"]
            connections.append(f".{port}({port})")
        elif port == "scan_in":
            connections.append(f".{port}(scan_in)")
        elif port.endswith("_rst_n") or port in ("test_mode", "scan_en"):
            connections.append(f".{port}({width}'b1)")
        else:
            connections.append(f".{port}({width}'b0)")
    connections.append(".scan_out(scan_out)")
    lines += [
        f"  logic [{chains - 1}:0] scan_in = '0;",
        f"  wire  [{chains - 1}:0] scan_out;",
        "  integer seed = 1;",
        "",
        f"  {module.name} dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        "",
        "  initial begin",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      @(negedge core_clk);",
        "      $display(\"SHIFT %0d %b\", cycle, scan_out);",
        f"      for (int bit_index = 0; bit_index < {chains}; bit_index++) begin",
        "        scan_in[bit_index] = $random(seed);",
        "      end",
        "      $display(\"SCANIN %0d %b\", cycle, scan_in);",
        "    end",
        "    $display(\"SHIFT DONE\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")
    return chains


def simulate(netlists, module, cycles, folder):
    bench = folder / "scan_shift_tb.sv"
    chains = testbench(module, cycles, bench)
    sources = [bench] + list(netlists) + common.cell_models(folder, netlists) + [common.SRAM_MODEL]
    common.run(["iverilog", "-g2012", "-o", folder / "shift.vvp", "-s", "scan_shift_tb"] + sources,
               folder / "compile.log", timeout=300)
    text = common.run(["vvp", "-n", folder / "shift.vvp"], folder / "shift.log", timeout=900)
    if "SHIFT DONE" not in text:
        raise common.ToolError(f"the shift run ended early (log: {folder / 'shift.log'})")
    outputs = dict((int(cycle), bits) for cycle, bits in re.findall(r"^SHIFT (\d+) ([01xz]+)$", text, re.M))
    inputs = dict((int(cycle), bits) for cycle, bits in re.findall(r"^SCANIN (\d+) ([01xz]+)$", text, re.M))
    if len(outputs) != cycles or len(inputs) != cycles:
        raise common.ToolError(f"{len(outputs)} of {cycles} shift cycles read from {folder / 'shift.log'}")
    return chains, inputs, outputs


def lags(inputs, outputs, chain, chains, inverted, cycles):
    """Every shift length at which the chain's output repeats its input."""
    column = chains - 1 - chain
    found = []
    for lag in range(1, cycles - WINDOW + 1):
        if all(outputs[t][column] in "01" and int(outputs[t][column]) == int(inputs[t - lag][column]) ^ inverted
               for t in range(cycles - WINDOW, cycles)):
            found.append(lag)
    return found


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------
def check(tally, paths, folder):
    folder.mkdir(parents=True, exist_ok=True)
    modules = netlist.read(paths)
    top = top_module(modules)
    module = modules[top]
    scan_inputs = module.port_bits("scan_in")

    wanted_count = CHAINS.get(top)
    tally.check(len(scan_inputs) == wanted_count, f"{top} has {len(scan_inputs)} scan chains, {wanted_count} planned")

    traced = {}
    members = {}
    for bit in scan_inputs:
        chain = trace(modules, top, bit)
        wanted = bit.replace("scan_in", "scan_out")
        tally.check(chain.problem is None and chain.end == wanted,
                    f"{bit} is traced through {chain.length} flops to {chain.end or chain.problem}, {wanted} expected")
        tally.check(0 < chain.length <= CHAIN_LIMIT, f"{bit}: {chain.length} flops (1 to {CHAIN_LIMIT})")
        index = int(re.search(r"\[(\d+)\]", bit)[1])
        if top == "btm_top":
            if index < TOP_CHAINS:
                wanted_places = [top]
            else:
                engine = common.ENGINES[(index - TOP_CHAINS) // ENGINE_CHAINS]
                wanted_places = [engine, f"{engine}/scan_in[{(index - TOP_CHAINS) % ENGINE_CHAINS}]"]
            places = [level for level, count in chain.levels.items() if count or "/" in level]
            tally.check(sorted(places) == sorted(wanted_places),
                        f"{bit} runs through {', '.join(sorted(places)) or 'nothing'}, "
                        f"{', '.join(sorted(wanted_places))} planned")
        traced[bit] = (chain.length, chain.inverted)
        members[bit] = chain

    scan, plain = count_flops(modules, top)
    on_chains = sum(length for length, _ in traced.values())
    tally.check(on_chains == scan, f"the chains hold {on_chains} of {scan} scan flops")
    tally.check(plain == 0, f"{plain} flops or latches without scan")

    cycles = max(length for length, _ in traced.values()) + MARGIN + WINDOW
    chains, inputs, outputs = simulate(paths, module, cycles, folder)
    for chain, bit in enumerate(scan_inputs[::-1]):
        length, inverted = traced[bit]
        found = lags(inputs, outputs, chain, chains, inverted, cycles)
        tally.check(found == [length],
                    f"{bit}: a pattern arrives after {found or 'no'} shift cycles, {length} expected")
    return modules, top, members


# ---------------------------------------------------------------------------
# Capture through the macro wraps
# ---------------------------------------------------------------------------
# Every signal input of a ring macro must reach one scan flop through wire,
# buffers and inverters alone. The chip selects are held inactive in test
# mode, so their flop takes the select ahead of the hold, which is the other
# input of a two-input gate on test_mode.
MACRO_INPUTS = ("csb0", "web0", "addr0", "din0", "csb1", "addr1")
HELD = ("csb0", "csb1")
PATTERNS = 32
OUTPUT_PIN = re.compile(r"^(X|Y|Q|Q_N|GCLK|HI|LO|COUT|SUM|dout[01])(\[\d+\])?$")
IDENTIFIER = re.compile(r"^[A-Za-z_][\w$]*$")


class Observed:
    def __init__(self, macro, pin, net):
        self.macro = macro
        self.pin = pin
        self.group = re.sub(r"\[.*", "", pin)
        self.net = net
        self.flop = None
        self.parity = 0
        self.term = None
        self.problem = None

    @property
    def name(self):
        return f"{self.macro.name} {self.pin}"


def drivers(module):
    found = {}
    for net, connections in module.loads.items():
        for instance, pin in connections:
            if OUTPUT_PIN.match(pin):
                found[net] = instance
    return found


def is_buffer(instance):
    return "A" in instance.pins and (BUFFER.match(instance.cell) or INVERTER.match(instance.cell))


def buffer_root(driven, net):
    """The net ahead of the buffers and inverters that drive a net, and their inversion."""
    inverted = 0
    while net in driven and is_buffer(driven[net]):
        inverted ^= 1 if INVERTER.match(driven[net].cell) else 0
        net = driven[net].pins["A"]["A"]
    return net, inverted


def buffer_tree(module, root):
    """Every net that a net reaches through buffers and inverters, with its inversion."""
    tree = {root: 0}
    queue = [root]
    while queue:
        net = queue.pop()
        for instance, pin in module.loads.get(net, []):
            if pin != "A" or not is_buffer(instance):
                continue
            flip = 1 if INVERTER.match(instance.cell) else 0
            for output in ("X", "Y"):
                if output in instance.pins and instance.pins[output][output] not in tree:
                    tree[instance.pins[output][output]] = tree[net] ^ flip
                    queue.append(instance.pins[output][output])
    return tree


def tree_flops(module, tree):
    return [(instance, parity) for net, parity in tree.items()
            for instance, pin in module.loads.get(net, []) if pin == "D" and SCAN_FLOP.match(instance.cell)]


def own_flop(found, macro):
    """The one flop of the list, or the one in the macro's own wrapper where there are several."""
    if len(found) == 1:
        return found[0]
    prefix = macro.name.rpartition("/")[0] + "/"
    own = [entry for entry in found if entry[0].name.startswith(prefix)]
    return own[0] if len(own) == 1 else None


def hold_term(module, driven, root, macro):
    """The chip select ahead of its hold, its flop with that flop's inversion, and any problem."""
    gate = driven.get(root)
    if gate is None:
        return None, None, f"{root} has no driver"
    inputs = [net for pin, bits in gate.pins.items() if not OUTPUT_PIN.match(pin) for net in bits.values()]
    test_mode = module.net("test_mode")
    roots = [buffer_root(driven, net)[0] for net in inputs]
    if len(inputs) != 2 or roots.count(test_mode) != 1:
        return None, None, f"its driver {gate.name} ({gate.cell}) is no two-input hold on test_mode"
    term = roots[1 - roots.index(test_mode)]
    found = tree_flops(module, buffer_tree(module, term))
    chosen = own_flop(found, macro)
    if chosen is None:
        return term, None, f"{len(found)} flops take the select {term} ahead of its hold"
    return term, chosen, None


def wrap(module):
    """Each signal input of every ring macro with the scan flop that observes it."""
    driven = drivers(module)
    items = []
    for macro in module.instances.values():
        if macro.cell != common.SRAM:
            continue
        for group in MACRO_INPUTS:
            for pin, net in macro.pins.get(group, {}).items():
                item = Observed(macro, pin, net)
                items.append(item)
                root, _ = buffer_root(driven, net)
                tree = buffer_tree(module, root)
                found = tree_flops(module, tree)
                if group in HELD and not found:
                    item.term, chosen, item.problem = hold_term(module, driven, root, macro)
                    if chosen:
                        item.flop, item.parity = chosen
                    continue
                chosen = own_flop(found, macro)
                if chosen is None:
                    item.problem = f"{len(found)} flops on its net"
                    continue
                item.flop, parity = chosen
                item.parity = parity ^ tree[net]
    return items


def reference(module, net):
    """A hierarchical reference to a net of the design under test."""
    match = re.fullmatch(r"(.+)\[(\d+)\]", net)
    if match and match[1] in module.widths:
        return f"dut.{identifier(match[1])}[{match[2]}]"
    return f"dut.{identifier(net)}"


def identifier(name):
    return name if IDENTIFIER.match(name) else f"\\{name} "


# Each pattern is shifted in, captured with scan_en low and shifted out while
# the next goes in. The pins are read 5 ns ahead of the capture edge.
def capture_testbench(module, length, samples, forces, path):
    chains = len(module.port_bits("scan_in"))
    lines = ["`timescale 1ns/1ps", "module scan_capture_tb;", ""]
    connections = []
    for port in module.ports:
        if module.directions[port] != "input":
            continue
        width = len(module.port_bits(port))
        if port.endswith("clk"):
            lines += [f"  logic {port} = 1'b0;", f"  always #25 {port} = ~{port};"]
            connections.append(f".{port}({port})")
        elif port in ("scan_in", "scan_en"):
            connections.append(f".{port}({port})")
        elif port.endswith("_rst_n") or port == "test_mode":
            connections.append(f".{port}({width}'b1)")
        else:
            connections.append(f".{port}({width}'b0)")
    connections.append(".scan_out(scan_out)")
    lines += [
        f"  logic [{chains - 1}:0] scan_in = '0;",
        f"  wire  [{chains - 1}:0] scan_out;",
        "  logic scan_en = 1'b1;",
        "  integer seed = 7;",
        "",
        f"  {module.name} dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        "",
        "  initial begin",
    ]
    lines += [f"    force {net} = {value};" for net, value in forces]
    lines += [
        f"    for (int pattern = 0; pattern <= {PATTERNS}; pattern++) begin",
        f"      for (int cycle = 0; cycle < {length}; cycle++) begin",
        "        @(negedge core_clk);",
        "        scan_en = 1'b1;",
        "        if (pattern > 0) begin",
        "          $display(\"UNLOAD %0d %0d %b\", pattern - 1, cycle, scan_out);",
        "        end",
        f"        for (int bit_index = 0; bit_index < {chains}; bit_index++) begin",
        "          scan_in[bit_index] = $random(seed);",
        "        end",
        "      end",
        f"      if (pattern < {PATTERNS}) begin",
        "        @(negedge core_clk);",
        "        scan_en = 1'b0;",
        "        #20;",
        "        $display(\"PINS %0d %b\", pattern, {",
        "          " + ",\n          ".join(samples),
        "        });",
        "      end",
        "    end",
        "    $display(\"CAPTURE DONE\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def check_capture(tally, paths, folder, modules, top, members, forces=()):
    folder.mkdir(parents=True, exist_ok=True)
    module = modules[top]
    items = wrap(module)
    if not items:
        raise common.ToolError(f"{top} holds no {common.SRAM}")

    # Structure
    groups = {}
    for item in items:
        groups.setdefault((item.macro.name, item.group), []).append(item)
    owners = {}
    for item in items:
        if item.flop:
            owners.setdefault(item.flop.name, []).append(item.name)
    for (macro, group), group_items in groups.items():
        missing = [item for item in group_items if item.flop is None]
        shared = [item for item in group_items if item.flop and len(owners[item.flop.name]) > 1]
        where = "ahead of its hold" if group in HELD else "on its net"
        detail = "".join(f"; {item.pin}: {item.problem}" for item in missing[:3])
        detail += "".join(f"; {item.pin} shares {item.flop.name}" for item in shared[:3])
        tally.check(not missing and not shared,
                    f"{macro} {group}: {len(group_items) - len(missing)} of {len(group_items)} inputs "
                    f"observed by a scan flop of their own {where}{detail}")

    observed = [item for item in items if item.flop]
    if not observed:
        return

    # Chain place of every flop
    places = {}
    for bit, chain in members.items():
        column = len(members) - 1 - int(re.search(r"\[(\d+)\]", bit)[1])
        for position, (_, flop, parity) in enumerate(chain.flops):
            places[flop.name] = (column, chain.length - 1 - position, parity ^ chain.inverted)
    length = max(chain.length for chain in members.values())

    # Simulation
    samples = []
    for item in observed:
        samples.append(f"{reference(module, item.term)}" if item.term
                       else f"dut.{identifier(item.macro.name)}.{item.pin}")
    held = [item for item in items if item.group in HELD]
    samples += [f"dut.{identifier(item.macro.name)}.{item.pin}" for item in held]
    bench = folder / "scan_capture_tb.sv"
    capture_testbench(module, length, samples, [(reference(module, net), value) for net, value in forces], bench)
    sources = [bench] + list(paths) + common.cell_models(folder, paths) + [common.SRAM_MODEL]
    common.run(["iverilog", "-g2012", "-o", folder / "capture.vvp", "-s", "scan_capture_tb"] + sources,
               folder / "compile.log", timeout=300)
    text = common.run(["vvp", "-n", folder / "capture.vvp"], folder / "capture.log", timeout=1800)
    if "CAPTURE DONE" not in text:
        raise common.ToolError(f"the capture run ended early (log: {folder / 'capture.log'})")
    pins = {int(pattern): bits for pattern, bits in re.findall(r"^PINS (\d+) ([01xz]+)$", text, re.M)}
    unload = {(int(pattern), int(cycle)): bits
              for pattern, cycle, bits in re.findall(r"^UNLOAD (\d+) (\d+) ([01xz]+)$", text, re.M)}
    if len(pins) != PATTERNS or len(unload) != PATTERNS * length:
        raise common.ToolError(f"{len(pins)} of {PATTERNS} captures and {len(unload)} of {PATTERNS * length} "
                               f"unload cycles read from {folder / 'capture.log'}")

    # Judgement
    wrong = {}
    seen = {}
    for index, item in enumerate(observed):
        column, cycle, parity = places[item.flop.name]
        for pattern in range(PATTERNS):
            value = pins[pattern][index]
            taken = unload[(pattern, cycle)][column]
            seen.setdefault(item.name, set()).add(value)
            if value not in "01" or taken not in "01" or int(taken) ^ parity != int(value) ^ item.parity:
                wrong.setdefault(item.name, []).append(pattern)
    for (macro, group), group_items in groups.items():
        group_items = [item for item in group_items if item.flop]
        if not group_items:
            continue
        what = "select ahead of the hold" if group in HELD else "pin"
        bad = [f"{item.pin} in {len(wrong[item.name])} captures" for item in group_items if item.name in wrong]
        tally.check(not bad, f"{macro} {group}: every flop unloads its {what} as at the capture edge, "
                             f"{PATTERNS} captures" + "".join(f"; {text} not" for text in bad[:3]))
        flat = [f"{item.pin} only at {''.join(sorted(seen[item.name]))}" for item in group_items
                if seen[item.name] != {"0", "1"}]
        tally.check(not flat, f"{macro} {group}: every {what} seen at 0 and at 1"
                              + "".join(f"; {text}" for text in flat[:3]))
    offset = len(observed)
    for macro in sorted({item.macro.name for item in held}):
        released = [f"{item.pin} in capture {pattern}" for position, item in enumerate(held)
                    if item.macro.name == macro for pattern in range(PATTERNS)
                    if pins[pattern][offset + position] != "1"]
        tally.check(not released, f"{macro}: both chip selects held inactive in every capture"
                                  + "".join(f"; {text} not" for text in released[:3]))
    counts = sorted((sum(pins[pattern][index] == "1" for pattern in range(PATTERNS)), item.name)
                    for index, item in enumerate(observed))
    tally.note(f"{len(observed)} macro inputs observed; fewest captures at 1: {counts[0][1]} ({counts[0][0]}), "
               f"at 0: {counts[-1][1]} ({PATTERNS - counts[-1][0]})")


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------
# Each fault is written into a copy of the first netlist and must fail.
def faults(paths):
    modules = netlist.read(paths)
    top = top_module(modules)
    bit = modules[top].port_bits("scan_in")[-1]
    module = modules[top]
    net = module.net(bit)
    members = []
    while True:
        found = successors(modules, module, net)
        if len(found) != 1 or found[0][0] != "flop":
            break
        members.append(found[0][1])
        net = found[0][1].pins["Q"]["Q"]
    if len(members) < 3:
        raise common.ToolError(f"{bit} of {top} starts with too few flops for the self-test")
    victim = members[len(members) // 2]
    yield f"scan enable of {victim.name} tied low", victim, "SCE"
    yield f"chain input of {victim.name} cut", victim, "SCD"


def write_fault(path, victim, pin, target):
    text = Path(path).read_text()
    statement = re.compile(rf"({re.escape(victim.cell)}\s+\\?{re.escape(victim.name)}\s*\()(.*?)(\)\s*;)", re.S)
    match = statement.search(text)
    if match is None:
        raise common.ToolError(f"{victim.name} not found in {path}")
    body = re.sub(rf"\.{pin}\s*\(([^()]*)\)", f".{pin}(1'b0)", match.group(2))
    Path(target).write_text(text[:match.start(2)] + body + text[match.end(2):])


def capture_faults(paths):
    modules = netlist.read(paths)
    top = top_module(modules)
    items = [item for item in wrap(modules[top]) if item.flop]
    branch = [item for item in items if item.group == "din0"]
    stuck = [item for item in items if item.group == "addr1"]
    if len(branch) < 4 or len(stuck) < 5:
        raise common.ToolError(f"{top} has too few observed din0 and addr1 pins for the self-test")
    victim = branch[len(branch) * 3 // 4]
    yield (f"D input of {victim.flop.name}, which observes {victim.name}, stuck at 0",
           functools.partial(write_branch, paths[0], victim.flop), [("capture_fault_net", "1'b0")])
    root, _ = buffer_root(drivers(modules[top]), stuck[4].net)
    yield f"{stuck[4].name} stuck at 1 ahead of the pin and its flop", None, [(root, "1'b1")]


# The flop's D input is moved behind a buffer of its own, whose output the
# bench holds, so that the structure still passes and only the capture fails.
def write_branch(path, victim, target):
    text = Path(path).read_text()
    statement = re.compile(rf"{re.escape(victim.cell)}\s+\\?{re.escape(victim.name)}\s*\((.*?)\)\s*;", re.S)
    match = statement.search(text)
    if match is None:
        raise common.ToolError(f"{victim.name} not found in {path}")
    data = re.search(r"\.D\s*\(([^()]*)\)", match.group(1))
    body = match.group(1)[:data.start()] + ".D(capture_fault_net)" + match.group(1)[data.end():]
    branch = (f"wire capture_fault_net;\n"
              f" sky130_fd_sc_hd__buf_1 capture_fault_buffer (.A({data.group(1)}), .X(capture_fault_net));\n ")
    Path(target).write_text(text[:match.start()] + branch + text[match.start():match.start(1)] + body
                            + text[match.end(1):])


def capture_only(tally, paths, folder, forces):
    modules = netlist.read(paths)
    top = top_module(modules)
    chains = {bit: trace(modules, top, bit) for bit in modules[top].port_bits("scan_in")}
    check_capture(tally, paths, folder, modules, top, chains, forces)


def selftest(tally, paths, folder, capture):
    runs = [(name, functools.partial(write_fault, paths[0], victim, pin), check)
            for name, victim, pin in faults(paths)]
    if capture:
        runs += [(name, edit, functools.partial(capture_only, forces=forces))
                 for name, edit, forces in capture_faults(paths)]

    for index, (name, edit, run) in enumerate(runs):
        fault_folder = folder / f"fault{index}"
        fault_folder.mkdir(parents=True, exist_ok=True)
        faulty = list(paths)
        if edit:
            faulty[0] = fault_folder / Path(paths[0]).name
            edit(faulty[0])
        inner = common.Tally("fault", quiet=True)
        try:
            run(inner, faulty, fault_folder)
        except common.ToolError as error:
            inner.check(False, str(error))
        tally.check(len(inner.failed) > 0, f"self-test: '{name}' is caught ({len(inner.failed)} failures)")
        for text in inner.failed:
            tally.note(f"  caught: {text}")


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of a netlist")
    parser.add_argument("design", help="netlist (.v) or database (.odb) of the level under test")
    parser.add_argument("--engine", help="netlist or database of btm_engine, linked below a top")
    parser.add_argument("--out", help="work folder (default: build/checks/scan_shift/DESIGN)")
    parser.add_argument("--selftest", action="store_true", help="also run faulted copies, which must fail")
    arguments = parser.parse_args()

    folder = Path(arguments.out or common.work_folder("scan_shift", arguments.design))
    tally = common.Tally("scan_shift")
    try:
        paths = [common.export(arguments.design, folder / "export")["netlist"]]
        if arguments.engine:
            paths.append(common.export(arguments.engine, folder / "export")["netlist"])
        modules, top, members = check(tally, paths, folder / "run")
        capture = any(instance.cell == common.SRAM for instance in modules[top].instances.values())
        if capture:
            check_capture(tally, paths, folder / "capture", modules, top, members)
        else:
            tally.note(f"{top} holds no ring macro, so the capture through the macro wraps is left to the "
                       f"engine's own run")
        if arguments.selftest:
            selftest(tally, paths, folder / "selftest", capture)
    except (common.ToolError, ValueError, KeyError) as error:
        tally.check(False, f"could not run: {error}")
    sys.exit(tally.close())


if __name__ == "__main__":
    main()
