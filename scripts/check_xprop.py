#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_xprop.py : four-state simulation of the top after reset
# -----------------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl

CONTROL = ["mc_out_valid", "arr_ready", "dep_valid", "pw_ready", "done", "rp_ack"]
DATA    = {"mc_out_data": "mc_out_valid", "dep_data": "dep_valid", "rp_rdata": "rp_ack on a read"}
SRAMS   = {"fakeram_256x128", "fakeram_256x64", "fakeram7_2048x39"}

failures = 0


def result(ok, item, text):
    global failures
    if not ok:
        failures += 1
    print(f"{'PASS' if ok else 'FAIL'}  {item:<20} {text}", flush=True)


def stop(item, text):
    result(False, item, text)
    print(f"XPROP FAIL  {failures} failed")
    sys.exit(1)


def run(command, cwd, log, timeout):
    with open(log, "w") as handle:
        try:
            completed = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                       timeout=timeout)
        except FileNotFoundError as error:
            return f"cannot run {command[0]}: {error}"
        except subprocess.TimeoutExpired:
            return f"{command[0]} timed out after {timeout} s"
    if completed.returncode != 0:
        return f"{command[0]} exit {completed.returncode}, see {log}"
    return None


def first_error(log):
    with open(log) as handle:
        for line in handle:
            if "error" in line.lower() or "assert" in line.lower():
                return line.strip()
    return "no message"


# =============================================================================
# Gate-level netlists
# =============================================================================
# The slice netlist replaces the top's black box. Cells take the kit's RVT
# models, SRAMs the bench's four-state models.

def prepare_netlist(path, name, out_dir, models, stubs, openroad):
    if path.endswith(".odb"):
        path, _ = nl.dump_database(path, os.path.join(out_dir, name), openroad)
    modules = nl.read_verilog(path)
    if len(modules) != 1:
        raise nl.NetlistError(f"{path} holds {len(modules)} modules, one was expected")
    module = list(modules.values())[0]
    nl.map_masters(module, models, stubs)
    wires, lines = nl.flop_output_delays(module, models)
    target = os.path.join(out_dir, f"sim_{name}.v")
    nl.write_verilog(module, target, wires, lines, header="`timescale 1ns/1ps\n")
    return module, target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", choices=["netlist", "rtl"], default="netlist")
    parser.add_argument("--top", help="top netlist or database")
    parser.add_argument("--slice", help="slice netlist or database")
    parser.add_argument("--design", default="designs/tmu_top.json")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--cycles", type=int, default=2400)
    parser.add_argument("--out", required=True)
    parser.add_argument("--openroad", default="openroad -no_init -no_splash -exit -threads 1")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    start = time.time()
    out_dir = os.path.abspath(args.out)
    os.makedirs(out_dir, exist_ok=True)

    for path in (args.bench, args.models):
        if not os.path.isfile(path):
            stop("inputs", f"{path} is missing")
    try:
        files, models = nl.kit_models()
    except nl.NetlistError as error:
        stop("inputs", str(error))

    # =========================================================================
    # Sources
    # =========================================================================

    if args.source == "rtl":
        try:
            with open(args.design) as handle:
                rtl = json.load(handle)["files"]
        except (OSError, KeyError, ValueError) as error:
            stop("inputs", f"cannot read the RTL list from {args.design}: {error}")
        sources = [os.path.abspath(path) for path in rtl]
        print(f"xprop: RTL of {args.design}")
    else:
        if not args.top or not args.slice:
            stop("inputs", "a netlist simulation needs --top and --slice")
        try:
            _, slice_path = prepare_netlist(args.slice, "slice", out_dir, models, SRAMS, args.openroad)
            top, top_path = prepare_netlist(args.top, "top", out_dir, models, SRAMS | {"tmu_slice"},
                                            args.openroad)
        except nl.NetlistError as error:
            stop("netlist", str(error))
        slices = sum(1 for instance in top.instances if instance.master == "tmu_slice")
        result(slices == 8, "slices", f"{slices} tmu_slice instances simulated from {args.slice}")
        sources = [top_path, slice_path]
        print(f"xprop: netlists {args.top} and {args.slice}")

    # =========================================================================
    # Simulation
    # =========================================================================

    compile_log = os.path.join(out_dir, "iverilog.log")
    command = ["iverilog", "-g2012", "-o", "xprop.vvp", "-s", "tmu_top_xprop_tb",
               f"-Ptmu_top_xprop_tb.CYCLES={args.cycles}",
               os.path.abspath(args.bench), os.path.abspath(args.models)] + sources + files
    error = run(command, out_dir, compile_log, args.timeout)
    if error:
        stop("elaborate", f"{error}: {first_error(compile_log)}")
    simulation_start = time.time()
    simulation_log = os.path.join(out_dir, "vvp.log")
    error = run(["vvp", "-n", "xprop.vvp"], out_dir, simulation_log, args.timeout)
    if error:
        stop("simulation", error)
    simulation_seconds = time.time() - simulation_start

    # =========================================================================
    # Results
    # =========================================================================

    items = {}
    events = {}
    reads = []
    ended = None
    with open(simulation_log) as handle:
        for line in handle:
            if not line.startswith("xprop:"):
                continue
            fields = line.split()
            if fields[1] == "item" and len(fields) == 6 and all(re.fullmatch(r"-?\d+", f) for f in fields[3:]):
                items[fields[2]] = tuple(int(field) for field in fields[3:])
            elif fields[1] == "event" and len(fields) == 4 and re.fullmatch(r"-?\d+", fields[3]):
                events[fields[2]] = int(fields[3])
            elif fields[1] == "read" and len(fields) == 4:
                reads.append(f"{fields[2]}={fields[3]}")
            elif fields[1] == "end" and len(fields) == 4 and fields[2].isdigit():
                ended = int(fields[2])
            else:
                stop("simulation", f"unparsed line {line.strip()!r} in {simulation_log}")
    if ended is None:
        stop("simulation", f"the bench did not finish, see {simulation_log}")

    for name in CONTROL + list(DATA):
        if name not in items:
            result(False, name, f"no result in {simulation_log}")
            continue
        samples, unknown, first = items[name]
        where = f", first at cycle {first}" if unknown else ""
        if name in DATA and samples == 0:
            print(f"NOTE  {name:<20} not checked, {DATA[name]} never high")
        elif name in DATA:
            result(unknown == 0, name, f"{unknown} unknown in {samples} samples with {DATA[name]} high{where}")
        else:
            result(unknown == 0 and samples > 0, name, f"{unknown} unknown in {samples} samples{where}")

    happened = ", ".join(f"{name} {value}" for name, value in events.items())
    print(f"xprop: {ended} clk cycles after both resets; {happened}")
    print(f"xprop: register reads {' '.join(reads)}")
    print(f"xprop: simulation {simulation_seconds:.0f} s, total {time.time() - start:.0f} s")
    print(f"XPROP {'FAIL' if failures else 'PASS'}  {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"FAIL  crash                {type(error).__name__}: {error}")
        print("XPROP FAIL  the check did not finish")
        raise
