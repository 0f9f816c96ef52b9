#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_cells.py : standard cell count and SLVT share per level
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl

STANDARD  = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL  = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE",
             "ENDCAP_POST", "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT",
             "ENDCAP_BOTTOMRIGHT", "COVER", "COVER_BUMP"}
PHYSICAL_NAME = re.compile(r"^(TAPCELL|FILLER|DECAP)")

failures = 0


def result(ok, item, text):
    global failures
    if not ok:
        failures += 1
    print(f"{'PASS' if ok else 'FAIL'}  {item:<20} {text}", flush=True)


def figure(item, text):
    print(f"FIGURE  {item:<18} {text}", flush=True)


# Master name to type and instance count. A netlist has no types, so they
# follow from the name.
def counts_of(path, out_dir, openroad):
    if path.endswith(".odb"):
        _, masters = nl.dump_database(path, out_dir, openroad)
        return {name: (master["type"], master["count"]) for name, master in masters.items()}
    modules = nl.read_verilog(path)
    if len(modules) != 1:
        raise nl.NetlistError(f"{path} holds {len(modules)} modules, one was expected")
    counts = {}
    for instance in list(modules.values())[0].instances:
        master = instance.master
        if PHYSICAL_NAME.match(master):
            kind = "CORE_SPACER" if not master.startswith("TAPCELL") else "CORE_WELLTAP"
        elif STANDARD.search(master):
            kind = "CORE"
        else:
            kind = "BLOCK"
        counts[master] = (kind, counts.get(master, (kind, 0))[1] + 1)
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True,
                        help="NAME:COPIES:ESTIMATE:PATH, PATH a .odb or a netlist")
    parser.add_argument("--total", type=int, required=True)
    parser.add_argument("--slvt-limit", type=float, default=0.35)
    parser.add_argument("--out", required=True)
    parser.add_argument("--openroad", default="openroad -no_init -no_splash -exit -threads 1")
    args = parser.parse_args()
    start = time.time()

    total = 0
    complete = True
    levels = []
    copies_of = {}
    instances_of = {}
    for entry in args.level:
        fields = entry.split(":", 3)
        if len(fields) != 4 or not fields[1].isdigit() or not fields[2].isdigit():
            result(False, "arguments", f"cannot read level {entry!r}")
            complete = False
            continue
        name, copies, estimate, path = fields[0], int(fields[1]), int(fields[2]), fields[3]
        levels.append(name)
        try:
            counts = counts_of(path, os.path.join(args.out, name), args.openroad)
        except nl.NetlistError as error:
            result(False, f"read_{name}", str(error))
            complete = False
            continue

        # =====================================================================
        # Standard cells of the level
        # =====================================================================

        cells = 0
        slvt = 0
        excluded = {}
        macros = {}
        for master, (kind, count) in counts.items():
            if kind == "BLOCK":
                macros[master] = macros.get(master, 0) + count
            elif kind in PHYSICAL or PHYSICAL_NAME.match(master):
                excluded[master] = excluded.get(master, 0) + count
            elif kind.startswith("CORE") and STANDARD.search(master):
                cells += count
                if master.endswith("_SL"):
                    slvt += count
            else:
                result(False, f"read_{name}", f"master {master} of type {kind} is not classified")
                complete = False
        skipped = ", ".join(f"{count} {master}" for master, count in sorted(excluded.items())) or "none"
        blocks = ", ".join(f"{count} {master}" for master, count in sorted(macros.items())) or "none"
        result(cells > 0, f"read_{name}",
               f"{cells} standard cells in {path}; physical-only excluded: {skipped}; macros: {blocks}")
        if cells == 0:
            complete = False
            continue

        copies_of[name] = copies
        for master, count in macros.items():
            instances_of[master] = instances_of.get(master, 0) + count
        figure(f"size_{name}", f"{cells:,} cells x {copies} = {cells * copies:,}, estimate "
                               f"{estimate:,} a copy, ratio {cells / estimate:.2f}")
        total += cells * copies

        share = slvt / cells
        result(share <= args.slvt_limit, f"slvt_{name}",
               f"{100 * share:.1f}% SLVT ({slvt:,} of {cells:,}), limit {100 * args.slvt_limit:.0f}%")

    # A hardened level's copies must match its instances in the levels above.
    for name, copies in copies_of.items():
        if name in instances_of:
            result(instances_of[name] == copies, f"copies_{name}",
                   f"{instances_of[name]} instances of {name} read, {copies} counted")
        elif copies != 1:
            result(False, f"copies_{name}", f"{copies} copies counted, but no level read instantiates {name}")

    if complete and levels:
        figure("size_total", f"{total:,} cells, estimate {args.total:,}, ratio {total / args.total:.2f}")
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
