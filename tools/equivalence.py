#!/usr/bin/env python3
# Equivalence of one level's netlist with its RTL by eqcheck (tools/equivalence.mk)
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--sources", required=True, help="file that lists the RTL in read order")
parser.add_argument("--out", required=True)
parser.add_argument("--hints", required=True, help="stages folder of the netlist's synthesis")
parser.add_argument("--clock", action="append", default=[])
parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE")
parser.add_argument("--scan-output", action="append", default=[])
parser.add_argument("--blackbox", action="append", default=[])
parser.add_argument("--golden-x", choices=["free", "dont_care"], default="free")
parser.add_argument("--control-rule", choices=["on", "off"], default="on")
parser.add_argument("--wall", type=int, default=1800)
parser.add_argument("--memory", type=int, default=16, help="GB")
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

label = f"equivalence {args.top}"


def fail(message):
    print(f"{label}: FAIL {message}")
    sys.exit(1)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


# Folders
# eqcheck refuses a path through a symbolic link (build/ is one) and inputs in
# its working folder, so it runs in the real folder with its inputs in in/.
work = os.path.realpath(args.out)
inputs = os.path.join(work, "in")
shutil.rmtree(inputs, ignore_errors=True)
os.makedirs(inputs)
for name in ("report.json", "check.log", "run.log", "job.yaml"):
    if os.path.exists(os.path.join(work, name)):
        os.remove(os.path.join(work, name))

netlist = os.path.realpath(args.netlist)
hints = os.path.realpath(args.hints)
if not os.path.isfile(netlist):
    fail(f"no netlist {args.netlist}")
if not os.path.isfile(os.path.join(hints, "ladder.txt")):
    fail(f"no synthesis stages in {args.hints}")
with open(args.sources) as handle:
    sources = handle.read().split()
for source in sources:
    if not os.path.isfile(source):
        fail(f"missing source {source}")

# Libraries
# The slow corner as synthesis reads it, cells first and SRAMs last
if not os.environ.get("FLOW_HOME"):
    fail("FLOW_HOME is not set")
listing = subprocess.run(
    ["tclsh"], input="source flow/common/platform.tcl\n"
    "puts [join [concat [cell_libs slow] $sram_libs] \\n]\n",
    capture_output=True, text=True)
libraries = [os.path.realpath(line) for line in listing.stdout.split()]
if listing.returncode != 0 or not libraries:
    fail(f"no library list from flow/common/platform.tcl: {listing.stderr.strip()}")
for library in libraries:
    if not os.path.isfile(library):
        fail(f"missing library {library}")

# Reference
# The scan outputs go, because the RTL ties them while the layout stitches
# its chains to them.
command = ["gatesyn", "ref", "--top", args.top, "-o", f"{inputs}/ref.v",
           "--findings", f"{inputs}/findings.txt", "--threads", str(args.threads)]
for library in libraries:
    command += ["--lib", library]
for box in args.blackbox:
    command += ["--blackbox", box]
for port in args.scan_output:
    command += ["--remove-port", port]
with open(os.path.join(work, "ref.log"), "w") as log:
    status = subprocess.run(command + sources, stdout=log, stderr=subprocess.STDOUT).returncode
if status != 0 or not os.path.isfile(f"{inputs}/ref.v"):
    fail(f"no reference (status {status}, {work}/ref.log)")

findings = {}
with open(f"{inputs}/findings.txt") as handle:
    for line in handle:
        kind, _, place = line.rstrip("\n").partition(" ")
        findings.setdefault(kind, []).append(place)
if "stop" in findings:
    fail(f"the reference was refused: {findings['stop'][0]}")
unknowns = sum(len(findings.get(kind, [])) for kind in ("x", "undriven", "full_case", "parallel_case", "z"))

# Netlist copy
# Scan outputs become internal wires, and pinless cells (taps, fill) go,
# since they have no Liberty function.
with open(netlist) as handle:
    text = handle.read()
header = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S | re.M)
if not header:
    fail(f"no module {args.top} in {args.netlist}")
ports = [port.strip() for port in header.group(1).split(",")]
for port in args.scan_output:
    if port not in ports:
        fail(f"no port {port} in {args.netlist}")
ports = [port for port in ports if port not in args.scan_output]
text = text[:header.start()] + f"module {args.top} (" + ",\n    ".join(ports) + ");" + text[header.end():]
for port in args.scan_output:
    text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                          r"\1wire\2" + port + ";", text, count=1, flags=re.M)
    if count != 1:
        fail(f"no output declaration of {port} in {args.netlist}")
pinless_cell = re.compile(r"^[ \t]*(?!module\b)[A-Za-z_][\w$]*[ \t]+\\?\S+[ \t]*\([ \t]*\)[ \t]*;[ \t]*\n", re.M)
text, pinless = pinless_cell.subn("", text)
with open(f"{inputs}/netlist.v", "w") as handle:
    handle.write(text)

# Job
job = [
    "input_paths:",
    "  - ['in/ref.v', 'in/ref.v.boxes']",
    "  - ['in/netlist.v', 'in/ref.v.boxes']",
    f"verilog_design1_top: '{args.top}'",
    f"verilog_design2_top: '{args.top}'",
    f"liberty_files: {quoted(libraries)}",
    "mode: replace",
    f"golden_x: {args.golden_x}",
    "coarse_cells: true",
    f"clock: {quoted(args.clock)}",
    f"hints: ['{hints}']",
    f"budget_wall_s: {args.wall}",
    f"budget_rss_gb: {args.memory}",
    f"threads: {args.threads}",
    "report_json: 'report.json'",
    "log_file: 'check.log'",
]
if args.hold:
    job.append("constants: {" + ", ".join(hold.replace("=", ": ") for hold in args.hold) + "}")
if args.control_rule == "off":
    job.append("control_rule: off")
with open(os.path.join(work, "job.yaml"), "w") as handle:
    handle.write("\n".join(job) + "\n")

# Run
# The time-out only catches a run that overstays eqcheck's own wall budget.
try:
    with open(os.path.join(work, "run.log"), "w") as log:
        status = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=log,
                                stderr=subprocess.STDOUT, timeout=args.wall + 300).returncode
except subprocess.TimeoutExpired:
    fail(f"no answer within {args.wall + 300} s ({work}/run.log)")

with open(os.path.join(work, "run.log")) as handle:
    log_lines = [line.strip() for line in handle]
verdicts = [line.split("Verdict:", 1)[1].strip() for line in log_lines if "Verdict:" in line]
verdict_line = verdicts[-1] if verdicts else "no verdict line"
diagnosis = [line.split("[eqcheck] ", 1)[-1] for line in log_lines if "diagnosis:" in line or "Found difference" in line]
try:
    with open(os.path.join(work, "report.json")) as handle:
        report = json.load(handle)
except (OSError, ValueError):
    fail(f"exit {status} without a report: {verdict_line[:300]}")

counted = report.get("counted", {})
stores = counted.get("stores", ["?", "?"])
summary = (f"{counted.get('outputs_compared', '?')} outputs and {counted.get('box_pins_compared', '?')} box pins, "
           f"{stores[0]} reference and {stores[1]} netlist register bits, "
           f"{pinless} pinless cells dropped, {unknowns} x findings under golden_x {args.golden_x}, "
           f"{report.get('resources', {}).get('wall_s', 0):.0f} s")
if status == 0 and report.get("verdict") == "EQUIVALENT":
    print(f"{label}: PASS {summary}")
    print(f"  {verdict_line}")
    sys.exit(0)

meaning = {1: "not equivalent", 2: "no answer", 3: "netlist refused", 4: "job, library or reference refused",
           5: "the checker could not run"}.get(status, f"exit {status}")
print(f"{label}: FAIL {meaning} ({report.get('verdict', '?')}), {summary}")
print(f"  {verdict_line[:600]}")
for line in diagnosis[:8]:
    print(f"  {line[:300]}")
print(f"  details in {work}/check.log and report.json")
sys.exit(1)
