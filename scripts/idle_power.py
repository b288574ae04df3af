#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# idle_power.py : standard-cell idle power against full load
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

ROOT          = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_MODELS    = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
KIT_SKIP      = {"dff.v"}
KIT_SEQ       = "asap7sc7p5t_SEQ_"
KIT_LIBS      = os.path.join(ROOT, "build/kit/lib")
POWER_MODELS  = os.path.join(ROOT, "tb/power")
STA_SCRIPT    = os.path.join(ROOT, "scripts/idle_power.tcl")
OUT_ROOT      = os.path.join(ROOT, "build/checks/idle_power")
MACRO_ROOT    = os.path.join(ROOT, "rtl")

LIMIT         = 0.15
TEST          = "workload"
SEED          = 1
SETTLE        = 64
MIN_IDLE      = 128
MIN_ANNOTATED = 0.95
MACRO_MATCH   = 0.01
UNEXTRACTED   = 0.01
JOBS          = 4
DRIVER        = "BUFx4_ASAP7_75t_R"
LOAD_PF       = 0.005
CORNER        = "TT"
FLAVOURS      = ("RVT", "LVT")

BUILD_LIMIT_S = 3600
RUN_LIMIT_S   = 1800
STA_LIMIT_S   = 3600

VERILATOR_FLAGS = ["--cc", "--exe", "--main", "--build", "--timing", "--trace-saif",
                   "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-SPECIFYIGN",
                   "-Wno-ZERODLY", "--threads", "1", "-j", "4", "--output-split-cfuncs", "1000",
                   "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE="]


class PowerError(Exception):
    pass


# ---------------------------------------------------------------------------
# Tools
# ---------------------------------------------------------------------------

def run(command, log, limit, cwd=ROOT):
    if shutil.which(command[0]) is None:
        raise PowerError(f"{command[0]} is not installed")
    try:
        with open(log, "w") as stream:
            stream.write(" ".join(command) + "\n")
            stream.flush()
            result = subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT, timeout=limit)
    except subprocess.TimeoutExpired:
        raise PowerError(f"{os.path.basename(command[0])} ran past {limit} s, log in {log}")
    if result.returncode != 0:
        raise PowerError(f"{os.path.basename(command[0])} failed (exit {result.returncode}), log in {log}")
    with open(log) as stream:
        return stream.read()


def digest(paths):
    total = hashlib.sha256()
    for path in paths:
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                total.update(block)
    return total.hexdigest()


# ---------------------------------------------------------------------------
# Level
# ---------------------------------------------------------------------------

def setup_value(level, name, default):
    path = os.path.join(ROOT, "flow", level, "setup.tcl")
    if not os.path.isfile(path):
        return default
    with open(path) as stream:
        match = re.search(rf"^set\s+{re.escape(name)}\s+(\{{[^}}]*\}}|\S+)", stream.read(), flags=re.M)
    return match.group(1).strip("{}").split() if match else default


class Level:
    def __init__(self, name):
        path = os.path.join(ROOT, "designs", f"{name}.json")
        if not os.path.isfile(path):
            raise PowerError(f"no design file {path}")
        with open(path) as stream:
            design = json.load(stream)
        self.name = name
        self.bench_top = design["bench"]["top"]
        self.bench_files = [os.path.join(ROOT, path) for path in design["bench"]["files"]]
        self.bench_instance = design["bench"].get("instance")
        self.clocks = [(clock["port"], clock["period_ns"]) for clock in design["clocks"]]
        self.blocks = setup_value(name, "design(blocks)", [])
        self.macros = [macro for macro in design.get("macros", []) if macro not in self.blocks]


def instance_paths(module, files, top):
    """Paths in the bench of every instance of module, from the source text."""
    bodies = {}
    for path in files:
        with open(path) as stream:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", stream.read(), flags=re.S)
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            bodies[name] = body

    def paths(target, depth):
        if target == top:
            return [top]
        if depth > 8:
            return []
        found = []
        for parent, body in bodies.items():
            for instance in re.findall(rf"(?:^|;|\bend\b|\bbegin\b)\s*{re.escape(target)}\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(",
                                       body, flags=re.S):
                found += [f"{path}.{instance}" for path in paths(parent, depth + 1)]
        return found

    return sorted(paths(module, 0))


# ---------------------------------------------------------------------------
# Simulation netlist
# ---------------------------------------------------------------------------

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
SAIF_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$\[\]\\.]*$")


def kit_name(cell):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "_ASAP7_75t_R", cell)


def is_kit_cell(cell):
    return re.search(r"_ASAP7_75t_[A-Z]+$", cell) is not None


class Netlist:
    """Leaf instances of each module, renamed to plain names for simulation."""

    def __init__(self, paths):
        self.paths = paths
        self.modules = {}
        self.texts = []
        for path in paths:
            if not os.path.isfile(path):
                raise PowerError(f"no netlist {path}")
            with open(path) as stream:
                self.texts.append(stream.read())
        for text in self.texts:
            for name in re.findall(r"^\s*module\s+(\\\S+|\w+)", text, flags=re.M):
                self.modules[name] = {"ports": set(), "cells": {}, "blocks": []}
        if not self.modules:
            raise PowerError(f"no module in {', '.join(paths)}")
        self.leaf_cells = set()

    def rewrite(self, path):
        with open(path, "w") as out:
            out.write("`timescale 1ns/1ps\n")
            for text in self.texts:
                out.write(self.rewrite_text(text))

    def rewrite_text(self, text):
        pieces = []
        module = None
        text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
        for statement in re.split(r"(?<=;)", text):
            body = statement.strip()
            while body.startswith("endmodule"):
                pieces.append("endmodule\n")
                module = None
                body = body[len("endmodule"):].strip()
            if not body:
                continue
            words = body.split(None, 2)
            if words[0] == "module":
                module = self.modules[words[1].split("(")[0]]
                pieces.append(body + "\n")
            elif words[0] in ("input", "output", "inout"):
                declared = re.sub(r"\[[^\]]*\]", " ", body[len(words[0]):].rstrip(";"))
                module["ports"].update(name.strip() for name in declared.split(","))
                pieces.append(body + "\n")
            elif words[0] in KEYWORDS or module is None:
                pieces.append(body + "\n")
            else:
                pieces.append(self.instance(module, body))
        return "".join(pieces)

    def instance(self, module, body):
        match = re.match(r"(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*;$", body, flags=re.S)
        if not match:
            raise PowerError(f"unreadable statement '{body[:80]}'")
        cell, name, connections = match.groups()
        original = name[1:] if name.startswith("\\") else name
        if cell in self.modules:
            module["blocks"].append(original)
            return body + "\n"
        if not SAIF_NAME.match(original):
            raise PowerError(f"instance name {original} cannot be carried in SAIF")
        plain = f"c{len(module['cells'])}"
        pins = set(re.findall(r"\.(\w+)\s*\(", connections))
        module["cells"][plain] = (original, cell, pins)
        self.leaf_cells.add(cell)
        model = kit_name(cell) if is_kit_cell(cell) else cell
        return f"{model} {plain} ({connections});\n"


def model_files(cells):
    kit = sorted(path for path in glob.glob(os.path.join(KIT_MODELS, "*.v"))
                 if os.path.basename(path) not in KIT_SKIP and not os.path.basename(path).startswith(KIT_SEQ))
    if not kit:
        raise PowerError(f"no cell models in {KIT_MODELS}")
    own = sorted(glob.glob(os.path.join(POWER_MODELS, "asap7_seq.sv")))
    if not own:
        raise PowerError(f"no sequential cell models in {POWER_MODELS}")
    defined = set()
    for path in kit + own + [os.path.join(ROOT, "tb/models/ICGx1_ASAP7_75t_R.sv")]:
        with open(path) as stream:
            defined.update(re.findall(r"^\s*module\s+(\w+)", stream.read(), flags=re.M))
    macros, missing = [], []
    for cell in sorted(cells):
        if is_kit_cell(cell):
            if kit_name(cell) not in defined:
                missing.append(cell)
            continue
        found = sorted(glob.glob(os.path.join(MACRO_ROOT, "**", f"{cell}.sv"), recursive=True)
                       + glob.glob(os.path.join(MACRO_ROOT, "**", f"{cell}.v"), recursive=True))
        if found:
            macros.append(found[0])
        else:
            missing.append(cell)
    if missing:
        raise PowerError(f"no simulation model for {', '.join(missing[:6])}")
    return kit + own + macros


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

def build_bench(level, netlist, scopes, folder):
    os.makedirs(folder, exist_ok=True)
    netlist_path = os.path.join(folder, "netlist.v")
    netlist.rewrite(netlist_path)
    models = model_files(netlist.leaf_cells)
    probe = os.path.join(POWER_MODELS, "power_probe.sv")

    # Trace only the level's own cells, not the bench, the rest of the design or its blocks
    config = os.path.join(folder, "trace.vlt")
    with open(config, "w") as stream:
        stream.write("`verilator_config\n")
        stream.write(f"tracing_off -scope \"{level.bench_top}*\"\n")
        for scope in scopes:
            stream.write(f"tracing_on -scope \"{scope}*\"\n")
            for block in netlist.modules[level.name]["blocks"]:
                stream.write(f"tracing_off -scope \"{scope}.{block}.*\"\n")

    sources = [config, netlist_path] + models + [path for path in level.bench_files
                                                 if not path.endswith(f"/{level.name}.sv")] + [probe]
    for path in sources:
        if not os.path.isfile(path):
            raise PowerError(f"no bench source {path}")
    objects = os.path.join(folder, "obj")
    command = (["verilator"] + VERILATOR_FLAGS + ["--Mdir", objects, "--prefix", "Vbench",
               "--top-module", level.bench_top, "-o", "bench"] + sources)
    stamp = os.path.join(folder, "build.stamp")
    key = digest(sources) + " ".join(command)
    binary = os.path.join(objects, "bench")
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == key:
        print(f"bench     {binary} (up to date)")
        return binary
    if os.path.exists(stamp):
        os.remove(stamp)
    run(command, os.path.join(folder, "build.log"), BUILD_LIMIT_S)
    if not os.path.isfile(binary):
        raise PowerError(f"verilator wrote no {binary}")
    with open(stamp, "w") as stream:
        stream.write(key)
    print(f"bench     {binary}")
    return binary


def bench_command(binary, level, test, seed, extra):
    period = dict(level.clocks).get("core_clk", level.clocks[0][1])
    return [binary, f"+test={test}", f"+seed={seed}", f"+period_ns={period}", f"+verilator+seed+{seed}"] + extra


def find_windows(binary, level, test, seed, folder):
    log = os.path.join(folder, "discover.log")
    output = run(bench_command(binary, level, test, seed, []), log, RUN_LIMIT_S)
    if "BENCH PASS" not in output:
        raise PowerError(f"the gate-level bench did not pass +test={test}, log in {log}")
    found = {}
    for key, values in re.findall(r"^POWER (\w+) (.*)$", output, flags=re.M):
        found[key] = [float(value) for value in values.split()]
    for key in ("period", "burst", "quiet"):
        if key not in found:
            raise PowerError(f"the probe gave no {key} line, log in {log}")
    period = found["period"][0]
    first_surfel, last_pixel = found["burst"]
    quiet_start, quiet_end = found["quiet"]
    if period <= 0 or first_surfel < 0 or last_pixel <= first_surfel:
        raise PowerError(f"+test={test} has no surfel burst (period {period}, burst {found['burst']})")

    # Edges fall a quarter period past a rising edge, clear of both clock edges
    def picoseconds(ns):
        return int(round(ns * 1000))

    quarter = period / 4
    idle_cycles = int((quiet_end - quiet_start) / period) - SETTLE - 2
    idle_cycles -= idle_cycles % 2
    if idle_cycles < MIN_IDLE:
        raise PowerError(f"only {max(idle_cycles, 0)} quiet cycles after the burst, at least {MIN_IDLE} needed")
    idle_start = quiet_start + SETTLE * period + quarter
    windows = {
        "full": [picoseconds(first_surfel + quarter), picoseconds(last_pixel + quarter)],
        "idle": [picoseconds(idle_start), picoseconds(idle_start + idle_cycles * period)],
    }
    middle = picoseconds(idle_start + idle_cycles * period / 2)
    return {"period_ns": period, "windows": windows, "middle": middle, "settle": SETTLE,
            "cycles": {"full": int(round((last_pixel - first_surfel) / period)), "idle": idle_cycles},
            "beats": found.get("beats", [])}


def take_snapshots(binary, level, test, seed, plan, folder, jobs):
    times = sorted({time for pair in plan["windows"].values() for time in pair} | {plan["middle"]})

    def snapshot(time):
        path = os.path.join(folder, f"snap_{time}.saif")
        if os.path.exists(path):
            os.remove(path)
        output = run(bench_command(binary, level, test, seed,
                                   [f"+power_saif={path}", f"+power_until_ns={time / 1000:.3f}"]),
                     os.path.join(folder, f"snap_{time}.log"), RUN_LIMIT_S)
        if f"POWER snapshot {time / 1000:.3f}" not in output or not os.path.isfile(path):
            raise PowerError(f"the snapshot run to {time / 1000:.3f} ns wrote no {path}")
        return time, os.path.basename(path)

    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        plan["snapshots"] = {str(time): name for time, name in pool.map(snapshot, times)}
    with open(os.path.join(folder, "windows.json"), "w") as stream:
        json.dump(plan, stream, indent=1)


# ---------------------------------------------------------------------------
# Activity windows
# ---------------------------------------------------------------------------

SAIF_NET = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\)(?: \(T\w (\d+)\))* \(TC (\d+)\)\)$")


def read_snapshot(path, scopes):
    """Duration in ps and, per scope, {(cell or '', net): (T1, TC)}."""
    wanted = {tuple(scope.split(".")): scope for scope in scopes}
    found = {scope: {} for scope in scopes}
    duration, scale, path_now, in_net = None, None, [], False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if text.startswith("(INSTANCE "):
                path_now.append(text[10:].strip())
            elif text == "(NET":
                in_net = True
            elif text == ")":
                if in_net:
                    in_net = False
                elif path_now:
                    path_now.pop()
            elif in_net:
                match = SAIF_NET.match(text)
                if not match:
                    raise PowerError(f"{path}:{number}: unreadable net line '{text[:60]}'")
                depth = len(path_now)
                for length in (depth, depth - 1):
                    scope = wanted.get(tuple(path_now[:length]))
                    if scope is not None:
                        cell = path_now[length] if length < depth else ""
                        net = match.group(1).replace("\\", "")
                        found[scope][(cell, net)] = (int(match.group(3)), int(match.group(5)))
                        break
            elif text.startswith("(DURATION"):
                duration = int(text.split()[1].rstrip(")"))
            elif text.startswith("(TIMESCALE"):
                scale = text[len("(TIMESCALE"):].rstrip(")").replace(" ", "")
            elif text == "(SAIFILE" or text.startswith(("(SAIFVERSION", "(DIRECTION", "(PROGRAM_NAME", "(DIVIDER",
                                                          "(DESIGN", "(VENDOR", "(VERSION", "(DATE")):
                pass
            else:
                raise PowerError(f"{path}:{number}: unreadable line '{text[:60]}'")
    if duration is None or scale != "1ps":
        raise PowerError(f"{path}: no DURATION or a timescale other than 1ps")
    for scope, nets in found.items():
        if not nets:
            raise PowerError(f"{path}: no activity for {scope}")
    return duration, found


def saif_text(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def write_window(path, module, start, end, scope_name):
    """Activity between two snapshots of one instance, with the netlist's own names."""
    (start_time, start_nets), (end_time, end_nets) = start, end
    duration = end_time - start_time
    if duration <= 0:
        raise PowerError(f"empty window {start_time}..{end_time} ps")
    rows = {}
    for (cell, net), (high, toggles) in end_nets.items():
        before_high, before_toggles = start_nets.get((cell, net), (None, None))
        if before_high is None:
            raise PowerError(f"{cell or scope_name}/{net} is missing from the earlier snapshot")
        base = net.split("[")[0]
        if cell == "":
            if base not in module["ports"]:
                continue
        else:
            if cell not in module["cells"] or base not in module["cells"][cell][2]:
                continue
        rows.setdefault(cell, []).append((net, high - before_high, toggles - before_toggles))
    with open(path, "w") as out:
        out.write(f"(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )\n"
                  f"(TIMESCALE 1 ps)\n(DURATION {duration})\n(INSTANCE {scope_name}\n")
        for cell in sorted(rows):
            indent = " "
            if cell:
                out.write(f" (INSTANCE {saif_text(module['cells'][cell][0])}\n")
                indent = "  "
            out.write(f"{indent}(NET\n")
            for net, high, toggles in sorted(rows[cell]):
                out.write(f"{indent} ({saif_text(net)} (T0 {duration - high}) (T1 {high}) (TC {toggles}))\n")
            out.write(f"{indent})\n")
            if cell:
                out.write(" )\n")
        out.write(")\n)\n")
    gates = [cell for cell in module["cells"] if re.match(r"ICG", module["cells"][cell][1])]
    opened = [cell for cell in gates if any(net == "GCLK" and toggles for net, _, toggles in rows.get(cell, []))]
    return len(opened), len(gates)


# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

def liberty_files(level, blocks):
    libs = []
    for flavour in FLAVOURS:
        libs += sorted(glob.glob(os.path.join(KIT_LIBS, CORNER, f"*_{flavour}.lib")))
    libs += sorted(glob.glob(os.path.join(KIT_LIBS, "macro", "*.lib")))
    for block in blocks:
        libs.append(os.path.join(ROOT, "build", block, f"{block}_typical.lib"))
    if not any(path.endswith("_RVT.lib") for path in libs):
        raise PowerError(f"no {CORNER} Liberty in {KIT_LIBS}")
    for path in libs:
        if not os.path.isfile(path):
            raise PowerError(f"no Liberty {path}")
    return libs


def tcl_word(text):
    return "{" + str(text) + "}"


def run_sta(level, netlist_path, spef, runs, blocks, folder):
    os.makedirs(folder, exist_ok=True)
    results = os.path.join(folder, "results.txt")
    settings = os.path.join(folder, "settings.tcl")
    values = {
        "libs":     " ".join(tcl_word(path) for path in liberty_files(level, blocks)),
        "netlists": tcl_word(netlist_path),
        "top":      level.name,
        "spef":     spef or "",
        "clocks":   " ".join(f"{port} {period}" for port, period in level.clocks),
        "driver":   DRIVER,
        "load_pf":  LOAD_PF,
        "macros":   " ".join(level.macros + blocks),
        "scope":    level.name,
        "runs":     " ".join(" ".join(tcl_word(item) for item in entry) for entry in runs),
        "work":     folder,
        "results":  results,
    }
    with open(settings, "w") as stream:
        for key, value in values.items():
            stream.write(f"set power({key}) [list {value}]\n" if key in ("libs", "netlists", "clocks",
                                                                        "macros", "runs")
                         else f"set power({key}) {tcl_word(value)}\n")
        stream.write(f"source {tcl_word(STA_SCRIPT)}\n")
    if os.path.exists(results):
        os.remove(results)
    log = os.path.join(folder, "sta.log")
    try:
        run(["sta", "-no_init", "-no_splash", "-exit", settings], log, STA_LIMIT_S, cwd=folder)
    except PowerError:
        if os.path.isfile(results):
            for line in open(results):
                if line.startswith("error"):
                    raise PowerError(f"OpenSTA: {line[6:].strip()[:200]}")
        raise
    lines = [line.strip() for line in open(results)] if os.path.isfile(results) else []
    if "done" not in lines:
        raise PowerError(f"OpenSTA stopped early, log in {log}")
    with open(log) as stream:
        warnings = [line for line in stream if re.search(r"Warning|Error", line) and " 1212" not in line
                    and "TAPCELL" not in line]
    return lines, warnings


def parse_power(path):
    with open(path) as stream:
        groups = json.load(stream)
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        if group not in groups or "total" not in groups[group]:
            raise PowerError(f"{path}: no {group} group")
    return groups


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

def copy_inputs(paths, folder):
    os.makedirs(folder, exist_ok=True)
    copies = []
    for path in paths:
        if not os.path.isfile(path):
            raise PowerError(f"no input {path}")
        target = os.path.join(folder, os.path.basename(path))
        if os.path.abspath(path) != os.path.abspath(target):
            shutil.copyfile(path, target)
        copies.append(target)
    return copies


def measure(args):
    level = Level(args.level)
    out = os.path.abspath(args.out or os.path.join(OUT_ROOT, level.name))
    netlist_path = args.netlist or os.path.join(ROOT, "build", level.name, "final.v")
    spef_path = None if args.spef == "none" else (args.spef or os.path.join(ROOT, "build", level.name, "final.spef"))
    block_paths = args.block or [os.path.join(ROOT, "build", block, "final.v") for block in level.blocks]
    for path in [netlist_path] + ([spef_path] if spef_path else []) + block_paths:
        if not os.path.isfile(path):
            raise PowerError(f"no input {path}; the level must be through its final stage first")
    os.makedirs(out, exist_ok=True)

    # Inputs copied first, so that a rebuild during the run cannot mix them
    inputs = copy_inputs([netlist_path] + ([spef_path] if spef_path else []), os.path.join(out, "input"))
    local_netlist = inputs[0]
    local_spef = inputs[1] if spef_path else None
    block_inputs = copy_inputs(block_paths, os.path.join(out, "input", "blocks")) if block_paths else []
    netlist = Netlist([local_netlist] + block_inputs)
    if level.name not in netlist.modules:
        raise PowerError(f"no module {level.name} in {netlist_path}")

    # Activity snapshots
    if args.snapshots:
        snapshots = os.path.abspath(args.snapshots)
        netlist.rewrite(os.path.join(out, "netlist.v"))
    else:
        snapshots = os.path.join(out, "snap")
        os.makedirs(snapshots, exist_ok=True)
        sources = level.bench_files
        scopes = instance_paths(level.name, sources, level.bench_top)
        if not scopes:
            raise PowerError(f"no instance of {level.name} in the bench")
        copies = len(scopes)
        if level.bench_instance and not args.every_copy:
            scopes = [scope for scope in scopes if scope == f"{level.bench_top}.{level.bench_instance}"]
            if not scopes:
                raise PowerError(f"the bench has no instance {level.bench_instance} of {level.name}")
        binary = build_bench(level, netlist, scopes, os.path.join(out, "sim"))
        plan = find_windows(binary, level, args.test, args.seed, snapshots)
        plan["instances"] = scopes
        plan["copies"] = copies
        take_snapshots(binary, level, args.test, args.seed, plan, snapshots, args.jobs)
    plan_path = os.path.join(snapshots, "windows.json")
    if not os.path.isfile(plan_path):
        raise PowerError(f"no {plan_path}")
    with open(plan_path) as stream:
        plan = json.load(stream)
    scopes = plan["instances"]
    plan.setdefault("copies", len(scopes))
    plan["digests"] = [digest([path])[:12] for path in inputs]
    module = netlist.modules[level.name]

    # Windows per instance, two snapshots in memory at a time
    def load(time):
        name = plan["snapshots"].get(str(time))
        if name is None:
            raise PowerError(f"no snapshot at {time} ps in {plan_path}")
        duration, nets = read_snapshot(os.path.join(snapshots, name), scopes)
        if duration != time:
            raise PowerError(f"{name} ends at {duration} ps, not {time}")
        return nets

    windows = os.path.join(out, "windows")
    for folder in (windows, os.path.join(out, "sta")):
        if os.path.isdir(folder):
            shutil.rmtree(folder)
    os.makedirs(windows)
    runs, gates, sums = [], {}, {}
    for window in ("full", "idle"):
        start, end = plan["windows"][window]
        first, last = load(start), load(end)
        for scope in scopes:
            instance = scope.rsplit(".", 1)[-1]
            path = os.path.join(windows, f"{window}.{instance}.saif")
            gates[(window, instance)] = write_window(path, module, (start, first[scope]), (end, last[scope]),
                                                     level.name)
            runs.append((window, instance, path))
        if window == "idle":
            middle = load(plan["middle"])
            for time, nets in ((start, first), (plan["middle"], middle), (end, last)):
                sums[time] = sum(toggles for scope in scopes for _, toggles in nets[scope].values())
            del middle
        del first, last
    start, end = plan["windows"]["idle"]
    halves = [sums[plan["middle"]] - sums[start], sums[end] - sums[plan["middle"]]]

    # Power
    lines, warnings = run_sta(level, local_netlist, local_spef, runs, level.blocks, os.path.join(out, "sta"))
    return report(level, out, plan, runs, lines, warnings, halves, gates, netlist_path, spef_path, args)


def report(level, out, plan, runs, lines, warnings, halves, gates, netlist_path, spef_path, args):
    sta = os.path.join(out, "sta")
    table, problems = [], []
    parasitics = "none"
    for line in lines:
        words = line.split()
        if words[0] == "parasitics":
            parasitics = f"{words[1]} connected drivers without parasitics"
            unextracted = int(words[1])
        if words[0] == "cells" and spef_path:
            cell_count = int(words[1])
    if spef_path:
        if parasitics == "none":
            raise PowerError("OpenSTA gave no parasitic annotation count")
        if unextracted > UNEXTRACTED * cell_count:
            problems.append(f"{parasitics}, of {cell_count} cells")
    for line in lines:
        words = line.split()
        if words[0] != "run":
            continue
        window, instance, macro_total = words[1], words[2], float(words[3])
        pins = int(words[4])
        origins = dict(zip(words[5::2], (int(count) for count in words[6::2])))
        annotated = origins.get("saif", 0) + origins.get("constant", 0)
        groups = parse_power(os.path.join(sta, f"{window}.{instance}.power.json"))
        cells = {part: sum(groups[group][part] for group in ("Sequential", "Combinational", "Clock"))
                 for part in ("internal", "switching", "leakage", "total")}
        macro = groups["Macro"]["total"]
        if pins == 0 or annotated / pins < MIN_ANNOTATED:
            problems.append(f"{window} {instance}: {annotated} of {pins} pins annotated, "
                            f"{100 * MIN_ANNOTATED:.0f}% needed")
        if abs(macro - macro_total) > MACRO_MATCH * max(macro, macro_total) + 1e-12:
            problems.append(f"{window} {instance}: Macro group {macro:.4g} W but the macro instances "
                            f"sum to {macro_total:.4g} W")
        if groups["Pad"]["total"] > 0:
            problems.append(f"{window} {instance}: {groups['Pad']['total']:.4g} W in pads")
        table.append((window, instance, cells, macro, annotated, pins))
    expected = {(window, instance) for window, instance, _ in runs}
    if {(row[0], row[1]) for row in table} != expected:
        problems.append("OpenSTA did not report every window")

    def total(window, part="total"):
        return sum(row[2][part] for row in table if row[0] == window)

    full, idle = total("full"), total("idle")
    ratio = idle / full if full > 0 else float("inf")
    if full <= 0:
        problems.append("no full-load power")
    first, second = halves
    steady = abs(second - first) <= 0.1 * max(first, second) + 10 * len(plan["instances"])
    if not steady:
        problems.append(f"idle activity not steady: {first} toggles in the first half, {second} in the second")
    verdict = "PASS" if not problems and ratio <= args.limit else "FAIL"

    period = plan["period_ns"]
    def shown(path):
        return os.path.relpath(path, ROOT) if os.path.abspath(path).startswith(ROOT) else path

    digests = plan["digests"] + ["-"]
    traced = ", ".join(scope.rsplit(".", 1)[-1] for scope in plan["instances"])
    text = [f"level     {level.name}",
            f"netlist   {shown(netlist_path)} (sha256 {digests[0]})",
            f"spef      {shown(spef_path)} (sha256 {digests[1]}, {parasitics})" if spef_path else "spef      none",
            f"traced    {traced}, {len(plan['instances'])} of {plan['copies']} copies in the bench",
            f"bench     +test={args.test} +seed={args.seed}, core_clk {period:.3f} ns",
            f"full      {plan['windows']['full'][0] / 1000:.3f} .. {plan['windows']['full'][1] / 1000:.3f} ns "
            f"({plan['cycles']['full']} cycles, first surfel beat to last pixel beat)",
            f"idle      {plan['windows']['idle'][0] / 1000:.3f} .. {plan['windows']['idle'][1] / 1000:.3f} ns "
            f"({plan['cycles']['idle']} cycles, from {plan.get('settle', SETTLE)} cycles after the last traffic)",
            f"idle half toggles {first} then {second}",
            "gates     " + ", ".join(f"{instance} {opened} of {count} open in idle"
                                     for (window, instance), (opened, count) in sorted(gates.items())
                                     if window == "idle"),
            f"corner    {CORNER}, {' and '.join(FLAVOURS)} Liberty; macros {', '.join(level.macros) or 'none'} "
            f"left out (report_power Macro group)",
            "",
            f"{'window':6s}  {'instance':10s}  {'internal':>9s}  {'switching':>9s}  {'leakage':>9s}  "
            f"{'cells mW':>9s}  {'macro mW':>9s}  annotated"]
    for window, instance, cells, macro, annotated, pins in sorted(table):
        text.append(f"{window:6s}  {instance:10s}  {1e3 * cells['internal']:9.4f}  {1e3 * cells['switching']:9.4f}  "
                    f"{1e3 * cells['leakage']:9.4f}  {1e3 * cells['total']:9.4f}  {1e3 * macro:9.4f}  "
                    f"{annotated}/{pins}")
    text += ["",
             f"full      {1e3 * full:9.4f} mW standard cells, {len(plan['instances'])} instance(s)",
             f"idle      {1e3 * idle:9.4f} mW standard cells",
             f"leakage   {1e3 * total('idle', 'leakage'):9.4f} mW of the idle figure"]
    for warning in warnings[:5]:
        text.append(f"warning   {warning.strip()[:160]}")
    for problem in problems:
        text.append(f"problem   {problem}")
    text.append(f"ratio     {100 * ratio:6.2f}%  limit {100 * args.limit:.0f}%  {verdict}")
    print("\n".join(text))
    with open(os.path.join(out, "report.txt"), "w") as stream:
        stream.write("\n".join(text) + "\n")
    result = {"level": level.name, "verdict": verdict, "ratio": ratio, "idle_mw": 1e3 * idle,
              "full_mw": 1e3 * full, "instances": plan["instances"], "copies": plan["copies"],
              "netlist": netlist_path, "digests": plan["digests"],
              "spef": spef_path, "test": args.test, "seed": args.seed, "windows_ps": plan["windows"],
              "problems": problems}
    with open(os.path.join(out, "result.json"), "w") as stream:
        json.dump(result, stream, indent=1)
    return 0 if verdict == "PASS" else 1


# ---------------------------------------------------------------------------
# Whole die
# ---------------------------------------------------------------------------

def die_total(args):
    parts = []
    for level in ("crux_ssr", "crux_tile"):
        path = os.path.join(args.out or OUT_ROOT, level, "result.json")
        if not os.path.isfile(path):
            raise PowerError(f"no result for {level} ({path}); run idle_power.py {level} first")
        with open(path) as stream:
            parts.append(json.load(stream))
    lines, idle, full = [], 0.0, 0.0
    for part in parts:
        measured = len(part["instances"])
        scale = part["copies"] / measured
        idle += part["idle_mw"] * scale
        full += part["full_mw"] * scale
        note = f", the {measured} traced standing for {part['copies']}" if scale != 1 else ""
        lines.append(f"{part['level']:10s} idle {part['idle_mw'] * scale:9.4f} mW  full {part['full_mw'] * scale:9.4f} mW  "
                     f"({part['copies']} copies{note}; level verdict {part['verdict']})")
    ratio = idle / full if full > 0 else float("inf")
    verdict = "PASS" if ratio <= args.limit and all(part["verdict"] == "PASS" for part in parts) else "FAIL"
    lines.append(f"die        idle {idle:9.4f} mW  full {full:9.4f} mW  ratio {100 * ratio:.2f}%  "
                 f"limit {100 * args.limit:.0f}%  {verdict}")
    print("\n".join(lines))
    with open(os.path.join(args.out or OUT_ROOT, "die_report.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return 0 if verdict == "PASS" else 1


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------

def self_test(folder):
    cases = sorted(path for path in glob.glob(os.path.join(folder, "idle_power_*")) if os.path.isdir(path))
    if not cases:
        print(f"idle_power: no cases under {folder}")
        return 1
    wrong = 0
    for case in cases:
        with open(os.path.join(case, "expect.txt")) as stream:
            expected = stream.readline().strip()
        name = os.path.basename(case)
        spef = os.path.join(case, "netlist.spef")
        command = [sys.executable, os.path.abspath(__file__), "crux_tile",
                   "--netlist", os.path.join(case, "netlist.v"),
                   "--spef", spef if os.path.isfile(spef) else "none",
                   "--snapshots", case, "--out", os.path.join(OUT_ROOT, "self_test", name)]
        extra = os.path.join(case, "args.txt")
        if os.path.isfile(extra):
            with open(extra) as stream:
                words = stream.read().split()
            command += [os.path.join(case, word) if os.path.exists(os.path.join(case, word)) or "." in word
                        and not word.startswith("-") else word for word in words]
        result = subprocess.run(command, capture_output=True, text=True)
        output = result.stdout + result.stderr
        if expected == "pass":
            as_expected = result.returncode == 0
        else:
            as_expected = result.returncode != 0 and expected in output
        lines = output.strip().splitlines()
        verdict = "ok" if as_expected else "WRONG"
        print(f"{verdict:5s} {name}: expected '{expected}', exit {result.returncode}, "
              f"last line '{lines[-1] if lines else ''}'")
        wrong += not as_expected
    print(f"idle_power self-test: {len(cases) - wrong} of {len(cases)} cases as expected")
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser(description="standard-cell idle power against full load")
    parser.add_argument("level", nargs="?", help="crux_tile, crux_ssr, or die for the sum of both")
    parser.add_argument("--netlist", help="final netlist, by default build/LEVEL/final.v")
    parser.add_argument("--spef", help="parasitics, by default build/LEVEL/final.spef; 'none' for none")
    parser.add_argument("--block", action="append", help="netlist of a hardened block, "
                                                          "by default build/BLOCK/final.v")
    parser.add_argument("--test", default=TEST)
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--limit", type=float, default=LIMIT)
    parser.add_argument("--jobs", type=int, default=JOBS)
    parser.add_argument("--every-copy", action="store_true",
                        help="trace every copy of the level in the bench, not only the bench's own instance")
    parser.add_argument("--snapshots", help="folder with windows.json and snapshot SAIFs, instead of simulating")
    parser.add_argument("--out", help="output folder, by default build/checks/idle_power/LEVEL")
    parser.add_argument("--self-test", dest="cases", help="folder of cases idle_power_*")
    args = parser.parse_args()
    if args.cases:
        return self_test(args.cases)
    if not args.level:
        parser.error("a level is needed")
    args.jobs = max(1, min(args.jobs, JOBS))
    try:
        if args.level == "die":
            return die_total(args)
        return measure(args)
    except (PowerError, OSError, ValueError, KeyError) as error:
        print(f"idle_power {args.level}: {error}")
        print(f"idle_power {args.level}: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
