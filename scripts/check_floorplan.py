"""Floorplan and scan targets of the specification, held against a placed database and the flow settings.

Run inside OpenROAD: CHECK_ODB=db CHECK_SETTINGS=flow/config.mk openroad -python -exit scripts/check_floorplan.py
"""

import os
import re
import sys

import odb

UTILIZATION = (47.0, 49.0)
RATIO = (1.4, 1.6)
HALO_UM = 5.0
CHAINS = 16
SIGNAL_LAYERS = ("M2", "M7")
SIDES = {"in_": "west", "out_": "east", "clk_": "north", "rst_": "north", "reg_": "north", "scan_": "south"}
BANKS = {"fakeram_256x128": "NODE", "fakeram7_256x32": "HEAD", "fakeram_256x64": "BUFFER"}

failures = []


def check(ok, text):
    print(("pass  " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


def read_settings(path):
    """The plain NAME = value lines of a make file."""
    settings = {}
    with open(path) as stream:
        for line in stream:
            found = re.match(r"^([A-Z0-9_]+)\s*=\s*(.*?)\s*$", line)
            if found:
                settings[found[1]] = found[2]
    return settings


def area(master):
    return master.getWidth() * master.getHeight()


def overlap(one, other):
    return one.xMin() < other.xMax() and other.xMin() < one.xMax() and one.yMin() < other.yMax() and other.yMin() < one.yMax()


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_domain(net, cache):
    """The clock port behind a clock net, through clock gates and buffers."""
    seen = []
    while net.getName() not in cache:
        seen.append(net.getName())
        if net.getBTerms():
            cache[net.getName()] = net.getBTerms()[0].getName()
            break
        driver = driver_of(net)
        if driver is None:
            cache[net.getName()] = None
            break
        inst = driver.getInst()
        master = inst.getMaster().getName()
        pin = "CLK" if master.startswith("ICG") else "A" if master.startswith("BUF") else None
        if pin is None or inst.findITerm(pin).getNet() is None:
            cache[net.getName()] = None
            break
        net = inst.findITerm(pin).getNet()
    for name in seen:
        cache[name] = cache[net.getName()]
    return cache[net.getName()]


def data_source(net):
    """The port or flop that drives a net, through buffers."""
    while net is not None:
        if net.getBTerms():
            return "port", net.getBTerms()[0].getName()
        driver = driver_of(net)
        if driver is None:
            return None, None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("SDF"):
            return "flop", inst
        if not master.startswith("BUF"):
            return None, None
        net = inst.findITerm("A").getNet()
    return None, None


def chain_successors(net):
    """Scan inputs, lockup latch inputs and scan outputs that a net reaches through buffers."""
    found, nets = [], [net]
    while nets:
        net = nets.pop()
        found += [("port", bterm) for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst, pin = iterm.getInst(), iterm.getMTerm().getName()
            master = inst.getMaster().getName()
            if master.startswith("SDF") and pin == "SI":
                found.append(("flop", inst))
            elif master.startswith("DLL") and pin == "D":
                found.append(("lockup", inst))
            elif master.startswith("BUF") and pin == "A":
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    nets.append(output)
            elif master.startswith("AND2") and pin in ("A", "B"):
                # The gate that stitching puts at each scan_out passes the chain while scan_en is high
                other = inst.findITerm("B" if pin == "A" else "A").getNet()
                output = inst.findITerm("Y").getNet()
                if output is not None and data_source(other) == ("port", "scan_en"):
                    nets.append(output)
    return found


def main():
    settings = read_settings(os.environ.get("CHECK_SETTINGS", "flow/config.mk"))
    path = os.environ.get("CHECK_ODB", "build/flow/5_place.odb")
    if not os.path.exists(path):
        check(False, f"database {path} exists")
        return
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    die, core = block.getDieArea(), block.getCoreArea()
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]

    # Settings against the targets
    halo = float(settings.get("FLOOR_HALO", "nan"))
    check(halo >= HALO_UM, f"settings: macro halo {halo:g} um (at least {HALO_UM:g})")
    target = float(settings.get("FLOOR_UTILIZATION", "nan"))
    check(UTILIZATION[0] <= target <= UTILIZATION[1], f"settings: utilization {target:g} % ({UTILIZATION[0]:g} to {UTILIZATION[1]:g})")
    check(settings.get("SCAN_CHAINS") == str(CHAINS), f"settings: {settings.get('SCAN_CHAINS')} scan chains ({CHAINS})")
    layers = (settings.get("ROUTING_LAYER_MIN"), settings.get("ROUTING_LAYER_MAX"))
    check(layers == SIGNAL_LAYERS, f"settings: signal layers {layers[0]} to {layers[1]} ({SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]})")

    # Utilization: cells, taps and macros over the core
    used = sum(area(inst.getMaster()) for inst in insts) / dbu**2
    core_area = core.dx() * core.dy() / dbu**2
    percent = 100 * used / core_area
    check(UTILIZATION[0] <= percent <= UTILIZATION[1],
          f"utilization {percent:.2f} % ({used:.0f} of {core_area:.0f} um2; {UTILIZATION[0]:g} to {UTILIZATION[1]:g})")
    ratio = core.dx() / core.dy()
    check(RATIO[0] <= ratio <= RATIO[1], f"outline {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um, ratio {ratio:.3f} ({RATIO[0]:g} to {RATIO[1]:g})")

    # Keep-outs: each macro's halo as set, and no row or standard cell inside it
    rows = [row.getBBox() for row in block.getRows()]
    cells = [inst for inst in insts if not inst.getMaster().isBlock() and inst.isPlaced()]
    for macro in macros:
        box, halo_box = macro.getBBox(), macro.getHalo()
        sides = [] if halo_box is None else [halo_box.xMin(), halo_box.yMin(), halo_box.xMax(), halo_box.yMax()]
        check(len(sides) == 4 and all(abs(side - halo * dbu) < 1 for side in sides),
              f"{macro.getName()}: halo {[side / dbu for side in sides]} um ({halo:g} each side)")
        zone = odb.Rect(box.xMin() - round(halo * dbu) + 1, box.yMin() - round(halo * dbu) + 1,
                        box.xMax() + round(halo * dbu) - 1, box.yMax() + round(halo * dbu) - 1)
        inside = [row for row in rows if overlap(row, zone)]
        crowding = [cell.getName() for cell in cells if overlap(cell.getBBox(), zone)]
        check(not inside and not crowding, f"{macro.getName()}: keep-out holds ({len(inside)} rows, {len(crowding)} cells inside)")

    # Macro orientation as designed, and pins facing the core rather than the die edge
    middle = (core.yMin() + core.yMax()) / 2
    for macro in macros:
        kind = BANKS.get(macro.getMaster().getName())
        if kind is None:
            check(False, f"{macro.getName()}: {macro.getMaster().getName()} has no designed orientation")
            continue
        box = macro.getBBox()
        row = 0 if (box.yMin() + box.yMax()) / 2 > middle else 1
        wanted = settings.get(f"FLOOR_{kind}_ORIENT", "").split()
        orient = macro.getOrient()
        check(len(wanted) == 2 and orient == wanted[row],
              f"{macro.getName()}: orientation {orient} ({wanted[row] if len(wanted) == 2 else 'not set'} in the {('north', 'south')[row]} row)")
        edges = {"west": [], "east": [], "south": [], "north": []}
        for iterm in macro.getITerms():
            if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
                continue
            pin = iterm.getBBox()
            distances = {"west": pin.xMin() - box.xMin(), "east": box.xMax() - pin.xMax(),
                         "south": pin.yMin() - box.yMin(), "north": box.yMax() - pin.yMax()}
            edges[min(distances, key=distances.get)].append(iterm)
        facing = [edge for edge, pins in edges.items() if pins]
        # A pin edge faces the die edge when no row lies between its keep-out and that edge
        reach = round(halo * dbu)
        strips = {"west": odb.Rect(die.xMin(), box.yMin(), box.xMin() - reach, box.yMax()),
                  "east": odb.Rect(box.xMax() + reach, box.yMin(), die.xMax(), box.yMax()),
                  "south": odb.Rect(box.xMin(), die.yMin(), box.xMax(), box.yMin() - reach),
                  "north": odb.Rect(box.xMin(), box.yMax() + reach, box.xMax(), die.yMax())}
        open_edges = [edge for edge in facing if strips[edge].dx() > 0 and strips[edge].dy() > 0
                      and any(overlap(row, strips[edge]) for row in rows)]
        check(len(facing) == 1 and open_edges == facing,
              f"{macro.getName()}: pins face {', '.join(facing) or 'nothing'}, with rows between them and the die edge"
              if open_edges == facing else f"{macro.getName()}: pins face the die edge to the {', '.join(facing)}")

    # Ports on their edges and layers
    horizontal, vertical = settings.get("FLOOR_PIN_LAYER_HORIZONTAL"), settings.get("FLOOR_PIN_LAYER_VERTICAL")
    misplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side = next((side for prefix, side in SIDES.items() if name.startswith(prefix)), None)
        pins = list(bterm.getBPins())
        if side is None or not pins:
            misplaced.append(f"{name} (no side or no pin)")
            continue
        layer = horizontal if side in ("west", "east") else vertical
        for bpin in pins:
            for shape in bpin.getBoxes():
                on_edge = {"west": shape.xMin() == die.xMin(), "east": shape.xMax() == die.xMax(),
                           "south": shape.yMin() == die.yMin(), "north": shape.yMax() == die.yMax()}[side]
                if not on_edge or shape.getTechLayer().getName() != layer:
                    misplaced.append(f"{name} ({shape.getTechLayer().getName()}, not on the {side} edge on {layer})")
    check(not misplaced, f"ports on their edges and layers ({len(misplaced)} misplaced{': ' + ', '.join(misplaced[:5]) if misplaced else ''})")

    # Ties beside the pins they hold, each serving one macro at most
    fanout_bound = float(settings.get("FLOOR_TIE_FANOUT", "nan"))
    distance_bound = float(settings.get("FLOOR_TIE_DISTANCE", "nan"))
    ties = [inst for inst in insts if inst.getMaster().getType() in ("CORE_TIEHIGH", "CORE_TIELOW")]
    fanouts, unplaced, idle, shared, unmeasured = [], [], [], [], []
    farthest = (0.0, None, None)
    for tie in ties:
        output = next((iterm for iterm in tie.getITerms() if iterm.isOutputSignal()), None)
        net = output.getNet() if output else None
        loads = [] if net is None else [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        ports = [] if net is None else list(net.getBTerms())
        fanouts.append((len(loads) + len(ports), tie.getName()))
        if not tie.isPlaced():
            unplaced.append(tie.getName())
            continue
        if not loads and not ports:
            idle.append(tie.getName())
            continue
        if len({iterm.getInst().getName() for iterm in loads if iterm.getInst().getMaster().isBlock()}) > 1:
            shared.append(tie.getName())
        found, x, y = output.getAvgXY()
        if not found:
            unmeasured.append(tie.getName())
            continue
        for iterm in loads:
            pin_found, pin_x, pin_y = iterm.getAvgXY()
            if not pin_found:
                unmeasured.append(f"{tie.getName()} to {iterm.getInst().getName()}/{iterm.getMTerm().getName()}")
                continue
            distance = (abs(pin_x - x) + abs(pin_y - y)) / dbu
            if distance > farthest[0]:
                farthest = (distance, tie.getName(), f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}")
        for bterm in ports:
            box = bterm.getBBox()
            distance = (abs((box.xMin() + box.xMax()) / 2 - x) + abs((box.yMin() + box.yMax()) / 2 - y)) / dbu
            if distance > farthest[0]:
                farthest = (distance, tie.getName(), f"port {bterm.getName()}")
    largest = max(fanouts, default=(0, None))
    check(ties and largest[0] <= fanout_bound and not shared and not idle and not unplaced,
          f"{len(ties)} ties, largest fanout {largest[0]} at {largest[1]} (at most {fanout_bound:g}), "
          f"{len(shared)} serving several macros, {len(idle)} driving nothing, {len(unplaced)} unplaced")
    check(ties and farthest[0] <= distance_bound and not unmeasured,
          f"largest tie-to-pin distance {farthest[0]:.2f} um, {farthest[1]} to {farthest[2]} (at most {distance_bound:g} um)" +
          (f"; not measured: {', '.join(unmeasured[:4])}" if unmeasured else ""))

    # Signal layers
    low, high = (tech.findLayer(name) for name in SIGNAL_LAYERS)
    check(block.getMinRoutingLayer() == low.getRoutingLevel() and block.getMaxRoutingLayer() == high.getRoutingLevel(),
          f"signal routing levels {block.getMinRoutingLayer()} to {block.getMaxRoutingLayer()} ({SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]})")

    # Scan chains: from each scan input to its scan output, every flop once, lockup latches between
    # clock domains, and no chain ending on a synchronizer's first stage
    flops = {inst.getName(): inst for inst in insts if inst.getMaster().getName().startswith("SDF")}
    cache, visited, problems, lengths = {}, set(), [], []
    for chain in range(CHAINS):
        port = block.findBTerm(f"scan_in[{chain}]")
        net = port.getNet() if port else None
        length, previous, lockup, end = 0, None, False, None
        while net is not None and end is None:
            successors = chain_successors(net)
            if len(successors) != 1:
                problems.append(f"chain {chain}: {len(successors)} successors after {length} flops")
                break
            kind, item = successors[0]
            if kind == "port":
                end = item.getName()
            elif kind == "lockup":
                lockup = True
                net = item.findITerm("Q").getNet()
            else:
                if item.getName() in visited:
                    problems.append(f"chain {chain}: {item.getName()} is visited twice")
                    break
                visited.add(item.getName())
                domain = clock_domain(item.findITerm("CLK").getNet(), cache)
                if previous is not None and domain != clock_domain(previous.findITerm("CLK").getNet(), cache) and not lockup:
                    problems.append(f"chain {chain}: {previous.getName()} to {item.getName()} changes clock without a lockup latch")
                lockup, previous, length = False, item, length + 1
                net = item.findITerm("QN").getNet()
        if end != f"scan_out[{chain}]":
            problems.append(f"chain {chain}: ends at {end}")
        if previous is not None:
            kind, source = data_source(previous.findITerm("D").getNet())
            own = clock_domain(previous.findITerm("CLK").getNet(), cache)
            if kind == "port" or kind == "flop" and clock_domain(source.findITerm("CLK").getNet(), cache) != own:
                problems.append(f"chain {chain}: ends on the synchronizer first stage {previous.getName()}")
        lengths.append(length)
    missing = len(flops) - len(visited)
    check(not problems and not missing and len(lengths) == CHAINS,
          f"{CHAINS} scan chains of {min(lengths)} to {max(lengths)} flops, {missing} flops outside them" +
          ("" if not problems else ": " + "; ".join(problems[:4])))


main()
if failures:
    print(f"check_floorplan: {len(failures)} failures")
    sys.exit(1)
print("check_floorplan: passed")
