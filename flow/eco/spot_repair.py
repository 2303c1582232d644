# ============================================================================
# spot_repair.py : repair of the spots that the detailed route left
# ============================================================================
# Not part of the flow: no make target runs it, and CI does not. It reads
# build/pnr/5_2_route.odb and that stage's violation report, and writes
# build/pnr/5_2a_spot.odb, which no later stage reads. Run from the
# project's root:
#
#   PNR_DIR=$PWD/build/pnr openroad -no_init -threads 7 -python -exit flow/eco/spot_repair.py
#
# The detailed route (5_2_detail_route.tcl) ends after a fixed number of
# iterations, and the violations that it leaves sit in small spots where a
# wide bus crosses densely placed select logic. This script reads the
# router's violation report, spreads the cells of each spot by one site on
# either side, takes the wires off every net of a moved cell and every net
# that a violation names, and routes those nets again, globally and in
# detail, around the wires of all other nets.
#
# The router on a routed database rips up and routes again every net of a
# tile in its first iteration, over the whole block. So every other signal
# net is held for the repair route: its wire is detached, the same shapes
# are drawn as special wiring, and the net is marked special. After the
# route the special shapes are removed, and each wire is attached again
# and its guides put back; a wire that differs in its shape count stops
# the script.
#
# It does not work yet. On r22's route (155 violations in one spot) the
# router read the held nets as intended and routed only the 886 freed
# nets, but reported 11,751 violations after its first iteration and
# 8,163 after its third, mostly shorts and end-of-line markers on M2 to
# M4. All 10,496 markers of the first iteration's report that give a box
# lie within x 20 to 100 um and y 100 to 200 um, around the spot and along
# the freed bus nets (tag_received_dw, tag_start_dw), 10,024 of them
# between two nets: with every other wire held, the freed nets found no
# room where the first route had none.
# A run that stopped after the first iteration also crashed in the
# router's write-back to the database (odb::dbITerm::setAccessPoint, from
# drt::io::Writer::updateDbAccessPoints). A next version would free every
# net with a shape in a window around each spot, not only the nets of the
# moved cells, and route in a session read from DEF.
#
# It stops with an error if the repair leaves more violations than the
# route did; those that it leaves are printed.
import os
import re
import sys

import odb
from openroad import Design, Tech

here = os.path.dirname(os.path.abspath(__file__))
tech = Tech()
design = Design(tech)


def tcl(command):
    """Runs a Tcl command; a Tcl error stops the stage."""
    design.evalTclString("set ::stage_rc [catch {%s} ::stage_result]" % command)
    if design.evalTclString("set ::stage_rc") != "0":
        sys.exit(f"spot repair: '{command}' failed: {design.evalTclString('set ::stage_result')}")
    return design.evalTclString("set ::stage_result")


tcl(f"source {{{here}/../scripts/setup.tcl}}")
# The thread count is fixed so that the route repeats exactly.
route_threads = 7
tcl(f"set_thread_count {route_threads}")
pnr_dir = tcl("set pnr_dir")
report_dir = tcl("set report_dir")
tcl(f"read_db {{{pnr_dir}/5_2_route.odb}}")
block = design.getBlock()
if block is None:
    sys.exit("spot repair: no block after read_db")
dbu = block.getDbUnitsPerMicron()


# Violations of the route
# Each entry of the report gives its type, the nets involved ('srcs') and
# a box in microns. A line that does not parse stops the stage.
def read_markers(path):
    markers = []
    srcs = []
    kind = None
    with open(path) as fh:
        for line in fh:
            if m := re.match(r"violation type: (\S+)", line):
                kind, srcs = m.group(1), []
            elif m := re.match(r"\s*srcs: (.*)$", line):
                srcs = [w[4:].replace("\\", "") for w in m.group(1).split() if w.startswith("net:")]
            elif m := re.match(r"\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", line):
                box = [float(v) for v in m.groups()[:4]]
                markers.append((kind, m.group(5), box, srcs))
            elif line.strip():
                sys.exit(f"spot repair: unparsed line in {path}: {line.rstrip()}")
    return markers


markers = read_markers(f"{report_dir}/5_2_route_drc.rpt")
print(f"spot repair: {len(markers)} violations in the detailed route's report")
if not markers:
    tcl("save_stage 5_2a_spot")
    sys.exit(0)

# Spots
# Markers within reach of each other form one spot: its box is their
# bounding box grown by a margin that takes in the cells on both sides.
reach, margin = 5.0, 2.0
spots = []
for _, _, box, _ in markers:
    box = list(box)
    merged = True
    while merged:
        merged = False
        kept = []
        for s in spots:
            if (box[0] - reach <= s[2] and s[0] - reach <= box[2]
                    and box[1] - reach <= s[3] and s[1] - reach <= box[3]):
                box = [min(s[0], box[0]), min(s[1], box[1]), max(s[2], box[2]), max(s[3], box[3])]
                merged = True
            else:
                kept.append(s)
        spots = kept
    spots.append(box)
spot_boxes = []
for x0, y0, x1, y1 in spots:
    b = [round((x0 - margin) * dbu), round((y0 - margin) * dbu),
         round((x1 + margin) * dbu), round((y1 + margin) * dbu)]
    spot_boxes.append(b)
    print("spot repair: spot %.1f %.1f to %.1f %.1f um" % tuple(v / dbu for v in b))


def in_spot(inst):
    r = inst.getBBox()
    return any(r.xMax() > b[0] and r.xMin() < b[2] and r.yMax() > b[1] and r.yMin() < b[3]
               for b in spot_boxes)


# Cells of the spots: standard cells only; taps, macros and fixed cells stay.
spot_insts = [i for i in block.getInsts()
              if i.getMaster().getType() == "CORE"
              and not i.getMaster().getName().startswith("TAP")
              and i.getPlacementStatus() == "PLACED"
              and in_spot(i)]
print(f"spot repair: {len(spot_insts)} cells in the spots")

# Wires
def wire_shapes(wire):
    """Each shape of a wire: ("via", via, x, y) at the via's origin, or
    ("box", layer, x0, y0, x1, y1)."""
    shapes = []
    itr = odb.dbWirePathItr()
    itr.begin(wire)
    path = odb.dbWirePath()
    ps = odb.dbWirePathShape()
    while itr.getNextPath(path):
        while itr.getNextShape(ps):
            s = ps.shape
            if s.isVia():
                via = s.getTechVia() or s.getVia()
                boxes = list(via.getBoxes())
                x = s.xMin() - min(b.xMin() for b in boxes)
                y = s.yMin() - min(b.yMin() for b in boxes)
                shapes.append(("via", via, x, y))
            else:
                shapes.append(("box", s.getTechLayer(), s.xMin(), s.yMin(), s.xMax(), s.yMax()))
    return shapes


# The global router deletes the wires of nets during an incremental route:
# in a trial of this stage only 57,483 of the block's 155,353 routed nets
# still had a wire after the spreading. So each signal net's shapes are
# read, and its wire detached, before the router starts.
supply = {"POWER", "GROUND"}
wires = {}
shapes_of = {}
for net in block.getNets():
    if net.getSigType() in supply or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    shapes_of[net.getName()] = wire_shapes(wire)
    wire.detach()
    wires[net.getName()] = (net, wire)
print(f"spot repair: {len(wires)} wires detached")

# Spreading
# The global router follows each move from -start_incremental on. One
# site of padding on either side of each spot cell makes the cells that
# abut illegal, and legalisation moves them into the free sites nearby.
tcl("set_routing_layers -signal M2-M7 -clock M6-M7")
tcl("set_global_routing_layer_adjustment M2-M7 0.25")
tcl("global_route -start_incremental -allow_congestion")
before = {i.getName(): tuple(i.getLocation()) for i in spot_insts}
names_file = f"{pnr_dir}/5_2a_spot_cells.txt"
with open(names_file, "w") as fh:
    fh.write("".join(i.getName() + "\n" for i in spot_insts))
pad = """
set block [ord::get_db_block]
set fh [open {%s} r]
while {[gets $fh name] >= 0} { dpl::set_padding_inst [$block findInst $name] %d %d }
close $fh
"""
tcl(pad % (names_file, 1, 1))
tcl("detailed_placement")
tcl(pad % (names_file, 0, 0))
moved = [i for i in spot_insts if tuple(i.getLocation()) != before[i.getName()]]
far = max((abs(i.getLocation()[0] - before[i.getName()][0]) + abs(i.getLocation()[1] - before[i.getName()][1])
           for i in moved), default=0) / dbu
print(f"spot repair: {len(moved)} cells moved, at most {far:.2f} um")
tcl("check_placement -verbose")

# Nets to route again
# Every signal net of a moved cell and every net that a violation names
# loses its wire. Supply nets keep theirs.
reroute = {}
for inst in moved:
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and net.getSigType() not in supply:
            reroute[net.getName()] = net
for _, _, _, srcs in markers:
    for name in srcs:
        net = None
        for form in (name, name.replace("[", "\\[").replace("]", "\\]")):
            net = block.findNet(form)
            if net is not None:
                break
        if net is None:
            sys.exit(f"spot repair: no net {name} in the database")
        if net.getSigType() not in supply:
            reroute[net.getName()] = net
tcl("global_route -end_incremental -allow_congestion -verbose")
for name in reroute:
    if name in wires:
        net, wire = wires.pop(name)
        wire.attach(net)
        odb.dbWire_destroy(wire)
print(f"spot repair: {len(reroute)} nets lose their wires")


# Held nets
held = []
count = 0
for name, (net, wire) in wires.items():
    if net.getWire() is not None:
        sys.exit(f"spot repair: net {name} got a wire while its own was detached")
    shapes = shapes_of[name]
    swire = odb.dbSWire_create(net, "ROUTED")
    for shape in shapes:
        odb.dbSBox_create(swire, *shape[1:], "NONE")
    # the router reads every net's guides and stops on a special net's
    # guides, so they are kept aside and put back after the route
    guides = [(g.getLayer(), g.getViaLayer(), g.getBox(), g.isCongested(),
               g.isConnectedToTerm(), g.isJumper()) for g in net.getGuides()]
    for g in list(net.getGuides()):
        odb.dbGuide_destroy(g)
    net.setSpecial()
    held.append((net, wire, len(shapes), guides))
    count += len(shapes)
print(f"spot repair: {len(held)} nets held as special wiring, {count} shapes")

# Detailed route of the nets without wire
tcl(f"detailed_route -output_drc {{{report_dir}/5_2a_spot_drc.rpt}} -droute_end_iter 30 -verbose 1")

# Held nets back as they were
for net, wire, n, guides in held:
    if net.getWire() is not None:
        sys.exit(f"spot repair: held net {net.getName()} got a wire from the router")
    for swire in list(net.getSWires()):
        odb.dbSWire_destroy(swire)
    net.clearSpecial()
    wire.attach(net)
    for layer, via_layer, box, congested, to_term, jumper in guides:
        g = odb.dbGuide_create(net, layer, via_layer, box, congested)
        g.setIsConnectedToTerm(to_term)
        g.setIsJumper(jumper)
    if len(wire_shapes(wire)) != n:
        sys.exit(f"spot repair: the wire of {net.getName()} changed")
print(f"spot repair: {len(held)} held wires attached again")

if tcl("design_is_routed") != "1":
    sys.exit("spot repair: the design has unrouted nets")
left = read_markers(f"{report_dir}/5_2a_spot_drc.rpt")
print(f"spot repair: {len(left)} violations left")
for kind, layer, box, srcs in left:
    print(f"  {kind} {layer} {box} {' '.join(srcs)}")
if len(left) > len(markers):
    sys.exit(f"spot repair: {len(left)} violations after the repair route, {len(markers)} before it")

tcl(f"check_antennas -report_file {{{report_dir}/5_2a_antennas.txt}}")
tcl("global_connect")
tcl("check_supplies")
tcl("save_stage 5_2a_spot")
