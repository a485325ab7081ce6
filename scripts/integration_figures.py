#!/usr/bin/env python3
"""Print the figures of the chip integration notes (doc/integration.rst)
from one run's hand-off views, its sign-off and the project's own checks.

    integration_figures.py HANDOFF SIGNOFF_OUT OWN_DIR

HANDOFF is the folder that `make handoff` fills (build/handoff), SIGNOFF_OUT
the folder of `signoff run` (build/signoff/full) and OWN_DIR that of
`make own-checks` (build/signoff/own). Every figure is read from a file of
those folders; a missing file, or a line that the script expects and does
not find, stops it with an error and exit status 1, so that no figure is
left out silently. It prints text and changes nothing.
"""
import hashlib
import json
import os
import re
import sys

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MODES = ["func", "shift", "capture"]


class Missing(Exception):
    pass


def read(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Missing(f"missing or empty: {path}")
    with open(path, errors="replace") as f:
        return f.read()


def need(match, what):
    if not match:
        raise Missing(f"not found: {what}")
    return match


def views(handoff):
    print("== Views")
    names = ["lavalier_hcl.gds", "lavalier_hcl.lef", "lavalier_hcl.v", "lavalier_hcl_logic.v"]
    names += [f"lavalier_hcl_{c}.lib" for c in CORNERS] + [f"lavalier_hcl_{c}.spef" for c in CORNERS]
    names += [f"lavalier_hcl_{m}.sdc" for m in MODES] + ["lavalier_hcl_pulse_test.txt"]
    for name in names:
        path = os.path.join(handoff, name)
        if not os.path.isfile(path):
            raise Missing(f"missing view: {path}")
        digest = hashlib.sha256()
        with open(path, "rb") as f:
            for block in iter(lambda: f.read(1 << 20), b""):
                digest.update(block)
        print(f"{name:34s} {os.path.getsize(path):>13,d} bytes  sha256 {digest.hexdigest()[:16]}")
    inst = re.compile(r"^\s*(sky130_\w+)\s+\S+\s*\(", re.M)
    for name in ["lavalier_hcl.v", "lavalier_hcl_logic.v"]:
        cells = inst.findall(read(os.path.join(handoff, name)))
        if not cells:
            raise Missing(f"no instance in {name}")
        physical = sum(1 for c in cells if re.search(r"__(fill|decap|tapvpwrvgnd)", c))
        print(f"{name}: {len(cells):,d} instances, {physical:,d} of them fill, decap or tap")


def annotation(handoff):
    print("== SPEF annotation (view check)")
    check = os.path.join(handoff, "work", "check")
    if not os.path.isdir(check):
        raise Missing(f"missing view check folder: {check}")
    rows = []
    for name in sorted(os.listdir(check)):
        if name.endswith(".log"):
            rows += re.findall(r"spef (\S+): (\d+) drivers unannotated", read(os.path.join(check, name)))
    if len(rows) != len(CORNERS):
        raise Missing(f"{len(rows)} SPEF annotation lines in {check}, expected {len(CORNERS)}")
    for spef, count in rows:
        print(f"{spef}: {int(count):,d} drivers unannotated")


def pins(handoff):
    print("== Pins (centres, um)")
    rows = read(os.path.join(handoff, "work", "check", "pins_lef.txt")).split("\n")
    pins = []
    for row in rows:
        if not row.strip():
            continue
        f = row.split()
        if len(f) != 5:
            raise Missing(f"unparsed pin line: {row}")
        pins.append((f[0], f[1], f[2], float(f[3]), float(f[4])))
    print(f"{len(pins)} signal pins")
    for edge in ["top", "bottom", "left", "right"]:
        on = [p for p in pins if p[1] == edge]
        if not on:
            print(f"{edge}: no pins")
            continue
        layers = sorted({p[2] for p in on})
        along = 3 if edge in ("top", "bottom") else 4
        on.sort(key=lambda p: p[along], reverse=(edge == "left"))
        print(f"{edge}: {len(on)} pins on {','.join(layers)}, from {on[0][0]} at {on[0][along]:.2f} "
              f"to {on[-1][0]} at {on[-1][along]:.2f}")
        if edge == "left":
            steps = sorted({round(on[i][4] - on[i + 1][4], 2) for i in range(len(on) - 1)})
            print(f"left pitches: {' '.join(f'{s:.2f}' for s in steps)}")
    for k in range(8):
        mine = sorted(p[3] for p in pins if p[0].startswith(f"region{k}_"))
        print(f"region{k}: {len(mine)} pins from x = {mine[0]:.2f} to {mine[-1]:.2f} "
              f"(span {mine[-1] - mine[0]:.2f}, start - 477.7 k = {mine[0] - 477.7 * k:.2f})")
    for name in ["frame_strobe", "clk_core"]:
        p = need([p for p in pins if p[0] == name], f"pin {name}")[0]
        print(f"{name}: x = {p[3]:.2f}")


def supplies(handoff):
    print("== Supply straps (LEF)")
    lef = read(os.path.join(handoff, "lavalier_hcl.lef"))
    for net in ["VDD", "VSS"]:
        body = need(re.search(rf"PIN {net}\b(.*?)END {net}\b", lef, re.S), f"LEF pin {net}").group(1)
        layers = re.findall(r"LAYER (\w+)", body)
        rects = [tuple(map(float, r)) for r in re.findall(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", body)]
        full = sorted({(r[1] + r[3]) / 2 for r in rects if r[2] - r[0] > 1000})
        widths = sorted({round(r[3] - r[1], 3) for r in rects})
        pitch = sorted({round(full[i + 1] - full[i], 2) for i in range(len(full) - 1)})
        print(f"{net}: layers {sorted(set(layers))}, {len(rects)} shapes, {len(full)} full-width straps, "
              f"width {widths}, centres {full[0]:.2f} to {full[-1]:.2f}, pitch {pitch}")


def power(signoff):
    print("== Power and IR (sign-off)")
    report = json.loads(read(os.path.join(signoff, "report.json")))
    fig = report["figures"]
    print(f"verdict {report['verdict']}")
    for key in ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                "macro_power_mw", "workload_ns", "ir_drop_pct", "ir_drop_mv"]:
        if key not in fig:
            raise Missing(f"sign-off figure {key}")
        print(f"{key} {fig[key]:.4f}")
    for net in ["VDD", "VSS"]:
        log = read(os.path.join(signoff, "ir", f"{net}.log"))
        worst = need(re.search(r"Worstcase IR drop:\s*(\S+) V", log), f"{net} worst drop").group(1)
        pct = need(re.search(r"Percentage drop\s*:\s*(\S+) %", log), f"{net} percentage").group(1)
        rail = 1.8 if net == "VDD" else 0.0
        table = read(os.path.join(signoff, "ir", f"{net}.voltage.csv")).splitlines()
        if table[0].split(",") != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise Missing(f"unexpected header of {net}.voltage.csv: {table[0]}")
        node = max((row.split(",") for row in table[1:] if row), key=lambda f: abs(float(f[5]) - rail))
        print(f"{net} worst drop {float(worst) * 1000:.3f} mV ({pct}%), node {abs(float(node[5]) - rail) * 1000:.3f} mV "
              f"at {node[0]}/{node[1]} ({node[3]}, {node[4]})")
    return fig


def clocks(handoff, signoff_fig, own):
    print("== Clock insertion (ns)")
    print("mean: the sign-off's reference arrival (midway between early and late)")
    for key in sorted(k for k in signoff_fig if k.startswith("clock_arrival_")):
        print(f"  {key[len('clock_arrival_'):-3]} {signoff_fig[key]:.3f}")
    print("reference registers of the hand-off SDCs (min / max arrival)")
    for mode in MODES:
        for corner in CORNERS:
            text = read(os.path.join(handoff, "work", f"{mode}_{corner}.arrivals"))
            seen = {}
            for row in text.splitlines():
                m = need(re.match(r"(\S+) (min|max) \{(.*)\} ([-\d.]+)$", row), f"arrival line {row}")
                seen.setdefault(m.group(1), {})[m.group(2)] = (m.group(3), float(m.group(4)))
            for clock, v in seen.items():
                print(f"  {mode} {corner} {clock} {v['min'][1]:.3f} / {v['max'][1]:.3f} at {v['min'][0]}")
    print("tree check (late arrival with derate): clock sinks mode corner min max skew skew_with_srams slew pin")
    tsv = read(os.path.join(own, "clock_tree", "clock_tree.tsv")).splitlines()
    head = tsv[0].split()
    for row in tsv[1:]:
        f = dict(zip(head, row.split()))
        if len(f) != len(head):
            raise Missing(f"unparsed tree line: {row}")
        print(f"  {f['clock']} {f['sinks_of']} {f['mode']} {f['corner']} sinks {f['sinks']} "
              f"registers {f['registers']} srams {f['srams']} {f['insertion_min_ns']} {f['insertion_max_ns']} "
              f"{f['skew_registers_ns']} {f['skew_with_srams_ns']} {f['worst_slew_ns']} {f['worst_slew_pin']}")
    summary = read(os.path.join(own, "clock_tree.txt"))
    for row in summary.splitlines():
        if row.startswith(("PASS", "FAIL")):
            print(f"  {row}")
    print("timing models: clock pin, earliest (min_clock_tree_path) and latest (max_clock_tree_path), "
          "rise and fall")
    for corner in CORNERS:
        lib = read(os.path.join(handoff, f"lavalier_hcl_{corner}.lib"))
        for clock in ["clk_core", "clk_link", "pclk", "scan_clk"]:
            body = re.search(rf'pin\("?{clock}"?\)\s*\{{(.*?)\n    \}}', lib, re.S)
            if not body:
                print(f"  {corner} {clock}: no pin in the model")
                continue
            got = {}
            for kind in ["min", "max"]:
                m = re.search(rf"timing_type : {kind}_clock_tree_path;.*?cell_rise\(scalar\) \{{\s*values\(\"([-\d.]+)\"\);"
                              rf".*?cell_fall\(scalar\) \{{\s*values\(\"([-\d.]+)\"\);", body.group(1), re.S)
                got[kind] = (float(m.group(1)), float(m.group(2))) if m else None
            if got["min"] is None and got["max"] is None:
                print(f"  {corner} {clock}: no insertion arcs")
                continue
            if None in got.values():
                raise Missing(f"{corner} {clock}: one insertion arc of two")
            print(f"  {corner} {clock} {min(got['min']):.3f} to {max(got['max']):.3f} "
                  f"(min rise/fall {got['min'][0]:.3f}/{got['min'][1]:.3f}, max {got['max'][0]:.3f}/{got['max'][1]:.3f})")


def ports(handoff):
    print("== Port delays at the pins in the hand-off SDCs (max / min, ns)")
    for mode in MODES:
        sdc = read(os.path.join(handoff, f"lavalier_hcl_{mode}.sdc"))
        for corner in CORNERS:
            block = need(re.search(rf"\n\s*{corner}\s*\{{(.*?)\n\s*\}}", sdc, re.S), f"{mode} SDC branch {corner}").group(1)
            found = {}
            for m in re.finditer(r"set_(input|output)_delay ([-\d.]+) -clock \[get_clocks \{(\w+)\}\] -(min|max) "
                                 r"-add_delay \[get_ports \{(.*)\}\]", block):
                names = re.findall(r"\{([^{}]+)\}|(\S+)", m.group(5))
                first = (names[0][0] or names[0][1]).split("[")[0]
                key = (m.group(1), m.group(3), first, len(names))
                found.setdefault(key, {})[m.group(4)] = float(m.group(2))
            for (kind, clock, first, count), v in found.items():
                print(f"  {mode} {corner} {kind} {clock} {count} ports from {first}: "
                      f"{v.get('max', float('nan')):.3f} / {v.get('min', float('nan')):.3f}")


def budgets(handoff):
    print("== Budget slack, model against sign-off (view check)")
    for mode in MODES:
        for corner in CORNERS:
            log = read(os.path.join(handoff, "work", "check", f"timing_{mode}_{corner}.log"))
            need(re.search(rf"DONE\s+timing {mode} {corner} 0", log), f"view check timing {mode} {corner} done")
            for row in log.splitlines():
                m = re.match(r"(PASS|FAIL)\s+timing \S+: (input|output) (\w+) -(min|max) ([-\d.]+), (\d+) ports "
                             r"\((\d+) with a sign-off figure\), slack ([-\d.]+) ns in the model, ([-\d.]+) in the sign-off", row)
                if m:
                    print(f"  {mode} {corner} {m.group(1)} {m.group(2)} {m.group(3)} {m.group(4)}: model {m.group(8)} "
                          f"sign-off {m.group(9)} ({m.group(7)} of {m.group(6)} ports with a sign-off figure)")


def scan(own, handoff):
    print("== Scan and pulse test")
    for name in ["scan_chains.txt", "scan_shift.txt"]:
        for row in read(os.path.join(own, name)).splitlines():
            if re.match(r"(chain \d|PASS|FAIL|lengths|SCAN_SHIFT)", row):
                print(f"  {row}")
    for label, path in [("hand-off", os.path.join(handoff, "lavalier_hcl_pulse_test.txt")),
                        ("own check", os.path.join(own, "pulse_test", "pulse_test.txt"))]:
        text = read(path)
        result = need(re.search(r"Result: (\w+)", text), f"pulse test result in {path}").group(1)
        print(f"  pulse test ({label}): {result}")
        corner = None
        seen = {}
        for row in text.splitlines():
            c = re.match(r"Run: (\S+)", row)
            if c:
                corner = c.group(1)
            m = re.match(r"(clk_core|clk_link)\s+\+[\d.]+\s+(\d \d \d \d \d)\s+([\d.]+)\s+([\d.]+)", row)
            if m:
                s = seen.setdefault((corner, m.group(1)), {"phases": 0, "counts": set(), "lo": 1e9, "hi": -1e9})
                s["phases"] += 1
                s["counts"].add(m.group(2))
                s["lo"] = min(s["lo"], float(m.group(3)))
                s["hi"] = max(s["hi"], float(m.group(4)))
        if not seen:
            raise Missing(f"no pulse table in {path}")
        for (corner, clock), s in seen.items():
            print(f"    {corner} {clock}: {s['phases']} phases, pulses at the probes {sorted(s['counts'])}, "
                  f"high {s['lo']:.3f} to {s['hi']:.3f} ns")


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip().split("\n\n")[1], file=sys.stderr)
        return 2
    handoff, signoff, own = sys.argv[1:]
    try:
        views(handoff)
        annotation(handoff)
        pins(handoff)
        supplies(handoff)
        fig = power(signoff)
        clocks(handoff, fig, own)
        ports(handoff)
        budgets(handoff)
        scan(own, handoff)
    except Missing as e:
        print(f"integration_figures: {e}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
