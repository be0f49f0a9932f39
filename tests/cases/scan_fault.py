#!/usr/bin/env python3
"""Deliberate bad inputs for the scan check: a copy of a netlist with one fault in its chains."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import scan_chains  # noqa: E402


def statement(text, name):
    """Span of the instance statement of a flop."""
    match = re.search(r"\s" + re.escape(name) + r"\s*\(", text)
    if not match:
        sys.exit(f"no instance {name} in the netlist")
    end = text.index(");", match.end())
    return match.start(), end + 2


def pin_net(text, name, pin):
    start, end = statement(text, name)
    match = re.search(rf"\.{pin}\(([^()]*)\)", text[start:end])
    if not match:
        sys.exit(f"{name} has no {pin} connection")
    return match.group(1)


def set_pin(text, name, pin, net):
    start, end = statement(text, name)
    body, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        sys.exit(f"{name} has {count} {pin} connections")
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["link_cut", "links_swapped", "enable_low", "clock_stuck", "chains_crossed"])
    parser.add_argument("top", help="module whose own flops are changed")
    parser.add_argument("netlist", help="netlist that holds the module")
    parser.add_argument("output")
    parser.add_argument("others", nargs="*", help="netlists of the modules below it")
    arguments = parser.parse_args()

    modules = scan_chains.read_netlists([arguments.netlist] + arguments.others)
    tracer = scan_chains.Tracer(modules)
    module = modules[arguments.top]
    chains = []
    for port in scan_chains.port_bits(module, "scan_in"):
        names, _ = tracer.trace(arguments.top, port, port.replace("scan_in", "scan_out", 1))
        own = [name for name in names if "/" not in name]
        if own:
            chains.append((port, own))
    if not chains:
        sys.exit(f"{arguments.top} has no chain through its own flops")

    with open(arguments.netlist) as handle:
        text = handle.read()
    port, flops = chains[0]
    middle = len(flops) // 2
    pins = {"link_cut": ("SI", ""), "enable_low": ("SE", "1'b0"), "clock_stuck": ("CLK", "1'b0")}
    if arguments.fault in pins:
        pin, net = pins[arguments.fault]
        text = set_pin(text, flops[middle], pin, net)
        change = f"{flops[middle]} (flop {middle + 1} of {port}) has {pin} {f'tied to {net}' if net else 'open'}"
    else:
        # Two flops of the first chain, or the middle flops of the two longest
        if arguments.fault == "links_swapped":
            first, second = flops[len(flops) // 3], flops[2 * len(flops) // 3]
        else:
            longest = sorted(chains, key=lambda chain: -len(chain[1]))
            if len(longest) < 2:
                sys.exit(f"{arguments.top} has fewer than two chains through its own flops")
            first, second = (chain[len(chain) // 2] for _, chain in longest[:2])
        first_net, second_net = pin_net(text, first, "SI"), pin_net(text, second, "SI")
        text = set_pin(set_pin(text, first, "SI", second_net), second, "SI", first_net)
        change = f"{first} and {second} swap their SI nets"

    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"scan fault {arguments.fault}: {change}")


if __name__ == "__main__":
    main()
