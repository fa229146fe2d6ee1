# ===========================================================================
# common.py : tally, tool runs, kit views and database exports
# ===========================================================================

import os
import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECKS = ROOT / "checks"
BUILD = ROOT / "build" / "checks"
THREADS = 4

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
SRAM_MODEL = ROOT / "tb" / f"{SRAM}.sv"
CLOCK_GATE_MODEL = CHECKS / "sky130_fd_sc_hd__sdlclkp.v"
ENGINES = [f"u_engine{e}" for e in range(4)]
MODES = ["func", "bist", "shift"]


class ToolError(Exception):
    pass


def kit():
    if "PDK_ROOT" not in os.environ:
        raise ToolError("PDK_ROOT is not set")
    return Path(os.environ["PDK_ROOT"]) / "sky130A" / "libs.ref"


def cell_lib(corner):
    names = {"slow": "ss_100C_1v60", "typical": "tt_025C_1v80", "fast": "ff_n40C_1v95"}
    return kit() / "sky130_fd_sc_hd" / "lib" / f"sky130_fd_sc_hd__{names[corner]}.lib"


# The ring macro has a typical view only, which every corner reads.
def sram_lib():
    return kit() / "sky130_sram_macros" / "lib" / f"{SRAM}_TT_1p8V_25C.lib"


# ---------------------------------------------------------------------------
# Tally
# ---------------------------------------------------------------------------
class Tally:
    def __init__(self, name, quiet=False):
        self.name = name
        self.quiet = quiet
        self.passed = []
        self.failed = []

    def check(self, condition, text):
        if not self.quiet:
            print(("pass  " if condition else "FAIL  ") + text, flush=True)
        (self.passed if condition else self.failed).append(text)
        return condition

    def note(self, text):
        if not self.quiet:
            print("note  " + text, flush=True)

    def close(self):
        print(f"{self.name}: {len(self.passed)} passed, {len(self.failed)} failed", flush=True)
        return 1 if self.failed else 0


# ---------------------------------------------------------------------------
# Tool runs
# ---------------------------------------------------------------------------
def run(command, log, env=None, timeout=900, cwd=ROOT):
    """Runs a tool with its output in a log; a non-zero exit or a time-out raises."""
    log = Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    merged = dict(os.environ, **(env or {}))
    with open(log, "w") as out:
        try:
            result = subprocess.run([str(part) for part in command], stdout=out, stderr=subprocess.STDOUT,
                                    env=merged, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise ToolError(f"{Path(command[0]).name} ran past {timeout} s (log: {log})")
        except FileNotFoundError:
            raise ToolError(f"{command[0]} is not installed")
    text = log.read_text(errors="replace")
    if result.returncode != 0:
        tail = "\n".join(text.splitlines()[-15:])
        raise ToolError(f"{Path(command[0]).name} stopped with exit {result.returncode} (log: {log})\n{tail}")
    return text


def openroad(script, log, env, timeout=900):
    return run(["openroad", "-no_init", "-no_splash", "-threads", THREADS, "-exit", script], log, env, timeout)


def work_folder(check, design):
    """build/checks/CHECK/FOLDER.STEM, so that runs on different designs never share files."""
    path = Path(design).resolve()
    return BUILD / check / f"{path.parent.name}.{path.stem}"


def existing(path, what):
    path = Path(path)
    if not path.is_file():
        raise ToolError(f"{what} {path} does not exist")
    return path.resolve()


def read_database(path):
    """An OpenROAD database, for scripts that run under OpenROAD's Python."""
    import odb

    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, str(existing(path, "database")))
    except (RuntimeError, OSError) as error:
        raise ToolError(f"{path} could not be read: {error}")
    if database.getChip() is None:
        raise ToolError(f"{path} holds no design")
    return database


# ---------------------------------------------------------------------------
# Database exports
# ---------------------------------------------------------------------------
def export(database, folder, parasitics=False):
    """Netlist, utilization and optionally placement-estimated parasitics of a database.

    A Verilog file is taken as it is, with no parasitics and no utilization.
    """
    database = existing(database, "database")
    if database.suffix == ".v":
        return {"netlist": database, "spef": None, "facts": {}, "estimated": False}

    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    stem = f"{database.parent.name}.{database.stem}"
    netlist = folder / f"{stem}.v"
    spef = folder / f"{stem}.est.spef"
    text = openroad(CHECKS / "export.tcl", folder / f"{stem}.export.log", {
        "DATABASE": str(database),
        "NETLIST": str(netlist),
        "SPEF": str(spef) if parasitics else "",
        "LIBERTY": f"{cell_lib('slow')} {sram_lib()}",
        "FLOW_HOME": os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
    }, timeout=300)
    facts = {}
    for key, value in re.findall(r"^EXPORT (\S+) (\S+)$", text, re.M):
        facts[key] = value
    if "block" not in facts or not netlist.is_file():
        raise ToolError(f"export of {database} wrote no netlist")
    return {"netlist": netlist, "spef": spef if parasitics else None, "facts": facts, "estimated": parasitics}


# ---------------------------------------------------------------------------
# Cell models for simulation
# ---------------------------------------------------------------------------
MODULE = re.compile(r"^\s*module\s+([\w$]+)", re.M)
INSTANCE = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\)\s*;", re.M)


def cell_models(folder, netlists):
    """Cell models read from the kit's Liberty, and the clock gate's own model.

    The Liberty gives clock gates no function, so yosys leaves them out. Other
    cells that it leaves out and that connect nothing (taps) get an empty
    module, and any other missing cell stops the run.
    """
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    models = folder / "cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {cell_lib('typical')}; write_verilog -noattr {models}"],
        folder / "cells.log", timeout=300)
    text = models.read_text()
    known = set(MODULE.findall(text)) | set(MODULE.findall(CLOCK_GATE_MODEL.read_text()))

    missing = {}
    for netlist in netlists:
        for cell, name, pins in INSTANCE.findall(Path(netlist).read_text()):
            if cell not in known:
                missing[cell] = missing.get(cell, False) or "." in pins
    stubs = []
    for cell, connected in sorted(missing.items()):
        if connected:
            raise ToolError(f"no simulation model for {cell}, which connects signals")
        stubs.append(f"module {cell};\nendmodule\n")
    models.write_text(text + "\n" + "".join(stubs))
    return [models, CLOCK_GATE_MODEL]


# ---------------------------------------------------------------------------
# Static timing sessions
# ---------------------------------------------------------------------------
def spef_options(values):
    """CORNER=FILE arguments as {corner: file}; a bare FILE serves every corner."""
    found = {}
    for value in values or []:
        corner, _, path = value.rpartition("=")
        for name in ([corner] if corner else ["slow", "typical", "fast"]):
            if name not in ("slow", "typical", "fast"):
                raise ToolError(f"unknown corner {name} in {value}")
            found[name] = existing(path, "SPEF")
    return found


def clock_tree_built(netlist):
    """A clock port that still drives its registers directly means no tree."""
    text = Path(netlist).read_text()
    return all(len(re.findall(rf"\.\w+\({clock}\)", text)) <= 64 for clock in ("core_clk", "reg_clk"))


def design(folder, top=None, engine=None, top_spef=None, engine_spef=None):
    """A flat design of one level or of the top over the engine, with its parasitics."""
    levels = []
    if top:
        levels.append((["-"], export(top, folder / "export", parasitics=not top_spef), spef_options(top_spef)))
    if engine:
        instances = ENGINES if top else ["-"]
        levels.append((instances, export(engine, folder / "export", parasitics=not engine_spef),
                       spef_options(engine_spef)))
    netlists = [level[1]["netlist"] for level in levels]
    result = {"netlists": netlists, "top": levels[0][1]["facts"].get("block") or top_name(netlists[0]),
              "levels": levels, "notes": [], "facts": {}}

    for instances, exported, given in levels:
        name = exported["facts"].get("block") or top_name(exported["netlist"])
        result["facts"][name] = exported["facts"]
        if given:
            result["notes"].append(f"{name}: extracted parasitics")
        elif exported["estimated"]:
            result["notes"].append(f"{name}: placement estimates of the parasitics, no extraction yet")
        else:
            result["notes"].append(f"{name}: no parasitics, a netlist alone")

    result["clock_tree"] = all(clock_tree_built(netlist) for netlist in netlists)
    return result


def top_name(netlist):
    modules = MODULE.findall(Path(netlist).read_text())
    if not modules:
        raise ToolError(f"{netlist} holds no module")
    return modules[0]


def session(script, flat, mode, corner, folder, threads=1, clock_tree=None, extra=None):
    """One OpenSTA session of a flat design in one mode and corner; extra adds to its environment."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    spef = []
    for instances, exported, given in flat["levels"]:
        if given and corner not in given:
            raise ToolError(f"no SPEF of the {corner} corner for {exported['netlist'].name}")
        path = given.get(corner) or exported["spef"]
        if path is None:
            continue
        for instance in instances:
            spef += [instance, str(path)]
    sdc = existing(ROOT / "constraints" / f"{flat['top']}.{mode}.sdc", "SDC")
    tree = flat["clock_tree"] if clock_tree is None else clock_tree
    env = {
        "LIBERTY": f"{cell_lib(corner)} {sram_lib()}",
        "NETLISTS": " ".join(str(path) for path in flat["netlists"]),
        "TOP": flat["top"],
        "SPEF": " ".join(spef),
        "SDC": str(sdc),
        "CLOCK_TREE": "1" if tree else "0",
        "REPORTS": str(folder),
        **(extra or {}),
    }
    return run(["sta", "-no_init", "-no_splash", "-threads", threads, "-exit", CHECKS / script],
               folder / "sta.log", env, timeout=900)


def unannotated(text):
    """Drivers that the SPEF left out, tie cells and pins without loads aside; None without SPEF."""
    block = re.search(r"Found \d+ unannotated drivers\.\n((?: .*\n)*)", text)
    if not block:
        return None
    # The report escapes a slash inside a name, get_full_name does not.
    unloaded = {name.replace("\\", "") for name in re.findall(r"^UNLOADED (\S+)$", text, re.M)}
    return [line.strip() for line in block[1].splitlines()
            if not re.search(r"/(HI|LO)$", line.strip()) and line.strip().replace("\\", "") not in unloaded]


def annotation(text):
    """The check text on parasitic annotation, and whether it passes."""
    missing = unannotated(text)
    if missing is None:
        return False, "parasitics read (none were given or estimated)"
    if missing:
        return False, f"every driver annotated ({len(missing)} not, such as {missing[0]})"
    return True, "every driver annotated"


def black_boxes(text):
    """Modules that the link left empty, physical-only cells aside."""
    found = set(re.findall(r"module (\S+) not found\. Creating black box", text))
    return sorted(name for name in found if not re.match(r"sky130_fd_sc_hd__(tap|fill|decap)", name))
