#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# stage_margins.py : stage setup slack against sign-off
# -----------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

failures = 0


def result(ok, item, text):
    global failures
    if not ok:
        failures += 1
    print(f"{'PASS' if ok else 'FAIL'}  {item:<24} {text}", flush=True)


# =============================================================================
# Inputs
# =============================================================================

def config_margins(path):
    """Setup margins in ps of a level's config.tcl, by stage."""
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(cts|grt)_setup_margin\s+(\S+)\s*$", line)
            if match:
                values[match[1]] = float(match[2])
    return values


def stage_slack(path, corner):
    """setup_wns_CORNER of a stage report, in ps."""
    pattern = re.compile(rf"setup_wns_{corner}\s+(-?[\d.]+)\s+ps\s*$")
    with open(path) as handle:
        for line in handle:
            if line.startswith(f"setup_wns_{corner} "):
                match = pattern.match(line)
                if not match:
                    raise ValueError(f"unparsed line in {path}: {line.strip()}")
                return float(match[1])
    raise ValueError(f"no setup_wns_{corner} line in {path}")


def signoff_slack(path, level, corner):
    """Worst sign-off setup slack at the corner over all modes, in ps, and its mode."""
    with open(path) as handle:
        report = json.load(handle)
    if report.get("top") != level:
        raise ValueError(f"{path} is a run of {report.get('top')}, not {level}")
    if "slack" in report.get("not_run", []) or "slack" not in report.get("checks", {}):
        raise ValueError(f"{path} has no slack check")

    # The top-level figures hold bare values, the check's own entries dicts.
    figures = dict(report.get("figures", {}))
    for name, entry in report["checks"]["slack"].get("figures", {}).items():
        figures.setdefault(name, entry.get("value") if isinstance(entry, dict) else entry)
    pattern = re.compile(rf"setup_slack_(\w+)_{corner}_ns$")
    found = []
    for name, value in figures.items():
        match = pattern.match(name)
        if match:
            if not isinstance(value, (int, float)):
                raise ValueError(f"{path}: {name} is not a number")
            found.append((value * 1000.0, match[1]))
    if not found:
        raise ValueError(f"{path} has no setup_slack_MODE_{corner}_ns figure")
    return min(found)


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--levels", default="tmu_slice tmu_top")
    parser.add_argument("--flow", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--config", default="flow")
    parser.add_argument("--stages", default="place cts grt")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--limit", type=float, default=20.0)
    args = parser.parse_args()

    for level in args.levels.split():
        config = os.path.join(args.config, level, "config.tcl")
        report = os.path.join(args.signoff, level, "report.json")

        # Stage figures
        stages = {}
        for stage in args.stages.split() + ["final"]:
            path = os.path.join(args.flow, level, "reports", f"{stage}.txt")
            if stage == "final" and not os.path.isfile(path):
                continue
            try:
                stages[stage] = stage_slack(path, args.corner)
                print(f"{level}: {stage:<6} setup slack {stages[stage]:7.1f} ps  ({path})")
            except (OSError, ValueError) as reason:
                result(False, f"{stage}/{level}", str(reason))

        try:
            margins = config_margins(config)
            signoff, mode = signoff_slack(report, level, args.corner)
        except (OSError, ValueError) as reason:
            result(False, f"inputs/{level}", str(reason))
            continue
        print(f"{level}: sign-off setup slack {signoff:7.1f} ps at {args.corner} ({mode} mode, {report})")

        # Stages with their margins against sign-off. The final stage has no
        # margin and is shown for comparison only.
        for stage in args.stages.split():
            if stage not in stages:
                continue
            item = f"{stage}/{level}"
            if stage != "place" and stage not in margins:
                result(False, item, f"no {stage}_setup_margin in {config}")
                continue
            margin = margins.get(stage, 0.0)
            optimism = stages[stage] - margin - signoff
            result(optimism <= args.limit, item,
                   f"stage {stages[stage]:7.1f} ps, margin {margin:5.1f} ps, sign-off {signoff:7.1f} ps, "
                   f"optimism {optimism:6.1f} ps (limit {args.limit:g} ps)")

    print(f"STAGE MARGINS {'FAIL' if failures else 'PASS'}  {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
