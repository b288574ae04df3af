#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# no_slvt.py : no SLVT cell in any netlist or database
# ----------------------------------------------------------------------------

import argparse
import glob
import os
import re
import subprocess
import sys
import tempfile

ROOT      = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUT       = os.path.join(ROOT, "build/checks/no_slvt")
PATTERNS  = ["synth.v", "final.v", "*.odb"]
SLVT      = re.compile(r"\b([A-Za-z0-9_]+_ASAP7_75t_SL)\b")
KIT_CELL  = re.compile(r"_ASAP7_75t_[A-Z]+$")
DB_LIMIT  = 900
SHOWN     = 5

DB_SCRIPT = """
import sys
import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
chip = db.getChip()
if chip is None or chip.getBlock() is None:
    print("NO_BLOCK")
    sys.exit(3)
blocks = [chip.getBlock()]
while blocks:
    block = blocks.pop()
    blocks += list(block.getChildren())
    for inst in block.getInsts():
        print("INST", inst.getMaster().getName(), inst.getName())
print("DONE")
"""


class InputError(Exception):
    pass


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

def netlist_cells(path):
    """(cell, instance) of every instance of a Verilog netlist."""
    with open(path, errors="replace") as stream:
        text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", stream.read(), flags=re.S)
    if not re.search(r"\bmodule\b", text) or not re.search(r"\bendmodule\b", text):
        raise InputError(f"{path}: unreadable, no module")
    cells = []
    for statement in re.split(r";", text):
        match = re.match(r"\s*(?:endmodule\s+)?(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(",
                         statement, flags=re.S)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "reg", "assign"):
            cells.append((match.group(1), match.group(2).lstrip("\\")))
    stray = [name for name in SLVT.findall(text) if name not in {cell for cell, _ in cells}]
    cells += [(name, "(outside an instance)") for name in stray]
    return cells


def def_cells(path):
    with open(path, errors="replace") as stream:
        text = stream.read()
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, flags=re.S | re.M)
    if not section:
        raise InputError(f"{path}: unreadable, no COMPONENTS section")
    return [(cell, name) for name, cell in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), flags=re.M)]


def database_cells(path, work):
    script = os.path.join(work, "list_instances.py")
    with open(script, "w") as stream:
        stream.write(DB_SCRIPT)
    try:
        result = subprocess.run(["openroad", "-python", "-no_splash", script, path], capture_output=True,
                                text=True, timeout=DB_LIMIT)
    except FileNotFoundError:
        raise InputError("openroad is not installed")
    except subprocess.TimeoutExpired:
        raise InputError(f"{path}: openroad ran past {DB_LIMIT} s")
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "DONE" not in lines:
        tail = " | ".join((result.stdout + result.stderr).strip().splitlines()[-2:])
        raise InputError(f"{path}: unreadable database ({tail[:160]})")
    return [tuple(line.split(None, 2)[1:3]) for line in lines if line.startswith("INST ")]


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

def default_inputs():
    levels = sorted(os.path.basename(path)[:-5] for path in glob.glob(os.path.join(ROOT, "designs", "*.json")))
    inputs, notes = [], []
    for level in levels:
        found = []
        for pattern in PATTERNS:
            matches = sorted(glob.glob(os.path.join(ROOT, "build", level, pattern)))
            if not matches and "*" not in pattern:
                raise InputError(f"build/{level}/{pattern} is not built")
            found += matches
        if not found:
            raise InputError(f"no netlist or database of {level} under build/{level}")
        inputs += found
    return inputs, notes


def no_slvt(paths, notes, out):
    os.makedirs(out, exist_ok=True)
    lines, failed = [], False
    with tempfile.TemporaryDirectory(dir=out) as work:
        for path in paths:
            shown = os.path.relpath(path, ROOT) if os.path.abspath(path).startswith(ROOT) else path
            try:
                if not os.path.isfile(path):
                    raise InputError(f"{path}: no file")
                if path.endswith(".odb"):
                    cells = database_cells(os.path.abspath(path), work)
                elif path.endswith(".def"):
                    cells = def_cells(path)
                elif path.endswith((".v", ".sv")):
                    cells = netlist_cells(path)
                else:
                    raise InputError(f"{path}: not a netlist (.v), DEF or database (.odb)")
                kit = [cell for cell, _ in cells if KIT_CELL.search(cell)]
                if not kit:
                    raise InputError(f"{path}: unreadable, no kit cell among {len(cells)} instances")
            except InputError as error:
                lines.append(f"FAIL  {shown}: {error}")
                failed = True
                continue
            hits = [(cell, name) for cell, name in cells if SLVT.fullmatch(cell)]
            flavours = {}
            for cell in kit:
                flavour = KIT_CELL.search(cell).group()[len("_ASAP7_75t_"):]
                flavours[flavour] = flavours.get(flavour, 0) + 1
            mix = ", ".join(f"{flavour} {count}" for flavour, count in sorted(flavours.items()))
            if hits:
                failed = True
                shown_hits = ", ".join(f"{name} ({cell})" for cell, name in hits[:SHOWN])
                more = f" and {len(hits) - SHOWN} more" if len(hits) > SHOWN else ""
                lines.append(f"FAIL  {shown}: {len(hits)} SLVT instances: {shown_hits}{more}")
            else:
                lines.append(f"PASS  {shown}: {len(cells)} instances, {mix}")
    for note in notes:
        lines.append(f"note  {note}")
    lines.append(f"no_slvt: {len(paths)} inputs, {'FAIL' if failed else 'PASS'}")
    print("\n".join(lines))
    with open(os.path.join(out, "report.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return 1 if failed else 0


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------

def case_database(case, folder):
    """A database built from the case's DEF and the cases' shared LEF."""
    database = os.path.join(folder, "design.odb")
    script = os.path.join(folder, "build_db.tcl")
    lef = os.path.join(case, "cells.lef")
    if not os.path.isfile(lef):
        lef = os.path.join(os.path.dirname(case), "no_slvt_good", "cells.lef")
    with open(script, "w") as stream:
        stream.write(f"read_lef {{{lef}}}\n"
                     f"read_def {{{os.path.join(case, 'design.def')}}}\n"
                     f"write_db {{{database}}}\n")
    subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], capture_output=True, text=True,
                   timeout=DB_LIMIT, check=True)
    return database


def self_test(folder):
    cases = sorted(path for path in glob.glob(os.path.join(folder, "no_slvt_*")) if os.path.isdir(path))
    if not cases:
        print(f"no_slvt: no cases under {folder}")
        return 1
    wrong = 0
    for case in cases:
        with open(os.path.join(case, "expect.txt")) as stream:
            expected = stream.readline().strip()
        name = os.path.basename(case)
        work = os.path.join(OUT, "self_test", name)
        os.makedirs(work, exist_ok=True)
        inputs = sorted(glob.glob(os.path.join(case, "*.v")) + glob.glob(os.path.join(case, "*.odb")))
        if os.path.isfile(os.path.join(case, "design.def")):
            inputs.append(case_database(case, work))
        listed = os.path.join(case, "inputs.txt")
        if os.path.isfile(listed):
            with open(listed) as stream:
                inputs += [os.path.join(case, word) for word in stream.read().split()]
        result = subprocess.run([sys.executable, os.path.abspath(__file__), "--out", work] + inputs,
                                capture_output=True, text=True)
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
    print(f"no_slvt self-test: {len(cases) - wrong} of {len(cases)} cases as expected")
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser(description="no SLVT cell in any netlist or database")
    parser.add_argument("inputs", nargs="*", help="netlists (.v), DEF or databases (.odb), by default "
                                                  "build/LEVEL/synth.v, final.v and *.odb of every level")
    parser.add_argument("--out", default=OUT)
    parser.add_argument("--self-test", dest="cases", help="folder of cases no_slvt_*")
    args = parser.parse_args()
    if args.cases:
        return self_test(args.cases)
    try:
        inputs, notes = (args.inputs, []) if args.inputs else default_inputs()
        return no_slvt(inputs, notes, args.out)
    except (InputError, OSError) as error:
        print(f"no_slvt: {error}")
        print("no_slvt: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
