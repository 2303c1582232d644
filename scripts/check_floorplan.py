# ============================================================================
# check_floorplan.py : placed design against the floorplan and scan targets
# ============================================================================
"""Run under 'openroad -python'. Exits 1 on any miss or on anything it cannot read."""

import argparse
import os
import re
import sys

import odb

# Targets
START_UTILIZATION = 53.0
START_TOLERANCE = 1.0
PLACED_UTILIZATION_MAX = 60.0
MIN_CHANNEL_UM = 14.0
MIN_ROW_BESIDE_MACRO_UM = 14.0
MACRO_HALO_UM = 0.54
MIN_PIN_PITCH_UM = 0.2
MAX_PIN_TO_ROW_UM = 5.0
PIN_FACING_MACRO_UM = 5.0
TOP_SIGNAL_LAYER = "M7"
PIN_LAYERS = {"M4", "M5"}
M4_TRACK_UM = 0.048
SCAN_SE_NET = "scan_en"
CHAIN_COUNT = 32

SOUTH_PORTS = re.compile(r"^(apb_|scan_|test_mode$|core_rst_n$|eth_rst_n$)")

failures = []
notes = []


def check(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {name:<28} {detail}")
    if not ok:
        failures.append(name)


def load(path):
    if not os.path.isfile(path):
        print(f"FAIL  read {path}: no such file")
        sys.exit(1)
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, path)
    except Exception as error:  # the reader raises on a missing or bad file
        print(f"FAIL  read {path}: {error}")
        sys.exit(1)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        print(f"FAIL  read {path}: no block")
        sys.exit(1)
    return db, block


class Outline:
    """The L: side W, core margin m, notch in the NE quarter."""

    def __init__(self, block):
        dbu = block.getDbUnitsPerMicron()
        die = block.getDieArea()
        core = block.getCoreArea()
        self.dbu = dbu
        self.side = die.xMax() / dbu
        self.half = self.side / 2
        self.margin = core.xMin() / dbu
        self.core_x1 = core.xMax() / dbu
        self.core_y0 = core.yMin() / dbu
        self.core_area = (self.side - 2 * self.margin) ** 2 - self.half ** 2
        # The notch as the core sees it, with the margin along its edges
        self.notch = (self.half - self.margin, self.half - self.margin, self.side, self.side)

    def in_notch(self, box):
        x0, y0, x1, y1 = box
        nx0, ny0, nx1, ny1 = self.notch
        return x1 > nx0 + 1e-6 and y1 > ny0 + 1e-6 and x0 < nx1 and y0 < ny1


def um_box(rect, dbu):
    return (rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu)


def utilization(block, outline):
    # Filler cells (CORE SPACER) only fill the rows of a final layout
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER":
            continue
        area += master.getWidth() * master.getHeight() / outline.dbu ** 2
    return 100.0 * area / outline.core_area


def macros_of(block, dbu):
    found = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            found.append((inst, um_box(inst.getBBox(), dbu)))
    return found


# ----------------------------------------------------------------------------
# Utilization and keep-outs
# ----------------------------------------------------------------------------
def check_area(block, start_block, outline):
    start = utilization(start_block, Outline(start_block))
    check("utilization at start", abs(start - START_UTILIZATION) <= START_TOLERANCE,
          f"{start:.1f}% over the L after the scan swap (target {START_UTILIZATION}% +-{START_TOLERANCE})")
    placed = utilization(block, outline)
    check("utilization placed", placed <= PLACED_UTILIZATION_MAX,
          f"{placed:.1f}% over the L (at most {PLACED_UTILIZATION_MAX}%)")

    inside = [inst.getName() for inst in block.getInsts()
              if not inst.getMaster().isBlock() and inst.isPlaced()
              and outline.in_notch(um_box(inst.getBBox(), outline.dbu))]
    rows_in_notch = [row.getName() for row in block.getRows()
                     if outline.in_notch(um_box(row.getBBox(), outline.dbu))]
    check("notch keep-out", not inside and not rows_in_notch,
          f"{len(inside)} cells and {len(rows_in_notch)} rows inside the NE quarter")

    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    check("every instance placed", not unplaced, f"{len(unplaced)} unplaced")


def check_rows_beside_macros(block, outline, macros):
    short = []
    for row in block.getRows():
        x0, y0, x1, y1 = um_box(row.getBBox(), outline.dbu)
        if x1 - x0 >= MIN_ROW_BESIDE_MACRO_UM:
            continue
        for _, (mx0, my0, mx1, my1) in macros:
            near_x = x1 >= mx0 - MACRO_HALO_UM - 0.1 and x0 <= mx1 + MACRO_HALO_UM + 0.1
            if near_x and y1 > my0 and y0 < my1:
                short.append(f"{row.getName()} ({x1 - x0:.2f} um)")
                break
    check("rows beside macros", not short,
          f"{len(short)} rows under {MIN_ROW_BESIDE_MACRO_UM} um beside a macro {short[:3]}")


# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
def check_macros(db, block, outline, macros):
    dbu = outline.dbu
    large = sorted([(box, inst) for inst, box in macros if inst.getMaster().getName() == "fakeram_256x128"],
                   key=lambda item: item[0][0])
    tag = [(box, inst) for inst, box in macros if inst.getMaster().getName() == "fakeram7_64x28"]
    check("macro count", len(large) == 8 and len(tag) == 1,
          f"{len(large)} fakeram_256x128 and {len(tag)} fakeram7_64x28")
    if len(large) != 8 or len(tag) != 1:
        return

    names = [inst.getName() for _, inst in large]
    order_ok = all("u_reorder_ram" in name for name in names[:4]) and all("u_replay_ram" in name for name in names[4:])
    check("macro order", order_ok, "reorder west, replay east: " + " ".join(n.split("/")[-2] if "/" in n else n for n in names))

    orients = [inst.getOrient() for _, inst in large]
    check("macro orientation", orients == ["MY", "R0"] * 4, " ".join(orients))

    channels = [large[2 * i + 1][0][0] - large[2 * i][0][2] for i in range(4)]
    backs = [large[2 * i + 2][0][0] - large[2 * i + 1][0][2] for i in range(3)]
    check("pair channels", min(channels) >= MIN_CHANNEL_UM,
          "channels " + " ".join(f"{c:.2f}" for c in channels) + " um")
    check("pair backs", all(abs(b) < 1e-3 or b >= MIN_CHANNEL_UM for b in backs),
          "gaps between pairs " + " ".join(f"{b:.3f}" for b in backs) + " um")

    rows_y = {box[1] for box, _ in large}
    check("one row on the south edge", len(rows_y) == 1 and min(rows_y) - outline.core_y0 < M4_TRACK_UM,
          f"y = {sorted(rows_y)}, core edge {outline.core_y0}")
    east = large[-1][0][2]
    check("row flush east", abs(east - outline.core_x1) < 2e-3, f"east end {east:.3f}, core edge {outline.core_x1:.3f}")
    corner_x = outline.half - outline.margin
    west_bank_end = large[3][0][2]
    check("west bank ends at the inner corner", abs(west_bank_end - corner_x) < 2e-3,
          f"east end {west_bank_end:.3f}, inner corner x {corner_x:.3f}")

    tag_box, tag_inst = tag[0]
    centre = (tag_box[1] + tag_box[3]) / 2
    check("tag table west near W/2",
          abs(tag_box[0] - outline.margin) < 2e-3 and abs(centre - outline.half) <= 3.0 and tag_inst.getOrient() == "MY",
          f"x = {tag_box[0]:.3f}, centre y = {centre:.2f} (W/2 = {outline.half:.2f}), {tag_inst.getOrient()}")

    grid = db.getTech().getManufacturingGrid()
    track = round(M4_TRACK_UM * dbu)
    bad = []
    for inst, box in macros:
        x, y = inst.getLocation()
        if x % grid or y % grid or y % track or inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            bad.append(inst.getName())
    check("macros on grid and track", not bad, f"{len(bad)} off the grid, off the M4 tracks or not fixed")

    overlaps = []
    for i, (a, abox) in enumerate(macros):
        if abox[0] < outline.margin - 1e-6 or abox[1] < outline.core_y0 - 1e-6 or abox[2] > outline.core_x1 + 1e-6 \
                or outline.in_notch(abox):
            overlaps.append(a.getName() + " outside the core")
        for b, bbox in macros[i + 1:]:
            if abox[0] < bbox[2] - 1e-6 and bbox[0] < abox[2] - 1e-6 and abox[1] < bbox[3] - 1e-6 and bbox[1] < abox[3] - 1e-6:
                overlaps.append(f"{a.getName()} over {b.getName()}")
    check("macros legal", not overlaps, f"{overlaps[:3]}")


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
def pin_side(box, outline):
    x0, y0, x1, y1 = box
    cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
    if x0 < 1e-3:
        return "west"
    if y0 < 1e-3:
        return "south"
    if abs(x1 - outline.half) < 1e-3 and cy >= outline.half:
        return "notch_west"
    if abs(y1 - outline.half) < 1e-3 and cx >= outline.half:
        return "notch_south"
    if x1 > outline.side - 1e-3:
        return "east"
    if y1 > outline.side - 1e-3:
        return "north"
    return "inside"


def expected_side(name, centre, outline, row_x0):
    x, y = centre
    if name.startswith("pcie_rx_"):
        return "west" if y > outline.half else "west, north half"
    if name.startswith("pcie_tx_"):
        return "west" if y < outline.half else "west, south half"
    if name.startswith("mac_tx_"):
        return "notch_west"
    if name.startswith("mac_rx_"):
        return "notch_south"
    if name == "core_clk":
        return "notch_west"
    if name == "eth_clk":
        return "notch_south" if x >= outline.half else "notch_west"
    if SOUTH_PORTS.match(name) or name in ("apb_clk", "apb_rst_n", "scan_clk"):
        return "south" if x < row_x0 else "south, west of the SRAM row"
    return "unknown port"


def check_pins(block, outline, macros):
    dbu = outline.dbu
    row_x0 = min(box[0] for inst, box in macros if inst.getMaster().getName() == "fakeram_256x128")
    rows = [um_box(row.getBBox(), dbu) for row in block.getRows()]
    pins = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        bpins = list(bterm.getBPins())
        if not bpins or not bpins[0].getPlacementStatus() or bpins[0].getPlacementStatus() == "NONE":
            pins.append((bterm.getName(), None, None))
            continue
        box = bpins[0].getBBox()
        layer = list(bpins[0].getBoxes())[0].getTechLayer().getName()
        pins.append((bterm.getName(), um_box(box, dbu), layer))

    unplaced = [name for name, box, _ in pins if box is None]
    check("every port has a pin", not unplaced, f"{len(unplaced)} without a pin {unplaced[:3]}")

    wrong, facing, far = [], [], []
    edges = {}
    for name, box, layer in pins:
        if box is None:
            continue
        side = pin_side(box, outline)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if side != expected_side(name, centre, outline, row_x0) or layer not in PIN_LAYERS:
            wrong.append(f"{name} on {side} {layer}")
        edges.setdefault(side, []).append(centre[1] if side in ("west", "notch_west") else centre[0])
        for _, mbox in macros:
            if side in ("west", "notch_west") and mbox[1] - 1e-3 <= centre[1] <= mbox[3] + 1e-3 \
                    and abs(mbox[0] - box[2]) <= PIN_FACING_MACRO_UM:
                facing.append(name)
            if side in ("south", "notch_south") and mbox[0] - 1e-3 <= centre[0] <= mbox[2] + 1e-3 \
                    and abs(mbox[1] - box[3]) <= PIN_FACING_MACRO_UM:
                facing.append(name)
        distance = min(max(r[0] - centre[0], 0, centre[0] - r[2]) ** 2 + max(r[1] - centre[1], 0, centre[1] - r[3]) ** 2
                       for r in rows) ** 0.5
        if distance > MAX_PIN_TO_ROW_UM:
            far.append(f"{name} ({distance:.1f} um)")
    check("pin sides", not wrong, f"{len(wrong)} on the wrong edge or layer {wrong[:3]}")
    check("no pin facing a macro", not facing, f"{len(facing)} facing {facing[:3]}")
    check("row within 5 um of pins", not far, f"{len(far)} far from rows {far[:3]}")

    tight = []
    for side, places in edges.items():
        places.sort()
        for a, b in zip(places, places[1:]):
            if b - a < MIN_PIN_PITCH_UM - 1e-6:
                tight.append(f"{side} at {a:.3f}")
    check("pin pitch", not tight, f"{len(tight)} pairs under {MIN_PIN_PITCH_UM} um {tight[:3]}")


# ----------------------------------------------------------------------------
# Scan and routing layers
# ----------------------------------------------------------------------------
def from_port(net, port):
    """True when net is the port's net or is reached from it through buffers only."""
    for _ in range(4096):
        if net is None:
            return False
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
            return False
        net = drivers[0].getInst().findITerm("A").getNet()
    return False


def check_scan(block, swap_report):
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
    scan = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    check("no plain flop left", not plain, f"{len(plain)} DFF cells, {len(scan)} SDFH")
    loose = [inst.getName() for inst in scan if not from_port(inst.findITerm("SE").getNet(), SCAN_SE_NET)]
    check("scan enable on every flop", not loose, f"{len(loose)} SDFH with SE not driven from {SCAN_SE_NET} {loose[:3]}")
    try:
        swapped = int(open(swap_report).read().split()[1])
    except (OSError, IndexError, ValueError) as error:
        check("scan swap report", False, f"cannot read {swap_report}: {error}")
        return
    check("scan flops kept", len(scan) == swapped, f"{len(scan)} SDFH placed, {swapped} swapped")
    check_chains(block, len(scan))


def through_buffers(net):
    """The cell that drives net, past any buffers."""
    for _ in range(64):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] if net else []
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        if not inst.getMaster().getName().startswith("BUF"):
            return inst
        net = inst.findITerm("A").getNet()
    return None


def clock_root(inst):
    """The clock mux behind a flop or latch, through buffers, delay cells and clock gates."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] if net else []
        if len(drivers) != 1:
            return None
        driver = drivers[0].getInst()
        name = driver.getMaster().getName()
        if name.startswith("AO22"):
            return driver.getName()
        pin = "CLK" if name.startswith("ICG") else "A"
        net = driver.findITerm(pin).getNet() if driver.findITerm(pin) else None
    return None


def first_stage(inst):
    """A synchronizer's first stage, by the wrappers' register names."""
    return re.search(r"/(stage|chain)\\?\[0\\?\]", inst.getName()) is not None


def check_chains(block, flops):
    """Each chain traced from its scan_out port back to its scan_in port."""
    lengths = []
    lockups = 0
    unlatched = []
    bad_ends = []
    broken = []
    for index in range(CHAIN_COUNT):
        port = block.findBTerm(f"scan_out[{index}]")
        element = through_buffers(port.getNet()) if port else None
        if element is not None and first_stage(element):
            bad_ends.append(index)
        length = 0
        later_root = None
        reached = False
        for _ in range(4 * flops):
            if element is None:
                break
            master = element.getMaster().getName()
            root = clock_root(element)
            if master.startswith("SDFH"):
                length += 1
                if later_root is not None and root != later_root:
                    unlatched.append(index)
                later_root = root
                source = element.findITerm("SI").getNet()
            elif master.startswith("DLL"):
                lockups += 1
                later_root = None
                source = element.findITerm("D").getNet()
            else:
                break
            if from_port(source, f"scan_in[{index}]"):
                reached = True
                break
            element = through_buffers(source)
        if not reached:
            broken.append(index)
        lengths.append(length)
    check("scan chains traced", not broken, f"{CHAIN_COUNT - len(broken)} of {CHAIN_COUNT} reach scan_in from scan_out {broken[:4]}")
    check("scan chains balanced", max(lengths) - min(lengths) <= 1 and sum(lengths) == flops,
          f"{min(lengths)} to {max(lengths)} flops, {sum(lengths)} of {flops} on chains")
    check("lockup at each domain change", not unlatched, f"{lockups} lockups, chains {sorted(set(unlatched))[:4]} change domain without one")
    check("no chain ends on a first stage", not bad_ends, f"chains {bad_ends[:4]}")


def check_layers(db, block):
    tech = db.getTech()
    top = tech.findLayer(TOP_SIGNAL_LAYER)
    limit = top.getRoutingLevel()
    high = []
    for net in block.getNets():
        if net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            continue
        for shape in wire.getShapes() if hasattr(wire, "getShapes") else []:
            layer = shape.getTechLayer()
            if layer is not None and layer.getRoutingLevel() > limit:
                high.append(net.getName())
                break
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > limit and bterm.getSigType() not in ("POWER", "GROUND"):
                    high.append(bterm.getName())
    setting = block.getMaxRoutingLayer() if hasattr(block, "getMaxRoutingLayer") else -1
    check("signal layers M1 to M7", not high and setting == limit,
          f"{len(high)} signal nets or pins above {TOP_SIGNAL_LAYER}, flow's top signal layer level {setting} (M7 is {limit})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--scan-swap", required=True)
    parser.add_argument("--reports", required=True)
    args = parser.parse_args()

    db, block = load(args.db)
    _, start_block = load(args.scan_swap)
    outline = Outline(block)
    macros = macros_of(block, outline.dbu)
    print(f"design {block.getName()}: W = {outline.side:.2f} um, L core area {outline.core_area:.1f} um2, "
          f"{len(list(block.getInsts()))} instances")

    check_area(block, start_block, outline)
    check_rows_beside_macros(block, outline, macros)
    check_macros(db, block, outline, macros)
    check_pins(block, outline, macros)
    check_scan(block, f"{args.reports}/scan_swap.txt")
    check_layers(db, block)
    for note in notes:
        print(f"note  {note}")
    if failures:
        print(f"check_floorplan: FAIL ({len(failures)}: {', '.join(failures)})")
        sys.exit(1)
    print("check_floorplan: PASS")


main()
