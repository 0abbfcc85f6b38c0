#!/usr/bin/env python3
"""Power split of a sign-off run: macros as stated, what the macro views
add, clock tree, other standard cells, and leakage."""
import argparse
import csv
import json
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("run", help="sign-off output folder (report.json, power/instances.tsv)")
parser.add_argument("limits", help="limits file with [power] macro_mw")
args = parser.parse_args()

with open(args.limits, "rb") as file:
    stated = tomllib.load(file).get("power", {}).get("macro_mw", {})
with open(f"{args.run}/report.json") as file:
    figures = json.load(file)["figures"]
if not stated or "power_mw" not in figures or "macro_power_mw" not in figures:
    sys.exit("FAIL: no stated macro power, or no power figures in the run")

CLOCK = re.compile(r"^(clkbuf_|macro_clock_feed_)|/u_icg$|\.u_icg$")
groups = {"macro views": [0.0, 0.0], "clock tree and gates": [0.0, 0.0], "other standard cells": [0.0, 0.0]}
macros = {}
rows = 0
with open(f"{args.run}/power/instances.tsv") as file:
    for row in csv.DictReader(file, delimiter="\t"):
        total = float(row["total_w"]) * 1e3
        leakage = float(row["leakage_w"]) * 1e3
        if row["cell"] in stated:
            group = "macro views"
            macros[row["cell"]] = macros.get(row["cell"], 0) + 1
        elif CLOCK.search(row["instance"]) or row["cell"].startswith("ICG"):
            group = "clock tree and gates"
        else:
            group = "other standard cells"
        groups[group][0] += total
        groups[group][1] += leakage
        rows += 1
if rows == 0 or not macros:
    sys.exit("FAIL: no instances or no macros in the power report")

stated_mw = sum(count * stated[cell] for cell, count in macros.items())
print(f"{'part':24s} {'mW':>8s} {'leakage mW':>11s}")
print(f"{'macros as stated':24s} {stated_mw:8.2f} {'':>11s}  " +
      ", ".join(f"{count} x {stated[cell]:g} mW ({cell})" for cell, count in sorted(macros.items())))
for name, (total, leakage) in groups.items():
    print(f"{name:24s} {total:8.2f} {leakage:11.3f}")
accounted = stated_mw + sum(total for total, _ in groups.values())
print(f"{'sum':24s} {accounted:8.2f}")
print(f"{'power_mw of the run':24s} {figures['power_mw']:8.2f}  (macro_power_mw {figures['macro_power_mw']:.2f})")
if abs(accounted - figures["power_mw"]) > 0.01 * figures["power_mw"]:
    sys.exit("FAIL: the parts do not add up to the run's power")
