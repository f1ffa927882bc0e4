#!/usr/bin/env python3
"""Static IR drop of each supply net against the level's share."""

import argparse
import csv
import os
import sys

# The specification's 2% per rail is split between the levels, because
# their drops add.
SHARES = {"slice": 0.6, "rerank": 0.6, "top": 1.4}
NETS = {
    "slice": ["VDD", "VSS"],
    "rerank": ["VDD", "VSS"],
    "top": ["VDD", "VSS", "VDDA", "VSSA"],
}
SUPPLY_VOLTS = 0.7


def fail(text):
    print(f"check_ir: FAIL, {text}")
    sys.exit(1)


def worst_drop(path, ground):
    worst = None
    place = None
    with open(path, newline="") as file:
        for row in csv.DictReader(file):
            volts = float(row["Voltage"])
            drop = volts if ground else SUPPLY_VOLTS - volts
            if worst is None or drop > worst:
                worst = drop
                place = (row["Instance"].replace("\\", ""), row["X location"], row["Y location"])
    if worst is None:
        fail(f"{path} has no node")
    return worst, place


def logged_percentage(path):
    if not os.path.exists(path):
        return None
    with open(path) as file:
        for line in file:
            if line.startswith("Percentage drop"):
                return float(line.split(":")[1].split()[0])
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(SHARES))
    parser.add_argument("folder", help="the ir folder of a signoff run")
    arguments = parser.parse_args()

    share = SHARES[arguments.level]
    print(f"check_ir: {arguments.level} from {arguments.folder}, limit {share}% of {SUPPLY_VOLTS} V")
    misses = []

    # Read each net's voltage map
    for net in NETS[arguments.level]:
        path = os.path.join(arguments.folder, f"{net}.voltage.csv")
        if not os.path.exists(path):
            print(f"check_ir: MISS {net} has no report at {path}")
            misses.append(net)
            continue
        drop, place = worst_drop(path, net.startswith("VSS"))
        percentage = 100.0 * drop / SUPPLY_VOLTS
        logged = logged_percentage(os.path.join(arguments.folder, f"{net}.log"))
        note = "" if logged is None else f", solver's log {logged:.2f}%"
        verdict = "ok" if percentage <= share else "MISS"
        print(f"check_ir: {net:4} {1000 * drop:6.2f} mV {percentage:5.2f}% at {place[0]} "
              f"({place[1]}, {place[2]}){note} {verdict}")
        if verdict == "MISS":
            misses.append(net)

    # Verdict
    if misses:
        fail(f"{arguments.level} drop over {share}% or unreported on {', '.join(misses)}")
    print(f"check_ir: PASS, {arguments.level} within {share}% on every net")


if __name__ == "__main__":
    main()
