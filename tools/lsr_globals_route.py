# ============================================================================
# lsr_globals_route.py : global LSR routes and buffered clock constraints
# ============================================================================
# Runs inside nextpnr-ecp5 with --pre-route, on the buffers that
# tools/lsr_globals.py adds. The route follows nextpnr's own for clocks:
# buffer to the four quadrant lines, then spine, tap and tile branch,
# and through LSR0 or LSR1 and the slice mux to each pin. The branch and the
# spine continue the lines without pips, so the nets keep ECP5_IS_GLOBAL and
# the routers leave them alone.
import json
import os
import re

GLOBALS_JSON = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/globals.json"


def fail(message):
    raise SystemExit(f"lsr_globals_route: {message}")


def pips_up(wire):
    found = []
    for pip in ctx.getPipsUphill(wire):
        found.append((pip, ctx.getPipSrcWire(pip)))
    return found


def pips_down(wire):
    found = []
    for pip in ctx.getPipsDownhill(wire):
        found.append((pip, ctx.getPipDstWire(pip)))
    return found


def location(name):
    x, y = name.split("/")[:2]
    return int(x[1:]), int(y[1:])


# ----------------------------------------------------------------------------
# global network of the device
# ----------------------------------------------------------------------------
with open(GLOBALS_JSON) as handle:
    network = json.load(handle)


def quadrant(x, y):
    for name, box in network["quadrants"].items():
        if box["x0"] <= x <= box["x1"] and box["y0"] <= y <= box["y1"]:
            return name
    fail(f"tile X{x}/Y{y} lies in no quadrant")


def tap(x):
    for column, span in network["taps"].items():
        if span["lx0"] <= x <= span["lx1"]:
            return int(column[1:]), "L"
        if span["rx0"] <= x <= span["rx1"]:
            return int(column[1:]), "R"
    fail(f"column {x} has no tap")


def spine(quad, column):
    entry = network["spines"].get(f"{quad}{column}")
    if entry is None:
        fail(f"no spine {quad}{column}")
    return entry["x"], entry["y"]


# ----------------------------------------------------------------------------
# binding
# ----------------------------------------------------------------------------
def bind_pip(pip, net):
    holder = ctx.getBoundPipNet(pip)
    if holder is not None:
        if holder.name != net:
            fail(f"pip {pip} is held by {holder.name}")
        return
    destination = ctx.getPipDstWire(pip)
    other = ctx.getBoundWireNet(destination)
    if other is not None:
        fail(f"wire {destination} is held by {other.name}")
    ctx.bindPip(pip, ctx.nets[net], STRENGTH_LOCKED)


def bind_wire(wire, net):
    holder = ctx.getBoundWireNet(wire)
    if holder is not None:
        if holder.name != net:
            fail(f"wire {wire} is held by {holder.name}")
        return False
    ctx.bindWire(wire, ctx.nets[net], STRENGTH_LOCKED)
    return True


# ----------------------------------------------------------------------------
# buffer to the quadrant lines, breadth first
# ----------------------------------------------------------------------------
def route_buffer(net, bel, line):
    source = ctx.getBelPinWire(bel, "CLKO")
    targets = {f"X0/Y0/G_{quad}PCLK{line}" for quad in network["quadrants"]}
    back = {source: None}
    queue = [source]
    reached = set()
    while queue and len(reached) < len(targets) and len(back) < 50000:
        wire = queue.pop(0)
        if wire in targets:
            reached.add(wire)
            continue
        for pip, destination in pips_down(wire):
            if destination in back:
                continue
            holder = ctx.getBoundWireNet(destination)
            if holder is not None and holder.name != net:
                continue
            back[destination] = pip
            queue.append(destination)
    if reached != targets:
        fail(f"{bel} reaches {sorted(reached)} of the lines {sorted(targets)}")
    bind_wire(source, net)
    for target in sorted(targets):
        path = []
        wire = target
        while back[wire] is not None:
            path.append(back[wire])
            wire = ctx.getPipSrcWire(back[wire])
        for pip in reversed(path):
            bind_pip(pip, net)


# ----------------------------------------------------------------------------
# tile branch to one slice LSR pin
# ----------------------------------------------------------------------------
def route_pin(net, bel, line):
    x, y = location(bel)
    pin = ctx.getBelPinWire(bel, "LSR")
    holder = ctx.getBoundWireNet(pin)
    if holder is not None:
        if holder.name != net:
            fail(f"{pin} is held by {holder.name}")
        return
    branch = f"X{x}/Y{y}/G_HPBX{line:02d}00"

    # LSR0 first, because distributed RAM takes its write enable from LSR1
    choice = None
    for mux_pip, mux in pips_up(pin):
        for wire_pip, tile_wire in pips_up(mux):
            if not (tile_wire.endswith("/LSR0") or tile_wire.endswith("/LSR1")):
                continue
            owner = ctx.getBoundWireNet(tile_wire)
            if owner is not None and owner.name != net:
                continue
            for branch_pip, source in pips_up(tile_wire):
                if source == branch:
                    candidate = (owner is None, tile_wire.endswith("/LSR1"), mux_pip, wire_pip, branch_pip)
                    if choice is None or candidate < choice:
                        choice = candidate
    if choice is None:
        fail(f"no free LSR wire from {branch} to {pin}")
    _, _, mux_pip, wire_pip, branch_pip = choice

    # branch, tap and spine, once a tile
    if bind_wire(branch, net):
        column, side = tap(x)
        tap_pips = pips_up(f"X{column}/Y{y}/{side}_HPBX{line:02d}00")
        if len(tap_pips) != 1:
            fail(f"tap of {branch} has {len(tap_pips)} drivers")
        bind_pip(tap_pips[0][0], net)
        spine_x, spine_y = spine(quadrant(x, y), column)
        spine_pips = pips_up(f"X{spine_x}/Y{spine_y}/G_VPTX{line:02d}00")
        if len(spine_pips) != 1:
            fail(f"spine of {branch} has {len(spine_pips)} drivers")
        bind_pip(spine_pips[0][0], net)
    bind_pip(branch_pip, net)
    bind_pip(wire_pip, net)
    bind_pip(mux_pip, net)


# ----------------------------------------------------------------------------
# buffers
# ----------------------------------------------------------------------------
buffers = []
for name, cell in ctx.cells:
    if cell.type == "DCCA" and "$lsr_global_" in name:
        buffers.append((name, cell))
if not buffers:
    fail("no lsr_global_<line> buffer in the netlist")

for name, cell in sorted(buffers):
    line = int(name.rsplit("_", 1)[1])
    net = cell.ports["CLKO"].net
    if net is None or not cell.bel:
        fail(f"{name} is not placed or drives nothing")
    route_buffer(net.name, cell.bel, line)
    pins = 0
    for user in net.users:
        if user.cell.type != "TRELLIS_FF" or user.port != "LSR":
            fail(f"{net.name} feeds {user.cell.name}.{user.port}, not an LSR pin")
        route_pin(net.name, user.cell.bel, line)
        pins += 1
    print(f"lsr_globals_route: {net.name} on global {line} from {cell.bel} to {pins} flip-flops")


# ----------------------------------------------------------------------------
# clock constraints
# ----------------------------------------------------------------------------
# A run with --no-pack puts the LPF frequencies on the nets in front of the
# clock buffers, and the packer step that copies them to the buffered nets does
# not run, so every clock would be timed at the default 12 MHz. The frequency of
# each buffer's input is put on its output here.
lpf = os.environ.get("PCRD_LPF")
if not lpf:
    fail("PCRD_LPF names no LPF, so the buffered clocks would go unconstrained")
with open(lpf) as handle:
    constraints = handle.read()
frequencies = {name: float(mhz) for name, mhz in re.findall(
    r'^\s*FREQUENCY\s+(?:PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s*MHZ\s*;', constraints, re.M | re.I)}
if not frequencies:
    fail(f"{lpf} has no FREQUENCY constraint")

constrained = set()
for name, cell in ctx.cells:
    if cell.type != "DCCA" or "$lsr_global_" in name:
        continue
    source = cell.ports["CLKI"].net
    output = cell.ports["CLKO"].net
    if source is None or output is None:
        continue
    clock = source.name[:-len("$TRELLIS_IO_IN")] if source.name.endswith("$TRELLIS_IO_IN") else source.name
    if clock in frequencies:
        ctx.addClock(output.name, frequencies[clock])
        constrained.add(clock)
missing = sorted(set(frequencies) - constrained)
if missing:
    fail(f"no clock buffer carries {', '.join(missing)}")
print(f"lsr_globals_route: {len(constrained)} buffered clocks constrained from {lpf}")
