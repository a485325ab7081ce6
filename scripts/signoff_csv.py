#!/usr/bin/env python3
"""Writes runs/signoff.csv, the figures that the sign-off's record check
compares, from a sign-off's report.json.

usage: scripts/signoff_csv.py REPORT.json > runs/signoff.csv
"""
import json
import sys


def main(arguments):
    if len(arguments) != 1:
        sys.exit(__doc__)
    with open(arguments[0]) as handle:
        report = json.load(handle)
    name = report.get("name")
    figures = report.get("figures")
    if not name or not isinstance(figures, dict) or not figures:
        sys.exit(f"{arguments[0]}: no name or no figures")
    print("name,figure,value")
    for figure in sorted(figures):
        value = figures[figure]
        if isinstance(value, dict):
            value = value.get("value")
        if not isinstance(value, (int, float)):
            sys.exit(f"{arguments[0]}: figure {figure} has no number")
        print(f"{name},{figure},{value:.5g}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
