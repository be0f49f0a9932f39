#!/usr/bin/env python3
"""Compares the timing of one level and mode under the sign-off SDC and under
the hand-off SDC, from two runs of scripts/handoff_sdc_timing.tcl."""

import argparse
import math
import re
import sys

GROUP = re.compile(r"^(max|min)_delay/(\w+) group (.+)$")
HEADER = re.compile(r"^(\s*Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+)$")
ROW = re.compile(r"^(\S+)(?: \([^)]*\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((?:MET|VIOLATED)\)$")
NAME_ONLY = re.compile(r"^(\S+)(?: \([^)]*\))?$")
NUMBERS_ONLY = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((?:MET|VIOLATED)\)$")


class Unreadable(Exception):
    pass


def number(text):
    value = float(text)
    if math.isnan(value):
        raise ValueError(text)
    return value


def read_summary(path):
    worst = {}
    ports = {}
    complete = False
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            if complete:
                raise Unreadable(f"{path}:{line_number}: text after the end line")
            if words == ["end"]:
                complete = True
            elif len(words) == 3 and words[0] == "worst" and words[1] in ("setup", "hold"):
                worst[words[1]] = number(words[2])
            elif len(words) == 4 and words[0] == "port" and words[1] in ("setup", "hold"):
                ports[(words[1], words[2])] = None if words[3] == "none" else number(words[3])
            else:
                raise Unreadable(f"{path}:{line_number}: unparsed line: {line.rstrip()}")
    if not complete:
        raise Unreadable(f"{path}: cut short, no end line")
    if set(worst) != {"setup", "hold"}:
        raise Unreadable(f"{path}: worst setup or hold slack missing")
    if not ports:
        raise Unreadable(f"{path}: no port slacks")
    return worst, ports


def read_ends(path, check):
    """Endpoint slacks of a report_checks -format end report, by group."""
    ends = {}
    group = None
    pending = None
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            line = line.rstrip()
            where = f"{path}:{line_number}"
            if pending is not None:
                match = NUMBERS_ONLY.match(line)
                if not match:
                    raise Unreadable(f"{where}: no slack after endpoint {pending}")
                ends[(check, group, pending)] = float(match.group(3))
                pending = None
                continue
            if not line or HEADER.match(line) or line == "No paths found.":
                continue
            match = GROUP.match(line)
            if match:
                group = match.group(3) if match.group(2) == check else f"{match.group(2)} {match.group(3)}"
                continue
            if group is None:
                raise Unreadable(f"{where}: endpoint before any group: {line}")
            match = ROW.match(line)
            if match:
                ends[(check, group, match.group(1))] = float(match.group(4))
                continue
            match = NAME_ONLY.match(line)
            if match:
                pending = match.group(1)
                continue
            raise Unreadable(f"{where}: unparsed line: {line}")
    if pending is not None:
        raise Unreadable(f"{path}: report ends after endpoint {pending}")
    if not ends:
        raise Unreadable(f"{path}: no paths")
    return ends


def describe(key):
    if key[0] == "worst":
        return f"worst {key[1]} slack"
    if key[0] == "port":
        return f"port {key[2]} {key[1]}"
    return f"{key[0]} endpoint {key[2]} (group {key[1]})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("label", help="level and mode, for the messages")
    parser.add_argument("signoff", help="report prefix of the run with the sign-off SDC")
    parser.add_argument("handoff", help="report prefix of the run with the hand-off SDC")
    parser.add_argument("--paths", type=int, default=20, help="worst endpoints compared in each path group")
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest difference passed, ps")
    parser.add_argument("--table", help="file for every compared slack")
    arguments = parser.parse_args()
    label = f"handoff {arguments.label}"

    runs = {}
    try:
        for name, prefix in (("sign-off", arguments.signoff), ("hand-off", arguments.handoff)):
            worst, ports = read_summary(prefix + ".summary")
            ends = read_ends(prefix + ".setup", "setup")
            ends.update(read_ends(prefix + ".hold", "hold"))
            runs[name] = (worst, ports, ends)
    except (OSError, ValueError, Unreadable) as error:
        print(f"{label}: FAIL can't read the timing: {error}")
        return 1

    signoff_worst, signoff_ports, signoff_ends = runs["sign-off"]
    handoff_worst, handoff_ports, handoff_ends = runs["hand-off"]
    pairs = {}
    failures = {"worst": [], "endpoint": [], "port": []}

    for check in ("setup", "hold"):
        pairs[("worst", check)] = (signoff_worst[check], handoff_worst[check])

    # Worst endpoints of each path group in each run, looked up in the other
    for own, other, name in ((signoff_ends, handoff_ends, "hand-off"), (handoff_ends, signoff_ends, "sign-off")):
        for group in sorted({key[:2] for key in own}):
            keys = sorted((key for key in own if key[:2] == group), key=lambda key: own[key])
            for key in keys[: arguments.paths]:
                if key not in other:
                    failures["endpoint"].append(
                        f"{describe(key)} at {own[key]:.3f} ps is not among the {name} run's reported paths")
                elif key not in pairs:
                    pairs[key] = (signoff_ends[key], handoff_ends[key])

    # Every port that a path passes
    for key in sorted(set(signoff_ports) ^ set(handoff_ports)):
        failures["port"].append(f"port {key[1]} is listed in only one run")
    pathless = 0
    for key in sorted(set(signoff_ports) & set(handoff_ports)):
        signoff, handoff = signoff_ports[key], handoff_ports[key]
        if signoff is None and handoff is None:
            pathless += 1
        elif signoff is None or handoff is None:
            failures["port"].append(f"port {key[1]} {key[0]}: a timing path passes it in only one run")
        else:
            pairs[("port",) + key] = (signoff, handoff)

    largest = (0.0, None)
    rows = []
    for key, (signoff, handoff) in pairs.items():
        if math.isinf(signoff) or math.isinf(handoff):
            difference = 0.0 if signoff == handoff else math.inf
        else:
            difference = abs(signoff - handoff)
        rows.append((key, signoff, handoff, difference))
        if difference > largest[0]:
            largest = (difference, key)
        if difference > arguments.tolerance:
            failures[key[0] if key[0] in failures else "endpoint"].append(
                f"{describe(key)}: {signoff:.3f} ps under sign-off, {handoff:.3f} ps under hand-off")

    if arguments.table:
        with open(arguments.table, "w") as handle:
            handle.write("item\tsignoff_ps\thandoff_ps\tdifference_ps\n")
            for key, signoff, handoff, difference in rows:
                handle.write(f"{describe(key)}\t{signoff:.3f}\t{handoff:.3f}\t{difference:.3f}\n")

    ends = sum(1 for key in pairs if key[0] in ("setup", "hold"))
    ports = sum(1 for key in pairs if key[0] == "port")
    print(f"{label}: worst setup {signoff_worst['setup']:.3f} / {handoff_worst['setup']:.3f} ps, "
          f"worst hold {signoff_worst['hold']:.3f} / {handoff_worst['hold']:.3f} ps (sign-off / hand-off SDC)")
    where = f" at {describe(largest[1])}" if largest[1] else ""
    print(f"{label}: {ends} worst endpoints and {ports} port slacks compared ({pathless} without a path), "
          f"largest difference {largest[0]:.3f} ps{where}")
    count = 0
    for kind, texts in failures.items():
        for text in texts[:10]:
            print(f"{label}: FAIL {text}")
        if len(texts) > 10:
            print(f"{label}: FAIL and {len(texts) - 10} more {kind} differences")
        count += len(texts)
    if count:
        print(f"{label}: FAIL {count} slacks differ by more than {arguments.tolerance:g} ps or are missing in one run")
        return 1
    print(f"{label}: PASS, every compared slack within {arguments.tolerance:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
