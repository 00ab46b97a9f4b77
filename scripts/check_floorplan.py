import argparse
import math
import sys

import numpy
import odb

UTILIZATION_TOLERANCE = 1.0      # percentage points
ASPECT_TOLERANCE = 0.05          # relative
SIDE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5", "M7"}, "south": {"M5", "M7"}}
FUNCTIONAL_CLOCKS = {"clk_core", "clk_fab", "clk_hst"}
SPARE_REACH = 30.0               # um from any row site to an island centre
SPARE_KINDS = {"inverter_0", "inverter_1", "buffer", "nand", "nor", "and_or", "or_and", "xor",
               "flop_0", "flop_1", "clock_gate", "tie_logic", "tie_registers"}
SPARE_FREE_KINDS = {"flop_0", "flop_1", "clock_gate"}

clock_cache = {}


class Checker:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)
        return condition


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def pin_boxes(bterm):
    return [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]


def side_of(block, box):
    die = block.getDieArea()
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    return "inside"


def is_spare(inst):
    return inst.getName().startswith("spare_")


# The core is sized for the logic and macros alone, so the spare islands
# are left out of the starting utilization.
def check_outline(check, block, settings):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    used = 0.0
    spare_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith("TAPCELL"):
            continue
        if is_spare(inst):
            spare_area += area(block, master)
            continue
        used += area(block, master)
    utilization = 100.0 * used / core_area
    target = float(settings["HCE_UTILIZATION"])
    check.expect(target == 52.0, f"HCE_UTILIZATION is {target}, not the specified 52")
    check.expect(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"utilization at floorplan is {utilization:.1f}%, not {target}%")

    aspect = core.dx() / core.dy()
    wanted = float(settings["HCE_ASPECT"])
    check.expect(wanted == 1.3, f"HCE_ASPECT is {wanted}, not the specified 1.3")
    check.expect(abs(aspect / wanted - 1) <= ASPECT_TOLERANCE,
                 f"core aspect is {aspect:.3f}, not about {wanted}")
    print(f"outline: core {microns(block, core.dx()):.3f} x {microns(block, core.dy()):.3f} um, "
          f"utilization {utilization:.1f}% and {100.0 * spare_area / core_area:.2f}% of spares, "
          f"aspect {aspect:.3f}")


def check_pins(check, block):
    die = block.getDieArea()
    middle_y = (die.yMin() + die.yMax()) / 2
    third = die.dx() / 3
    dma_in = {}
    dma_out = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = pin_boxes(bterm)
        if not check.expect(len(boxes) > 0, f"port {name} has no pin"):
            continue
        box = boxes[0]
        side = side_of(block, box)
        layer = box.getTechLayer().getName()
        check.expect(layer in SIDE_LAYERS.get(side, set()), f"port {name} is on {layer} on the {side} side")
        center_y = (box.yMin() + box.yMax()) / 2
        center_x = (box.xMin() + box.xMax()) / 2

        if name.startswith(("txh_", "rxh_")):
            check.expect(side == "west", f"port {name} is not on the west side")
        elif name.startswith(("txf_", "rxf_")):
            check.expect(side == "east", f"port {name} is not on the east side")
        elif name.startswith(("ahb_", "scan_")):
            check.expect(side == "north" and third <= center_x - die.xMin() <= 2 * third,
                         f"port {name} is not in the middle of the north side")
        elif name.startswith(("clk_", "rst_")):
            check.expect(side == "north", f"port {name} is not on the north side")
        elif name.startswith("dma_in"):
            check.expect(side == "north", f"port {name} is not on the north side")
            dma_in[name.replace("dma_in", "")] = (center_x, layer)
        elif name.startswith("dma_out"):
            check.expect(side == "south", f"port {name} is not on the south side")
            dma_out[name.replace("dma_out", "")] = (center_x, layer)
        else:
            check.expect(False, f"port {name} belongs to no interface")

        if name.startswith(("txh_", "txf_")):
            check.expect(center_y > middle_y, f"port {name} is not in the north half")
        if name.startswith(("rxh_", "rxf_")):
            check.expect(center_y < middle_y, f"port {name} is not in the south half")

    for bit, place in dma_in.items():
        check.expect(dma_out.get(bit) == place, f"dma_out{bit} is not below dma_in{bit}")
    if dma_in:
        spread = max(x for x, _ in dma_in.values()) - min(x for x, _ in dma_in.values())
        check.expect(spread >= 0.8 * die.dx(), "dma_in does not span the north side")


def check_macros(check, block, settings):
    halo_x = round(float(settings["MACRO_ROWS_HALO_X"]) * block.getDbUnitsPerMicron())
    halo_y = round(float(settings["MACRO_ROWS_HALO_Y"]) * block.getDbUnitsPerMicron())
    blockages = [blockage.getBBox() for blockage in block.getBlockages()]
    rows = [row.getBBox() for row in block.getRows()]
    lanes = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        name = inst.getName().replace("\\", "")
        box = inst.getBBox()
        lane = "north" if name.startswith("tx.") else "south" if name.startswith("rx.") else None
        if not check.expect(lane is not None, f"macro {name} belongs to neither context unit"):
            continue
        lanes.setdefault(lane, []).append(inst)

        covered = any(b.xMin() <= box.xMin() - halo_x and b.yMin() <= box.yMin() - halo_y and
                      b.xMax() >= box.xMax() + halo_x and b.yMax() >= box.yMax() + halo_y for b in blockages)
        check.expect(covered, f"macro {name} has no placement keep-out of its halo")
        crowded = any(r.xMin() < box.xMax() + halo_x and r.xMax() > box.xMin() - halo_x and
                      r.yMin() < box.yMax() + halo_y and r.yMax() > box.yMin() - halo_y for r in rows)
        check.expect(not crowded, f"macro {name} has rows inside its halo")

    die = block.getDieArea()
    for lane, insts in lanes.items():
        centers = {(inst.getBBox().yMin() + inst.getBBox().yMax()) // 2 for inst in insts}
        check.expect(len(centers) == 1, f"{lane} lane macros are not in one row")
        north = min(centers) > (die.yMin() + die.yMax()) / 2
        check.expect(north == (lane == "north"), f"{lane} lane macros are in the wrong half")
        ordered = sorted(insts, key=lambda inst: inst.getBBox().xMin())
        orientations = [str(inst.getOrient()) for inst in ordered]
        expected = ["MY", "R0"] * (len(ordered) // 2) + ["R0"] * (len(ordered) % 2)
        check.expect(orientations == expected,
                     f"{lane} lane orientations are {orientations}, not facing MY and R0 pairs")


def clock_roots(iterm):
    start = iterm.getNet()
    if start is not None and start.getName() in clock_cache:
        return clock_cache[start.getName()]
    roots = set()
    pending = [start]
    visited = set()
    while pending:
        net = pending.pop()
        if net is None or net.getName() in visited:
            continue
        visited.add(net.getName())
        roots.update(b.getName() for b in net.getBTerms() if b.getName() in FUNCTIONAL_CLOCKS)
        for driver in net.getITerms():
            if not driver.isOutputSignal():
                continue
            inst = driver.getInst()
            clock_pin = inst.findITerm("CLK")
            if clock_pin is not None:
                pending.append(clock_pin.getNet())
            else:
                pending.extend(i.getNet() for i in inst.getITerms() if i.isInputSignal())
    if start is not None:
        clock_cache[start.getName()] = roots
    return roots


def loads_through_buffers(net):
    loads = []
    pending = [net]
    while pending:
        current = pending.pop()
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith("BUF") and inst.findITerm("Y").getNet() is not None:
                pending.append(inst.findITerm("Y").getNet())
            else:
                loads.append(iterm)
    return loads


def through_buffers(net):
    while net is not None:
        loads = [i for i in net.getITerms() if i.isInputSignal()]
        if len(loads) != 1 or not loads[0].getInst().getMaster().getName().startswith("BUF"):
            return net
        net = loads[0].getInst().findITerm("Y").getNet()
    return net


def check_scan(check, block, settings, stitched):
    flops = [inst for inst in block.getInsts()
             if inst.getMaster().getName().startswith("SDFH") and not is_spare(inst)]
    plain = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().getName().startswith("DFF")]
    check.expect(len(flops) > 0, "no scan flops")
    check.expect(not plain, f"{len(plain)} flops are not swapped, such as {plain[:3]}")
    print(f"scan: {len(flops)} SDFH flops")
    if not stitched:
        return

    expected = settings["HCE_SCAN_CHAINS"].split()
    domains = [clock for clock, count in zip(expected[0::2], expected[1::2]) for _ in range(int(count))]
    lengths = {}
    seen = set()
    for index, clock in enumerate(domains):
        bterm = block.findBTerm(f"scan_in[{index}]")
        net = through_buffers(bterm.getNet()) if bterm else None
        length = 0
        last = None
        while net is not None:
            loads = [i for i in loads_through_buffers(net) if i.getMTerm().getName() == "SI"]
            if len(loads) != 1:
                break
            flop = loads[0].getInst()
            if flop.getName() in seen:
                check.expect(False, f"chain {index} loops at {flop.getName()}")
                break
            seen.add(flop.getName())
            check.expect(clock_roots(flop.findITerm("CLK")) == {clock},
                         f"chain {index} on {clock} holds {flop.getName()} of another domain")
            last = flop
            length += 1
            net = flop.findITerm("QN").getNet()
        lengths.setdefault(clock, []).append(length)
        check.expect(length > 0, f"chain {index} is empty")
        if last is not None:
            check.expect("first_stage" not in last.getName(),
                         f"chain {index} ends on synchronizer stage {last.getName()}")
            port = block.findBTerm(f"scan_out[{index}]")
            reaches = net is not None and port is not None and any(
                i.getInst().getMaster().getName().startswith("AND") for i in loads_through_buffers(net))
            check.expect(reaches, f"chain {index} does not reach scan_out[{index}] through a gate")
    registers = {inst.getName() for inst in flops}
    check.expect(registers <= seen, f"{len(registers - seen)} scan flops are on no chain")
    check.expect(seen <= registers, f"chains hold {sorted(seen - registers)[:3]}, which are no scan registers")
    for clock, chain_lengths in lengths.items():
        check.expect(max(chain_lengths) - min(chain_lengths) <= 1,
                     f"chains on {clock} are unbalanced: {chain_lengths}")
    print(f"scan: chains {lengths}")


def tie_of(net):
    if net is None:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal() and iterm.getInst().getMaster().getType() == "CORE_TIELOW":
            return iterm.getInst()
    return None


# SPARE CELLS
# Each island is complete, fixed, tied low by its own ties and open at its
# outputs. Its flops are on no chain, and every row site lies within reach
# of an island centre.
def check_spares(check, block):
    islands = {}
    for inst in block.getInsts():
        if is_spare(inst):
            number, _, kind = inst.getName()[len("spare_"):].partition("_")
            islands.setdefault(number, {})[kind] = inst
    if not check.expect(len(islands) > 0, "no spare islands"):
        return

    centres = []
    for number, cells in sorted(islands.items()):
        name = f"spare_{number}"
        check.expect(set(cells) == SPARE_KINDS,
                     f"island {name} holds {sorted(cells)}, not {sorted(SPARE_KINDS)}")
        for kind, inst in cells.items():
            check.expect(inst.getPlacementStatus() in ("FIRM", "LOCKED"), f"{inst.getName()} is not fixed")
            check.expect(inst.isDoNotTouch() == (kind not in SPARE_FREE_KINDS),
                         f"{inst.getName()} has dont_touch {inst.isDoNotTouch()}")
            for iterm in inst.getITerms():
                if iterm.isInputSignal():
                    tie = tie_of(iterm.getNet())
                    check.expect(tie is not None and tie.getName().startswith(name + "_tie_"),
                                 f"{inst.getName()}/{iterm.getMTerm().getName()} is not tied low in its island")
                elif iterm.isOutputSignal() and not kind.startswith("tie_"):
                    net = iterm.getNet()
                    check.expect(net is None or len(net.getITerms()) + len(net.getBTerms()) == 1,
                                 f"{inst.getName()}/{iterm.getMTerm().getName()} drives a load")
        boxes = [inst.getBBox() for inst in cells.values()]
        centres.append(((min(b.xMin() for b in boxes) + max(b.xMax() for b in boxes)) / 2,
                        (min(b.yMin() for b in boxes) + max(b.yMax() for b in boxes)) / 2))

    step = 2 * block.getRows()[0].getSite().getHeight()
    points = []
    for row in block.getRows():
        box = row.getBBox()
        if (box.yMin() - block.getCoreArea().yMin()) % step == 0:
            points.extend((x, box.yMin()) for x in range(box.xMin(), box.xMax() + 1, step))
    points = numpy.array(points, dtype=float)
    centres = numpy.array(centres, dtype=float)
    nearest = numpy.full(len(points), math.inf)
    for centre in centres:
        nearest = numpy.minimum(nearest, numpy.hypot(points[:, 0] - centre[0], points[:, 1] - centre[1]))
    worst = microns(block, nearest.max())
    check.expect(worst <= SPARE_REACH, f"a row site lies {worst:.1f} um from the nearest spare island, "
                                       f"over {SPARE_REACH:g} um")
    cell_count = sum(len(cells) for cells in islands.values())
    print(f"spares: {len(islands)} islands, {cell_count} cells, farthest row site {worst:.1f} um from an island")


def check_layers(check, block, settings):
    check.expect(settings["MAX_ROUTING_LAYER"] == "M7",
                 f"MAX_ROUTING_LAYER is {settings['MAX_ROUTING_LAYER']}, not M7")
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for box in pin_boxes(bterm):
            layer = box.getTechLayer()
            check.expect(layer.getRoutingLevel() <= 7, f"port {bterm.getName()} is on {layer.getName()}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="database after the floorplan stage")
    parser.add_argument("--placed", required=True, help="database after placement")
    parser.add_argument("--settings", required=True, help="file of NAME=VALUE lines from the flow")
    parser.add_argument("--override", action="append", default=[], help="NAME=VALUE replacing a setting")
    arguments = parser.parse_args()

    settings = {}
    with open(arguments.settings) as handle:
        for line in handle:
            if "=" in line:
                name, value = line.rstrip("\n").split("=", 1)
                settings[name.strip()] = value.strip()
    for override in arguments.override:
        name, value = override.split("=", 1)
        settings[name] = value

    check = Checker()
    _, floorplan = load(arguments.floorplan)
    check_outline(check, floorplan, settings)
    check_scan(check, floorplan, settings, stitched=False)

    _, placed = load(arguments.placed)
    check_pins(check, placed)
    check_macros(check, placed, settings)
    check_scan(check, placed, settings, stitched=True)
    check_spares(check, placed)
    check_layers(check, placed, settings)

    for failure in check.failures:
        print(f"FAIL {failure}")
    print(f"{check.passes} passed, {len(check.failures)} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
