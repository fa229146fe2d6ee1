#!/usr/bin/env python3
# ===========================================================================
# eco_patch.py : patch logic mapped to the spare gates' functions
# ===========================================================================
#
#   python3 flow/eco_patch.py PATCH.v MODULE OUT.tcl
#
# Yosys maps the module onto the spare cells' gates, which are written out
# in the order of their inputs for spare_eco.tcl, which binds each to a
# spare cell.

import json
import subprocess
import sys
import tempfile
from pathlib import Path

# Spare gates for the mapper, each with its cost, output pin and function.
# Every cluster holds an inverter, a nand2 and a nor2, any of which can
# serve as an inverter, and each of the others stands in two of nine top
# clusters only. At a cost of 2 for those the ENGINE_OFF patch takes 52
# gates from at least 18 clusters; at 1 it takes 15 and2, and at 3 or more
# it takes 23 nor2 (19 clusters).
GATES = [
    ("sky130_fd_sc_hd__inv_2",   1, "Y", "!A",                 "A"),
    ("sky130_fd_sc_hd__nand2_2", 1, "Y", "!(A*B)",             "A B"),
    ("sky130_fd_sc_hd__nor2_2",  1, "Y", "!(A+B)",             "A B"),
    ("sky130_fd_sc_hd__and2_2",  2, "X", "A*B",                "A B"),
    ("sky130_fd_sc_hd__or2_2",   2, "X", "A+B",                "A B"),
    ("sky130_fd_sc_hd__xor2_2",  2, "X", "A*!B+!A*B",          "A B"),
    ("sky130_fd_sc_hd__xnor2_2", 2, "Y", "A*B+!A*!B",          "A B"),
    ("sky130_fd_sc_hd__mux2_2",  2, "X", "A0*!S+A1*S",         "A0 A1 S"),
    ("sky130_fd_sc_hd__a21oi_2", 2, "Y", "!(A1*A2+B1)",        "A1 A2 B1"),
    ("sky130_fd_sc_hd__o21ai_2", 2, "Y", "!((A1+A2)*B1)",      "A1 A2 B1"),
    ("sky130_fd_sc_hd__buf_4",   2, "X", "A",                  "A"),
]
OUTPUTS = {name: output for name, _, output, _, _ in GATES}


def genlib(path):
    lines = ["GATE zero 0 Y=CONST0;", "GATE one 0 Y=CONST1;"]
    for name, cost, output, function, pins in GATES:
        lines.append(f"GATE {name} {cost} {output}={function};")
        for pin in pins.split():
            lines.append(f"  PIN {pin} UNKNOWN 1 999 1 0 1 0")
    path.write_text("\n".join(lines) + "\n")


def synthesise(source, module, folder):
    netlist = folder / "patch.json"
    library = folder / "spares.genlib"
    genlib(library)
    script = (f"read_verilog -sv {source}; synth -top {module} -flatten; "
              f"abc -genlib {library}; opt_clean -purge; stat; write_json {netlist}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"eco_patch: yosys stopped\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return json.loads(netlist.read_text())["modules"][module]


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: eco_patch.py PATCH.v MODULE OUT.tcl")
    source, module, out = Path(sys.argv[1]), sys.argv[2], Path(sys.argv[3])
    with tempfile.TemporaryDirectory() as folder:
        design = synthesise(source.resolve(), module, Path(folder))

    # Port bits keep their port's name, other bits become patch nets
    names = {}
    inputs, outputs = [], []
    for port, entry in design["ports"].items():
        width = len(entry["bits"])
        for index, bit in enumerate(entry["bits"]):
            name = port if width == 1 and "[" not in port else f"{port}[{index}]"
            if isinstance(bit, str):
                sys.exit(f"eco_patch: {name} is the constant {bit}")
            if entry["direction"] == "input":
                names[bit] = name
                inputs.append(name)
            else:
                outputs.append((name, bit))

    gates = []
    for cell_name, cell in design["cells"].items():
        if cell["type"] not in OUTPUTS:
            sys.exit(f"eco_patch: {cell['type']} has no spare cell")
        connections = {}
        for pin, bits in cell["connections"].items():
            if isinstance(bits[0], str):
                sys.exit(f"eco_patch: a constant on {cell['type']} pin {pin}")
            connections[pin] = bits[0]
        gates.append((cell["type"], connections, OUTPUTS[cell["type"]]))

    # An output bit that a gate drives names that gate's net
    for name, bit in outputs:
        if bit in names:
            sys.exit(f"eco_patch: output {name} is the input {names[bit]} unchanged")
        names[bit] = name
    for index, (master, connections, output) in enumerate(gates):
        names.setdefault(connections[output], f"patch_net_{index}")

    # Gates in the order of their inputs
    known = {bit for bit, name in names.items() if name in inputs}
    ordered = []
    pending = list(gates)
    while pending:
        ready = [gate for gate in pending
                 if all(bit in known for pin, bit in gate[1].items() if pin != gate[2])]
        if not ready:
            sys.exit("eco_patch: the patch has a loop")
        for gate in ready:
            ordered.append(gate)
            known.add(gate[1][gate[2]])
            pending.remove(gate)

    lines = ["# Generated by flow/eco_patch.py from " + str(source) + "; do not edit", "",
             f"set patch_inputs {{{' '.join(inputs)}}}",
             f"set patch_outputs {{{' '.join(name for name, bit in outputs)}}}", "set patch_gates {"]
    for master, connections, output in ordered:
        pins = " ".join(f"{pin} {{{names[bit]}}}" for pin, bit in sorted(connections.items()) if pin != output)
        lines.append(f"  {{{master} {output} {{{names[connections[output]]}}} {{{pins}}}}}")
    lines.append("}")
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print(f"eco_patch: {len(ordered)} gates, {len(inputs)} inputs, {len(outputs)} outputs")
    for master in sorted({gate[0] for gate in ordered}):
        print(f"  {sum(1 for gate in ordered if gate[0] == master):3d} {master}")


main()
