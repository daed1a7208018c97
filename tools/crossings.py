#!/usr/bin/env python3
# ============================================================================
# crossings.py : clock crossings of the netlist and their routed delays
# ============================================================================

import argparse
import json
import re
import shutil
import sys
from collections import defaultdict
from pathlib import Path

# A first synchronizer stage is a register named meta, ending in _meta, or
# ending in _meta_ and one letter (flush_meta_w). A Gray source has gray in
# its name.
FIRST_STAGE = re.compile(r"(^|_)meta(_[a-z])?$")
GRAY_SOURCE = re.compile(r"gray")

# Two outputs of one PLL are skewed by their global networks, which nextpnr
# does not report, so this assumed allowance comes off every fixed-phase bound.
PLL_SKEW_ALLOWANCE_NS = 0.5

KINDS = {
    "sync": "two-stage synchronizer",
    "gray": "Gray pointer into synchronizer",
    "held": "held bus of a handshake",
    "ebr": "block RAM read across clocks",
    "lutram": "distributed RAM read across clocks",
    "phase": "fixed phase, one PLL",
    "level": "asynchronous level into synchronizer",
    "reset": "reset synchronizer",
    "unsync": "UNSYNCHRONIZED",
}


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# cell models
# ----------------------------------------------------------------------------
COMBINATIONAL = {
    "LUT4": (["A", "B", "C", "D"], ["Z"]),
    "CCU2C": (["A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"], ["S0", "S1", "COUT"]),
    "PFUMX": (["ALUT", "BLUT", "C0"], ["Z"]),
    "L6MUX21": (["D0", "D1", "SD"], ["Z"]),
    "$_TBUF_": (["A", "E"], ["Y"]),
    "DCCA": (["CLKI", "CE"], ["CLKO"]),
}
IGNORED = {"$scopeinfo"}


def bus(prefix, count):
    return [f"{prefix}{i}" for i in range(count)]


def ebr_ports(cell):
    """Clock pin, input pins and output pins of each port of a block RAM."""
    kind = cell["type"]
    if kind == "DP16KD" and parameter_int(cell, "DATA_WIDTH_A", 18) == 36:
        # pseudo dual port: writes on A with both data halves, reads on B
        read = ["OCEB", "CEB"] + [f"ADB{i}" for i in range(5, 14)]
        inputs = (bus("DIA", 18) + bus("DIB", 18) + bus("ADA", 14) + bus("ADB", 5) + bus("CSA", 3)
                  + bus("CSB", 3) + ["CEA", "OCEA", "WEA", "WEB", "RSTA", "RSTB"])
        return {"A": ("CLKA", inputs, []), "B": ("CLKB", read, bus("DOA", 18) + bus("DOB", 18))}
    if kind == "DP16KD":
        ports = {}
        for side in "AB":
            inputs = (bus(f"DI{side}", 18) + bus(f"AD{side}", 14) + bus(f"CS{side}", 3)
                      + [f"CE{side}", f"OCE{side}", f"WE{side}", f"RST{side}"])
            ports[side] = (f"CLK{side}", inputs, bus(f"DO{side}", 18))
        return ports
    if kind == "PDPW16KD":
        write = bus("DI", 36) + bus("ADW", 9) + bus("BE", 4) + bus("CSW", 3) + ["CEW"]
        read = bus("ADR", 14) + bus("CSR", 3) + ["CER", "OCER", "RST"]
        return {"W": ("CLKW", write, []), "R": ("CLKR", read, bus("DO", 36))}
    raise CheckError(f"no port model for {kind}")


def parameter_text(cell, name, default=""):
    value = cell.get("parameters", {}).get(name, default)
    return value.strip() if isinstance(value, str) else value


def flag(value):
    value = str(value).strip()
    return bool(int(value, 2)) if re.fullmatch(r"[01]+", value) else bool(value)


def parameter_int(cell, name, default=0):
    value = parameter_text(cell, name, None)
    if value is None:
        return default
    if isinstance(value, int):
        return value
    if re.fullmatch(r"[01xz]+", value) and len(value) >= 8:
        return int(value.replace("x", "0").replace("z", "0"), 2)
    return int(value)


# ----------------------------------------------------------------------------
# netlist
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path, top=None):
        data = json.loads(Path(path).read_text())
        modules = data.get("modules", {})
        if top is None:
            tops = [n for n, m in modules.items() if flag(m.get("attributes", {}).get("top", "0"))]
            if len(tops) != 1:
                raise CheckError(f"{path}: expected one top module, found {tops}; pass --top")
            top = tops[0]
        if top not in modules:
            raise CheckError(f"{path}: no module {top}")
        self.top = top
        module = modules[top]
        self.cells = module["cells"]
        local = {n for n, m in modules.items()
                 if not flag(m.get("attributes", {}).get("blackbox", "0")) and m.get("cells") and n != top}
        hierarchical = sorted({c["type"] for c in self.cells.values() if c["type"] in local})
        if hierarchical:
            raise CheckError(f"netlist is not flat, it instantiates {hierarchical[:5]}")

        self.names = defaultdict(list)
        for name, net in module["netnames"].items():
            bits = net["bits"]
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    label = name if len(bits) == 1 else f"{name}[{index + net.get('offset', 0)}]"
                    self.names[bit].append((net.get("hide_name", 0), label))
        generated = re.compile(r"_(TRELLIS_FF|LUT4|CCU2C|DP16KD|PDPW16KD|PFUMX|L6MUX21)_")
        for bit in self.names:
            self.names[bit].sort(key=lambda item: (item[0], bool(generated.search(item[1])),
                                                   item[1].count("."), len(item[1])))

        self.driver = {}
        self.users = defaultdict(list)
        self.port_bits = {}
        for name, port in module["ports"].items():
            for bit in port["bits"]:
                if isinstance(bit, int):
                    self.port_bits[bit] = (name, port["direction"])
                    if port["direction"] in ("input", "inout"):
                        self.driver[bit] = ("<port>", name)
        for name, cell in self.cells.items():
            if cell["type"] in IGNORED:
                continue
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                direction = directions.get(port)
                if direction is None:
                    raise CheckError(f"cell {name} ({cell['type']}) has no direction for {port}")
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.users[bit].append((name, port))

    def name(self, bit):
        labels = self.names.get(bit)
        return labels[0][1] if labels else f"net {bit}"

    def all_names(self, bit):
        return [label for hidden, label in self.names.get(bit, [])]

    def pin(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        return bits[0] if bits else None

    def pin_bits(self, cell, port):
        return [b for b in self.cells[cell]["connections"].get(port, []) if isinstance(b, int)]


def short(label):
    return re.sub(r"\[\d+\]$", "", label).rsplit(".", 1)[-1]


def register(label):
    return re.sub(r"\[\d+\]$", "", label)


# ----------------------------------------------------------------------------
# clock domains
# ----------------------------------------------------------------------------
class Design:
    def __init__(self, netlist):
        self.net = netlist
        self.sequential = {}        # cell -> {group: (domain, input pins, output pins)}
        self.source_domain = {}     # (cell, output port) -> domain
        self.roots = {}             # domain root -> description
        self.pll_outputs = {}       # domain root -> (pll cell, port)
        self.unknown = set()
        self.build()

    def clock_root(self, bit, seen=None):
        net = self.net
        seen = seen or set()
        if bit in seen:
            raise CheckError(f"clock loop at {net.name(bit)}")
        seen.add(bit)
        driver = net.driver.get(bit)
        if driver is None:
            raise CheckError(f"clock net {net.name(bit)} has no driver")
        cell, port = driver
        if cell == "<port>":
            return f"port {port}", port
        kind = net.cells[cell]["type"]
        if kind == "TRELLIS_IO" and port == "O":
            return self.clock_root(net.pin(cell, "B"), seen)
        if kind == "DCCA":
            return self.clock_root(net.pin(cell, "CLKI"), seen)
        if kind == "EHXPLLL":
            root = f"pll {cell}.{port}"
            self.pll_outputs[root] = (cell, port)
            return root, net.name(bit)
        if kind == "TRELLIS_FF":
            return f"register {cell}", net.name(bit)
        raise CheckError(f"clock {net.name(bit)} passes through {kind} {cell}")

    def domain(self, cell, clock_port, inverted=False):
        bit = self.net.pin(cell, clock_port)
        if not isinstance(bit, int):
            return None
        root, label = self.clock_root(bit)
        self.roots[root] = label
        return (root, "negedge" if inverted else "posedge")

    def build(self):
        net = self.net
        for name, cell in net.cells.items():
            kind = cell["type"]
            connections = cell["connections"]
            if kind == "TRELLIS_FF":
                inverted = parameter_text(cell, "CLKMUX", "CLK") == "INV"
                domain = self.domain(name, "CLK", inverted)
                pins = ["DI"]
                if parameter_text(cell, "CEMUX", "CE") == "CE":
                    pins.append("CE")
                if parameter_text(cell, "SRMODE", "LSR_OVER_CE") != "ASYNC":
                    pins.append("LSR")
                self.sequential[name] = {"Q": (domain, pins, ["Q"])}
                self.source_domain[(name, "Q")] = domain
            elif kind in ("IDDRX1F",):
                domain = self.domain(name, "SCLK")
                self.sequential[name] = {"Q": (domain, ["RST"], ["Q0", "Q1"])}
                for port in ("Q0", "Q1"):
                    self.source_domain[(name, port)] = domain
            elif kind in ("ODDRX1F",):
                domain = self.domain(name, "SCLK")
                self.sequential[name] = {"Q": (domain, ["D0", "D1", "RST"], ["Q"])}
                self.source_domain[(name, "Q")] = domain
            elif kind in ("IFS1P3BX", "OFS1P3BX"):
                domain = self.domain(name, "SCLK")
                self.sequential[name] = {"Q": (domain, ["D", "SP"], ["Q"])}
                self.source_domain[(name, "Q")] = domain
            elif kind in ("DP16KD", "PDPW16KD"):
                groups = {}
                for side, (clock, inputs, outputs) in ebr_ports(cell).items():
                    if net.pin(name, clock) is None:
                        continue
                    inverted = parameter_text(cell, f"{clock}MUX", clock) == "INV"
                    domain = self.domain(name, clock, inverted)
                    groups[side] = (domain, [p for p in inputs if p in connections],
                                    [p for p in outputs if p in connections])
                    for port in outputs:
                        self.source_domain[(name, port)] = domain
                self.sequential[name] = groups
            elif kind == "TRELLIS_DPR16X4":
                domain = self.domain(name, "WCK", parameter_text(cell, "WCKMUX", "WCK") == "INV")
                self.sequential[name] = {"W": (domain, [p for p in ("DI", "WAD", "WRE") if p in connections], [])}
                self.source_domain[(name, "DO")] = domain
            elif kind in ("MULT18X18D", "ALU54B"):
                registered = [k for k, v in cell.get("parameters", {}).items()
                              if k.startswith("REG_") and str(v).strip() not in ("NONE", "")]
                if registered:
                    self.multiplier(name, cell, registered)
            elif kind == "EHXPLLL":
                if "LOCK" in connections:
                    self.source_domain[(name, "LOCK")] = ("pll lock", "async")
            elif kind in COMBINATIONAL or kind in IGNORED or kind in ("TRELLIS_IO", "BB"):
                pass
            else:
                self.unknown.add(kind)
        if self.unknown:
            raise CheckError(f"no cell model for {sorted(self.unknown)}")

    def multiplier(self, name, cell, registered):
        """A DSP cell with registers is taken as one register stage on its clock."""
        clocks = {str(cell["parameters"][k]).strip() for k in registered}
        if len(clocks) != 1 or not re.fullmatch(r"CLK[0-3]", next(iter(clocks))):
            raise CheckError(f"{cell['type']} {name} registers use clocks {sorted(clocks)}, "
                             "which this check does not model")
        domain = self.domain(name, next(iter(clocks)))
        if domain is None:
            raise CheckError(f"{cell['type']} {name} has registers on an unconnected clock")
        directions = cell["port_directions"]
        connections = cell["connections"]
        inputs = [p for p, d in directions.items() if d == "input" and p in connections
                  and not re.fullmatch(r"CLK[0-3]", p)]
        outputs = [p for p, d in directions.items() if d == "output" and p in connections]
        self.sequential[name] = {"R": (domain, inputs, outputs)}
        for port in outputs:
            self.source_domain[(name, port)] = domain

    # ------------------------------------------------------------------
    # cones
    # ------------------------------------------------------------------
    def fanin(self, cell, port):
        """Input bits that reach a combinational output."""
        net = self.net
        kind = net.cells[cell]["type"]
        connections = net.cells[cell]["connections"]
        if kind in COMBINATIONAL:
            inputs = COMBINATIONAL[kind][0]
        elif kind in ("MULT18X18D", "ALU54B"):
            directions = net.cells[cell]["port_directions"]
            inputs = [p for p, d in directions.items() if d == "input"]
        elif kind == "TRELLIS_DPR16X4":
            inputs = ["RAD"]
        elif kind in ("TRELLIS_IO", "BB"):
            inputs = ["B"] if port == "O" else ["I", "T"]
        else:
            raise CheckError(f"no combinational model for {kind} {cell}.{port}")
        bits = []
        for name in inputs:
            for bit in connections.get(name, []):
                if isinstance(bit, int):
                    bits.append(bit)
        return bits

    def expand(self, bit):
        """Bits feeding a bit through one cell, and the sources found on the way."""
        driver = self.net.driver.get(bit)
        if driver is None:
            return [], ()
        cell, port = driver
        if cell == "<port>":
            return [], (("<pin>", port, ("pin", "async")),)
        kind = self.net.cells[cell]["type"]
        if (cell, port) in self.source_domain:
            found = ((cell, port, self.source_domain[(cell, port)]),)
            if kind == "TRELLIS_DPR16X4":
                return self.fanin(cell, port), found
            return [], found
        if kind in ("TRELLIS_IO", "BB") and port == "O":
            pad = self.net.pin(cell, "B")
            return [], (("<pin>", self.net.port_bits.get(pad, ("?",))[0], ("pin", "async")),)
        return self.fanin(cell, port), ()

    def sources(self, bit, memo):
        """Sequential outputs and pins that reach a bit through combinational cells."""
        if bit in memo:
            return memo[bit]
        stack = [(bit, False)]
        active = set()
        while stack:
            current, expanded = stack.pop()
            if current in memo:
                continue
            inputs, found = self.expand(current)
            if not expanded:
                pending = [b for b in inputs if b not in memo and b not in active]
                if pending:
                    active.add(current)
                    stack.append((current, True))
                    stack.extend((b, False) for b in pending)
                    continue
            result = set(found)
            for b in inputs:
                result |= memo.get(b, frozenset())
            memo[current] = frozenset(result)
            active.discard(current)
        return memo[bit]


# ----------------------------------------------------------------------------
# classification
# ----------------------------------------------------------------------------
class Crossing:
    def __init__(self, kind, source, destination, cell, pins, sources, reason=""):
        self.kind = kind
        self.source = source
        self.destination = destination
        self.cell = cell
        self.pins = pins
        self.sources = sources
        self.reason = reason
        self.delay = None
        self.bound = None
        self.bound_text = ""


def classify(design):
    net = design.net
    memo = {}
    crossings = []
    first_stages = set()
    second_stages = set()
    pending = []

    # inputs that take another clock
    for cell, groups in design.sequential.items():
        for group, (domain, pins, outputs) in groups.items():
            if domain is None:
                continue
            foreign = {}
            for pin in pins:
                for source in [s for bit in net.pin_bits(cell, pin) for s in design.sources(bit, memo)]:
                    source_domain = source[2]
                    if source_domain[0] == "pin":
                        continue
                    if source_domain[0] != domain[0]:
                        foreign.setdefault(pin, set()).add(source)
            if foreign:
                pending.append((cell, group, domain, pins, foreign))

    # first stages and their second stages
    for cell, group, domain, pins, foreign in pending:
        if net.cells[cell]["type"] != "TRELLIS_FF" or set(foreign) != {"DI"}:
            continue
        bit = net.pin(cell, "DI")
        driver = net.driver.get(bit)
        if driver is None or driver[0] == "<port>" or driver not in design.source_domain \
                or net.cells[driver[0]]["type"] not in ("TRELLIS_FF", "EHXPLLL"):
            continue
        q = net.pin(cell, "Q")
        names = net.all_names(q)
        if not any(FIRST_STAGE.search(short(n)) for n in names):
            continue
        users = net.users.get(q, [])
        if users and all(net.cells[u]["type"] == "TRELLIS_FF" and p == "DI"
                         and design.sequential[u]["Q"][0] == domain for u, p in users):
            first_stages.add(cell)
            second_stages.update(u for u, p in users)

    # registers fed from a second stage, at most two deep
    derived = set(second_stages)
    for _ in range(2):
        grown = set()
        for cell, groups in design.sequential.items():
            if net.cells[cell]["type"] != "TRELLIS_FF" or cell in derived:
                continue
            domain, pins, outputs = groups["Q"]
            for pin in pins:
                bit = net.pin(cell, pin)
                if bit is not None and any(s[0] in derived and s[2] == domain
                                           for s in design.sources(bit, memo)):
                    grown.add(cell)
                    break
        derived |= grown

    # kinds
    plls = design.pll_outputs
    for cell, group, domain, pins, foreign in pending:
        kind_of_cell = net.cells[cell]["type"]
        sources = set().union(*foreign.values())
        source_domains = {s[2] for s in sources}
        for source_domain in sorted(source_domains):
            group_sources = sorted(s for s in sources if s[2] == source_domain)
            kind, reason = None, ""
            if cell in first_stages:
                source_names = [n for s in group_sources
                                for n in net.all_names(net.pin(s[0], s[1]))]
                kind = "gray" if any(GRAY_SOURCE.search(short(n)) for n in source_names) else "sync"
                if source_domain[0] == "pll lock":
                    kind = "level"
            elif kind_of_cell == "TRELLIS_FF" and all(net.cells[s[0]]["type"] == "TRELLIS_DPR16X4"
                                                     for s in group_sources):
                kind = "lutram"
            elif kind_of_cell == "TRELLIS_FF" and source_domain[0] == "pll lock":
                kind, reason = "unsync", "PLL lock taken without a two-stage synchronizer"
            elif kind_of_cell == "TRELLIS_FF":
                own = set()
                for pin in pins:
                    for bit in net.pin_bits(cell, pin):
                        own |= {s[0] for s in design.sources(bit, memo) if s[2] == domain}
                if own & derived:
                    kind = "held"
                elif any(FIRST_STAGE.search(short(n)) for n in net.all_names(net.pin(cell, "Q"))):
                    kind, reason = "unsync", "first stage is fed through logic or has no second stage"
                elif set(foreign) == {"DI"} and net.driver.get(net.pin(cell, "DI")) in design.source_domain:
                    kind, reason = "unsync", "direct capture, and the register is not named as a first stage"
                else:
                    kind, reason = "unsync", "no synchronized enable qualifies the capture"
            else:
                own = set()
                for pin in pins:
                    for bit in net.pin_bits(cell, pin):
                        own |= {s[0] for s in design.sources(bit, memo) if s[2] == domain}
                if own & derived:
                    kind = "held"
                else:
                    kind, reason = "unsync", f"{kind_of_cell} input fed from another clock"
            if kind == "unsync" and source_domain[0] in plls and domain[0] in plls \
                    and plls[source_domain[0]][0] == plls[domain[0]][0]:
                kind, reason = "phase", ""
            crossings.append(Crossing(kind, source_domain, domain, cell,
                                      sorted(p for p in foreign if any(s[2] == source_domain
                                                                       for s in foreign[p])),
                                      group_sources, reason))

    # block RAM written on one clock and read on another
    for cell, groups in design.sequential.items():
        if net.cells[cell]["type"] not in ("DP16KD", "PDPW16KD"):
            continue
        writers, readers = {}, {}
        for group, (domain, pins, outputs) in groups.items():
            if domain is None:
                continue
            enables = [net.pin(cell, p) for p in pins if re.fullmatch(r"WE[AB]?|CEW", p)]
            if any(net.pin_bits(cell, p) for p in pins if re.fullmatch(r"DI[AB]?\d+", p)) \
                    and any(e not in (None, "0") for e in enables):
                writers[group] = domain
            if any(net.users.get(net.pin(cell, p)) for p in outputs if net.pin(cell, p) is not None):
                readers[group] = domain
        for write in writers.values():
            for read in readers.values():
                if write[0] != read[0]:
                    crossings.append(Crossing("ebr", write, read, cell, [], []))

    # asynchronous resets from another clock
    for cell, groups in design.sequential.items():
        if net.cells[cell]["type"] != "TRELLIS_FF":
            continue
        ff = net.cells[cell]
        if parameter_text(ff, "SRMODE", "LSR_OVER_CE") != "ASYNC":
            continue
        bit = net.pin(cell, "LSR")
        if not isinstance(bit, int):
            continue
        domain = groups["Q"][0]
        foreign = {s for s in design.sources(bit, memo)
                   if s[2][0] != "pin" and s[2][0] != domain[0]}
        if not foreign:
            continue
        data = net.pin(cell, "DI")
        driver = net.driver.get(data) if data is not None else None
        chain = (data is None or driver is None
                 or (driver[0] in design.sequential and net.cells[driver[0]]["type"] == "TRELLIS_FF"
                     and net.pin(driver[0], "LSR") == bit))
        for source_domain in sorted({s[2] for s in foreign}):
            group_sources = sorted(s for s in foreign if s[2] == source_domain)
            if chain:
                crossings.append(Crossing("reset", source_domain, domain, cell, ["LSR"], group_sources))
            else:
                crossings.append(Crossing("unsync", source_domain, domain, cell, ["LSR"], group_sources,
                                          "asynchronous reset from another clock on a register that "
                                          "is not a reset synchronizer stage"))
    return crossings, first_stages, second_stages


# ----------------------------------------------------------------------------
# routed delays
# ----------------------------------------------------------------------------
def normal_clock(name):
    name = re.sub(r"^(posedge|negedge) ", "", name)
    name = re.sub(r"^\$glbnet\$", "", name)
    return re.sub(r"\$TRELLIS_IO_IN$", "", name)


NEXTPNR_PINS = {
    ("TRELLIS_FF", "DI"): ["M", "DI"],
    ("ODDRX1F", "D0"): ["TXDATA0"],
    ("ODDRX1F", "D1"): ["TXDATA1"],
}


class Routed:
    def __init__(self, report_path, log_path=None):
        try:
            report = json.loads(Path(report_path).read_text())
        except (OSError, ValueError) as error:
            raise CheckError(f"cannot read report {report_path}: {error}")
        for section in ("detailed_net_timings", "fmax", "critical_paths"):
            if section not in report:
                raise CheckError(f"report {report_path} has no {section} section "
                                 "(run nextpnr with --report and --detailed-timing-report)")
        self.arrivals = defaultdict(list)
        for entry in report["detailed_net_timings"]:
            try:
                for endpoint in entry["endpoints"]:
                    low, high = endpoint["delay"]
                    self.arrivals[(endpoint["cell"], endpoint["port"])].append(
                        (normal_clock(endpoint["event"]), float(high), normal_clock(entry["event"])))
            except (KeyError, TypeError, ValueError) as error:
                raise CheckError(f"unparsed detailed net timing entry {str(entry)[:120]}: {error}")
        self.periods = {}
        for clock, figures in report["fmax"].items():
            try:
                self.periods[normal_clock(clock)] = 1000.0 / float(figures["constraint"])
            except (KeyError, TypeError, ValueError, ZeroDivisionError) as error:
                raise CheckError(f"unparsed fmax entry {clock}: {error}")
        if log_path:
            pattern = re.compile(r"^Info: constraining clock net '(.+)' to ([\d.]+) MHz$")
            derived = re.compile(r"^Info:\s+Derived frequency constraint of ([\d.]+) MHz for net (\S+)$")
            for line in Path(log_path).read_text(errors="replace").splitlines():
                match = pattern.match(line)
                if match:
                    self.periods.setdefault(normal_clock(match.group(1)), 1000.0 / float(match.group(2)))
                match = derived.match(line)
                if match:
                    self.periods.setdefault(normal_clock(match.group(2)), 1000.0 / float(match.group(1)))
        self.cross_endpoints = []
        for path in report["critical_paths"]:
            start, end = normal_clock(path["from"]), normal_clock(path["to"])
            if start != end and "<async>" not in (path["from"], path["to"]) and path["path"]:
                self.cross_endpoints.append((start, end, path["path"][-1]["to"]["cell"]))

    def arrival(self, cell, cell_type, pins):
        worst = None
        events = set()
        for pin in pins:
            for name in NEXTPNR_PINS.get((cell_type, pin), [pin]):
                for event, delay, launch in self.arrivals.get((cell, name), []):
                    events.add(event)
                    worst = delay if worst is None else max(worst, delay)
        return worst, events


def ram_read_delay(grade):
    """Write clock to read data of a distributed RAM, from the Trellis timing database."""
    tool = shutil.which("ecppack")
    roots = [Path(tool).resolve().parent.parent / "share" / "trellis"] if tool else []
    roots.append(Path("/usr/local/share/trellis"))
    grades = [grade] if grade else [6, 7, 8]
    worst = None
    for root in roots:
        for speed in grades:
            path = root / "database" / "ECP5" / "timing" / f"speed_{speed}" / "cells.json"
            if not path.exists():
                continue
            for entry in json.loads(path.read_text()).get("SDPRAME", []):
                if entry.get("type") == "IOPath" and entry.get("from_pin") == "WCK":
                    delay = max(entry["rising"] + entry["falling"]) / 1000.0
                    worst = delay if worst is None else max(worst, delay)
        if worst is not None:
            return worst
    raise CheckError("no Trellis timing database for the distributed RAM read delay")


def clock_label(design, domain):
    root, edge = domain
    if root in ("pll lock", "pin"):
        return root
    label = design.roots.get(root, root)
    return label if edge == "posedge" else f"{label} (negedge)"


def pll_phase_bound(design, source, destination, period):
    """Launch on one PLL output to the next capture edge on another, in ns."""
    source_cell, source_port = design.pll_outputs[source[0]]
    destination_cell, destination_port = design.pll_outputs[destination[0]]
    pll = design.net.cells[source_cell]
    divide = {p: parameter_int(pll, f"{p}_DIV", 8) for p in (source_port, destination_port)}
    if divide[source_port] != divide[destination_port]:
        raise CheckError(f"{source_port} and {destination_port} of {source_cell} differ in frequency")
    vco = period / divide[destination_port]

    def phase(port):
        return (parameter_int(pll, f"{port}_CPHASE") + parameter_int(pll, f"{port}_FPHASE") / 8.0) * vco

    offset = (phase(destination_port) - phase(source_port)) % period
    window = offset if offset > 1e-9 else period
    return window - PLL_SKEW_ALLOWANCE_NS, window


def apply_routing(design, crossings, routed, grade=None):
    net = design.net
    problems = []

    # clock names of the netlist against those of nextpnr
    mapping = defaultdict(set)
    for cell, groups in design.sequential.items():
        cell_type = net.cells[cell]["type"]
        for group, (domain, pins, outputs) in groups.items():
            if domain is None:
                continue
            worst, events = routed.arrival(cell, cell_type, pins)
            mapping[domain[0]] |= events
    names = {}
    for root, events in mapping.items():
        if len(events) > 1:
            problems.append(f"clock {design.roots.get(root, root)} maps to several nextpnr clocks {sorted(events)}")
        elif events:
            names[root] = events.pop()
    for root, label in design.roots.items():
        if root not in names:
            normal = normal_clock(label)
            names[root] = normal if normal in routed.periods else label

    def period(domain):
        name = names.get(domain[0])
        if name not in routed.periods:
            raise CheckError(f"no period for clock {clock_label(design, domain)} "
                             f"(nextpnr name {name}); pass the nextpnr log")
        return routed.periods[name]

    for crossing in crossings:
        cell_type = net.cells[crossing.cell]["type"]
        kind = crossing.kind
        worst, events = routed.arrival(crossing.cell, cell_type, crossing.pins)
        if kind in ("ebr", "reset", "level", "unsync"):
            crossing.bound_text = {"ebr": "no fabric path", "reset": "none needed",
                                   "level": "no launch clock", "unsync": "n/a"}[kind]
            crossing.delay = worst if kind == "unsync" else None
            continue
        if worst is None:
            problems.append(f"no routed arrival for {crossing.cell} pins {crossing.pins} in the report")
            continue
        crossing.delay = worst
        destination_period = period(crossing.destination)
        if kind == "sync":
            crossing.bound = 2.0 * destination_period
            crossing.bound_text = "2 destination periods"
        elif kind == "gray":
            crossing.bound = min(period(crossing.source), destination_period)
            crossing.bound_text = "shorter period of the two"
        elif kind == "held":
            crossing.bound = destination_period
            crossing.bound_text = "destination period"
        elif kind == "lutram":
            # nextpnr times the read address only, so the write clock to output
            # delay of the RAM is added from the timing database
            crossing.delay = worst + ram_read_delay(grade)
            crossing.bound = destination_period
            crossing.bound_text = "destination period"
        elif kind == "phase":
            crossing.bound, window = pll_phase_bound(design, crossing.source, crossing.destination,
                                                     destination_period)
            crossing.bound_text = f"{window:.2f} ns phase window less {PLL_SKEW_ALLOWANCE_NS} ns"

    # every cross-domain path that nextpnr names must be one of ours
    ends = {c.cell for c in crossings}
    for start, end, cell in routed.cross_endpoints:
        if cell not in ends:
            problems.append(f"nextpnr reports a path from {start} to {end} ending at {cell}, "
                            "which the netlist trace did not find")
    return problems


# ----------------------------------------------------------------------------
# report
# ----------------------------------------------------------------------------
def table(design, crossings, routed):
    rows = defaultdict(list)
    for crossing in crossings:
        key = (clock_label(design, crossing.source), clock_label(design, crossing.destination), crossing.kind)
        rows[key].append(crossing)
    lines = []
    header = ("Source clock", "Destination clock", "Kind", "Count", "Worst ns", "Bound ns", "Result")
    body = []
    failed = False
    for key in sorted(rows, key=lambda k: (k[2] != "unsync", k)):
        group = rows[key]
        kind = key[2]
        delays = [c.delay for c in group if c.delay is not None]
        worst = max(delays) if delays else None
        bounds = [c.bound for c in group if c.bound is not None]
        bound = min(bounds) if bounds else None
        if kind == "unsync":
            result = "FAIL"
        elif routed is None:
            result = "listed"
        elif kind in ("ebr", "reset", "level"):
            result = "pass"
        elif worst is None or bound is None:
            result = "FAIL"
        else:
            result = "pass" if all(c.delay <= c.bound for c in group) else "FAIL"
        failed |= result == "FAIL"
        body.append((key[0], key[1], KINDS[kind], str(len(group)),
                     f"{worst:.2f}" if worst is not None else "n/a",
                     f"{bound:.2f}" if bound is not None else group[0].bound_text or "n/a", result))
    widths = [max(len(r[i]) for r in body + [header]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines.append(rule)
    lines.append("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in body:
        lines.append("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines, failed


def detail(design, crossings):
    net = design.net
    lines = []
    for crossing in sorted(crossings, key=lambda c: (c.kind, c.cell)):
        if crossing.kind == "ebr":
            destination = crossing.cell
        elif net.cells[crossing.cell]["type"] == "TRELLIS_FF":
            destination = net.name(net.pin(crossing.cell, "Q"))
        else:
            destination = f"{crossing.cell} ({', '.join(crossing.pins)})"
        sources = sorted({register(net.name(net.pin(s[0], s[1]))) if s[0] != "<pin>" else s[1]
                          for s in crossing.sources})
        delay = f"{crossing.delay:.2f} ns" if crossing.delay is not None else "n/a"
        bound = f"{crossing.bound:.2f} ns" if crossing.bound is not None else crossing.bound_text
        text = f"{crossing.kind:7} {destination} <- {', '.join(sources[:4])}"
        if len(sources) > 4:
            text += f" and {len(sources) - 4} more"
        text += f"  [{delay} / {bound}]"
        if crossing.reason:
            text += f"  {crossing.reason}"
        lines.append(text)
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description="List and bound the clock crossings of a netlist.")
    parser.add_argument("netlist", help="flattened Yosys JSON netlist")
    parser.add_argument("--report", help="nextpnr --report JSON written with --detailed-timing-report")
    parser.add_argument("--log", help="nextpnr log, for clock constraints without an Fmax entry")
    parser.add_argument("--top", help="top module name")
    parser.add_argument("--grade", type=int, choices=(6, 7, 8),
                        help="speed grade, for the distributed RAM read delay (default the slowest)")
    parser.add_argument("--structure-only", action="store_true",
                        help="classify without a routed report; delays are not checked")
    parser.add_argument("--list", action="store_true", help="print every crossing")
    parser.add_argument("--held", action="store_true", help="print the held buses")
    args = parser.parse_args(argv)

    try:
        design = Design(Netlist(args.netlist, args.top))
        crossings, first_stages, second_stages = classify(design)
        routed = None
        problems = []
        if args.report:
            routed = Routed(args.report, args.log)
            problems = apply_routing(design, crossings, routed, args.grade)
    except CheckError as error:
        print(f"crossings: FAIL: {error}")
        return 2

    lines, failed = table(design, crossings, routed)
    print(f"crossings: {args.netlist}" + (f" with {args.report}" if args.report else ", no routed report"))
    print("\n".join(lines))
    unsync = [c for c in crossings if c.kind == "unsync"]
    violations = [c for c in crossings if c.delay is not None and c.bound is not None and c.delay > c.bound]
    if args.list:
        print("\n".join(detail(design, crossings)))
    else:
        if unsync or violations:
            print("\n".join(detail(design, unsync + violations)))
        if args.held:
            print("\n".join(detail(design, [c for c in crossings if c.kind == "held"])))
    for problem in problems:
        print(f"crossings: {problem}")
    total = len(crossings)
    unchecked = routed is None and not args.structure_only
    status = "FAIL" if failed or problems or unsync or violations or unchecked else "PASS"
    print(f"crossings: {total} crossing endpoints, {len(unsync)} unsynchronized, "
          f"{len(violations)} over their bound, {len(problems)} unresolved: {status}"
          + ("" if routed is not None else " (no routed report, delays unchecked)"))
    return 0 if status == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
