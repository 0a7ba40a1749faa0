#!/usr/bin/env python3
import argparse
import json
import re
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import Tracer, bit_nets, read_netlists

LIMIT = 0.15
GATES = ("sg13g2_slgcp", "sg13g2_lgcp")
PASSING = {"sg13g2_buf_": "X", "sg13g2_dlygate": "X", "sg13g2_inv_": "Y"}


def behind_gates(modules, top, tracer):
    """Instances clocked only through a clock gate, by full name, and the gates."""
    behind = set()
    seen = set()
    gates = set()
    tables = {}

    def loads(name):
        if name not in tables:
            tables[name] = tracer.loads(modules[name])
        return tables[name]

    def follow(name, prefix, net):
        module = modules[name]
        for master, instance, pin, pins in loads(name).get(module.find(net), []):
            full = prefix + instance
            if master in modules:
                follow(master, full + "/", pin)
                continue
            if full in behind or full in seen:
                continue
            # SRAMs are not standard cells and are left out of both figures
            if master.startswith("sg13g2_"):
                behind.add(full)
            else:
                seen.add(full)
            for start, output in PASSING.items():
                if master.startswith(start) and pin == "A":
                    follow(name, prefix, pins[output])
            if master.startswith(GATES) and pin == "CLK":
                follow(name, prefix, pins["GCLK"])

    def visit(name, prefix):
        for master, instance, pins in modules[name].instances:
            if master in modules:
                visit(master, prefix + instance + "/")
            elif master.startswith(GATES):
                gates.add(prefix + instance)
                follow(name, prefix, pins["GCLK"])

    visit(top, "")
    return behind, gates


def figures(path, name):
    try:
        with open(path) as file:
            found = json.load(file).get("figures", {})
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL {name}: {error}")
    for key in ("power_mw", "macro_power_mw"):
        if key not in found:
            sys.exit(f"FAIL {name}: no {key} figure in {path}")
    return found


parser = argparse.ArgumentParser()
parser.add_argument("instances", help="per-instance power of the flat design, every clock running")
parser.add_argument("top_report")
parser.add_argument("partition_report")
parser.add_argument("netlists", nargs="+")
parser.add_argument("--open-gates", action="store_true", help="count every gate as open")
arguments = parser.parse_args()

modules = read_netlists(arguments.netlists)
if "ishim_hf" not in modules:
    sys.exit("FAIL idle power: no module ishim_hf in the netlists")
behind, gates = behind_gates(modules, "ishim_hf", Tracer(modules))
if arguments.open_gates:
    behind, gates = set(), set()

# OpenSTA writes escaped names as they stand (u_fifo.entry\[3\]_reg), which
# JSON does not allow, so the escapes are taken out first.
with open(arguments.instances) as file:
    instances = json.loads(re.sub(r'\\(?!["\\/bfnrtu])', "", file.read()))
if not isinstance(instances, list) or not instances:
    sys.exit(f"FAIL idle power: no instances in {arguments.instances}")

# With no hits and no packets every data net is still, so an instance costs its
# leakage alone behind a closed gate, and its clock power elsewhere. A closed
# gate still sees its clock but drives nothing.
names = set()
idle_w = 0.0
for entry in instances:
    name = entry["name"]
    names.add(name)
    if name in behind:
        idle_w += entry["leakage"]
    elif name in gates:
        idle_w += entry["internal"] + entry["leakage"]
    else:
        idle_w += entry["internal"] + entry["switching"] + entry["leakage"]
missing = (behind | gates) - names
if missing:
    sys.exit(f"FAIL idle power: {len(missing)} traced instances have no power, first {sorted(missing)[0]}")
idle_mw = idle_w * 1e3

# full-load standard-cell power from the sign-off workload runs: the top's own
# cells, and each partition's cells from the partition's own run
top = figures(arguments.top_report, "ishim_hf")
partition = figures(arguments.partition_report, "hit_partition")
top_cells_mw = top["power_mw"] - top["macro_power_mw"]
partition_cells_mw = partition["power_mw"] - partition["macro_power_mw"]
full_mw = top_cells_mw + 4 * partition_cells_mw
if full_mw <= 0 or idle_mw <= 0:
    sys.exit(f"FAIL idle power: figures out of range, idle {idle_mw:.3f} mW, full {full_mw:.3f} mW")

ratio = idle_mw / full_mw
print(f"clock gates closed: {len(gates)}, cells behind them: {len(behind)} of {len(instances)}")
print(f"idle standard-cell power {idle_mw:.3f} mW")
print(f"full-load standard-cell power {full_mw:.3f} mW (top {top_cells_mw:.3f} mW, partition {partition_cells_mw:.3f} mW x 4)")
verdict = "PASS" if ratio < LIMIT else "FAIL"
print(f"{verdict} idle to full-load ratio {100 * ratio:.1f}% against less than {100 * LIMIT:.0f}%")
sys.exit(0 if verdict == "PASS" else 1)
