#!/usr/bin/env python3
"""Compare the global route wire capacitance with the extracted one, by pin count."""

import argparse
import csv
import statistics
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("groute", help="wire_cap.tcl output estimated from the global route")
parser.add_argument("extracted", help="wire_cap.tcl output read from the SPEF")
args = parser.parse_args()


def read(path):
    with open(path, newline="") as handle:
        return {row["net"]: row for row in csv.DictReader(handle)}


groute = read(args.groute)
extracted = read(args.extracted)
if not groute or not extracted:
    sys.exit("wire_cap_compare: an input holds no nets")

# Pair the nets, leaving out those with almost no extracted wire
classes = {}
for name, row in groute.items():
    if name not in extracted:
        continue
    estimate = float(row["wire_ff"])
    actual = float(extracted[name]["wire_ff"])
    if actual <= 0.05:
        continue
    pins = int(row["pins"])
    bound = next(limit for limit in (2, 4, 8, 16, 10**9) if pins <= limit)
    classes.setdefault((row["clock"], bound), []).append((estimate, actual))
if not classes:
    sys.exit("wire_cap_compare: no net is in both inputs")

print("kind    pins     nets  median  total  extracted mean (fF)")
for (clock, bound), pairs in sorted(classes.items()):
    ratios = [estimate / actual for estimate, actual in pairs]
    total = sum(estimate for estimate, _ in pairs) / sum(actual for _, actual in pairs)
    label = f"<= {bound}" if bound < 10**9 else "> 16"
    print(f"{'clock' if clock == '1' else 'signal':7} {label:7} {len(pairs):5}  {statistics.median(ratios):6.2f} {total:6.2f}  "
          f"{statistics.mean(actual for _, actual in pairs):6.2f}")
