#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py : shift a pattern through every scan chain
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import glob
import json
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gating_ratio import (CHECKS, KIT_MODELS, ROOT, Design, NetlistError, cell_base, clock_path,
                          export_netlist, is_buffer, is_flop, is_inverter, kit_name, read_netlists,
                          top_module)

MARGIN        = 64
SEED          = 1
PERIOD_NS     = 10.0
LIBERTY       = os.path.join(ROOT, "build/kit/lib/TT")
JOBS          = 4
THREADS       = 1
BUILD_LIMIT_S = 7200
SIM_LIMIT_S   = 3600
SHOWN         = 4
BENCH         = "scan_shift_bench"
MODEL         = "scan_shift_model"


class ChainError(Exception):
    pass


# ---------------------------------------------------------------------------
# Level settings
# ---------------------------------------------------------------------------

def setup_value(level, name, default):
    path = os.path.join(ROOT, "flow", level, "setup.tcl")
    if not os.path.isfile(path):
        return default
    with open(path) as stream:
        match = re.search(rf"^set\s+{re.escape(name)}\s+(\{{[^}}]*\}}|\S+)", stream.read(), flags=re.M)
    return match.group(1).strip("{}").split() if match else default


def reset_levels(level):
    """Inactive level of each reset port, from the design file."""
    path = os.path.join(ROOT, "designs", f"{level}.json")
    if not os.path.isfile(path):
        return {}
    with open(path) as stream:
        design = json.load(stream)
    resets = [design.get("reset")] + design.get("more_resets", [])
    return {reset["port"]: int(reset["active"] == "low") for reset in resets if reset}


# Only set_case_analysis on ports is kept. Everything else in the constraints,
# nested sources included, is swallowed: the timing commands mean nothing here.
SDC_READER = r"""
rename source read_constraints
proc source {args} {}
proc unknown {args} {}
proc get_ports {args} { return [list ports [lindex $args end]] }
proc set_case_analysis {value objects} {
  if {[lindex $objects 0] eq "ports"} {
    foreach name [lindex $objects 1] { puts "case $name $value" }
  }
}
set ::env(SIGNOFF_MODE) shift
read_constraints [lindex $argv 0]
"""


def shift_values(level, port_names, folder):
    """Ports the constraints hold constant in shift mode, with their values."""
    sdc = setup_value(level, "design(sdc)", [None])[0]
    if sdc is None:
        return {}, None
    path = os.path.join(ROOT, sdc)
    if not os.path.isfile(path):
        raise ChainError(f"no constraints {sdc}")
    if shutil.which("tclsh") is None:
        raise ChainError("tclsh is not installed")
    os.makedirs(folder, exist_ok=True)
    reader = os.path.join(folder, "shift_mode.tcl")
    with open(reader, "w") as stream:
        stream.write(SDC_READER)
    result = subprocess.run(["tclsh", reader, path], capture_output=True, text=True, cwd=ROOT)
    if result.returncode != 0:
        tail = (result.stdout + result.stderr).strip().splitlines()[-2:]
        raise ChainError(f"{sdc} could not be read in shift mode: {' | '.join(tail)}")
    values = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) != 3 or words[0] != "case":
            continue
        value = {"0": 0, "zero": 0, "1": 1, "one": 1}.get(words[2].lower())
        for name in fnmatch.filter(port_names, words[1]):
            if value is not None:
                values[name] = value
    return values, sdc


def read_report(path):
    """Chain lengths by index from a scan_chains.rpt."""
    if not os.path.isfile(path):
        raise ChainError(f"no chain report {path}")
    with open(path) as stream:
        lines = [line.split() for line in stream if line.strip()]
    if not lines or lines[0][:3] != ["chain", "clock", "length"]:
        raise ChainError(f"{path}: no chain/clock/length header")
    lengths = {}
    for words in lines[1:]:
        if len(words) < 3 or not words[0].isdigit() or not words[2].isdigit():
            raise ChainError(f"{path}: unreadable line '{' '.join(words)}'")
        lengths[int(words[0])] = int(words[2])
    return lengths


# ---------------------------------------------------------------------------
# Netlists and binding
# ---------------------------------------------------------------------------

def read_level(netlist, blocks, folder):
    """Modules of the level and its blocks, and the module each block netlist defines."""
    modules = read_netlists([export_netlist(netlist, folder)])
    defined = []
    for block in blocks:
        found = read_netlists([export_netlist(block, folder)])
        used = {instance.cell for module in found.values() for instance in module.instances}
        tops = [name for name in found if name not in used]
        if len(tops) != 1:
            raise ChainError(f"{block}: {len(tops)} top modules")
        modules.update(found)
        defined.append(tops[0])
    return modules, defined


def check_binding(modules, top, macros):
    """Every instance is a kit cell, a macro of the level or a module with a body.

    A block left unbound would otherwise pick up its RTL from rtl/ as if it
    were a macro model, and the chains inside it would vanish.
    """
    unbound, seen, stack = set(), {top}, [top]
    while stack:
        for instance in modules[stack.pop()].instances:
            cell = instance.cell
            if cell in modules:
                if not modules[cell].instances and not modules[cell].assigns:
                    unbound.add(cell)
                elif cell not in seen:
                    seen.add(cell)
                    stack.append(cell)
            elif cell == cell_base(cell) and cell not in macros:
                unbound.add(cell)
    if unbound:
        raise ChainError(f"unbound module {', '.join(sorted(unbound)[:SHOWN])}: no netlist given for it")


def block_instances(modules, module, prefix=""):
    """Path of every instance of a netlist module below module, with its module."""
    found = {}
    for instance in modules[module].instances:
        if instance.cell in modules:
            path = prefix + instance.name
            found[path] = instance.cell
            found.update(block_instances(modules, instance.cell, path + "/"))
    return found


# ---------------------------------------------------------------------------
# Chain tracing
# ---------------------------------------------------------------------------

class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.edges = []
        self.inversions = 0
        self.crossings = []
        self.problem = None
        self.reported = None
        self.cycles = None
        self.shifted = None
        self.result = None


def flop_output(cell):
    return "QN" if "QN" in cell.pins else "Q"


def flop_edge(design, cell):
    """Capturing edge as the flop sees its clock port."""
    path = clock_path(design, cell)
    if path.problem:
        raise ChainError(f"{cell.path}: {path.problem}")
    falling = cell_base(cell.cell).startswith(("SDFL", "DFFL")) ^ (path.inversions % 2 == 1)
    return ("fall" if falling else "rise"), path.source


def next_stage(design, net, out_port, seen):
    """Every scan input or scan output reached from net through buffers and inverters."""
    found = []
    stack = [(net, 0)]
    while stack:
        net, inversions = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in design.loads.get(net, []):
            if load == "port":
                if pin[0] == out_port:
                    found.append(("port", pin[1], inversions))
            elif is_flop(load.cell) and pin == "SI":
                found.append(("flop", load, inversions))
            elif (is_buffer(load.cell) or is_inverter(load.cell)) and pin == "A" and "Y" in load.pins:
                stack.append((design.net(load, "Y"), inversions + is_inverter(load.cell)))
    return found


def trace_chain(design, index, ports, on_chain):
    chain = Chain(index)
    net = design.find((ports["in"], index))
    visited = set()
    while True:
        found = next_stage(design, net, ports["out"], visited)
        last = chain.flops[-1].path if chain.flops else f"{ports['in']}[{index}]"
        if not found:
            chain.problem = f"breaks after {last}: reaches no scan input or {ports['out']}"
            break
        if len(found) > 1:
            names = [item[1].path if item[0] == "flop" else f"{ports['out']}[{item[1]}]" for item in found]
            chain.problem = f"forks after {last} to {', '.join(names[:SHOWN])}"
            break
        kind, target, inversions = found[0]
        chain.inversions += inversions
        if kind == "port":
            if target != index:
                chain.problem = f"ends on {ports['out']}[{target}]"
            break
        if target.path in on_chain:
            chain.problem = f"meets {target.path} again, on chain {on_chain[target.path]}"
            break
        on_chain[target.path] = index
        chain.flops.append(target)
        chain.inversions += flop_output(target) == "QN"
        net = design.net(target, flop_output(target))
        if net is None:
            chain.problem = f"{target.path} has no output net"
            break
    for net in visited:
        chain.crossings += [crossing for crossing in design.net_crossings.get(net, [])
                            if crossing[1] == ports["in"]]
    return chain


def shift_cycles(edges):
    """Cycles from a scan_in change to its sight at scan_out.

    Times count half periods from the first rising edge: rising edges are
    even, falling edges odd, scan_in changes at 1.5 and scan_out is read at
    0.5 past each rising edge. Each stage takes the first edge of its own
    kind after its input changed.
    """
    time = 1.5
    for edge in edges:
        time = int(time) + 1
        if (time % 2 == 1) != (edge == "fall"):
            time += 1
    return int((time - 0.5) // 2) + 1


# ---------------------------------------------------------------------------
# Report agreement
# ---------------------------------------------------------------------------

class Reports:
    def __init__(self, own, blocks, widths, instances):
        self.own = own
        self.blocks = blocks
        self.widths = widths
        self.instances = instances


def check_report(chain, reports):
    """The traced lengths against the reports of this level and its blocks.

    Block copies take the chains after the level's own, block_N taking the
    Nth group of the block's width.
    """
    inside = {path: [] for path in reports.instances}
    own = []
    for flop in chain.flops:
        holder = flop.path.rsplit("/", 1)[0] if "/" in flop.path else None
        while holder is not None and holder not in reports.instances:
            holder = holder.rsplit("/", 1)[0] if "/" in holder else None
        (inside[holder] if holder else own).append(flop)
    segments = [(instance, bit, len(inside.get(instance, []))) for instance, _, bit in chain.crossings]

    if chain.index in reports.own:
        if len(own) != reports.own[chain.index]:
            return f"{len(own)} flops, the report gives {reports.own[chain.index]}"
    elif own:
        return f"{len(own)} flops of this level, chain not in the report"
    elif not segments:
        return "chain not in the report and through no block"
    reported = reports.own.get(chain.index, 0)

    for instance, bit, count in segments:
        block = reports.instances.get(instance)
        lengths = reports.blocks.get(block)
        if lengths is None:
            return f"runs through {instance}, a {block} with no chain report"
        if lengths.get(bit) != count:
            return f"{count} flops in {instance} chain {bit}, its report gives {lengths.get(bit)}"
        reported += count
        copy = re.search(r"_(\d+)$", instance.rsplit("/", 1)[-1])
        width = reports.widths.get(block)
        expected = len(reports.own) + width * int(copy.group(1)) + bit if copy and width else None
        if expected is not None and chain.index != expected:
            return f"runs through {instance} chain {bit}, expected on chain {expected}"
    chain.reported = reported
    return None


# ---------------------------------------------------------------------------
# Cell models from the Liberty
# ---------------------------------------------------------------------------

class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.pins = []
        self.internals = []
        self.functions = {}
        self.gate_pins = {}
        self.gating = None
        self.state = None


def read_liberty_cell(name, body):
    cell = LibertyCell(name)
    gating = re.search(r'\bclock_gating_integrated_cell\s*:\s*"?(\w+)', body)
    cell.gating = gating.group(1) if gating else None
    marks = list(re.finditer(r'(?<!\w)pin\s*\(\s*"?(\w+)"?\s*\)', body))
    for position, mark in enumerate(marks):
        pin = mark.group(1)
        group = body[mark.end():marks[position + 1].start() if position + 1 < len(marks) else len(body)]
        direction = re.search(r'\bdirection\s*:\s*"?(\w+)', group)
        direction = direction.group(1) if direction else None
        if direction == "internal":
            cell.internals.append(pin)
        elif direction in ("input", "output"):
            cell.pins.append((pin, direction))
        function = re.search(r'\b(?:state_)?function\s*:\s*"([^"]*)"', group)
        if function and direction == "output":
            cell.functions[pin] = function.group(1)
        for role in ("clock", "enable", "test"):
            if re.search(rf"\bclock_gate_{role}_pin\s*:\s*true", group):
                cell.gate_pins[role] = pin
    state = re.search(r'\b(ff|latch)\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', body)
    if state:
        attributes = dict(re.findall(r'(\w+)\s*:\s*"?([^";]*?)"?\s*;', state.group(4)))
        cell.state = (state.group(1), state.group(2), state.group(3), attributes)
    return cell


def liberty_cells(names):
    """The cells of names as the kit Liberty describes them."""
    paths = sorted(glob.glob(os.path.join(LIBERTY, "*_RVT.lib")))
    if not paths:
        raise ChainError(f"no Liberty in {LIBERTY}")
    found = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        starts = [(match.group(1), match.start())
                  for match in re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, flags=re.M)]
        for position, (name, begin) in enumerate(starts):
            if name in names and name not in found:
                end = starts[position + 1][1] if position + 1 < len(starts) else len(text)
                found[name] = read_liberty_cell(name, text[begin:end])
    return found


def verilog_expression(text, cell):
    """A Liberty function in Verilog: ! and ' invert, then ^, then & * or a space, then | +."""
    tokens = re.findall(r"[A-Za-z_]\w*|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ChainError(f"{cell}: function '{text}' ends early")
        position += 1
        return tokens[position - 1]

    def single():
        token = take()
        if token == "!":
            value = f"~{single()}"
        elif token == "(":
            value = either()
            if take() != ")":
                raise ChainError(f"{cell}: function '{text}' has an unclosed bracket")
        elif token in ("0", "1"):
            value = f"1'b{token}"
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            value = token
        else:
            raise ChainError(f"{cell}: function '{text}' has '{token}' out of place")
        while peek() == "'":
            take()
            value = f"~{value}"
        return value

    def differ():
        terms = [single()]
        while peek() == "^":
            take()
            terms.append(single())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def both():
        terms = [differ()]
        while peek() is not None and peek() not in ("|", "+", ")"):
            if peek() in ("&", "*"):
                take()
            terms.append(differ())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def either():
        terms = [both()]
        while peek() in ("|", "+"):
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    value = either()
    if peek() is not None:
        raise ChainError(f"{cell}: function '{text}' has '{peek()}' left over")
    return value


def edge_of(text, cell):
    match = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", text.replace("(", "").replace(")", ""))
    if not match:
        raise ChainError(f"{cell}: '{text}' is not a single pin")
    return f"{'negedge' if match.group(1) else 'posedge'} {match.group(2)}"


# Flops take their next state by non-blocking assignment, so a flop whose
# clock passes more buffers or a clock gate still takes the old state of the
# flop before it: the shift needs no clock-to-output delay.
def cell_model(cell):
    lines = [f"module {cell.name} ({', '.join(pin for pin, _ in cell.pins)});"]
    lines += [f"  {direction} {pin};" for pin, direction in cell.pins]

    # Clock gate
    if cell.gating:
        if cell.gating not in ("latch_posedge", "latch_posedge_precontrol") or len(cell.internals) != 1:
            raise ChainError(f"{cell.name}: clock gate {cell.gating} not modelled")
        roles = cell.gate_pins
        if "clock" not in roles or "enable" not in roles:
            raise ChainError(f"{cell.name}: clock gate without clock and enable pins")
        enable = roles["enable"] + (f" | {roles['test']}" if "test" in roles else "")
        lines += [f"  reg {cell.internals[0]};",
                  f"  always @* if (!{roles['clock']}) {cell.internals[0]} = {enable};"]

    # Flop or latch
    elif cell.state:
        kind, state, complement, attributes = cell.state
        clear = attributes.get("clear")
        preset = attributes.get("preset")
        both = attributes.get("clear_preset_var1", "L")
        lines += [f"  reg {state};", f"  wire {complement} = ~{state};"]
        forced = []
        if clear:
            forced.append((f"{verilog_expression(clear, cell.name)}", "1'b0"))
        if preset:
            forced.append((f"{verilog_expression(preset, cell.name)}", "1'b1"))
        if both == "H":
            forced.reverse()
        if kind == "ff":
            if "clocked_on" not in attributes or "next_state" not in attributes:
                raise ChainError(f"{cell.name}: flop without clocked_on or next_state")
            events = [edge_of(attributes["clocked_on"], cell.name)]
            events += [edge_of(text, cell.name) for text in (clear, preset) if text]
            update = f"{state} <= {verilog_expression(attributes['next_state'], cell.name)};"
            statement = "".join(f"if ({condition}) {state} <= {value}; else " for condition, value in forced)
            lines.append(f"  always @({' or '.join(events)}) {statement}{update}")
        else:
            if "enable" not in attributes or "data_in" not in attributes:
                raise ChainError(f"{cell.name}: latch without enable or data_in")
            statement = "".join(f"if ({condition}) {state} = {value}; else " for condition, value in forced)
            lines.append(f"  always @* {statement}if ({verilog_expression(attributes['enable'], cell.name)}) "
                         f"{state} = {verilog_expression(attributes['data_in'], cell.name)};")

    # Outputs
    for pin, function in cell.functions.items():
        lines.append(f"  assign {pin} = {verilog_expression(function, cell.name)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n\n"


def write_cells(path, design):
    """A model for every kit cell of the design; cells without pins are left empty."""
    used = {}
    for cell in design.cells:
        if cell.cell == cell_base(cell.cell):
            continue
        used.setdefault(kit_name(cell.cell), set()).update(pin.split("[")[0] for pin in cell.directions)
    found = liberty_cells(set(used))
    with open(path, "w") as stream:
        for name in sorted(used):
            if name not in found:
                if used[name]:
                    raise ChainError(f"no Liberty cell {name} in {LIBERTY}")
                stream.write(f"module {name};\nendmodule\n\n")
                continue
            missing = sorted(used[name] - {pin for pin, _ in found[name].pins})
            if missing:
                raise ChainError(f"{name}: pins {', '.join(missing)} of the kit model not in the Liberty")
            stream.write(cell_model(found[name]))


# ---------------------------------------------------------------------------
# Simulation copy of the netlist
# ---------------------------------------------------------------------------

def name_text(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def ref_text(bit):
    name, index = bit
    if name is None:
        return f"1'b{index}"
    if index is None:
        return name_text(name)
    return f"{name_text(name)}[{index}]"


def bits_text(bits):
    if len(bits) == 1:
        return ref_text(bits[0])
    return "{" + ", ".join(ref_text(bit) for bit in bits) + "}"


def write_module(stream, module, modules):
    """The module with RVT model names."""
    stream.write(f"module {name_text(module.name)} ({', '.join(name_text(p) for p in module.port_order)});\n")
    declared = set()
    for name in module.port_order:
        width = f"[{module.ranges[name][0]}:{module.ranges[name][1]}] " if name in module.ranges else ""
        stream.write(f"  {module.ports[name]} {width}{name_text(name)};\n")
        declared.add(name)
    names = {bit[0] for _, right in module.assigns for bit in right}
    names |= {bit[0] for left, _ in module.assigns for bit in left}
    names |= {bit[0] for instance in module.instances for bits in instance.pins.values() for bit in bits}
    for name in sorted(name for name in names if name is not None and name not in declared):
        width = f"[{module.ranges[name][0]}:{module.ranges[name][1]}] " if name in module.ranges else ""
        stream.write(f"  wire {width}{name_text(name)};\n")

    for instance in module.instances:
        cell = instance.cell if instance.cell in modules else kit_name(instance.cell)
        connections = ", ".join(f".{pin}({bits_text(bits)})" for pin, bits in instance.pins.items())
        stream.write(f"  {cell} {name_text(instance.name)} ({connections});\n")
    for left, right in module.assigns:
        stream.write(f"  assign {bits_text(left)} = {bits_text(right)};\n")
    stream.write("endmodule\n\n")


def write_bench(path, top, inputs, outputs, ports, width, cycles):
    lines = ["`timescale 1ns/1ps", "", f"module {BENCH};", ""]
    for name, bits, value in inputs:
        size = f"[{bits[0]}:{bits[1]}] " if bits else ""
        initial = "1'b0" if value == "clock" else value
        lines.append(f"  reg  {size}{name_text(name)} = {initial};")
    for name, bits in outputs:
        size = f"[{bits[0]}:{bits[1]}] " if bits else ""
        lines.append(f"  wire {size}{name_text(name)};")
    lines += [f"  reg  [{width - 1}:0] pattern [0:{cycles - 1}];",
              "  integer cycle, response;", ""]
    clocks = [name for name, _, value in inputs if value == "clock"]
    connections = ", ".join(f".{name_text(name)}({name_text(name)})" for name, _, _ in inputs)
    connections += "".join(f", .{name_text(name)}({name_text(name)})" for name, _ in outputs)
    lines += [f"  {name_text(top)} dut ({connections});", ""]
    for clock in clocks:
        lines.append(f"  always #{PERIOD_NS / 2} {name_text(clock)} = ~{name_text(clock)};")
    lines += ["",
              "  initial begin",
              "    $readmemb(\"pattern.txt\", pattern);",
              "    response = $fopen(\"response.txt\", \"w\");",
              f"    #{PERIOD_NS * 0.75};",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              f"      $fdisplay(response, \"%b\", {ports['out']});",
              f"      #{PERIOD_NS / 2} {ports['in']} = pattern[cycle];",
              f"      #{PERIOD_NS / 2};",
              "    end",
              "    $fclose(response);",
              "    $finish;",
              "  end",
              "",
              "endmodule",
              ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


# ---------------------------------------------------------------------------
# Verilator model
# ---------------------------------------------------------------------------

def stop_group(process):
    try:
        os.killpg(process.pid, signal.SIGKILL)
    except ProcessLookupError:
        pass
    process.wait()


def run_step(command, folder, log, limit, what):
    """Run command in folder with its output in log, its process group killed past limit."""
    with open(os.path.join(folder, log), "w") as stream:
        process = subprocess.Popen(command, cwd=folder, stdout=stream, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            return process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            stop_group(process)
            raise ChainError(f"{what} ran past {limit} s, log in {folder}/{log}")
        except BaseException:
            stop_group(process)
            raise


def log_errors(path):
    with open(path, errors="replace") as stream:
        return [line.strip() for line in stream if line.startswith("%Error") or " error: " in line]


# Only errors stop the build: latches and unused cell outputs give many
# harmless warnings. Unset state starts random rather than zero, so that a
# flop the shift never loads cannot pass by chance. The C++ is compiled at
# -O0: at the top it takes minutes, the shift itself seconds.
def build_model(folder, sources, jobs, threads):
    if shutil.which("verilator") is None:
        raise ChainError("verilator is not installed")
    if os.path.isdir(os.path.join(folder, "model")):
        shutil.rmtree(os.path.join(folder, "model"))
    command = ["verilator", "--binary", "--timing", "--top-module", BENCH,
               "-j", str(jobs), "--threads", str(threads),
               "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-MAKEFLAGS", "OPT_FAST=-O0", "--Mdir", "model", "-o", MODEL, "bench.sv", "netlist.v"] + sources
    status = run_step(command, folder, "build.log", BUILD_LIMIT_S, "the model build")
    if status != 0 or not os.path.isfile(os.path.join(folder, "model", MODEL)):
        errors = log_errors(os.path.join(folder, "build.log"))
        raise ChainError(f"the model did not build: {' | '.join(errors[:SHOWN]) or f'log in {folder}/build.log'}")


def run_model(folder, seed):
    command = [os.path.join(".", "model", MODEL), f"+verilator+seed+{seed}", "+verilator+rand+reset+2"]
    status = run_step(command, folder, "sim.log", SIM_LIMIT_S, "the shift")
    if status != 0:
        raise ChainError(f"the shift stopped with status {status}, log in {folder}/sim.log")


def read_response(path, cycles, width):
    if not os.path.isfile(path):
        raise ChainError("the shift wrote no response")
    with open(path) as stream:
        response = [line.strip()[::-1] for line in stream if line.strip()]
    if len(response) != cycles:
        raise ChainError(f"the response has {len(response)} rows, expected {cycles}")
    for row, bits in enumerate(response):
        if len(bits) != width or not re.fullmatch(r"[01]+", bits):
            raise ChainError(f"response row {row} unparsed: '{bits[::-1][:80]}' for {width} bits of 0 and 1")
    return response


def simulate(design, level, ports, chains, clocks, fixed, options, timings):
    folder = options.work
    width = len(design.ports[ports["in"]])
    cycles = max(chain.cycles for chain in chains if chain.cycles is not None) + options.margin
    generator = random.Random(options.seed)
    pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]

    os.makedirs(folder, exist_ok=True)
    for name in ("pattern.txt", "response.txt", "netlist.v", "cells.v", "bench.sv", "build.log", "sim.log"):
        if os.path.exists(os.path.join(folder, name)):
            os.remove(os.path.join(folder, name))
    with open(os.path.join(folder, "pattern.txt"), "w") as stream:
        for row in pattern:
            stream.write("".join(str(bit) for bit in reversed(row)) + "\n")
    with open(os.path.join(folder, "netlist.v"), "w") as stream:
        stream.write("`timescale 1ns/1ps\n\n")
        for module in design.modules.values():
            write_module(stream, module, design.modules)
    write_cells(os.path.join(folder, "cells.v"), design)
    macros = [path for path in design.model_paths if not path.startswith(KIT_MODELS)]

    # Shift mode: constrained ports as set, resets held off, other inputs low
    resets = reset_levels(level)
    inputs, outputs = [], []
    top = design.top
    for name in top.port_order:
        bounds = top.ranges.get(name)
        if top.ports[name] == "output":
            outputs.append((name, bounds))
            continue
        if name in clocks:
            value = "clock"
        elif name in fixed:
            value = f"1'b{fixed[name]}"
        elif name in resets:
            value = f"1'b{resets[name]}"
        elif re.search(r"(rst|reset)_?n$", name):
            value = "1'b1"
        else:
            value = "0"
        inputs.append((name, bounds, value))
    write_bench(os.path.join(folder, "bench.sv"), top.name, inputs, outputs, ports, width, cycles)

    start = time.monotonic()
    build_model(folder, ["cells.v"] + macros, options.jobs, options.threads)
    timings["build"] = time.monotonic() - start
    start = time.monotonic()
    run_model(folder, options.seed)
    timings["shift"] = time.monotonic() - start

    response = read_response(os.path.join(folder, "response.txt"), cycles, width)
    for chain in chains:
        if chain.cycles is not None:
            chain.shifted, chain.result = compare(chain, pattern, response, cycles)


def compare(chain, pattern, response, cycles):
    """Cycles scan_out lags scan_in by, and None when that is the expected lag and polarity."""
    flip = chain.inversions % 2
    expected = [str(pattern[cycle - chain.cycles][chain.index] ^ flip) for cycle in range(chain.cycles, cycles)]
    observed = [response[cycle][chain.index] for cycle in range(chain.cycles, cycles)]
    if observed == expected:
        return chain.cycles, None
    first = next(position for position, (seen, wanted) in enumerate(zip(observed, expected)) if seen != wanted)
    seen = [row[chain.index] for row in response]
    for delay in range(0, cycles - 16):
        for invert in (0, 1):
            if all(seen[cycle] == str(pattern[cycle - delay][chain.index] ^ invert)
                   for cycle in range(delay, cycles)):
                return delay, (f"scan_out differs from cycle {chain.cycles + first}; it shifts in {delay} cycles"
                               f"{', inverted' if invert else ''}")
    return None, f"scan_out differs from cycle {chain.cycles + first} ('{observed[first]}' for '{expected[first]}')"


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

def scan_shift(level, netlist, report, blocks, block_reports, options):
    timings = {}
    start = time.monotonic()
    ports = {"in":     setup_value(level, "scan(in_port)", ["scan_in"])[0],
             "out":    setup_value(level, "scan(out_port)", ["scan_out"])[0],
             "enable": setup_value(level, "scan(enable_port)", ["scan_en"])[0],
             "test":   setup_value(level, "synth(test_port)", ["test_mode"])[0]}
    block_names = setup_value(level, "design(blocks)", [])
    if blocks is None:
        blocks = [os.path.join(ROOT, "build", block, "final.v") for block in block_names]
    if block_reports and len(block_reports) != len(blocks):
        raise ChainError(f"{len(block_reports)} block reports for {len(blocks)} block netlists")

    # Netlists
    modules, defined = read_level(netlist, blocks, options.work)
    top = top_module(modules, level if level in modules else None)
    if top in defined:
        raise ChainError(f"{top} is both the level and one of its blocks")
    macros = set(setup_value(level, "design(macros)", []))
    for block in set(block_names) | set(defined):
        macros |= set(setup_value(block, "design(macros)", []))
    check_binding(modules, top, macros - set(block_names))
    design = Design(modules, top)

    # Reports
    instances = block_instances(modules, top)
    reports = Reports(read_report(report), {}, {}, instances)
    for position, block in enumerate(defined):
        path = (block_reports[position] if block_reports
                else os.path.join(ROOT, "build", block, "scan_chains.rpt"))
        reports.blocks[block] = read_report(path)
        reports.widths[block] = len(modules[block].bits(ports["in"])) if ports["in"] in modules[block].ports else 0

    # Ports
    for port in (ports["in"], ports["out"], ports["enable"], ports["test"]):
        if port not in design.ports:
            raise ChainError(f"no port {port} on {top}")
    width = len(design.ports[ports["in"]])
    if len(design.ports[ports["out"]]) != width:
        raise ChainError(f"{width} scan inputs and {len(design.ports[ports['out']])} scan outputs")
    if any(index >= width for index in reports.own):
        raise ChainError(f"the report names chains beyond {ports['in']}[{width - 1}]")
    fixed, sdc = shift_values(level, list(design.ports), options.work)
    if fixed.get(ports["enable"], 1) != 1:
        raise ChainError(f"{sdc} holds {ports['enable']} at 0 in shift mode")
    fixed.setdefault(ports["enable"], 1)
    fixed.setdefault(ports["test"], 1)

    # Trace
    chains, on_chain, clocks = [], {}, set()
    for index in range(width):
        chain = trace_chain(design, index, ports, on_chain)
        if chain.problem is None:
            try:
                for flop in chain.flops:
                    edge, source = flop_edge(design, flop)
                    chain.edges.append(edge)
                    clocks.add(source.split("[")[0])
            except ChainError as error:
                chain.problem = str(error)
        if chain.problem is None:
            chain.problem = check_report(chain, reports)
        if chain.problem is None:
            chain.cycles = shift_cycles(chain.edges)
        chains.append(chain)
    timings["trace"] = time.monotonic() - start

    # Shift
    if any(chain.cycles is not None for chain in chains):
        simulate(design, level, ports, chains, clocks, fixed, options, timings)

    # Results
    scan_flops = [cell for cell in design.flops() if "SI" in cell.pins]
    held = " ".join(f"{name}={value}" for name, value in sorted(fixed.items()))
    print(f"netlist   {netlist}")
    for block, path in zip(defined, blocks):
        print(f"block     {block} from {path}, {sum(1 for cell in instances.values() if cell == block)} copies")
    print(f"cells     {len(design.cells)}")
    print(f"flops     {len(design.flops())}, {len(scan_flops)} with scan, "
          f"{len(on_chain)} on chains, clocks {' '.join(sorted(clocks)) or 'none'}")
    print(f"shift     {held}{f' ({sdc}, shift mode)' if sdc else ''}")
    print(f"time      {', '.join(f'{step} {seconds:.0f} s' for step, seconds in timings.items())}")
    print(f"{'chain':>5s}  {'length':>6s}  {'report':>6s}  {'cycles':>6s}  {'shifted':>7s}  "
          f"{'inversions':>10s}  {'polarity':8s}  result")
    failed = 0
    for chain in chains:
        problem = chain.problem or chain.result
        polarity = "inverted" if chain.inversions % 2 else "straight"
        verdict = "FAIL" if problem else "PASS"
        columns = ["-" if value is None else str(value) for value in (chain.reported, chain.cycles, chain.shifted)]
        print(f"{chain.index:5d}  {len(chain.flops):6d}  {columns[0]:>6s}  {columns[1]:>6s}  {columns[2]:>7s}  "
              f"{chain.inversions:10d}  {polarity:8s}  {verdict}{': ' + problem if problem else ''}")
        failed += problem is not None
    verdict = "FAIL" if failed or not width else "PASS"
    print(f"scan_shift {level}: {width - failed} of {width} chains shift, {verdict}")
    return 1 if verdict == "FAIL" else 0


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------

def self_test(folder, jobs, threads):
    cases = sorted(path for path in glob.glob(os.path.join(folder, "scan_shift_*")) if os.path.isdir(path))
    if not cases:
        print(f"scan_shift: no cases under {folder}")
        return 1
    wrong = 0
    for case in cases:
        with open(os.path.join(case, "expect.txt")) as stream:
            expected = stream.readline().strip()
        name = os.path.basename(case)
        command = [sys.executable, os.path.abspath(__file__), name, os.path.join(case, "netlist.v"),
                   "--report", os.path.join(case, "scan_chains.rpt"), "--jobs", str(jobs), "--threads", str(threads)]
        if os.path.isfile(os.path.join(case, "block.v")):
            command += ["--block", os.path.join(case, "block.v"),
                        "--block-report", os.path.join(case, "block_chains.rpt")]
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
    print(f"scan_shift self-test: {len(cases) - wrong} of {len(cases)} cases as expected")
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser(description="shift a pattern through every scan chain")
    parser.add_argument("level", nargs="?")
    parser.add_argument("netlist", nargs="?", help="Verilog netlist or OpenROAD database, "
                                                   "by default build/LEVEL/final.v")
    parser.add_argument("--report", help="chain report, by default build/LEVEL/scan_chains.rpt")
    parser.add_argument("--block", action="append", help="netlist or database of a hardened block, "
                                                         "by default build/BLOCK/final.v for each block of the level")
    parser.add_argument("--block-report", action="append", help="chain report of each --block in turn, "
                                                                "by default build/BLOCK/scan_chains.rpt")
    parser.add_argument("--margin", type=int, default=MARGIN)
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--jobs", type=int, default=JOBS, help="compile jobs for the model")
    parser.add_argument("--threads", type=int, default=THREADS, choices=(1, 2), help="threads of the model")
    parser.add_argument("--work", help="folder for the bench and its results, "
                                       "by default build/checks/scan_shift_LEVEL")
    parser.add_argument("--self-test", dest="cases", help="folder of cases scan_shift_*")
    args = parser.parse_args()
    if args.cases:
        return self_test(args.cases, args.jobs, args.threads)
    if not args.level:
        parser.error("a level is needed")
    netlist = args.netlist or os.path.join(ROOT, "build", args.level, "final.v")
    report = args.report or os.path.join(ROOT, "build", args.level, "scan_chains.rpt")
    args.work = args.work or os.path.join(CHECKS, f"scan_shift_{args.level}")
    try:
        return scan_shift(args.level, netlist, report, args.block, args.block_report, args)
    except (NetlistError, ChainError, OSError) as error:
        print(f"scan_shift {args.level}: {error}")
        print(f"scan_shift {args.level}: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
