#!/usr/bin/env python3
"""usage: gate_netlist.py chains|clocks [--whole] NETLIST OUTDIR [MODEL...]
       gate_netlist.py sdf SDF INSTANCES OUTPUT min|max
"""

import re
import sys
from collections import defaultdict
from pathlib import Path

CELL_PREFIX = "sky130_fd_sc_hd__"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO"}
BUFFERS = re.compile(r"(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|lpflow_clkbufkapwr)_\d+$")
INVERTERS = re.compile(r"(inv|clkinv|clkinvlp|bufinv|lpflow_clkinvkapwr)_\d+$")
SCAN_FLOPS = re.compile(r"(sdfrtp|sdfstp|sdfxtp|sedfxtp|sdfrbp|sdfsbp|sdfxbp|sedfxbp|sdfrtn|sdfbbp|sdfbbn)_\d+$")
LOCKUP = re.compile(r"dlxtn_\d+$")
DATA_PINS = {"D", "DE"}
CHAINS = 8

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<constant>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<index>\[\s*\d+\s*(?::\s*\d+\s*)?\])
  | (?P<number>\d+)
  | (?P<symbol>[(),.;{}=])
  | (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.module = None
        self.ports = {}
        self.wires = set()
        self.instances = {}
        self.instance_spans = []
        self.assigns = []
        self._parse()
        self._index()

    def _tokens(self):
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "other":
                line = self.text.count("\n", 0, match.start()) + 1
                raise NetlistError(f"{self.path}:{line}: unexpected character {match.group()!r}")
            yield kind, match.group(), match.start(), match.end()

    def _parse(self):
        statement = []
        modules = 0
        for token in self._tokens():
            statement.append(token)
            if token[1] == ";" or (token[1] == "endmodule" and len(statement) == 1):
                self._statement(statement)
                if statement[0][1] == "module":
                    modules += 1
                statement = []
        if statement and statement[0][1] != "endmodule":
            raise NetlistError(f"{self.path}: netlist ends inside a statement")
        if modules != 1:
            raise NetlistError(f"{self.path}: {modules} modules, expected one flat module")

    def _statement(self, tokens):
        words = [token[1] for token in tokens]
        head = words[0]
        if head == "module":
            self.module = words[1].lstrip("\\")
        elif head == "endmodule":
            return
        elif head in ("input", "output", "inout"):
            width = 1
            position = 1
            if tokens[1][0] == "index":
                bounds = [int(value) for value in re.findall(r"\d+", words[1])]
                width = abs(bounds[0] - bounds[-1]) + 1
                position = 2
            for kind, word, _, _ in tokens[position:]:
                if kind in ("name", "escaped"):
                    self.ports[word.lstrip("\\")] = (head, width)
        elif head in ("wire", "supply0", "supply1", "tri"):
            for kind, word, _, _ in tokens[1:]:
                if kind in ("name", "escaped"):
                    self.wires.add(word.lstrip("\\"))
        elif head == "assign":
            equals = words.index("=")
            self.assigns.append((self._net(tokens[1:equals]), self._net(tokens[equals + 1:-1])))
        else:
            self._instance(tokens)

    def _net(self, tokens):
        if len(tokens) == 1 and tokens[0][0] == "constant":
            return "const:" + tokens[0][1]
        if len(tokens) == 1 and tokens[0][0] in ("name", "escaped"):
            return tokens[0][1].lstrip("\\")
        if len(tokens) == 2 and tokens[0][0] == "name" and tokens[1][0] == "index":
            return tokens[0][1] + tokens[1][1].replace(" ", "")
        return None

    def _instance(self, tokens):
        if len(tokens) < 4 or tokens[0][0] not in ("name", "escaped") or tokens[1][0] not in ("name", "escaped"):
            line = self.text.count("\n", 0, tokens[0][2]) + 1
            raise NetlistError(f"{self.path}:{line}: cannot parse statement starting {tokens[0][1]!r}")
        master = tokens[0][1].lstrip("\\")
        name = tokens[1][1].lstrip("\\")
        pins = {}
        position = 2
        if tokens[position][1] != "(":
            raise NetlistError(f"instance {name}: parameters or arrays are not expected")
        position += 1
        while position < len(tokens) and tokens[position][1] != ")":
            if tokens[position][1] == ",":
                position += 1
                continue
            if tokens[position][1] != "." or tokens[position + 2][1] != "(":
                raise NetlistError(f"instance {name}: only named connections are expected")
            pin = tokens[position + 1][1].lstrip("\\")
            depth = 0
            end = position + 2
            while True:
                word = tokens[end][1]
                if word == "(":
                    depth += 1
                elif word == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            inner = tokens[position + 3:end]
            if inner and inner[0][1] == "{":
                pins[pin] = None
            elif inner:
                net = self._net(inner)
                if net is None:
                    raise NetlistError(f"instance {name}: cannot read the connection of {pin}")
                pins[pin] = net
            position = end + 1
        if name in self.instances:
            raise NetlistError(f"instance {name} appears twice")
        self.instances[name] = (master, pins)
        self.instance_spans.append((tokens[0][2], tokens[-1][3], tokens[1][2], tokens[1][3], name))

    def _index(self):
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if pin in OUTPUT_PINS or pin.startswith("dout"):
                    self.drivers[net].append((name, pin))
                else:
                    self.loads[net].append((name, pin))
        for target, source in self.assigns:
            if target is None or source is None:
                raise NetlistError("an assign joins more than single nets")
            self.loads[source].append(("assign", target))

    def cell(self, name):
        master = self.instances[name][0]
        return master[len(CELL_PREFIX):] if master.startswith(CELL_PREFIX) else master

    def port_bits(self, base):
        if base not in self.ports:
            raise NetlistError(f"no port {base}")
        direction, width = self.ports[base]
        return [f"{base}[{bit}]" for bit in range(width)] if width > 1 else [base]

    def write_copy(self, path, keep=None, open_pins=None, plain=False):
        """Copy with only the cells in keep and the pins in open_pins of
        those cells left open. With plain, every instance gets a name that
        Icarus can find from an SDF file."""
        # OpenROAD names some buffers after the net that they drive, which a
        # Verilog module cannot hold, so those are renamed too
        taken = self.wires | set(self.ports) | {bit for base in self.ports for bit in self.port_bits(base)}
        renamed = {}
        for _, _, _, _, name in self.instance_spans:
            if (plain and not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name)) or name in taken:
                fresh = f"cell_{len(renamed)}" if plain else name + "_cell"
                while fresh in taken or fresh in self.instances:
                    fresh += "_"
                renamed[name] = fresh
        pieces = []
        last = 0
        for start, end, name_start, name_end, name in self.instance_spans:
            pieces.append(self.text[last:start])
            last = end
            if keep is not None and name not in keep:
                continue
            master, pins = self.instances[name]
            if open_pins and master in open_pins:
                connections = ", ".join(
                    f".{pin}({'' if pin in open_pins[master] or net is None else self.verilog_name(net)})"
                    for pin, net in pins.items())
                pieces.append(f"{master} {self.verilog_name(renamed.get(name, name))} ({connections});")
            elif name in renamed:
                pieces.append(self.text[start:name_start] + self.verilog_name(renamed[name]) + self.text[name_end:end])
            else:
                pieces.append(self.text[start:end])
        pieces.append(self.text[last:])
        Path(path).write_text("".join(pieces))
        return renamed

    def verilog_name(self, name):
        if name.startswith("const:"):
            return name[len("const:"):]
        base = name.split("[")[0]
        if base in self.ports and self.ports[base][1] > 1 and name != base:
            return name
        if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
            return name
        return "\\" + name + " "

    def fan_in(self, nets, needed, skip=frozenset()):
        """Cells in the fan-in of some nets, added to needed. The pins in
        skip of scan flip-flops are not followed."""
        sources = defaultdict(list)
        for target, source in self.assigns:
            sources[target].append(source)
        front = list(nets)
        seen = set()
        while front:
            net = front.pop()
            if net in seen or net.startswith("const:"):
                continue
            seen.add(net)
            front.extend(sources.get(net, []))
            for name, _ in self.drivers.get(net, []):
                if name not in needed:
                    needed.add(name)
                    front.extend(self.inputs(name, skip))
        return needed

    def inputs(self, name, skip=frozenset()):
        master, pins = self.instances[name]
        if not SCAN_FLOPS.fullmatch(self.cell(name)):
            skip = frozenset()
        return [net for pin, net in pins.items()
                if net is not None and pin not in skip and not (pin in OUTPUT_PINS or pin.startswith("dout"))]

    def shift_cone(self):
        """Cells that can reach a scan chain in shift: the fan-in of scan_out
        and of every scan flop's and lockup latch's pins but D and DE."""
        needed = set()
        nets = list(self.port_bits("scan_out"))
        for name in self.instances:
            if SCAN_FLOPS.fullmatch(self.cell(name)) or LOCKUP.fullmatch(self.cell(name)):
                needed.add(name)
                nets.extend(self.inputs(name, DATA_PINS))
        return self.fan_in(nets, needed, DATA_PINS)


def follow(netlist, net, inverted, allowed):
    """Scan inputs reached from a net through buffers and inverters."""
    found = []
    seen = set()
    front = [(net, inverted)]
    while front:
        current, parity = front.pop()
        if current in seen:
            continue
        seen.add(current)
        if current.startswith("scan_out["):
            found.append(("port", current, parity))
        for name, pin in netlist.loads.get(current, []):
            if name == "assign":
                front.append((pin, parity))
                continue
            cell = netlist.cell(name)
            if BUFFERS.fullmatch(cell) and pin == "A":
                output = netlist.instances[name][1].get("X")
                if output:
                    front.append((output, parity))
            elif INVERTERS.fullmatch(cell) and pin == "A":
                output = netlist.instances[name][1].get("Y")
                if output:
                    front.append((output, not parity))
            elif SCAN_FLOPS.fullmatch(cell) and pin == "SCD":
                found.append(("flop", name, parity))
            elif LOCKUP.fullmatch(cell) and pin == "D" and name in allowed:
                found.append(("latch", name, parity))
    return found


def trace_chains(netlist, folder):
    flops = {name for name in netlist.instances if SCAN_FLOPS.fullmatch(netlist.cell(name))}
    latches = {name for name in netlist.instances if LOCKUP.fullmatch(netlist.cell(name))}
    if not flops:
        raise NetlistError("no scan flip-flops in the netlist")
    for base in ("scan_in", "scan_out"):
        if len(netlist.port_bits(base)) != CHAINS:
            raise NetlistError(f"{base} is not {CHAINS} bits wide")
    problems = []
    visited = set()
    rows = []
    for chain in range(CHAINS):
        length = 0
        latch_count = 0
        parity = False
        current = f"scan_in[{chain}]"
        members = []
        while True:
            found = follow(netlist, current, parity, latches)
            if len(found) != 1:
                where = members[-1] if members else f"scan_in[{chain}]"
                listed = ", ".join(item[1] for item in found[:4]) or "nothing"
                problems.append(f"chain {chain} breaks after {where}: it reaches {listed}")
                break
            kind, name, parity = found[0]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends on {name}")
                break
            if name in visited:
                problems.append(f"chain {chain} reaches {name} a second time")
                break
            visited.add(name)
            members.append(name)
            pins = netlist.instances[name][1]
            current = pins.get("Q")
            if kind == "flop":
                length += 1
                if netlist.instances[name][1].get("SCE") is None:
                    problems.append(f"{name} has no scan enable")
            else:
                latch_count += 1
            if current is None:
                problems.append(f"chain {chain} breaks at {name}, whose Q is open")
                break
        rows.append((chain, length, latch_count, int(parity), members[0] if members else "-", members[-1] if members else "-"))
    missing = sorted(flops - visited)
    if missing:
        problems.append(f"{len(missing)} scan flip-flops on no chain, first {missing[0]}")
    with open(folder / "chains.txt", "w") as out:
        out.write("chain length latches inverted first last\n")
        for row in rows:
            out.write(" ".join(str(value) for value in row) + "\n")
    with open(folder / "plusargs", "w") as out:
        for chain, length, _, parity, _, _ in rows:
            out.write(f"+length{chain}={length} +invert{chain}={parity}\n")
    for chain, length, latch_count, parity, _, _ in rows:
        print(f"trace: chain {chain} has {length} flip-flops and {latch_count} lockup latches"
              + (", inverted" if parity else ""))
    print(f"trace: {len(visited)} of {len(flops) + len(latches)} scan flip-flops and latches on chains")
    return problems


def clock_sinks(netlist, root_net):
    """Clock pins of scan flip-flops below a root: the deepest, the shallowest
    and one between, with the buffers on the way to each."""
    depth = {root_net: 0}
    front = [root_net]
    sinks = []
    while front:
        following = []
        for net in front:
            for name, pin in netlist.loads.get(net, []):
                if name == "assign":
                    if pin not in depth:
                        depth[pin] = depth[net]
                        following.append(pin)
                    continue
                cell = netlist.cell(name)
                if (BUFFERS.fullmatch(cell) or INVERTERS.fullmatch(cell)) and pin == "A":
                    output = netlist.instances[name][1].get("X") or netlist.instances[name][1].get("Y")
                    if output and output not in depth:
                        depth[output] = depth[net] + 1
                        following.append(output)
                elif pin == "CLK" and SCAN_FLOPS.fullmatch(cell):
                    sinks.append((depth[net], name))
        front = following
    if not sinks:
        return [], 0
    sinks.sort()
    picked = []
    for item in (sinks[0], sinks[len(sinks) // 2], sinks[-1]):
        if item not in picked:
            picked.append(item)
    return picked, len(sinks)


def find_clocks(netlist):
    problems = []
    probes = []
    for domain, prefix in (("core", "u_occ_core."), ("link", "u_occ_link.")):
        muxes = [name for name in netlist.instances
                 if name.startswith(prefix) and re.fullmatch(r"mux2_\d+", netlist.cell(name))]
        gates = [name for name in netlist.instances
                 if name.startswith(prefix) and re.fullmatch(r"sdlclkp_\d+", netlist.cell(name))]
        if len(muxes) != 1 or len(gates) != 1:
            problems.append(f"{prefix} has {len(muxes)} mux2 and {len(gates)} sdlclkp cells, expected one of each")
            continue
        for name in muxes + gates:
            print(f"trace: {name} is {netlist.cell(name)}")
        root = netlist.instances[muxes[0]][1].get("X")
        if root is None:
            problems.append(f"{muxes[0]} drives nothing")
            continue
        sinks, total = clock_sinks(netlist, root)
        if not sinks:
            problems.append(f"no scan flip-flop below {muxes[0]}")
            continue
        probes.append((domain, "mux", muxes[0], "X", 0))
        probes.append((domain, "gate", gates[0], "GCLK", 0))
        for level, name in sinks:
            probes.append((domain, "sink", name, "CLK", level))
        print(f"trace: {domain} root {muxes[0]} reaches {total} flip-flop clock pins,"
              f" {sinks[0][0]} to {sinks[-1][0]} buffers deep")
    return probes, problems


def write_probes(netlist, probes, renamed, folder):
    with open(folder / "probes.txt", "w") as out:
        out.write("probe domain kind instance pin buffers\n")
        for index, (domain, kind, name, pin, level) in enumerate(probes):
            out.write(f"{index} {domain} {kind} {name} {pin} {level}\n")
    with open(folder / "probes.vh", "w") as out:
        out.write(f"localparam PROBES = {len(probes)};\n")
        out.write("wire [PROBES-1:0] probe;\n")
        for index, (domain, kind, name, pin, level) in enumerate(probes):
            out.write(f"assign probe[{index}] = dut.{netlist.verilog_name(renamed.get(name, name))}.{pin};\n")


def sdf_path(text):
    """Instance and pin of an SDF path, unescaped; no instance for a port."""
    divider = -1
    position = 0
    while position < len(text):
        if text[position] == "\\":
            position += 2
            continue
        if text[position] == "/":
            divider = position
        position += 1
    unescape = lambda part: re.sub(r"\\(.)", r"\1", part)
    if divider < 0:
        return None, unescape(text)
    return unescape(text[:divider]), unescape(text[divider + 1:])


def convert_sdf(source, target, instances, pick):
    """Copy of an SDF file for Icarus: plain instance names, one value of
    each triple (the max of a slow corner, the min of a fast one), no timing
    checks or operating conditions, and only the cells that are simulated."""
    left_out = {name for name, (_, master, kept) in instances.items() if master.startswith("sky130_sram_") or not kept}
    triple = re.compile(r"\(\s*(-?[0-9.eE+-]*)\s*:\s*(-?[0-9.eE+-]*)\s*:\s*(-?[0-9.eE+-]*)\s*\)")

    def one_value(match):
        low, typical, high = match.groups()
        value = (high or typical or low) if pick == "max" else (low or typical or high)
        if not value:
            raise NetlistError(f"an empty delay triple {match.group()}")
        return f"({value})"

    def plain(path):
        instance, pin = sdf_path(path)
        if instance is None:
            return pin, None
        if instance not in instances:
            raise NetlistError(f"SDF names {instance}, which the netlist does not hold")
        return f"{instances[instance][0]}/{pin}", instance

    counts = defaultdict(int)
    block = []
    depth = 0
    skip_depth = None
    drop_cell = False
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            stripped = line.strip()
            opened = len(re.findall(r"(?<!\\)\(", line))
            closed = len(re.findall(r"(?<!\\)\)", line))
            if skip_depth is not None:
                depth += opened - closed
                if depth < skip_depth:
                    skip_depth = None
                continue
            if re.match(r"\((VOLTAGE|PROCESS|TEMPERATURE)\b", stripped):
                continue
            if stripped.startswith("(TIMINGCHECK"):
                skip_depth = depth + 1
                depth += opened - closed
                if depth < skip_depth:
                    skip_depth = None
                counts["timing check blocks left out"] += 1
                continue
            match = re.match(r"(\s*)\(INSTANCE\s+(\S+)\s*\)", line)
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(2))
                if name not in instances:
                    raise NetlistError(f"SDF names {name}, which the netlist does not hold")
                drop_cell = name in left_out
                line = f"{match.group(1)}(INSTANCE {instances[name][0]})\n"
            match = re.match(r"(\s*)\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(.*)$", line)
            if match:
                first, first_instance = plain(match.group(2))
                second, second_instance = plain(match.group(3))
                if first_instance in left_out or second_instance in left_out:
                    counts["interconnects left out"] += 1
                    line = ""
                else:
                    line = f"{match.group(1)}(INTERCONNECT {first} {second} {match.group(4)}\n"
                    counts["interconnects"] += 1
            elif "(IOPATH" in line and not drop_cell:
                counts["cell arcs"] += 1
            line = triple.sub(one_value, line)
            depth += opened - closed
            if stripped == "(CELL" and depth == 2:
                block = [line]
                drop_cell = False
                continue
            if block:
                block.append(line)
                if depth == 1:
                    if drop_cell:
                        counts["cells left out"] += 1
                    else:
                        writer.write("".join(block))
                        counts["cells"] += 1
                    block = []
                continue
            writer.write(line)
    if depth != 0:
        raise NetlistError(f"{source} ends with {depth} open parentheses")
    return counts


def missing_models(netlist, models, folder):
    """Empty modules for cells without pins, such as taps and fill."""
    defined = set()
    for path in models:
        defined.update(re.findall(r"^\s*module\s+\\?([A-Za-z_][A-Za-z0-9_$]*)", Path(path).read_text(), re.MULTILINE))
    connected = defaultdict(bool)
    for master, pins in netlist.instances.values():
        connected[master] |= bool(pins)
    problems = []
    with open(folder / "physical_cells.v", "w") as out:
        for master in sorted(connected):
            if master in defined:
                continue
            if connected[master]:
                problems.append(f"no simulation model of {master}")
            else:
                out.write(f"module {master} ();\nendmodule\n")
    return problems


def main():
    arguments = sys.argv[1:]
    if arguments[:1] == ["sdf"]:
        if len(arguments) != 5 or arguments[4] not in ("min", "max"):
            print("FAIL: usage: gate_netlist.py sdf SDF INSTANCES OUTPUT min|max")
            return 2
        try:
            instances = {}
            for line in Path(arguments[2]).read_text().splitlines():
                original, simulated, master, kept = line.split()
                instances[original] = (simulated, master, kept == "1")
            counts = convert_sdf(arguments[1], arguments[3], instances, arguments[4])
        except (NetlistError, OSError, ValueError) as error:
            print(f"FAIL: {error}")
            return 1
        if not counts["cell arcs"] or not counts["interconnects"]:
            print(f"FAIL: {arguments[1]} holds no delays")
            return 1
        for what, count in sorted(counts.items()):
            print(f"sdf: {count} {what}")
        return 0
    whole = "--whole" in arguments
    arguments = [argument for argument in arguments if argument != "--whole"]
    if len(arguments) < 3 or arguments[0] not in ("chains", "clocks"):
        print("FAIL: usage: gate_netlist.py chains|clocks [--whole] NETLIST OUTDIR [MODEL...]")
        return 2
    mode, path, folder, models = arguments[0], Path(arguments[1]), Path(arguments[2]), arguments[3:]
    folder.mkdir(parents=True, exist_ok=True)
    try:
        netlist = Netlist(path)
        if netlist.module != "lavalier_hcl":
            raise NetlistError(f"module {netlist.module}, expected lavalier_hcl")
        problems = missing_models(netlist, models, folder) if models else []
        keep = None
        if mode == "chains":
            problems += trace_chains(netlist, folder)
            open_pins = None
            if not whole:
                keep = netlist.shift_cone()
                open_pins = {master: DATA_PINS for master, _ in netlist.instances.values()
                             if SCAN_FLOPS.fullmatch(master[len(CELL_PREFIX):])}
                print(f"trace: {len(keep)} of {len(netlist.instances)} cells can reach a scan chain in shift")
            renamed = netlist.write_copy(folder / "netlist.v", keep, open_pins)
            print(f"trace: {len(renamed)} cells renamed, whose names are also net names")
        else:
            # only the fan-in of the probed pins is simulated: the delays come
            # from the SDF, which was written for the whole block
            probes, found = find_clocks(netlist)
            problems += found
            keep = {name for _, kind, name, _, _ in probes if kind == "sink"}
            nets = [netlist.instances[name][1].get(pin) for _, _, name, pin, _ in probes]
            if None in nets:
                raise NetlistError("a probed pin is open")
            keep = netlist.fan_in(nets, keep)
            print(f"trace: {len(keep)} of {len(netlist.instances)} cells in the fan-in of the probed pins")
            renamed = netlist.write_copy(folder / "netlist.v", keep, plain=True)
            write_probes(netlist, probes, renamed, folder)
        with open(folder / "instances.txt", "w") as out:
            for name, (master, _) in netlist.instances.items():
                simulated = 1 if keep is None or name in keep else 0
                out.write(f"{name} {renamed.get(name, name)} {master} {simulated}\n")
    except (NetlistError, OSError, IndexError, KeyError) as error:
        print(f"FAIL: {error}")
        return 1
    for problem in problems:
        print(f"FAIL: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
