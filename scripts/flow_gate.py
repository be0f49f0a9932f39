#!/usr/bin/env python3
"""Fail a level's flow stage on negative slack or router DRC violations that
signoff/pending does not list.

usage: flow_gate.py LEVEL STAGE [--build DIR] [--pending FILE]

The stage's reports come from the layout scripts: STAGE_timing.txt (or, after
routing, STAGE_slow_timing.txt and STAGE_fast_timing.txt for the tile and
reports/route_timing.txt or reports/eco_timing.txt for the top) with wns_ps
and hold_wns_ps lines, and STAGE_drc.rpt (or reports/STAGE_drc.rpt) after
routing and the ECO. A pending row
'LEVEL-STAGE-setup', 'LEVEL-STAGE-hold' or 'LEVEL-STAGE-drc' (first word of a
line) lets that miss stand; its reason should give the figure.
"""
import argparse
import pathlib
import re
import sys


def read_slack_report(path):
    # The top's placement report: 'worst slack max X', 'tns max Y', 'failing ...'
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:3] == ["worst", "slack", "max"]:
            figures["wns_ps"] = float(words[3])
        elif words[:3] == ["worst", "slack", "min"]:
            figures["hold_wns_ps"] = float(words[3])
        elif words[:2] in (["tns", "max"], ["tns", "min"]) or words[:1] == ["failing"]:
            continue
        else:
            raise SystemExit(f"flow gate: unparsed line in {path}: {line!r}")
    return figures


def read_figures(path):
    figures = {}
    if not path.is_file():
        alternative = path.parent / "reports" / path.name.replace("_timing.txt", "_slack.txt")
        if alternative.is_file():
            return read_slack_report(alternative)
        raise SystemExit(f"flow gate: missing report {path}")
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 2:
            raise SystemExit(f"flow gate: unparsed line in {path}: {line!r}")
        figures[words[0]] = float(words[1])
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("stage")
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    folder = pathlib.Path(args.build) / args.level
    pending_path = pathlib.Path(args.pending)
    listed = set()
    if pending_path.is_file():
        for line in pending_path.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                listed.add(line.split()[0])

    # Timing reports of the stage. The tile times its route one corner a
    # session; the top writes setup at SS and hold at FF into one report.
    routed = args.stage in ("route", "eco")
    top_report = folder / "reports" / f"{args.stage}_timing.txt"
    if routed and not (folder / f"{args.stage}_slow_timing.txt").is_file() and top_report.is_file():
        reports = {"slow and fast": top_report}
    elif routed:
        reports = {"slow": folder / f"{args.stage}_slow_timing.txt",
                   "fast": folder / f"{args.stage}_fast_timing.txt"}
    else:
        reports = {"slow": folder / f"{args.stage}_timing.txt"}

    misses = []
    for corner, path in reports.items():
        figures = read_figures(path)
        if "wns_ps" not in figures:
            raise SystemExit(f"flow gate: no wns_ps in {path}")
        if figures["wns_ps"] < 0:
            misses.append(("setup", f"{corner} setup WNS {figures['wns_ps']:.1f} ps"))
        if "hold_wns_ps" in figures and figures["hold_wns_ps"] < 0:
            misses.append(("hold", f"{corner} hold WNS {figures['hold_wns_ps']:.1f} ps"))

    # Router DRC after detailed routing
    if routed:
        drc = folder / f"{args.stage}_drc.rpt"
        if not drc.is_file() and (folder / "reports" / f"{args.stage}_drc.rpt").is_file():
            drc = folder / "reports" / f"{args.stage}_drc.rpt"
        log_path = folder / f"{args.stage}.log"
        log = log_path.read_text() if log_path.is_file() else ""
        final = re.findall(r"Number of violations = (\d+)", log)
        if not final:
            raise SystemExit(f"flow gate: no detailed-route violation count in {log_path}")
        if not drc.is_file() and int(final[-1]) > 0:
            raise SystemExit(f"flow gate: missing report {drc}")
        count = len(re.findall(r"^violation type:", drc.read_text(), re.M)) if drc.is_file() else 0
        count = max(count, int(final[-1]))
        if count:
            misses.append(("drc", f"{count} router DRC violations"))

    failed = 0
    for kind, text in misses:
        key = f"{args.level}-{args.stage}-{kind}"
        if key in listed:
            print(f"flow gate: {text} (listed as {key})")
        else:
            print(f"flow gate: FAIL {text}, not listed in {pending_path} as {key}")
            failed += 1
    if not misses:
        print(f"flow gate: {args.level} {args.stage} PASS, no negative slack or router DRC violation")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
