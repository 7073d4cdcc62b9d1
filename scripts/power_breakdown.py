#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_breakdown.py   Where the sign-off power goes, by class of instance
# ----------------------------------------------------------------------------
# Reads the per-instance file of a sign-off power run (power/instances.tsv in
# the run's output folder) and its report.json, and prints one table by class
# as reStructuredText. Given two run folders, it prints them side by side
# (the first is taken as the earlier release).
#
#     python3 scripts/power_breakdown.py build/signoff/wpe [build/signoff/NEW]
#
# Classification, by cell and instance name, first rule that matches:
#   SRAM macros        cell fakeram_*
#   Registers          cell SDF* or DFF* (all registers are scan flops after
#                      the floorplan's swap; instances named hold_* that are
#                      flops stay registers)
#   Clock tree         cell ICG* (clock gates), or a BUF*/INV* cell whose
#                      instance is named clkbuf* (the clock tree builder's)
#   Repair buffers     a BUF*/INV* cell whose instance is named hold* or
#                      rebuffer* (hold and setup repair)
#   Fill and taps      cell FILLER*, TAPCELL* or DECAP*
#   Other logic        the rest: the synthesized gates, port buffers
#                      (input*, output*), the scan_en tree, ties
# Shares are of the sum of the instances. The sign-off figure power_mw adds
# each macro's power.macro_mw on top; the line "added to the macros" is
# power_mw less that sum.
# Exits 1 if a file, a column or the figure power_mw is missing, or if a
# power value cannot be read.
import csv
import json
import os
import re
import sys

CLASSES = ["SRAM macros", "Registers", "Clock tree buffers and clock gates",
           "Other logic", "Repair buffers", "Fill and taps"]


def classify(instance, cell):
    leaf = instance.split(".")[-1].split("/")[-1]
    if cell.startswith("fakeram_"):
        return "SRAM macros"
    if re.match(r"(SDF|DFF)", cell):
        return "Registers"
    if cell.startswith("ICG"):
        return "Clock tree buffers and clock gates"
    if re.match(r"(BUF|INV)", cell) and leaf.startswith("clkbuf"):
        return "Clock tree buffers and clock gates"
    if re.match(r"(BUF|INV)", cell) and re.match(r"(hold|rebuffer)\d", leaf):
        return "Repair buffers"
    if re.match(r"(FILLER|TAPCELL|DECAP)", cell):
        return "Fill and taps"
    return "Other logic"


def fail(message):
    print(f"power_breakdown: FAIL  {message}")
    sys.exit(1)


def read_run(folder):
    table = os.path.join(folder, "power", "instances.tsv")
    report = os.path.join(folder, "report.json")
    for path in (table, report):
        if not os.path.isfile(path):
            fail(f"no {path}")
    figures = json.load(open(report)).get("figures", {})
    if "power_mw" not in figures:
        fail(f"{report} has no figure power_mw")
    count = {name: 0 for name in CLASSES}
    watts = {name: 0.0 for name in CLASSES}
    with open(table) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for column in ("instance", "cell", "total_w"):
            if column not in (reader.fieldnames or []):
                fail(f"{table} has no column {column}")
        for row in reader:
            try:
                total = float(row["total_w"])
            except (TypeError, ValueError):
                fail(f"{table}: no power value for {row.get('instance')}")
            name = classify(row["instance"], row["cell"])
            count[name] += 1
            watts[name] += total
    if sum(count.values()) == 0:
        fail(f"{table} lists no instance")
    return {"count": count, "mw": {k: v * 1e3 for k, v in watts.items()},
            "figures": figures}


def main():
    folders = sys.argv[1:]
    if not 1 <= len(folders) <= 2:
        print(__doc__ if __doc__ else "usage: power_breakdown.py RUN [RUN]")
        sys.exit(2)
    runs = [read_run(folder) for folder in folders]

    header = ["Class"]
    for index, _ in enumerate(runs):
        tag = f" ({index + 1})" if len(runs) > 1 else ""
        header += [f"Instances{tag}", f"mW{tag}", f"Share{tag}"]
    lines = []
    for name in CLASSES:
        line = [name]
        for run in runs:
            total = sum(run["mw"].values())
            line += [f"{run['count'][name]:,}", f"{run['mw'][name]:.1f}",
                     f"{100 * run['mw'][name] / total:.0f}%"]
        lines.append(line)
    line = ["Sum of the instances"]
    for run in runs:
        line += [f"{sum(run['count'].values()):,}", f"{sum(run['mw'].values()):.1f}", "100%"]
    lines.append(line)
    line = ["Added to the macros (power.macro_mw)"]
    for run in runs:
        line += ["", f"{run['figures']['power_mw'] - sum(run['mw'].values()):.1f}", ""]
    lines.append(line)
    line = ["power_mw"]
    for run in runs:
        line += ["", f"{run['figures']['power_mw']:.1f}", ""]
    lines.append(line)
    for key, label in (("workload_ns", "Window from 0 to the run's end, ns"),
                       ("workload_energy_nj", "Energy over the window, nJ")):
        line = [label]
        for run in runs:
            value = run["figures"].get(key)
            line += ["", "-" if value is None else f"{value:,.2f}", ""]
        lines.append(line)

    widths = [max(len(str(row[i])) for row in [header] + lines) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)))
    print(rule)
    for row in lines:
        print("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    print(rule)
    for index, folder in enumerate(folders):
        if len(runs) > 1:
            print(f"({index + 1}) {folder}")


if __name__ == "__main__":
    main()
