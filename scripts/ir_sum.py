#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_sum.py : static IR drop of both levels added per rail
# ----------------------------------------------------------------------------

import argparse
import glob
import json
import os
import re
import subprocess
import sys

ROOT     = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
REPORTS  = [os.path.join(ROOT, "build/signoff/crux_tile/report.json"),
            os.path.join(ROOT, "build/signoff/crux_ssr/report.json")]
OUT      = os.path.join(ROOT, "build/checks/ir_sum")
LIMIT    = 2.5

DROP_ITEM = re.compile(r"drop/(\S+)$")
DROP_TEXT = re.compile(r"\s*([0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?)\s*%\s*\(at most ([0-9.]+)\)"
                       r"(?:,\s*([0-9]+(?:\.[0-9]+)?)\s*mV)?")


class ReportError(Exception):
    pass


# ---------------------------------------------------------------------------
# Report reader
# ---------------------------------------------------------------------------

def level_drops(path):
    """Design name and {rail: (percent, share, mV)} from a signoff report.json."""
    if not os.path.isfile(path):
        raise ReportError(f"no report {path}")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise ReportError(f"{path}: unreadable ({error})")
    if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
        raise ReportError(f"{path}: no checks section")
    check = report["checks"].get("ir")
    if not isinstance(check, dict):
        raise ReportError(f"{path}: no checks.ir section; the run left the IR check out")
    items = check.get("items")
    if not isinstance(items, list) or not items:
        raise ReportError(f"{path}: checks.ir has no items (status {check.get('status')})")
    drops = {}
    for item in items:
        name = item.get("name", "") if isinstance(item, dict) else ""
        match = DROP_ITEM.match(name)
        if not match:
            continue
        text = item.get("text", "")
        figure = DROP_TEXT.match(text)
        if not figure:
            raise ReportError(f"{path}: {name}: unparsed text '{text[:80]}'")
        rail = match.group(1)
        if rail in drops:
            raise ReportError(f"{path}: {name} appears twice")
        millivolts = float(figure.group(3)) if figure.group(3) else None
        drops[rail] = (float(figure.group(1)), float(figure.group(2)), millivolts, item.get("status"))
    if not drops:
        raise ReportError(f"{path}: checks.ir names no drop/RAIL item")
    return report.get("name", os.path.basename(os.path.dirname(path))), drops


# ---------------------------------------------------------------------------
# Sum
# ---------------------------------------------------------------------------

def ir_sum(paths, limit, out):
    if len(paths) < 2:
        raise ReportError(f"{len(paths)} report given; the drops of at least two levels add up")
    levels = [(path,) + level_drops(path) for path in paths]
    rails = sorted({rail for _, _, drops in levels for rail in drops})
    problems = []
    for path, name, drops in levels:
        for rail in rails:
            if rail not in drops:
                problems.append(f"{name} ({path}) gives no drop for rail {rail}")

    lines = [f"{'level':12s}  {'report':40s}  " + "  ".join(f"{rail:>16s}" for rail in rails)]
    for path, name, drops in levels:
        cells = []
        for rail in rails:
            if rail in drops:
                percent, share, _, status = drops[rail]
                cells.append(f"{percent:.3f}% of {share:g}%")
            else:
                cells.append("missing")
        shown = os.path.relpath(path, ROOT) if path.startswith(ROOT) else path
        lines.append(f"{name:12s}  {shown:40s}  " + "  ".join(f"{cell:>16s}" for cell in cells))

    failed = bool(problems)
    lines.append("")
    for rail in rails:
        parts = [drops[rail][0] for _, _, drops in levels if rail in drops]
        total = sum(parts)
        over = total > limit
        failed |= over
        shares = sum(drops[rail][1] for _, _, drops in levels if rail in drops)
        volts = [drops[rail][2] for _, _, drops in levels if rail in drops]
        millivolts = f" ({sum(volts):.2f} mV)" if None not in volts else ""
        lines.append(f"rail {rail:6s} {' + '.join(f'{part:.3f}' for part in parts)} = {total:.3f}%{millivolts}  "
                     f"limit {limit:g}%  (shares {shares:g}%)  {'FAIL' if over else 'PASS'}")
    for problem in problems:
        lines.append(f"problem   {problem}")
    lines.append(f"ir_sum: {len(rails)} rails over {len(levels)} levels, {'FAIL' if failed else 'PASS'}")
    print("\n".join(lines))
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "report.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return 1 if failed else 0


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------

def self_test(folder):
    cases = sorted(path for path in glob.glob(os.path.join(folder, "ir_sum_*")) if os.path.isdir(path))
    if not cases:
        print(f"ir_sum: no cases under {folder}")
        return 1
    wrong = 0
    for case in cases:
        with open(os.path.join(case, "expect.txt")) as stream:
            expected = stream.readline().strip()
        name = os.path.basename(case)
        command = [sys.executable, os.path.abspath(__file__), os.path.join(case, "tile.json"),
                   os.path.join(case, "top.json"), "--out", os.path.join(OUT, "self_test", name)]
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
    print(f"ir_sum self-test: {len(cases) - wrong} of {len(cases)} cases as expected")
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser(description="static IR drop of both levels added per rail")
    parser.add_argument("reports", nargs="*", help="signoff report.json of each level, by default "
                                                   "build/signoff/crux_tile and build/signoff/crux_ssr")
    parser.add_argument("--limit", type=float, default=LIMIT, help="percent of the supply for each rail")
    parser.add_argument("--out", default=OUT)
    parser.add_argument("--self-test", dest="cases", help="folder of cases ir_sum_*")
    args = parser.parse_args()
    if args.cases:
        return self_test(args.cases)
    try:
        return ir_sum(args.reports or REPORTS, args.limit, args.out)
    except (ReportError, OSError) as error:
        print(f"ir_sum: {error}")
        print("ir_sum: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
