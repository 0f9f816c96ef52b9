#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# flat_timing.py : flat timing of the top with every slice copy
# -----------------------------------------------------------------------------

import argparse
import concurrent.futures
import os
import re
import shlex
import shutil
import subprocess
import sys

SESSION = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")

failures = 0


def result(ok, item, text):
    global failures
    if not ok:
        failures += 1
    print(f"{'PASS' if ok else 'FAIL'}  {item:<26} {text}", flush=True)


def stop(item, text):
    result(False, item, text)
    print(f"FLAT TIMING FAIL  {failures} failed")
    sys.exit(1)


# =============================================================================
# Inputs
# =============================================================================
# Sign-off parasitics are used where the level's sign-off run left them, and
# the flow's final SPEF otherwise. A SPEF given by name wins over both.

def parasitics(given, flow_dir, signoff_dir, corner):
    if given:
        return given, "given"
    extracted = os.path.join(signoff_dir, "parasitics", f"{corner}.spef")
    if os.path.isfile(extracted):
        return extracted, "sign-off"
    return os.path.join(flow_dir, "6_final.spef"), "flow"


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--top", default="tmu_top")
    parser.add_argument("--block", default="tmu_slice")
    parser.add_argument("--top-dir", required=True)
    parser.add_argument("--block-dir", required=True)
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--block-signoff", required=True)
    parser.add_argument("--top-netlist", default="")
    parser.add_argument("--block-netlist", default="")
    parser.add_argument("--top-spef", default="")
    parser.add_argument("--block-spef", default="")
    parser.add_argument("--modes", default="func capture shift")
    parser.add_argument("--corners", default="SS FF TT")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--out", required=True)
    parser.add_argument("--paths", type=int, default=5)
    parser.add_argument("--skew-limit", type=float, default=30.0)
    parser.add_argument("--timeout", type=int, default=5400)
    return parser.parse_args()


# =============================================================================
# Sessions
# =============================================================================

LINE = {
    "unannotated": re.compile(r"(\d+) (\S+)$"),
    "worst":       re.compile(r"(max|min) (?:none|(-?[\d.]+) (\S+) (\S+))$"),
    "cross":       re.compile(r"(max|min) (in|out) (\d+) (?:none|(-?[\d.]+) (\S+) (\S+))$"),
    "skew":        re.compile(r"(max|min) (in|out) (\d+) (-?[\d.]+) (\S+) (\S+)$"),
}


def run_session(args, job):
    mode, corner, environment, log_path = job
    command = shlex.split(args.sta) + ["-no_init", "-no_splash", "-exit", SESSION]
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        return job, None, f"timed out after {args.timeout} s"
    return job, status, ""


def read_session(log_path):
    facts = {"worst": {}, "cross": {}, "skew": {}}
    done = False
    error = ""
    with open(log_path) as log:
        for line in log:
            if not line.startswith("flat: "):
                continue
            kind, _, rest = line[6:].strip().partition(" ")
            if kind == "done":
                done = True
                continue
            if kind == "error":
                error = rest
                continue
            match = LINE.get(kind, re.compile(r"(?!)")).match(rest)
            if not match:
                raise ValueError(f"unparsed line: {line.strip()}")
            if kind == "unannotated":
                facts["unannotated"] = (int(match[1]), match[2])
            elif kind == "worst":
                facts["worst"][match[1]] = None if match[2] is None else (float(match[2]), match[3], match[4])
            elif kind == "cross":
                path = None if match[4] is None else (float(match[4]), match[5], match[6])
                facts["cross"][(match[1], match[2])] = (int(match[3]), path)
            else:
                facts["skew"][(match[1], match[2])] = (int(match[3]), float(match[4]), match[5], match[6])
    return facts, done, error


def judge(args, mode, corner, facts):
    label = f"{mode}/{corner}"

    count, first = facts["unannotated"]
    result(count == 0, f"annotated/{label}",
           f"{count} loaded drivers without parasitics" + (f", first {first}" if count else ""))

    for side, word in (("max", "setup"), ("min", "hold")):
        worst = facts["worst"].get(side)
        if worst is None:
            result(False, f"{word}/{label}", "no path is timed")
        else:
            slack, start, end = worst
            result(slack >= 0, f"{word}/{label}", f"{slack:9.2f} ps  {start} -> {end}")

    for side, word in (("max", "setup"), ("min", "hold")):
        texts = []
        worst = None
        missing = []
        for direction in ("in", "out"):
            count, path = facts["cross"].get((side, direction), (0, None))
            if path is None:
                missing.append(direction)
                continue
            texts.append(f"{direction} {path[0]:.2f} ps over {count} endpoints ({path[1]} -> {path[2]})")
            worst = path[0] if worst is None else min(worst, path[0])
        if missing:
            result(False, f"boundary_{word}/{label}", f"no path {' or '.join(missing)} across {args.block}")
        else:
            result(worst >= 0, f"boundary_{word}/{label}", f"{worst:9.2f} ps  " + "; ".join(texts))

    pairs = [row for row in facts["skew"].values() if row[0] > 0]
    if not pairs:
        result(False, f"level_skew/{label}", f"no register-to-register path across {args.block}")
    else:
        count, skew, launch, capture = max(pairs, key=lambda row: abs(row[1]))
        result(abs(skew) <= args.skew_limit, f"level_skew/{label}",
               f"{skew:9.2f} ps  (limit {args.skew_limit:g} ps)  {launch} -> {capture}")


# =============================================================================
# Main
# =============================================================================

def main():
    args = arguments()
    modes = args.modes.split()
    corners = args.corners.split()
    os.makedirs(args.out, exist_ok=True)

    if shutil.which(shlex.split(args.sta)[0]) is None:
        stop("tool", f"{args.sta} is not on PATH")
    for path in (args.tech, args.sdc):
        if not os.path.isfile(path):
            stop("inputs", f"missing file {path}")

    top_netlist = args.top_netlist or os.path.join(args.top_dir, "6_final.v")
    block_netlist = args.block_netlist or os.path.join(args.block_dir, "6_final.v")
    print(f"netlists      {block_netlist} {top_netlist}")
    jobs = []
    for corner in corners:
        top_spef, top_source = parasitics(args.top_spef, args.top_dir, args.top_signoff, corner)
        block_spef, block_source = parasitics(args.block_spef, args.block_dir, args.block_signoff, corner)
        print(f"parasitics {corner:<3}{block_source} {block_spef}, {top_source} {top_spef}")
        for path in (top_netlist, block_netlist, top_spef, block_spef):
            if not os.path.isfile(path):
                stop(f"inputs/{corner}", f"missing file {path}")
        for mode in modes:
            environment = dict(os.environ)
            environment.update({
                "TECH_TCL": args.tech, "FLAT_CORNER": corner, "FLAT_MODE": mode,
                "FLAT_TOP": args.top, "FLAT_BLOCK": args.block, "FLAT_PATHS": str(args.paths),
                "FLAT_TOP_NETLIST": top_netlist, "FLAT_BLOCK_NETLIST": block_netlist,
                "FLAT_TOP_SPEF": top_spef, "FLAT_BLOCK_SPEF": block_spef, "FLAT_SDC": args.sdc,
                "FLAT_REPORT": os.path.join(args.out, f"{mode}_{corner}.rpt"),
            })
            environment.pop("TMU_MODE", None)
            jobs.append((mode, corner, environment, os.path.join(args.out, f"{mode}_{corner}.log")))

    print(f"sessions      {len(jobs)}, {args.jobs} at a time, logs in {args.out}", flush=True)
    outcomes = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for job, status, problem in pool.map(lambda job: run_session(args, job), jobs):
            outcomes[job[:2]] = (job[3], status, problem)

    for mode in modes:
        for corner in corners:
            log_path, status, problem = outcomes[(mode, corner)]
            label = f"{mode}/{corner}"
            if problem:
                result(False, f"session/{label}", problem)
                continue
            try:
                facts, done, error = read_session(log_path)
            except ValueError as reason:
                result(False, f"session/{label}", str(reason))
                continue
            if status != 0 or not done or error:
                result(False, f"session/{label}", f"exit {status}: {error or 'no result'} (see {log_path})")
                continue
            if "unannotated" not in facts or set(facts["worst"]) != {"max", "min"} or len(facts["cross"]) != 4:
                result(False, f"session/{label}", f"incomplete results in {log_path}")
                continue
            judge(args, mode, corner, facts)

    print(f"FLAT TIMING {'FAIL' if failures else 'PASS'}  {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
