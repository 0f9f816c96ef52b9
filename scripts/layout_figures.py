#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# layout_figures.py : utilization, channels and port register clocks
# -----------------------------------------------------------------------------

import argparse
import concurrent.futures
import os
import re
import shlex
import shutil
import statistics
import subprocess
import sys

SESSION = os.path.join(os.path.dirname(os.path.abspath(__file__)), "layout_figures.tcl")

failures = 0


def result(ok, item, text):
    global failures
    if not ok:
        failures += 1
    print(f"{'PASS' if ok else 'FAIL'}  {item:<28} {text}", flush=True)


def stop(item, text):
    result(False, item, text)
    print(f"LAYOUT FIGURES FAIL  {failures} failed")
    sys.exit(1)


def by_level(values, name):
    """LEVEL=VALUE arguments as a dict."""
    found = {}
    for value in values:
        level, equal, text = value.partition("=")
        if not equal:
            stop("arguments", f"{name} needs LEVEL=VALUE, not {value}")
        found[level] = text
    return found


# =============================================================================
# Sessions
# =============================================================================

LINE = {
    "rows":       re.compile(r"(\d+\.\d+) (\d+\.\d+)$"),
    "macro":      re.compile(r"(\S+) (\S+) (-?\d+\.\d+) (-?\d+\.\d+) (-?\d+\.\d+) (-?\d+\.\d+)$"),
    "parasitics": re.compile(r"(spef|extracted|estimated) (\S+)$"),
    "register":   re.compile(r"(in|out|both) (\S+) (-?\d+\.\d+) (\S+)$"),
}


def run_session(command, environment, log_path, timeout):
    try:
        with open(log_path, "w") as log:
            return subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode, ""
    except subprocess.TimeoutExpired:
        return None, f"timed out after {timeout} s"


def read_session(log_path):
    facts = {"macros": [], "registers": [], "done": False, "error": ""}
    with open(log_path) as log:
        for line in log:
            if not line.startswith("fig: "):
                continue
            kind, _, rest = line[5:].strip().partition(" ")
            if kind == "done":
                facts["done"] = True
                continue
            if kind == "error":
                facts["error"] = rest
                continue
            match = LINE.get(kind, re.compile(r"(?!)")).match(rest)
            if not match:
                raise ValueError(f"unparsed line: {line.strip()}")
            if kind == "rows":
                facts["rows"] = (float(match[1]), float(match[2]))
            elif kind == "macro":
                facts["macros"].append((match[1], match[2], *map(float, match.group(3, 4, 5, 6))))
            elif kind == "parasitics":
                facts["parasitics"] = (match[1], match[2])
            else:
                facts["registers"].append((match[1], match[2], float(match[3]), match[4]))
    return facts


# =============================================================================
# Channels
# =============================================================================
# Block instances whose x ranges overlap form a column. The gap between two
# neighbouring columns is a column channel unless another macro stands in it
# (the spine). Within a column, the gaps between blocks are row channels.

def channels(macros, block_cell):
    blocks = [row for row in macros if row[1] == block_cell]
    others = [row for row in macros if row[1] != block_cell]
    columns = []
    for block in sorted(blocks, key=lambda row: row[2]):
        if columns and block[2] < columns[-1][-1][4]:
            columns[-1].append(block)
        else:
            columns.append([block])

    found = []
    for index in range(len(columns) - 1):
        west = max(row[4] for row in columns[index])
        east = min(row[2] for row in columns[index + 1])
        between = [row[0] for row in others if row[2] < east and row[4] > west]
        kind = "spine" if between else "column_channel"
        found.append((kind, f"{index + 1}-{index + 2}", east - west, between))
    for index, column in enumerate(columns):
        stack = sorted(column, key=lambda row: row[3])
        for lower, upper in zip(stack, stack[1:]):
            found.append(("row_channel", f"{index + 1}", upper[3] - lower[5], []))
    return found


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True)
    parser.add_argument("--levels", default="tmu_slice tmu_top")
    parser.add_argument("--db", action="append", default=[], help="LEVEL=ODB")
    parser.add_argument("--block-libs", action="append", default=[], help="LEVEL=PATTERN with {corner}")
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--flow-config", default="flow")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--block-cell", default="tmu_slice")
    parser.add_argument("--channel-levels", default="tmu_top")
    parser.add_argument("--channel-limit", type=float, default=12.0)
    parser.add_argument("--corners", default="SS FF")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--openroad", default="openroad -no_init -no_splash -exit")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    levels = args.levels.split()
    corners = args.corners.split()
    databases = by_level(args.db, "--db")
    block_libs = by_level(args.block_libs, "--block-libs")
    command = shlex.split(args.openroad)
    if shutil.which(command[0]) is None:
        stop("tool", f"{command[0]} is not on PATH")
    os.makedirs(args.out, exist_ok=True)

    # Inputs, with sign-off parasitics first and the final stage's SPEF next
    jobs = []
    for level in levels:
        database = databases.get(level, "")
        if not os.path.isfile(database):
            stop(f"inputs/{level}", f"missing database {database or '(none given)'}")
        for corner in corners:
            spef = os.path.join(args.signoff, level, "parasitics", f"{corner}.spef")
            final_spef = os.path.join(os.path.dirname(database), "6_final.spef")
            if not os.path.isfile(spef):
                spef = final_spef if os.path.basename(database) == "6_final.odb" and os.path.isfile(final_spef) else ""
            libs = block_libs.get(level, "").format(corner=corner)
            environment = dict(os.environ, TECH_TCL=args.tech, FIG_DB=database, FIG_CORNER=corner,
                               FIG_CONFIG=os.path.join(args.flow_config, level, "config.tcl"),
                               FIG_SDC=os.path.join(args.constraints, f"{level}.sdc"),
                               FIG_SPEF=spef, FIG_MODE=args.mode, FIG_BLOCK_LIBS=libs,
                               FIG_EXTRACTED=os.path.join(args.out, f"{level}_{corner}.spef"))
            environment.pop("TMU_MODE", None)
            log_path = os.path.join(args.out, f"{level}_{corner}.log")
            jobs.append((level, corner, environment, log_path))

    print(f"sessions      {len(jobs)}, {args.jobs} at a time, logs in {args.out}", flush=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        outcomes = list(pool.map(lambda job: run_session(command + [SESSION], job[2], job[3], args.timeout), jobs))

    facts = {}
    for (level, corner, _, log_path), (status, problem) in zip(jobs, outcomes):
        label = f"{level}/{corner}"
        if problem:
            result(False, f"session/{label}", problem)
            continue
        try:
            session = read_session(log_path)
        except ValueError as reason:
            result(False, f"session/{label}", str(reason))
            continue
        if status != 0 or not session["done"] or session["error"] or "rows" not in session \
                or "parasitics" not in session:
            result(False, f"session/{label}",
                   f"exit {status}: {session['error'] or 'no result'} (see {log_path})")
            continue
        facts[(level, corner)] = session

    for level in levels:
        sessions = [facts[(level, corner)] for corner in corners if (level, corner) in facts]
        if not sessions:
            continue
        database = databases[level]

        # Utilization outside the macro halos
        row_area, cell_area = sessions[0]["rows"]
        if row_area <= 0:
            result(False, f"utilization/{level}", f"{database} has no rows")
        else:
            print(f"{level}: utilization {100 * cell_area / row_area:.1f}% ({cell_area:.1f} um2 of standard "
                  f"cells in {row_area:.1f} um2 of rows outside the macro halos, {database})")

        # Channels between the blocks
        if level in args.channel_levels.split():
            found = channels(sessions[0]["macros"], args.block_cell)
            if not any(kind == "column_channel" for kind, _, _, _ in found) or \
                    not any(kind == "row_channel" for kind, _, _, _ in found):
                result(False, f"channels/{level}", f"no column or row channel between {args.block_cell} instances")
            for kind, name, width, between in found:
                if kind == "spine":
                    print(f"{level}: spine between columns {name} {width:.3f} um ({', '.join(between)})")
                else:
                    result(width <= args.channel_limit + 1e-6, f"{kind}/{name}/{level}",
                           f"{width:7.3f} um (limit {args.channel_limit:g} um)")

        # Clocks at the port registers
        for corner in corners:
            if (level, corner) not in facts:
                continue
            session = facts[(level, corner)]
            source, detail = session["parasitics"]
            registers = session["registers"]
            if not registers:
                result(False, f"port_registers/{level}/{corner}", "no register at a port")
                continue
            clocks = sorted({clock for _, clock, _, _ in registers})
            for clock in clocks:
                times = [(time, name) for _, name_clock, time, name in registers if name_clock == clock]
                earliest, latest = min(times), max(times)
                print(f"{level}: {corner} {clock:<8} {len(times):4d} port registers, insertion delay "
                      f"{earliest[0]:7.1f} to {latest[0]:7.1f} ps, mean {statistics.mean(t for t, _ in times):7.1f} ps, "
                      f"skew {latest[0] - earliest[0]:6.1f} ps ({source} parasitics; earliest {earliest[1]}, "
                      f"latest {latest[1]})")
            if "none" in clocks:
                result(False, f"port_registers/{level}/{corner}", "registers at ports without a clock")

    print(f"LAYOUT FIGURES {'FAIL' if failures else 'PASS'}  {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
