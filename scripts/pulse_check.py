#!/usr/bin/env python3
"""usage: pulse_check.py LOG PROBES TOLERANCE_NS sdf|unit

Reads the edges that tests/scan/pulse_tb.v logged at each probe.
"""

import statistics
import sys
from collections import defaultdict

DOMAINS = ("core", "link")
PERIODS = {"core": 12.0, "link": 10.0}
FIRST_RISE = {"core": 6.0, "link": 7.3}
SHIFT_CYCLES = 4


def read_log(path):
    edges = defaultdict(list)
    marks = defaultdict(list)
    triggers = []
    with open(path) as log:
        for number, line in enumerate(log, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                if fields[0] == "EDGE":
                    edges[int(fields[1])].append((float(fields[3]), fields[2]))
                elif fields[0] in ("REFERENCE_START", "REFERENCE_END", "START", "WINDOW_END", "DONE",
                                   "SHIFT_START", "SHIFT_END"):
                    marks[fields[0]].append(float(fields[1]))
                elif fields[0] == "TRIGGER":
                    triggers.append((DOMAINS[int(fields[1])], float(fields[3]), float(fields[4])))
            except (IndexError, ValueError):
                raise ValueError(f"{path}:{number}: cannot read {line.strip()!r}")
    for mark in ("REFERENCE_START", "REFERENCE_END", "START", "DONE"):
        if len(marks[mark]) != 1:
            raise ValueError(f"{path}: no {mark} mark, the simulation did not run to its end")
    if len(marks["WINDOW_END"]) != len(triggers):
        raise ValueError(f"{path}: {len(triggers)} triggers but {len(marks['WINDOW_END'])} window ends")
    windows = [trigger + (end,) for trigger, end in zip(triggers, marks["WINDOW_END"])]
    if not marks["SHIFT_START"] or len(marks["SHIFT_START"]) != len(marks["SHIFT_END"]):
        raise ValueError(f"{path}: unmatched shift marks")
    shifts = list(zip(marks["SHIFT_START"], marks["SHIFT_END"]))
    return edges, windows, shifts, marks


def read_probes(path):
    probes = []
    with open(path) as table:
        next(table)
        for line in table:
            index, domain, kind, instance, pin, level = line.split()
            probes.append({"index": int(index), "domain": domain, "kind": kind, "name": f"{instance}/{pin}"})
    return probes


def intervals(changes, start, end):
    """High and low intervals that begin after start and end by end, and
    the first unknown value in that time."""
    value = None
    since = None
    highs = []
    lows = []
    unknown = None
    for time, level in changes:
        if time > end:
            break
        if time <= start:
            value = level
            continue
        if level not in ("0", "1") and unknown is None:
            unknown = time
        if since is not None and value == "1" and level == "0":
            highs.append((since, time))
        elif since is not None and value == "0" and level == "1":
            lows.append((since, time))
        value, since = level, time
    if value not in ("0", "1") and unknown is None:
        unknown = start
    return highs, lows, unknown


def main():
    if len(sys.argv) != 5 or sys.argv[4] not in ("sdf", "unit"):
        print("FAIL: usage: pulse_check.py LOG PROBES TOLERANCE_NS sdf|unit")
        return 2
    tolerance = float(sys.argv[3])
    annotated = sys.argv[4] == "sdf"
    try:
        edges, windows, shifts, marks = read_log(sys.argv[1])
        probes = read_probes(sys.argv[2])
    except (OSError, ValueError, StopIteration) as error:
        print(f"FAIL: {error}")
        return 1
    start = marks["START"][0]
    done = marks["DONE"][0]

    problems = []
    if {probe["domain"] for probe in probes} != set(DOMAINS):
        problems.append("the probes do not cover both controllers")
    for domain in DOMAINS:
        if len([window for window in windows if window[0] == domain]) < 2:
            problems.append(f"fewer than two triggers of clk_{domain}")

    # free-running high and low times at each probe
    print(f"{'probe':<40}{'free high':>10}{'free low':>10}")
    for probe in probes:
        highs, lows, unknown = intervals(edges.get(probe["index"], []), marks["REFERENCE_START"][0],
                                         marks["REFERENCE_END"][0])
        if len(highs) < 3 or len(lows) < 3 or unknown is not None:
            problems.append(f"{probe['name']} has no steady free-running clock")
            probe["high"] = probe["low"] = None
            continue
        probe["high"] = statistics.median(drop - rise for rise, drop in highs)
        probe["low"] = statistics.median(rise - drop for drop, rise in lows)
        spread = max(drop - rise for rise, drop in highs) - min(drop - rise for rise, drop in highs)
        if spread > tolerance:
            problems.append(f"{probe['name']} has free-running high times {spread:.3f} ns apart")
        print(f"{str(probe['index']) + ' ' + probe['kind'] + ' clk_' + probe['domain']:<40}"
              f"{probe['high']:>10.3f}{probe['low']:>10.3f}")
    if problems:
        for problem in problems:
            print(f"FAIL: {problem}")
        return 1

    # no runt anywhere in test mode: every high pulse and low gap at least
    # as long as the free-running ones
    pulses = {}
    runts = []
    for probe in probes:
        highs, lows, unknown = intervals(edges.get(probe["index"], []), start, done)
        pulses[probe["index"]] = highs
        if unknown is not None:
            problems.append(f"{probe['name']} is unknown at {unknown:.3f} ns")
        for rise, drop in highs:
            if drop - rise < probe["high"] - tolerance:
                runts.append(f"{probe['name']}: a runt pulse of {drop - rise:.3f} ns at {rise:.3f} ns")
        for drop, rise in lows:
            if rise - drop < probe["low"] - tolerance:
                runts.append(f"{probe['name']}: low for only {rise - drop:.3f} ns at {drop:.3f} ns")

    # in shift the muxes pass every scan_clk pulse and the gates stay closed
    counts = defaultdict(set)
    for probe in probes:
        for first, last in shifts:
            caught = len([rise for rise, drop in pulses[probe["index"]] if first <= rise < last])
            counts[(probe["kind"], probe["domain"])].add(caught)
            expected = 0 if probe["kind"] == "gate" else SHIFT_CYCLES
            if caught != expected:
                problems.append(f"shift at {first:.3f} ns: {caught} pulses at {probe['name']}, expected {expected}")
    print()
    print(f"shift: {len(shifts)} shifts of {SHIFT_CYCLES} scan_clk cycles, pulses seen at each:"
          + "".join(f" {kind} clk_{domain} {'/'.join(map(str, sorted(seen)))};" for (kind, domain), seen in sorted(counts.items())))

    # per trigger: two full pulses at every probe of the selected controller
    print()
    print(f"{'clock':<9}{'scan_en fall':>13}{'pulses':>17}{'high min':>10}{'high max':>10}"
          f"{'low gap':>9}{'first':>8}{'mux':>8}{'sinks':>8}{'other':>7}")
    for domain, offset, fall, end in windows:
        counts = []
        deviations = []
        widths = []
        gaps = []
        first = None
        delays = defaultdict(list)
        other = 0
        for probe in probes:
            caught = [(rise, drop) for rise, drop in pulses[probe["index"]] if fall <= rise < end]
            if probe["domain"] != domain:
                other += len(caught)
                continue
            counts.append(len(caught))
            widths.extend(drop - rise for rise, drop in caught)
            deviations.extend(abs(drop - rise - probe["high"]) for rise, drop in caught)
            gaps.extend(caught[i + 1][0] - caught[i][1] for i in range(len(caught) - 1))
            if caught:
                delays[probe["kind"]].append((caught[0][0] - FIRST_RISE[domain]) % PERIODS[domain])
                if probe["kind"] == "mux":
                    first = (caught[0][0] - fall) / PERIODS[domain]
            if len(caught) != 2:
                problems.append(f"clk_{domain} trigger at {fall:.3f} ns: {len(caught)} pulses at {probe['name']}")
        if other:
            problems.append(f"clk_{domain} trigger at {fall:.3f} ns: {other} pulses at the other controller")
        if deviations and max(deviations) > tolerance:
            problems.append(f"clk_{domain} trigger at {fall:.3f} ns: a pulse {max(deviations):.3f} ns off its free-running width")
        if annotated and delays["mux"] and max(delays["mux"]) < 0.05:
            problems.append(f"clk_{domain} trigger at {fall:.3f} ns: no delay through the controller, so the SDF did not take")
        print(f"{'clk_' + domain:<9}{'+' + format(offset, '.3f'):>13}{' '.join(map(str, counts)):>17}"
              + (f"{min(widths):>10.3f}{max(widths):>10.3f}" if widths else f"{'-':>10}{'-':>10}")
              + (f"{min(gaps):>9.3f}" if gaps else f"{'-':>9}")
              + (f"{first:>8.2f}" if first is not None else f"{'-':>8}")
              + (f"{max(delays['mux']):>8.3f}" if delays["mux"] else f"{'-':>8}")
              + (f"{max(delays['sink']):>8.3f}" if delays["sink"] else f"{'-':>8}")
              + f"{other:>7}")

    for listed, limit in ((problems, 20), (runts, 10)):
        for problem in listed[:limit]:
            print(f"FAIL: {problem}")
        if len(listed) > limit:
            print(f"FAIL: {len(listed) - limit} more like these")
    return 1 if problems or runts else 0


if __name__ == "__main__":
    sys.exit(main())
