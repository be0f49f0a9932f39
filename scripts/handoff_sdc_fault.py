#!/usr/bin/env python3
"""Writes a copy of a hand-off SDC with the output -max budget of some ports
moved from one share of their clock's period to another.

scripts/handoff_sdc_fault.py IN OUT PATTERN FROM TO
(for example 'e_hit_*' 0.50 0.40: the budget drops by a tenth of the period)
"""

import fnmatch
import re
import sys

COMMAND = re.compile(r"^set_output_delay (-?[\d.]+) -clock \[get_clocks \{([^}]+)\}\] (.*?)\[get_ports \{([^}]+)\}\]$")
CLOCK = re.compile(r"^create_clock -name (\S+) -period ([\d.]+) ")


def main():
    if len(sys.argv) != 6:
        raise SystemExit(__doc__)
    source, target, pattern = sys.argv[1:4]
    share_from, share_to = float(sys.argv[4]), float(sys.argv[5])
    with open(source) as handle:
        text = handle.read().replace("\\\n", " ")

    periods = {}
    lines = []
    moved = []
    for line in text.splitlines():
        line = re.sub(r"\s+", " ", line).strip() if not line.startswith("#") else line
        match = CLOCK.match(line)
        if match:
            periods[match.group(1)] = float(match.group(2))
        match = COMMAND.match(line)
        if not match or "-max" not in match.group(3).split():
            lines.append(line)
            continue
        value, clock, options, ports = match.groups()
        ports = ports.split()
        hit = [port for port in ports if fnmatch.fnmatchcase(port, pattern)]
        kept = [port for port in ports if port not in hit]
        if not hit:
            lines.append(line)
            continue
        if clock not in periods:
            raise SystemExit(f"handoff fault: no period for clock {clock}")
        delay = float(value) + (share_to - share_from) * periods[clock]
        for delay_text, group in ((value, kept), (f"{delay:.3f}", hit)):
            if group:
                lines.append(f"set_output_delay {delay_text} -clock [get_clocks {{{clock}}}] {options}"
                             f"[get_ports {{{' '.join(group)}}}]")
        moved += hit

    if not moved:
        raise SystemExit(f"handoff fault: no output -max delay on ports matching {pattern} in {source}")
    with open(target, "w") as handle:
        handle.write(f"# Bad copy of {source} made by scripts/handoff_sdc_fault.py: output -max budget of "
                     f"{pattern} at {share_to:.0%} of the period in place of {share_from:.0%}\n")
        handle.write("\n".join(lines) + "\n")
    print(f"handoff fault: {len(moved)} ports matching {pattern} moved from {share_from:.0%} to {share_to:.0%}")


if __name__ == "__main__":
    main()
