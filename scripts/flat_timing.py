#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flat_timing.py : flat timing of crux_ssr through its partition copies
# ----------------------------------------------------------------------------

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

ROOT           = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT         = "scripts/flat_timing.tcl"
KIT            = "build/kit/kit.tcl"
OUT            = os.path.join(ROOT, "build/checks/flat_timing")
MODES          = ["func", "shift"]
CORNERS        = ["slow", "fast"]
CLOCK          = "core_clk"
SKEW_LIMIT_PS  = 100.0
BARE_NET_LIMIT = 8
THREADS        = 4
TIME_LIMIT_S   = 1800
SHOWN          = 4

SNAPSHOT       = {"top_netlist":   "top.v",
                  "top_spef":      "top.spef",
                  "block_netlist": "block.v",
                  "block_spef":    "block.spef",
                  "top_sdc":       "top.sdc"}

# Cells that have a layout but no timing view
PHYSICAL_ONLY = re.compile(r"(TAPCELL|TAPCELL_WITH_FILLER|FILLER|FILLERxp5|DECAPx\w+)_ASAP7_75t_[RL]$")


class FlatError(Exception):
    pass


# ---------------------------------------------------------------------------
# Results of one sta run
# ---------------------------------------------------------------------------

NUMBER = r"(-?(?:\d+(?:\.\d*)?(?:[eE][-+]?\d+)?|INF|Inf|inf))"

RECORDS = {
    "run":          re.compile(r"(\w+) (\w+) (\d+)$"),
    "copy":         re.compile(r"(\S+) (\d+)$"),
    "cells":        re.compile(r"(\d+)$"),
    "black_box":    re.compile(r"(\S+) (\d+)$"),
    "macros":       re.compile(r"(\d+)$"),
    "time":         re.compile(r"(\w+) ([\d.]+)$"),
    "spef":         re.compile(r"(\S+) (\S+)$"),
    "annotation":   re.compile(r"(unannotated|partially) (\d+)$"),
    "missing":      re.compile(r"(unannotated|partially) (\S+)$"),
    "unconnected":  re.compile(r"(\S+)$"),
    "unresolved":   re.compile(r"(\S+)$"),
    "sdc_warning":  re.compile(r"(.+)$"),
    "opened_gates": re.compile(r"(\d+)$"),
    "setup":        re.compile(rf"{NUMBER} {NUMBER} (\d+) (\S+)$"),
    "hold":         re.compile(rf"{NUMBER} {NUMBER} (\d+) (\S+)$"),
    "unread_tag":   re.compile(r"(\S+)$"),
    "edgeless":     re.compile(r"(register|macro) (\S+)$"),
    "unclocked":    re.compile(r"(register|macro) (\S+)$"),
    "arrivals":     re.compile(r"(\d+) (\d+) (\d+)$"),
    "done":         re.compile(r"([\d.]+)$"),
}

LATENCY = re.compile(rf"(register|macro) (\S+) {NUMBER} {NUMBER}$")

# Warnings let through
WARNING   = re.compile(r"^Warning\b(?: (\d+))?:? ?(.*)$")
ERROR     = re.compile(r"^Error\b")
BLACK_BOX = re.compile(r"module (\S+) not found")
FORCED_SE = re.compile(r"propagated logic value 1 differs from constraint value of 0 on pin \S+/SE\.$")


def warning_accepted(number, text):
    if number in ("198", "199"):
        match = BLACK_BOX.search(text)
        return match is not None and PHYSICAL_ONLY.match(match.group(1)) is not None
    if number == "1521":
        return FORCED_SE.search(text) is not None
    return False


class Run:
    def __init__(self, mode, corner, folder):
        self.mode = mode
        self.corner = corner
        self.folder = folder
        self.records = {}
        self.latencies = []
        self.problems = []
        self.items = []
        self.seconds = None

    @property
    def name(self):
        return f"{self.mode} {self.corner}"

    def first(self, key, default=None):
        return self.records.get(key, [default])[0]


def read_results(run):
    path = os.path.join(run.folder, "results.txt")
    if not os.path.isfile(path):
        run.problems.append("sta wrote no results")
        return
    unparsed = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            key, _, rest = line.rstrip("\n").partition(" ")
            match = RECORDS[key].match(rest) if key in RECORDS else None
            if match is None:
                unparsed.append(f"results.txt:{number}: '{line.strip()}'")
                continue
            run.records.setdefault(key, []).append(match.groups())
    if "done" not in run.records:
        run.problems.append("sta stopped before the end of the script")
    else:
        with open(os.path.join(run.folder, "latency.txt")) as stream:
            for number, line in enumerate(stream, 1):
                match = LATENCY.match(line.rstrip("\n"))
                if match is None:
                    unparsed.append(f"latency.txt:{number}: '{line.strip()}'")
                    continue
                group, pin, early, late = match.groups()
                run.latencies.append((group, pin, float(early), float(late)))
    if unparsed:
        run.problems.append(f"{len(unparsed)} unparsed lines, first {unparsed[0]}")


def read_log(run, log):
    refused = {}
    for line in log.splitlines():
        if ERROR.match(line):
            run.problems.append(f"sta: {line.strip()}")
            continue
        match = WARNING.match(line)
        if match and not warning_accepted(*match.groups()):
            refused.setdefault(match.group(1) or "", []).append(match.group(2))
    for number, texts in sorted(refused.items()):
        run.problems.append(f"warning {number} ({len(texts)}x): {texts[0]}")


# ---------------------------------------------------------------------------
# One mode and corner in sta
# ---------------------------------------------------------------------------

def run_sta(run, inputs, args):
    os.makedirs(run.folder, exist_ok=True)
    for name in ("results.txt", "latency.txt", "sta.log"):
        if os.path.exists(os.path.join(run.folder, name)):
            os.remove(os.path.join(run.folder, name))
    environment = dict(os.environ,
                       SIGNOFF_MODE=run.mode,
                       FLAT_CORNER=run.corner,
                       FLAT_TOP=args.top,
                       FLAT_BLOCK=args.block,
                       FLAT_CLOCK=CLOCK,
                       FLAT_OUT=shown(run.folder),
                       FLAT_TOP_NETLIST=shown(inputs["top_netlist"]),
                       FLAT_TOP_SPEF=shown(inputs["top_spef"]) if "top_spef" in inputs else "",
                       FLAT_BLOCK_NETLIST=shown(inputs["block_netlist"]),
                       FLAT_BLOCK_SPEF=shown(inputs["block_spef"]),
                       FLAT_TOP_SDC=shown(inputs["top_sdc"]))
    command = ["sta", "-threads", str(THREADS), "-no_init", "-no_splash", "-exit", SCRIPT]
    started = time.monotonic()
    try:
        result = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True,
                                timeout=args.time_limit)
    except subprocess.TimeoutExpired as expired:
        run.problems.append(f"sta ran past {args.time_limit} s and was stopped")
        log = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) \
            else (expired.stdout or "")
        with open(os.path.join(run.folder, "sta.log"), "w") as stream:
            stream.write(log)
        return
    except OSError as error:
        run.problems.append(f"sta could not start: {error}")
        return
    run.seconds = time.monotonic() - started
    log = result.stdout + result.stderr
    with open(os.path.join(run.folder, "sta.log"), "w") as stream:
        stream.write(log)
    if result.returncode < 0:
        run.problems.append(f"sta crashed (signal {-result.returncode}), log in {shown(run.folder)}/sta.log")
    elif result.returncode != 0:
        run.problems.append(f"sta exited with {result.returncode}, log in {shown(run.folder)}/sta.log")
    read_log(run, log)
    read_results(run)


# ---------------------------------------------------------------------------
# Judgement
# ---------------------------------------------------------------------------

def scope_of(pin, copies):
    head = pin.split("/", 1)[0]
    return head if head in copies else "top"


def judge_structure(run, args):
    copies = {name: int(count) for name, count in run.records.get("copy", [])}
    if len(copies) != args.copies:
        run.problems.append(f"{len(copies)} copies of {args.block} in {args.top}, expected {args.copies}")
    sizes = set(copies.values())
    if copies and (len(sizes) != 1 or 0 in sizes):
        run.problems.append(f"copies of {args.block} differ in cells: "
                            f"{', '.join(f'{name} {count}' for name, count in sorted(copies.items()))}")
    for master, count in run.records.get("black_box", []):
        if not PHYSICAL_ONLY.match(master):
            run.problems.append(f"no timing view for {master} ({count} instances)")
    macros = int(run.first("macros", ("0",))[0])
    if macros != args.macros:
        run.problems.append(f"{macros} SRAM macros in the design, expected {args.macros}")
    spefs = {scope for scope, _ in run.records.get("spef", [])}
    wanted = set(copies) | (set() if args.trial_without_top_spef else {"top"})
    for scope in sorted(wanted - spefs):
        run.problems.append(f"no parasitics read for {scope}")
    for (warning,) in run.records.get("sdc_warning", []):
        run.problems.append(f"SDC: {warning}")
    for key, text in (("unresolved", "annotation names an unknown pin"),
                      ("unread_tag", "clock arrival with an unread tag"),
                      ("edgeless", "clock pin that launches and captures nothing")):
        names = [entry[-1] for entry in run.records.get(key, [])]
        if names:
            run.problems.append(f"{text}: {', '.join(names[:SHOWN])}")
    unclocked = run.records.get("unclocked", [])
    if unclocked:
        names = [name for _, name in unclocked]
        run.problems.append(f"{len(names)} clock pins reached by no clock: {', '.join(names[:SHOWN])}"
                            f"{' ...' if len(names) > SHOWN else ''}")
    counted = int(run.first("arrivals", ("0", "0", "0"))[0])
    if counted != len(run.latencies):
        run.problems.append(f"{len(run.latencies)} clock arrivals read, sta counted {counted}")
    return copies


def judge_parasitics(run, args, copies):
    missing = run.records.get("missing", [])
    if args.trial_without_top_spef:
        # Without the top's SPEF every top net and the top side of every
        # boundary net is bare; only nets inside the copies are judged.
        missing = [(kind, pin) for kind, pin in missing
                   if kind == "unannotated" and scope_of(pin, copies) != "top"]
    unannotated = [pin for kind, pin in missing if kind == "unannotated"]
    partial = [pin for kind, pin in missing if kind == "partially"]
    passed = len(unannotated) <= BARE_NET_LIMIT and not partial
    shown = ", ".join((unannotated + partial)[:SHOWN])
    run.items.append(("parasitics", f"{len(unannotated)} loaded nets unannotated (limit {BARE_NET_LIMIT}), "
                                    f"{len(partial)} partially{': ' + shown if shown else ''}", passed))


def judge_slack(run):
    for check in ("setup", "hold"):
        if check not in run.records:
            run.problems.append(f"no {check} figures")
            continue
        worst, total, count, endpoint = run.records[check][0]
        worst, total = float(worst), float(total)
        text = f"wns {worst:+9.1f} ps  tns {total:10.1f} ps  violators {int(count):6d}  worst at {endpoint}"
        run.items.append((check, text, worst >= 0.0))


def spread(pins, index):
    earliest = min(pins, key=lambda pin: pin[index])
    latest = max(pins, key=lambda pin: pin[index])
    return latest[index] - earliest[index], earliest, latest


def judge_skew(run, args, copies):
    for group in ("register", "macro"):
        pins = [pin for pin in run.latencies if pin[0] == group]
        if not pins:
            run.problems.append(f"no {group} clock pins on {CLOCK}")
            continue
        late = spread(pins, 3)
        early = spread(pins, 2)
        value, earliest, latest, side, index = max((late + ("late", 3), early + ("early", 2)),
                                                   key=lambda entry: entry[0])
        text = (f"{value:6.1f} ps over {len(pins)} pins ({side} arrivals), "
                f"earliest {earliest[1]} {earliest[index]:.1f}, latest {latest[1]} {latest[index]:.1f}")
        run.items.append((f"skew {group}s", text, value <= SKEW_LIMIT_PS))
    registers = {}
    for group, pin, _, _ in run.latencies:
        if group == "register":
            scope = scope_of(pin, copies)
            registers[scope] = registers.get(scope, 0) + 1
    counts = {registers.get(copy, 0) for copy in copies}
    if copies and (len(counts) != 1 or 0 in counts):
        run.problems.append(f"register clock pins differ between copies: {sorted(counts)}")
    if not registers.get("top"):
        run.problems.append(f"no register of {args.top}'s own on {CLOCK}")
    macro_cells = {pin.rsplit("/", 1)[0] for group, pin, _, _ in run.latencies if group == "macro"}
    if len(macro_cells) != args.macros:
        run.problems.append(f"{len(macro_cells)} SRAM macros clocked by {CLOCK}, expected {args.macros}")


def judge(run, args):
    if "done" not in run.records:
        return
    copies = judge_structure(run, args)
    judge_parasitics(run, args, copies)
    judge_slack(run)
    judge_skew(run, args, copies)


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def scope_table(run):
    copies = {name for name, _ in run.records.get("copy", [])}
    scopes = {}
    for group, pin, early, late in run.latencies:
        key = (scope_of(pin, copies), group)
        entry = scopes.setdefault(key, [0, early, late])
        entry[0] += 1
        entry[1] = min(entry[1], early)
        entry[2] = max(entry[2], late)
    lines = [f"    {'scope':10s} {'group':8s} {'pins':>6s} {'earliest':>9s} {'latest':>9s}"]
    for (scope, group), (count, early, late) in sorted(scopes.items(), key=lambda item: (item[0][0] != "top",
                                                                                         item[0])):
        lines.append(f"    {scope:10s} {group:8s} {count:6d} {early:9.1f} {late:9.1f}")
    return lines


def report_lines(runs, inputs, sources, args):
    lines = []
    if args.trial_without_top_spef:
        lines.append("TRIAL: the top is timed without its parasitics; these are no sign-off figures")
    for key in ("top_netlist", "top_spef", "block_netlist", "block_spef", "top_sdc"):
        if key in inputs:
            stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(inputs[key])))
            lines.append(f"{key:14s} {shown(sources[key])}  ({os.path.getsize(inputs[key])} bytes, {stamp})")
    lines.append(f"{'limits':14s} setup and hold slack >= 0; {CLOCK} skew <= {SKEW_LIMIT_PS:.0f} ps, "
                 f"the larger spread of early or of late arrivals")
    lines.append(f"{'':14s} at most {BARE_NET_LIMIT} loaded nets without parasitics, none partially; "
                 f"derates 0.95/1.05, SRAMs 0.90/1.10")
    for run in runs:
        seconds = f"{run.seconds:.0f} s" if run.seconds is not None else "did not finish"
        gates = run.first("opened_gates", ("0",))[0]
        elsewhere = run.first("arrivals", ("0", "0", "0"))[2]
        lines.append("")
        lines.append(f"{run.name}  ({seconds}, {int(gates)} clock gates opened, "
                     f"{int(elsewhere)} clock pins on other clocks)")
        steps, last = [], 0.0
        for step, seconds in run.records.get("time", []):
            steps.append(f"{step} {float(seconds) - last:.0f} s")
            last = float(seconds)
        if steps:
            lines.append(f"  {'steps':16s} {', '.join(steps)}")
        for item, text, passed in run.items:
            lines.append(f"  {item:16s} {text}  {'PASS' if passed else 'FAIL'}")
        for problem in run.problems:
            lines.append(f"  {'cannot judge':16s} {problem}  FAIL")
        if run.latencies:
            lines.append(f"  {CLOCK} arrivals by scope, ps")
            lines += scope_table(run)
    return lines


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

def shown(path):
    inside = os.path.relpath(path, ROOT)
    return path if inside.startswith("..") else inside


def input_paths(args):
    wanted = {"top_netlist": args.top_netlist, "block_netlist": args.block_netlist,
              "block_spef": args.block_spef, "top_sdc": args.top_sdc}
    if not args.trial_without_top_spef:
        wanted["top_spef"] = args.top_spef
    return {key: os.path.abspath(path) for key, path in wanted.items()}


def stable_inputs(wanted, folder):
    """Copies of the inputs, so that a rebuild during the runs cannot mix
    two versions."""
    for path in [os.path.join(ROOT, KIT), os.path.join(ROOT, SCRIPT)] + list(wanted.values()):
        if not os.path.isfile(path):
            raise FlatError(f"no file {shown(path)}")
    os.makedirs(folder, exist_ok=True)
    inputs = {}
    for key, name in SNAPSHOT.items():
        if key in wanted:
            inputs[key] = os.path.join(folder, name)
            shutil.copy2(wanted[key], inputs[key])
    return inputs


def flat_timing(args):
    started = time.monotonic()
    sources = input_paths(args)
    inputs = stable_inputs(sources, os.path.join(args.out, "inputs"))

    # A run that cannot be judged stops the rest, which would only repeat it
    runs = []
    for mode in args.modes:
        for corner in args.corners:
            run = Run(mode, corner, os.path.join(args.out, f"{mode}_{corner}"))
            if runs and runs[-1].problems:
                run.problems.append(f"not run after {runs[-1].name} could not be judged")
            else:
                run_sta(run, inputs, args)
                judge(run, args)
                print(f"flat_timing: {run.name} done in "
                      f"{'-' if run.seconds is None else f'{run.seconds:.0f} s'}", flush=True)
            runs.append(run)

    lines = report_lines(runs, inputs, sources, args)
    failed = {}
    for run in runs:
        for item in sorted({item for item, _, passed in run.items if not passed}):
            failed.setdefault(item, []).append(run.name)
        if run.problems:
            failed.setdefault("cannot judge", []).append(run.name)
    problems = [problem for run in runs for problem in run.problems]
    failures = ", ".join(f"{item} in {', '.join(names)}" for item, names in sorted(failed.items()))
    if problems:
        failures += f" ({problems[0]})"
    if args.trial_without_top_spef:
        verdict = "FAIL: trial without the top's parasitics, not a sign-off result" + (f"; {failures}" if failed else "")
    else:
        verdict = f"FAIL: {failures}" if failed else "PASS"
    lines.append("")
    lines.append(f"flat_timing: {len(runs)} runs in {time.monotonic() - started:.0f} s, {verdict}")
    with open(os.path.join(args.out, "flat_timing.rpt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict == "PASS" else 1


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------

def self_test(folder, out):
    cases = sorted(path for path in glob.glob(os.path.join(folder, "flat_timing_*")) if os.path.isdir(path))
    if not cases:
        print(f"flat_timing: no cases under {folder}")
        return 1
    wrong = 0
    for case in cases:
        with open(os.path.join(case, "expect.txt")) as stream:
            expected = stream.readline().strip()
        name = os.path.basename(case)
        command = [sys.executable, os.path.abspath(__file__),
                   "--top-netlist", os.path.join(case, "top.v"),
                   "--top-spef", os.path.join(case, "top.spef"),
                   "--block-netlist", os.path.join(case, "tile.v"),
                   "--block-spef", os.path.join(case, "tile.spef"),
                   "--top-sdc", os.path.join(case, "top.sdc"),
                   "--top", "flat_top", "--block", "flat_tile", "--copies", "2", "--macros", "2",
                   "--out", os.path.join(out, name)]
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
    print(f"flat_timing self-test: {len(cases) - wrong} of {len(cases)} cases as expected")
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser(description="flat timing of crux_ssr through its partition copies")
    parser.add_argument("--top-netlist", default=os.path.join(ROOT, "build/crux_ssr/final.v"))
    parser.add_argument("--top-spef", default=os.path.join(ROOT, "build/crux_ssr/final.spef"))
    parser.add_argument("--block-netlist", default=os.path.join(ROOT, "build/crux_tile/final.v"))
    parser.add_argument("--block-spef", default=os.path.join(ROOT, "build/crux_tile/final.spef"))
    parser.add_argument("--top-sdc", default=os.path.join(ROOT, "constraints/crux_ssr.sdc"))
    parser.add_argument("--top", default="crux_ssr")
    parser.add_argument("--block", default="crux_tile")
    parser.add_argument("--copies", type=int, default=8, help="instances of the block in the top")
    parser.add_argument("--macros", type=int, default=64, help="SRAM macros in the whole design")
    parser.add_argument("--modes", nargs="+", choices=MODES, default=MODES)
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=CORNERS)
    parser.add_argument("--time-limit", type=int, default=TIME_LIMIT_S, help="seconds for one sta run")
    parser.add_argument("--out", default=OUT)
    parser.add_argument("--trial-without-top-spef", action="store_true",
                        help="development only: time the top without its parasitics; always fails")
    parser.add_argument("--self-test", dest="cases", help="folder of cases flat_timing_*")
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)
    if args.cases:
        return self_test(args.cases, os.path.join(args.out, "self_test"))
    try:
        return flat_timing(args)
    except (FlatError, OSError) as error:
        print(f"flat_timing: {error}")
        print("flat_timing: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
