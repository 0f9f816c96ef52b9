#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_cells.py : cell count, cell kinds and SLVT share per level
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl

STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE",
            "ENDCAP_POST", "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT",
            "ENDCAP_BOTTOMRIGHT", "COVER", "COVER_BUMP"}
PHYSICAL_NAME = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# OpenROAD names the cells that it inserts after the command that made them.
# Timing-driven global placement names its repair buffers place*, and the
# clock tree stage's own SRAM buffers are clkbuf_sram_*, its early taps
# clktap_* and the top's slice latency buffers clkdelay_*, its gate trunks
# clktrunk_*. A split-load buffer can carry no number at all (split in
# R25), a wire-length repair is named max_length* (R63) and a fanout repair
# fanout* (R73). The ECO's delay cells on input-port branches are
# port_hold_* (R76), with a number that insert_buffer appends, and the
# buffers on the other inputs of kept clock gates gate_input_*.
INSERTED = [
    ("port buffers",                     re.compile(r"^(input|output)\d+$")),
    ("repair buffers",                   re.compile(r"^((place|rebuffer|split|wire|load_slew|max_length|fanout)\d*|gate_input_\d+)$")),
    ("repair clones",                    re.compile(r"^clone\d+$")),
    ("hold cells",                       re.compile(r"^(hold\d+|port_hold_\d+)$")),
    ("clock tree buffers and inverters", re.compile(r"^(clkbuf|clkinv|delaybuf|clktap|clkdelay|clktrunk)_\S+$")),
    ("clock tree dummy loads",           re.compile(r"^clkload\d+$")),
]

SYNTHESIZED = ["logic", "scan flops", "other flops", "clock gates", "tie cells"]
ADDED       = [kind for kind, _ in INSERTED]
OUTSIDE     = ["taps", "fillers", "decaps", "other physical", "macros"]

failures = 0


def result(ok, item, text):
    global failures
    if not ok:
        failures += 1
    print(f"{'PASS' if ok else 'FAIL'}  {item:<20} {text}", flush=True)


def figure(item, text):
    print(f"FIGURE  {item:<18} {text}", flush=True)


def percent(value, reference):
    return f"{100 * (value - reference) / reference:+.1f}%"


# =============================================================================
# Reading
# =============================================================================

def plain(name):
    return name.lstrip("\\").replace("\\", "").strip()


def outside_kind(master, kind):
    if kind == "BLOCK":
        return "macros"
    if master.startswith("TAPCELL") or kind == "CORE_WELLTAP":
        return "taps"
    if master.startswith("DECAP"):
        return "decaps"
    if master.startswith("FILLER") or kind == "CORE_SPACER":
        return "fillers"
    if kind in PHYSICAL:
        return "other physical"
    return None


def function_kind(master):
    if master.startswith("TIE"):
        return "tie cells"
    if master.startswith("ICG"):
        return "clock gates"
    if master.startswith("SDF"):
        return "scan flops"
    if nl.SEQUENTIAL.match(master):
        return "other flops"
    return "logic"


def routed_cells(path, level, out_dir, openroad):
    netlist, masters = nl.dump_database(path, out_dir, openroad)
    modules = nl.read_verilog(netlist)
    module = list(modules.values())[0]
    if len(modules) != 1 or module.name != level:
        raise nl.NetlistError(f"{netlist} does not hold {level} alone")
    cells = {}
    for instance in module.instances:
        if instance.master not in masters:
            raise nl.NetlistError(f"{netlist}: master {instance.master} is not in the master list")
        cells[plain(instance.name)] = (instance.master, masters[instance.master]["type"])
    listed = sum(master["count"] for master in masters.values())
    if listed != len(cells):
        raise nl.NetlistError(f"{netlist} holds {len(cells)} instances, the database {listed}")
    return cells


# A netlist has no LEF types, so a standard cell takes its type from the kit's
# naming and a macro from the routed database.
def synthesized_cells(path, level, routed):
    modules = nl.read_verilog(path)
    if len(modules) != 1:
        raise nl.NetlistError(f"{path} holds {len(modules)} modules, one was expected")
    module = list(modules.values())[0]
    if module.name != level:
        raise nl.NetlistError(f"{path} holds module {module.name}, not {level}")
    blocks = {master for master, kind in routed.values() if kind == "BLOCK"}
    cells = {}
    for instance in module.instances:
        master = instance.master
        if PHYSICAL_NAME.match(master):
            kind = "CORE_WELLTAP" if master.startswith("TAPCELL") else "CORE_SPACER"
        elif STANDARD.search(master):
            kind = "CORE"
        elif master in blocks:
            kind = "BLOCK"
        else:
            raise nl.NetlistError(f"{path}: {instance.name} of {master} is neither a standard cell "
                                  f"nor a macro of the database")
        cells[plain(instance.name)] = (master, kind)
    return cells


# =============================================================================
# Kinds
# =============================================================================

def inserted_kind(name):
    return next((kind for kind, pattern in INSERTED if pattern.match(name)), None)


# A routed cell that synthesis did not make is sorted by its name. An unknown
# name is returned apart, so that a new kind of inserted cell is never counted
# as logic. Tie cells are sorted by master, because the tie repair names them
# after their load (u_macro_12).
def kinds_of(cells, synthesized=None):
    kinds = {}
    unknown = []
    for name, (master, kind) in cells.items():
        sort = outside_kind(master, kind)
        if sort is None and not (kind.startswith("CORE") and STANDARD.search(master)):
            unknown.append(f"{name} ({master}, {kind})")
            continue
        inserted = synthesized is not None and name not in synthesized and not master.startswith("TIE")
        if sort is None and inserted:
            sort = inserted_kind(name)
            if sort is None:
                unknown.append(f"{name} ({master})")
                continue
        kinds[name] = sort or function_kind(master)
    return kinds, unknown


def tally(kinds):
    counts = {}
    for kind in kinds.values():
        counts[kind] = counts.get(kind, 0) + 1
    return counts


# Kinds that synthesis cannot make show a dash for synthesis. Physical-only
# cells and macros stay outside the standard cell count.
def kind_table(name, synthesized, routed):
    figure(f"kinds_{name}", "cells by kind, at synthesis and in the routed database")
    print(f"        {'kind':<34} {'synthesis':>10} {'routed':>10} {'growth':>10}")
    for kind in SYNTHESIZED + ADDED + ["standard cells"] + OUTSIDE:
        before = synthesized.get(kind, 0)
        after = routed.get(kind, 0)
        if kind in ADDED:
            print(f"        {kind:<34} {'-':>10} {after:>10,} {after:>+10,}")
        elif kind in OUTSIDE[:-1]:
            if after:
                print(f"        {kind:<34} {'-':>10} {after:>10,}")
        else:
            print(f"        {kind:<34} {before:>10,} {after:>10,} {after - before:>+10,}")


# =============================================================================
# Check
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True,
                        help="NAME:COPIES:FROZEN:ESTIMATE:NETLIST:DATABASE")
    parser.add_argument("--total", type=int, required=True)
    parser.add_argument("--estimate-total", type=int, required=True)
    parser.add_argument("--tolerance", type=float, default=0.01)
    parser.add_argument("--slvt-limit", type=float, default=0.35)
    parser.add_argument("--out", required=True)
    parser.add_argument("--openroad", default="openroad -no_init -no_splash -exit -threads 1")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    start = time.time()
    openroad = f"timeout {args.timeout} {args.openroad}"
    tolerance = f"tolerance {100 * args.tolerance:g}%"

    synthesized_total = 0
    routed_total = 0
    complete = True
    levels = []
    copies_of = {}
    instances_of = {}
    for entry in args.level:
        fields = entry.split(":")
        if len(fields) != 6 or not all(field.isdigit() for field in fields[1:4]):
            result(False, "arguments", f"cannot read level {entry!r}")
            complete = False
            continue
        name, netlist, database = fields[0], fields[4], fields[5]
        copies, frozen, estimate = (int(field) for field in fields[1:4])
        levels.append(name)
        try:
            after = routed_cells(database, name, os.path.join(args.out, name), openroad)
            before = synthesized_cells(netlist, name, after)
        except nl.NetlistError as error:
            result(False, f"read_{name}", str(error))
            complete = False
            continue

        # =====================================================================
        # Kinds at synthesis and after routing
        # =====================================================================

        before_kinds, _ = kinds_of(before)
        after_kinds, unknown = kinds_of(after, before)
        before_counts = tally(before_kinds)
        after_counts = tally(after_kinds)
        before_cells = sum(before_counts.get(kind, 0) for kind in SYNTHESIZED)
        after_cells = sum(after_counts.get(kind, 0) for kind in SYNTHESIZED + ADDED)
        before_counts["standard cells"] = before_cells
        after_counts["standard cells"] = after_cells

        macros = {}
        for master, kind in after.values():
            if kind == "BLOCK":
                macros[master] = macros.get(master, 0) + 1
        blocks = ", ".join(f"{count} {master}" for master, count in sorted(macros.items())) or "none"
        read = before_cells > 0 and after_cells > 0
        result(read, f"read_{name}", f"{before_cells:,} standard cells in {netlist}, {after_cells:,} in "
                                     f"{database}, macros {blocks}")
        if not read:
            complete = False
            continue

        kind_table(name, before_counts, after_counts)
        removed = sum(1 for cell, kind in before_kinds.items()
                      if kind in SYNTHESIZED and cell not in after_kinds)
        swapped = sum(1 for cell, kind in before_kinds.items()
                      if kind == "other flops" and after_kinds.get(cell) == "scan flops")
        shown = ", ".join(unknown[:3])
        result(not unknown, f"kinds_{name}",
               f"{len(unknown)} routed cells of no known kind (first {shown})" if unknown else
               f"every routed cell has a kind, {swapped:,} flops swapped to scan flops, "
               f"{removed:,} synthesized cells removed in the flow")

        added = {kind: after_counts.get(kind, 0) for kind in ADDED}
        added["tie cells"] = after_counts.get("tie cells", 0) - before_counts.get("tie cells", 0)
        largest = max(added, key=added.get)
        growth = after_cells - before_cells
        figure(f"growth_{name}", f"{growth:+,} cells from synthesis to the routed database, "
                                 f"{largest} the largest kind ({added[largest]:+,}, "
                                 f"{100 * added[largest] / growth if growth else 0:.0f}%)")

        # =====================================================================
        # Size against the RTL freeze
        # =====================================================================

        copies_of[name] = copies
        for master, count in macros.items():
            instances_of[master] = instances_of.get(master, 0) + count
        result(abs(before_cells - frozen) <= args.tolerance * frozen, f"size_{name}",
               f"{before_cells:,} synthesized cells against {frozen:,} at RTL freeze "
               f"({percent(before_cells, frozen)}, {tolerance}), specification estimate "
               f"{estimate:,} ({percent(before_cells, estimate)})")
        figure(f"routed_{name}", f"{after_cells:,} routed cells x {copies} = {after_cells * copies:,}, "
                                 f"{after_cells / before_cells:.2f} times the synthesized count")
        synthesized_total += before_cells * copies
        routed_total += after_cells * copies

        # =====================================================================
        # SLVT share
        # =====================================================================

        slvt = sum(1 for cell, kind in after_kinds.items()
                   if kind in SYNTHESIZED + ADDED and after[cell][0].endswith("_SL"))
        share = slvt / after_cells
        result(share <= args.slvt_limit, f"slvt_{name}",
               f"{100 * share:.1f}% SLVT ({slvt:,} of {after_cells:,}), limit {100 * args.slvt_limit:.0f}%")

    # A hardened level's copies must match its instances in the levels above.
    for name, copies in copies_of.items():
        if name in instances_of:
            result(instances_of[name] == copies, f"copies_{name}",
                   f"{instances_of[name]} instances of {name} read, {copies} counted")
        elif copies != 1:
            result(False, f"copies_{name}", f"{copies} copies counted, but no level read instantiates {name}")

    if complete and levels:
        result(abs(synthesized_total - args.total) <= args.tolerance * args.total, "size_total",
               f"{synthesized_total:,} synthesized cells in all against {args.total:,} at RTL freeze "
               f"({percent(synthesized_total, args.total)}, {tolerance}), specification estimate "
               f"{args.estimate_total:,} ({percent(synthesized_total, args.estimate_total)})")
        figure("routed_total", f"{routed_total:,} routed cells in all, {routed_total - synthesized_total:+,} "
                               f"over synthesis")
    else:
        result(False, "size_total", "not every level was read")
    print(f"cells: {len(levels)} levels, {time.time() - start:.0f} s")
    print(f"CELLS {'FAIL' if failures else 'PASS'}  {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"FAIL  crash                {type(error).__name__}: {error}")
        print("CELLS FAIL  the check did not finish")
        raise
