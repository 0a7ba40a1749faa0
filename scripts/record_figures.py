#!/usr/bin/env python3
import csv
import json
import sys

FIGURES = ["bench_partition_hits_per_kcycle", "bench_uplink_hits_per_kcycle", "bench_steady_start_ns",
           "bench_steady_end_ns", "bench_workload_start_ns", "bench_workload_end_ns", "cell_area_um2",
           "core_area_um2", "die_area_um2", "excepted_endpoints", "exceptions", "hold_slack_ns", "period_ns",
           "power_mw", "setup_slack_ns", "synth_cells", "timed_endpoints", "wire_length_um"]

path = "runs/signoff.csv"
rows = []
with open(path) as file:
    rows = [row for row in csv.DictReader(file)]

for level in sys.argv[1:]:
    with open(f"build/signoff/{level}/report.json") as file:
        figures = json.load(file)["figures"]
    rows = [row for row in rows if row["name"] != level]
    for name in FIGURES:
        if name in figures:
            value = figures[name]
            text = f"{value:.6g}" if isinstance(value, float) and value != int(value) else str(int(value))
            rows.append({"name": level, "figure": name, "value": text})

rows.sort(key=lambda row: (row["name"] != "hit_partition", row["name"], row["figure"]))
with open(path, "w", newline="") as file:
    writer = csv.DictWriter(file, fieldnames=["name", "figure", "value"], lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
