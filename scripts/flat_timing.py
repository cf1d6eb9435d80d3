#!/usr/bin/env python3
# ============================================================================
# flat_timing.py  Flat timing sessions of both levels and their summary
# ============================================================================

import argparse
import operator
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPT = Path(__file__).with_name("flat_timing.tcl")

SESSIONS = {
    "ss_func": ("SS", "func"),
    "ss_shift": ("SS", "shift"),
    "ff_func": ("FF", "func"),
    "ff_shift": ("FF", "shift"),
}

TOP_SDC = "constraints/bba_tile/{mode}.sdc"
PLL_LIB = "views/pll/bba_pll_{corner}.lib"

# the unit's SDC that holds its SRAM derates in each mode
UNIT_SDC = {
    "func": "constraints/stream_unit/func_views.sdc",
    "shift": "constraints/stream_unit/shift.sdc",
}

# drivers with loads that may be left without parasitics, both levels
# together, and warnings of a SPEF read, such as a net it names that the
# netlist lacks
UNANNOTATED_LIMIT = 10
SPEF_WARNING_LIMIT = 0
INSERTION_LIMIT_PS = 600.0
SKEW_LIMIT_PS = 100.0
SESSION_TIMEOUT_S = 3600
MAX_JOBS = 4

OPERATIONS = {">": operator.gt, ">=": operator.ge, "<=": operator.le}


def bars(corner, mode, results):
    """(figure, comparison, limit) for every figure that the session must meet."""
    labels = ["top"] + sorted(key[len("annotated_"):] for key in results if key.startswith("annotated_u_"))
    checks = [(f"annotated_{label}", ">", 0) for label in labels]
    checks += [(f"spef_warnings_{label}", "<=", SPEF_WARNING_LIMIT) for label in labels]
    checks += [
        ("unannotated", "<=", UNANNOTATED_LIMIT),
        ("partial", "<=", UNANNOTATED_LIMIT),
        ("unconstrained", "<=", 0),
    ]
    if corner == "SS":
        checks += [("setup_wns", ">=", 0.0), ("setup_tns", ">=", 0.0)]
    checks += [("hold_wns", ">=", 0.0), ("hold_tns", ">=", 0.0)]
    if mode == "func":
        # Skew is judged at flops and SRAMs; clock gates are clocked early by
        # design and are reported apart
        checks += [("clock_insertion", "<=", INSERTION_LIMIT_PS), ("clock_skew_leaves", "<=", SKEW_LIMIT_PS)]
    return checks


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

def run_session(name, args, out_dir):
    corner, mode = SESSIONS[name]
    folder = out_dir / name
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.iterdir():
        if stale.is_file():
            stale.unlink()
    env = dict(
        os.environ,
        FLAT_CORNER=corner,
        FLAT_MODE=mode,
        FLAT_OUT=str(folder),
        PLATFORM_DIR=args.platform_dir,
        TOP_NETLIST=args.top_netlist,
        TOP_SPEF=args.top_spef,
        UNIT_NETLIST=args.unit_netlist,
        UNIT_SPEF=args.unit_spef,
        TOP_SDC=TOP_SDC.format(mode=mode),
        UNIT_SDC=UNIT_SDC[mode],
        PLL_LIB=PLL_LIB.format(corner=corner.lower()),
    )
    start = time.monotonic()
    with open(folder / "session.log", "w") as log:
        try:
            status = subprocess.run(
                [args.sta, "-no_init", "-exit", str(SCRIPT)],
                stdout=log, stderr=subprocess.STDOUT, env=env, timeout=SESSION_TIMEOUT_S,
            ).returncode
        except subprocess.TimeoutExpired:
            status = f"timed out after {SESSION_TIMEOUT_S} s"
        except OSError as error:
            status = f"did not start ({error})"
    wall = time.monotonic() - start
    print(f"{name}: exit {status}, {wall:.0f} s", flush=True)
    return name, status, wall


# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

def read_results(path):
    results = {}
    if path.is_file():
        for line in path.read_text().splitlines():
            words = line.split()
            if words:
                results[words[0]] = words[1:]
    return results


def number(words):
    try:
        return float(words[0])
    except (IndexError, ValueError):
        return None


def judge(name, status, wall, out_dir):
    """Summary lines of one session and its number of misses."""
    corner, mode = SESSIONS[name]
    folder = out_dir / name
    results = read_results(folder / "results.txt")
    lines = []
    misses = 0

    def line(figure, value, bar, verdict, note=""):
        lines.append(f"{name:<9} {figure:<24} {value:>10}  {bar:<8} {verdict:<4}  {note}".rstrip())

    log_file = folder / "session.log"
    log = log_file.read_text(errors="replace").splitlines() if log_file.is_file() else []
    errors = [text for text in log if text.startswith(("ERROR", "Error"))]
    if status != 0 or "end" not in results:
        reason = errors[0] if errors else "results incomplete"
        line("session", str(status), "0", "FAIL", reason)
        misses += 1
        for text in errors[1:10]:
            line("session", "", "", "", text)

    judged = set()
    for figure, operation, limit in bars(corner, mode, results):
        judged.add(figure)
        value = number(results.get(figure, []))
        bar = f"{operation} {limit:g}"
        if value is None:
            shown = " ".join(results.get(figure, [])) or "missing"
            line(figure, shown, bar, "FAIL", "not reported")
            misses += 1
            continue
        verdict = "PASS" if OPERATIONS[operation](value, limit) else "FAIL"
        misses += verdict == "FAIL"
        line(figure, f"{value:g}", bar, verdict, " ".join(results[figure][1:]))

    for figure, words in results.items():
        if figure in judged or figure == "end":
            continue
        line(figure, words[0] if words else "", "", "info", " ".join(words[1:]))
    line("wall_s", f"{wall:.0f}", "", "info")
    return lines, misses


def main():
    parser = argparse.ArgumentParser(description="Flat timing and clock tree across both levels")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--unit-netlist", required=True)
    parser.add_argument("--unit-spef", required=True)
    parser.add_argument("--out", default="build/flat_timing")
    parser.add_argument("--sessions", default=",".join(SESSIONS))
    parser.add_argument("--jobs", type=int, default=MAX_JOBS)
    parser.add_argument("--sta", default=os.environ.get("STA", "sta"))
    parser.add_argument("--platform-dir", default=os.environ.get(
        "PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")))
    args = parser.parse_args()

    names = [name for name in args.sessions.split(",") if name]
    unknown = [name for name in names if name not in SESSIONS]
    if unknown or not names:
        parser.error(f"sessions are {', '.join(SESSIONS)}")
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    jobs = max(1, min(args.jobs, MAX_JOBS, len(names)))

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        runs = list(pool.map(lambda name: run_session(name, args, out_dir), names))

    lines = [
        f"top {args.top_netlist} {args.top_spef}",
        f"unit {args.unit_netlist} {args.unit_spef}",
        f"{'session':<9} {'figure':<24} {'value':>10}  {'bar':<8} {'verdict':<4}  note",
    ]
    misses = 0
    for name, status, wall in runs:
        session_lines, session_misses = judge(name, status, wall, out_dir)
        lines += session_lines
        misses += session_misses
    lines.append(f"FLAT TIMING {'PASS' if misses == 0 else 'FAIL'}"
                 + (f" ({misses} misses)" if misses else ""))

    (out_dir / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if misses == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
