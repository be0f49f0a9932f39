#!/usr/bin/env python3
"""Traces every scan chain of a gate netlist from its scan_in port to its scan_out port."""
import argparse
import re
import sys

# Links may pass through buffers and inverters, nothing else
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
LEAF = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|^\s*`[^\n]*", re.S | re.M)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg", "logic"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.loads = {}
        self.flops = {}
        self.plain_flops = []
        self.links = {}
        self.instances = {}
        self.aliases = {}
        self.scan_outputs = {}

    def find(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def add_load(self, net, load):
        self.loads.setdefault(net, []).append(load)


class NetlistError(Exception):
    pass


def tokens(path):
    with open(path) as handle:
        text = COMMENT.sub(" ", handle.read())
    for match in TOKEN.finditer(text):
        escaped, word, number, mark = match.groups()
        if escaped is not None:
            yield "\\" + escaped
        else:
            yield word or number or mark


def statements(path):
    statement = []
    for token in tokens(path):
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule" and not statement:
            yield [token]
        else:
            statement.append(token)
    if statement:
        raise NetlistError(f"{path}: text after the last statement: {' '.join(statement[:8])}")


def bits(module, words):
    """Net names of one connection, most significant first."""
    if not words:
        return []
    if words[0] == "{":
        if words[-1] != "}":
            raise NetlistError(f"{module.name}: unclosed concatenation {' '.join(words[:6])}")
        parts, depth, start = [], 0, 1
        for position, word in enumerate(words[1:-1], 1):
            if word in "{[":
                depth += 1
            elif word in "}]":
                depth -= 1
            elif word == "," and depth == 0:
                parts.append(words[start:position])
                start = position + 1
        parts.append(words[start:-1])
        return [bit for part in parts for bit in bits(module, part)]
    name = words[0]
    if re.match(r"^\d", name):
        return [None] * (int(name.split("'")[0]) if "'" in name else 1)
    if len(words) == 1:
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]
    if words[1] == "[" and words[-1] == "]":
        inside = words[2:-1]
        if len(inside) == 1:
            return [f"{name}[{inside[0]}]"]
        if len(inside) == 3 and inside[1] == ":":
            msb, lsb = int(inside[0]), int(inside[2])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    raise NetlistError(f"{module.name}: connection not understood: {' '.join(words)}")


def declaration(module, words):
    rest = words[1:]
    if rest and rest[0] in ("wire", "reg", "logic"):
        rest = rest[1:]
    bus = None
    if rest and rest[0] == "[":
        close = rest.index("]")
        bus = (int(rest[1]), int(rest[3]))
        rest = rest[close + 1:]
    for name in rest:
        if name == ",":
            continue
        if bus:
            module.ranges[name] = bus


def instance(module, words):
    master = words[0]
    position = 1
    if words[position] == "#":
        depth = 0
        for position in range(2, len(words)):
            depth += {"(": 1, ")": -1}.get(words[position], 0)
            if depth == 0:
                break
        position += 1
    name = words[position]
    if words[position + 1] != "(" or words[-1] != ")":
        raise NetlistError(f"{module.name}: instance not understood: {' '.join(words[:8])}")
    body = words[position + 2:-1]
    pins = {}
    index = 0
    while index < len(body):
        if body[index] == ",":
            index += 1
            continue
        if body[index] != "." or body[index + 2] != "(":
            raise NetlistError(f"{module.name}: {name} has a connection by order, only named ones are read")
        pin = body[index + 1]
        depth, end = 0, index + 2
        for end in range(index + 2, len(body)):
            depth += {"(": 1, ")": -1}.get(body[end], 0)
            if depth == 0:
                break
        pins[pin] = body[index + 3:end]
        index = end + 1
    return master, name, pins


def add_instance(module, master, name, pins):
    def net(pin):
        nets = bits(module, pins.get(pin, []))
        return nets[0] if len(nets) == 1 else None

    if LEAF.search(master):
        base = master.split("_ASAP7")[0]
        if "SI" in pins:
            module.flops[name] = (master, net("QN"))
            if net("SI"):
                module.add_load(net("SI"), ("flop", name))
        elif FLOP.match(base):
            module.plain_flops.append(name)
        elif BUFFER.match(base) or INVERTER.match(base):
            module.links[name] = (net("Y"), bool(INVERTER.match(base)))
            if net("A"):
                module.add_load(net("A"), ("link", name))
        return
    # Other masters may be modules of the netlists or macros; only their scan
    # pins matter to the trace.
    scan = {pin: net(pin) for pin in pins if pin.startswith(("scan_in", "scan_out"))}
    module.instances[name] = (master, scan)
    for pin, pin_net in scan.items():
        if pin.startswith("scan_in") and pin_net:
            module.add_load(pin_net, ("instance", name, pin))


def read_netlists(paths):
    modules = {}
    for path in paths:
        module = None
        for words in statements(path):
            if not words:
                continue
            head = words[0]
            if head == "module":
                module = Module(words[1])
                modules[module.name] = module
                module.ports = [word for word in words[2:] if word not in "(),"]
                pending = []
            elif module is None:
                raise NetlistError(f"{path}: statement outside a module: {' '.join(words[:6])}")
            elif head == "endmodule":
                for master, name, pins in pending:
                    add_instance(module, master, name, pins)
                # Aliases from assign statements, resolved on every load
                if module.aliases:
                    loads = {}
                    for net, entries in module.loads.items():
                        loads.setdefault(module.find(net), []).extend(entries)
                    module.loads = loads
                module.scan_outputs = {module.find(bit): bit for bit in port_bits(module, "scan_out")}
                module = None
            elif head in DECLARATIONS:
                declaration(module, words)
            elif head == "assign":
                equal = words.index("=")
                left, right = bits(module, words[1:equal]), bits(module, words[equal + 1:])
                for target, source in zip(left, right):
                    if target and source and module.find(target) != module.find(source):
                        module.aliases[module.find(target)] = module.find(source)
            elif head in ("parameter", "localparam"):
                continue
            else:
                pending.append(instance(module, words))
        if module is not None:
            raise NetlistError(f"{path}: module {module.name} has no endmodule")
    return modules


def port_bits(module, prefix):
    names = []
    for port in module.ports:
        if port.startswith(prefix):
            if port in module.ranges:
                msb, lsb = module.ranges[port]
                names += [f"{port}[{index}]" for index in range(min(msb, lsb), max(msb, lsb) + 1)]
            else:
                names.append(port)
    return names


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.through = {}

    def scan_count(self, name, seen=()):
        module = self.modules[name]
        if name in seen:
            raise NetlistError(f"module {name} instantiates itself")
        total = len(module.flops)
        for master, _ in module.instances.values():
            if master in self.modules:
                total += self.scan_count(master, seen + (name,))
        return total

    def plain_flops(self, name, path=""):
        module = self.modules[name]
        found = [path + flop for flop in module.plain_flops]
        for instance, (master, _) in module.instances.items():
            if master in self.modules:
                found += self.plain_flops(master, f"{path}{instance}/")
        return found

    def next_targets(self, module, net):
        """Scan loads reached from a net through buffers and inverters."""
        found = []
        queue = [(module.find(net), 0)]
        seen = set()
        while queue:
            net, inversions = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in module.scan_outputs:
                found.append((("port", module.scan_outputs[net]), inversions))
            for load in module.loads.get(net, []):
                if load[0] == "link":
                    output, inverting = module.links[load[1]]
                    if output:
                        queue.append((module.find(output), inversions + inverting))
                else:
                    found.append((load, inversions))
        return found

    def trace(self, module_name, start_port, expected_end):
        """Flops from start_port to expected_end: (names, inversions)."""
        key = (module_name, start_port)
        if key in self.through:
            return self.through[key]
        module = self.modules[module_name]
        names = []
        visited = set()
        inversions = 0
        net = start_port
        where = f"port {start_port}"
        while True:
            targets = self.next_targets(module, net)
            if not targets:
                raise NetlistError(f"{module_name}: chain {start_port} is broken after {len(names)} flops: "
                                   f"{where} reaches no scan input and no {expected_end}")
            if len(targets) > 1:
                listed = ", ".join(self.describe(target) for target, _ in targets[:4])
                raise NetlistError(f"{module_name}: chain {start_port} forks after {len(names)} flops at {where}: {listed}")
            target, link_inversions = targets[0]
            inversions += link_inversions
            if target[0] == "port":
                if target[1] != expected_end:
                    raise NetlistError(f"{module_name}: chain {start_port} ends at {target[1]}, not {expected_end}")
                break
            if target[0] == "flop":
                name = target[1]
                if name in visited:
                    raise NetlistError(f"{module_name}: chain {start_port} loops back to {name} after {len(names)} flops")
                visited.add(name)
                names.append(name)
                inversions += 1
                net = module.flops[name][1]
                where = f"flop {name}"
                if net is None:
                    raise NetlistError(f"{module_name}: chain {start_port} is broken at {name}, its QN is open")
                continue
            instance, pin = target[1], target[2]
            if f"{instance}/{pin}" in visited:
                raise NetlistError(f"{module_name}: chain {start_port} loops back to {instance}/{pin}")
            visited.add(f"{instance}/{pin}")
            master, pins = module.instances[instance]
            if master not in self.modules:
                raise NetlistError(f"{module_name}: chain {start_port} enters {instance} ({master}), whose netlist is not given")
            exit_port = pin.replace("scan_in", "scan_out", 1)
            inner, inner_inversions = self.trace(master, pin, exit_port)
            names += [f"{instance}/{flop}" for flop in inner]
            inversions += inner_inversions
            net = pins.get(exit_port)
            where = f"{instance}/{exit_port}"
            if net is None:
                raise NetlistError(f"{module_name}: chain {start_port} is broken at {where}, which is open")
        self.through[key] = (names, inversions)
        return self.through[key]

    @staticmethod
    def describe(target):
        if target[0] == "port":
            return f"port {target[1]}"
        if target[0] == "flop":
            return f"flop {target[1]}"
        return f"{target[1]}/{target[2]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--plusargs", help="simulator plusargs of the chain lengths and inversions")
    parser.add_argument("--table", help="chain table, one line a chain")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    label = f"scan trace {arguments.top}"
    try:
        modules = read_netlists(arguments.netlists)
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top} in {' '.join(arguments.netlists)}")
        top = modules[arguments.top]
        tracer = Tracer(modules)
        inputs = port_bits(top, "scan_in")
        if not inputs:
            raise NetlistError(f"{arguments.top} has no scan_in port")
        chains = []
        errors = []
        for index, port in enumerate(inputs):
            end = port.replace("scan_in", "scan_out", 1)
            try:
                names, inversions = tracer.trace(arguments.top, port, end)
                chains.append((index, port, end, names, inversions))
            except NetlistError as error:
                errors.append(str(error))
                chains.append((index, port, end, None, 0))

        # Every scan flop of the hierarchy on exactly one chain
        visited = [name for *_, names, _ in chains if names for name in names]
        total = tracer.scan_count(arguments.top)
        if not errors:
            if len(set(visited)) != len(visited):
                errors.append("a flop is on more than one chain")
            elif len(visited) != total:
                errors.append(f"{total - len(visited)} of {total} scan flops are on no chain")
    except (NetlistError, OSError, ValueError, IndexError) as error:
        print(f"{label}: FAIL {error}")
        return 1

    for index, port, end, names, inversions in chains:
        if names is not None:
            polarity = "inverting" if inversions % 2 else "non-inverting"
            print(f"chain {index} {port} -> {end}: {len(names)} flops, {inversions} inversions, {polarity}")
    plain = tracer.plain_flops(arguments.top)
    if plain:
        print(f"{len(plain)} flops without scan: {' '.join(plain[:8])}{' ...' if len(plain) > 8 else ''}")
    if arguments.table:
        with open(arguments.table, "w") as handle:
            handle.write("chain scan_in scan_out flops inversions\n")
            for index, port, end, names, inversions in chains:
                if names is not None:
                    handle.write(f"{index} {port} {end} {len(names)} {inversions}\n")
    if errors:
        for error in errors:
            print(f"{label}: FAIL {error}")
        return 1
    if arguments.plusargs:
        with open(arguments.plusargs, "w") as handle:
            handle.write(f"+scan_chains={len(chains)}\n")
            for index, _, _, names, inversions in chains:
                handle.write(f"+scan_length{index}={len(names)}\n+scan_invert{index}={inversions % 2}\n")
    print(f"{label}: PASS {len(chains)} chains, {total} scan flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
