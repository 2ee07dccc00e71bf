# openroad -python -exit tests/check_floorplan.py LEVEL DATABASE [SETTINGS]
#
# Holds a placed level (.odb, or .def with the kit's LEFs) and the flow's settings to the floorplan and scan
# targets. Every miss is printed, and any miss exits 1.
import os
import re
import sys
import tomllib

import odb

PLATFORM = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7"
LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram7_64x28.lef", "fakeregfile_128x64.lef", "fakeregfile_64x64.lef"]

# the placed utilization is held to a band around its target
UTILIZATION_BELOW = 1.0
UTILIZATION_ABOVE = 1.0
HOLD_BUFFERS_PER_INPUT = 5
HALO_UM = 1.0

PIN_SIDE_KEEP_OUT = {"fakeram7_64x28": 3.0, "fakeregfile_128x64": 5.0, "fakeregfile_64x64": 5.0}

misses = []


def miss(text):
    misses.append(text)
    print("MISS " + text)


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*set\s+(\w+)\s+(\S.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2).strip("{}")
    return settings


def open_database(path, level):
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    else:
        for name in LEFS:
            odb.read_lef(db, PLATFORM + "/lef/" + name)
        if level == "rcc_top":
            for partition in ("rcc_bank", "rcc_reqtab"):
                odb.read_lef(db, "build/%s/%s.lef" % (partition, partition))
        odb.read_def(db.getTech(), path)
    block = db.getChip().getBlock()
    return db, block


class Box:
    def __init__(self, box):
        self.x0, self.y0, self.x1, self.y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()

    def xMin(self):
        return self.x0

    def yMin(self):
        return self.y0

    def xMax(self):
        return self.x1

    def yMax(self):
        return self.y1

    def dx(self):
        return self.x1 - self.x0

    def dy(self):
        return self.y1 - self.y0

    def grown(self, by):
        grown = Box(self)
        grown.x0, grown.y0, grown.x1, grown.y1 = self.x0 - by, self.y0 - by, self.x1 + by, self.y1 + by
        return grown

    def overlaps(self, other):
        return self.x0 < other.x1 and other.x0 < self.x1 and self.y0 < other.y1 and other.y0 < self.y1


def rect(box):
    return Box(box)


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def pin_edge_faces_east(inst):
    # every memory of the kit has its pins on the left edge of its LEF
    return inst.getOrient() in ("MY", "R180")


def check_utilization(block, settings):
    if "utilization" not in settings:
        return
    target = 100.0 * float(settings["utilization"])
    core = block.getCoreArea()
    core_area = um(block, core.dx()) * um(block, core.dy())
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER",) or master.getName().startswith("FILLER"):
            continue
        used += um(block, master.getWidth()) * um(block, master.getHeight())
    utilization = 100.0 * used / core_area
    print("utilization %.2f%% (target %.0f%%)" % (utilization, target))
    if utilization > target + UTILIZATION_ABOVE or utilization < target - UTILIZATION_BELOW:
        miss("utilization %.2f%% is outside %.0f%% -%.0f/+%.0f" % (utilization, target, UTILIZATION_BELOW,
                                                                 UTILIZATION_ABOVE))


def check_memories(block, db):
    hold_buffer = db.findMaster("BUFx2_ASAP7_75t_L")
    buffer_area = um(block, hold_buffer.getWidth()) * um(block, hold_buffer.getHeight())
    blockages = [blockage for blockage in block.getBlockages() if blockage.isSoft()]
    core = block.getCoreArea()
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if name not in PIN_SIDE_KEEP_OUT:
            continue
        box = rect(inst.getBBox())
        east = pin_edge_faces_east(inst)
        pin_x = box.xMax() if east else box.xMin()
        edge_gap = core.xMax() - box.xMax() if east else box.xMin() - core.xMin()
        if um(block, edge_gap) < PIN_SIDE_KEEP_OUT[name]:
            miss("%s (%s) faces its pins to the core edge" % (inst.getName(), inst.getOrient()))

        keep_out = 0.0
        for blockage in blockages:
            area = rect(blockage.getBBox())
            touches = area.xMin() == pin_x if east else area.xMax() == pin_x
            if touches and area.yMin() <= box.yMin() and area.yMax() >= box.yMax():
                keep_out = max(keep_out, um(block, area.dx()))
        inputs = sum(1 for mterm in master.getMTerms()
                     if mterm.getIoType() == "INPUT" and mterm.getSigType() == "SIGNAL"
                     and not mterm.getName().endswith("clk"))
        needed = HOLD_BUFFERS_PER_INPUT * inputs * buffer_area / um(block, box.dy())
        if keep_out < PIN_SIDE_KEEP_OUT[name] or keep_out < needed:
            miss("%s has a pin-side keep-out of %.2f um, needs %.2f um (%d inputs)" % (
                inst.getName(), keep_out, max(needed, PIN_SIDE_KEEP_OUT[name]), inputs))

        halo = box.grown(int(HALO_UM * block.getDbUnitsPerMicron()) - 1)
        inside = [cell.getName() for cell in cells
                  if cell.isPlaced() and rect(cell.getBBox()).overlaps(halo)]
        if inside:
            miss("%s has %d cells inside its %.1f um halo, e.g. %s" % (inst.getName(), len(inside), HALO_UM,
                                                                     inside[0]))


def pin_sides(block):
    die = block.getDieArea()
    sides = {}
    for bterm in block.getBTerms():
        box = bterm.getBBox()
        if box is None or not bterm.getBPins():
            sides[bterm.getName()] = ("none", 0.0, None)
            continue
        layer = bterm.getBPins()[0].getBoxes()[0].getTechLayer().getName()
        middle_x = um(block, (box.xMin() + box.xMax()) / 2)
        middle_y = um(block, (box.yMin() + box.yMax()) / 2)
        if box.yMax() >= die.yMax():
            sides[bterm.getName()] = ("north", middle_x, layer)
        elif box.yMin() <= die.yMin():
            sides[bterm.getName()] = ("south", middle_x, layer)
        elif box.xMin() <= die.xMin():
            sides[bterm.getName()] = ("west", middle_y, layer)
        else:
            sides[bterm.getName()] = ("east", middle_y, layer)
    return sides


def expect_side(sides, pattern, side, low=None, high=None):
    names = [name for name in sides if re.fullmatch(pattern, name)]
    if not names:
        miss("no pin matches %s" % pattern)
    for name in names:
        found, position, _ = sides[name]
        if found != side:
            miss("pin %s is on the %s edge, expected %s" % (name, found, side))
        elif (low is not None and position < low) or (high is not None and position > high):
            miss("pin %s at %.1f um lies outside %.1f to %.1f um of the %s edge" % (name, position, low, high, side))


def check_pins(block, level, settings):
    sides = pin_sides(block)
    die = block.getDieArea()
    width = um(block, die.dx())
    height = um(block, die.dy())
    directions = {bterm.getName(): bterm.getIoType() for bterm in block.getBTerms()}
    supplies = {bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")}
    signals = {name for name in sides if name not in supplies}
    if level == "rcc_bank":
        expect_side(sides, "clk", "south", width / 2 - 2, width / 2 + 2)
        for name in signals - {"clk"}:
            if directions[name] == "INPUT":
                expect_side(sides, re.escape(name), "north", 0, width / 2)
            else:
                expect_side(sides, re.escape(name), "north", width / 2, width)
    elif level == "rcc_reqtab":
        expect_side(sides, r"(req|rsp)_.*", "west")
        expect_side(sides, r"open_.*", "east", height / 2, height)
        expect_side(sides, r"frag_.*", "east", 0, height / 2)
        expect_side(sides, "clk", "east", height / 2 - 2, height / 2 + 2)
    elif level == "rcc_top":
        expect_side(sides, r"(req|rsp)_.*", "west")
        expect_side(sides, r"cpl_.*", "east")
        expect_side(sides, r"(spill|fill)_.*", "north", width - 45, width)
        expect_side(sides, r"axil_.*|clk_reg_phase", "north", width / 2, width)
        expect_side(sides, r"clk|rst_n|scan_.*|test_mode", "south", width / 2 - 20, width / 2 + 20)

    top = settings["top_routing_layer"]
    top_number = int(top[1:])
    for name in signals:
        layer = sides[name][2]
        if layer is None or int(layer[1:]) > top_number:
            miss("pin %s is on %s, above %s" % (name, layer, top))
    for name in supplies:
        layers = {box.getTechLayer().getName() for pin in block.findBTerm(name).getBPins() for box in pin.getBoxes()}
        if settings["supply_pin_layer"] not in layers:
            miss("supply pin %s is on %s, expected %s" % (name, sorted(layers), settings["supply_pin_layer"]))


def check_partitions(block):
    expected = {"u_reqtab": "R0", "u_bank0": "MX", "u_bank1": "MX", "u_bank2": "R0", "u_bank3": "R0"}
    for name, orientation in expected.items():
        inst = block.findInst(name)
        if inst is None:
            miss("no partition instance %s" % name)
        elif inst.getOrient() != orientation:
            miss("%s is %s, expected %s" % (name, inst.getOrient(), orientation))
    boxes = {name: rect(block.findInst(name).getBBox()) for name in expected if block.findInst(name)}
    if len(boxes) == len(expected):
        channels = [
            ("u_reqtab", "u_bank0", boxes["u_bank0"].xMin() - boxes["u_reqtab"].xMax()),
            ("u_bank0", "u_bank1", boxes["u_bank1"].xMin() - boxes["u_bank0"].xMax()),
            ("u_bank0", "u_bank2", boxes["u_bank2"].yMin() - boxes["u_bank0"].yMax()),
        ]
        for west, east, gap in channels:
            if um(block, gap) > 12.0 + 1e-3 or gap < 0:
                miss("channel between %s and %s is %.2f um, limit 12 um" % (west, east, um(block, gap)))


def through_buffers(net, limit=8):
    """the net and every net behind buffers that it drives"""
    nets = [net]
    for hop in range(limit):
        driven = []
        for each in nets[-1:] if hop == 0 else nets:
            for iterm in each.getITerms():
                if iterm.getMTerm().getName() == "A" and iterm.getInst().getMaster().getName().startswith(("BUF", "HB")):
                    output = iterm.getInst().findITerm("Y").getNet()
                    if output is not None and output not in nets and output not in driven:
                        driven.append(output)
        if not driven:
            break
        nets.extend(driven)
    return nets


def scan_loads(net, flops):
    found = []
    for each in through_buffers(net):
        for iterm in each.getITerms():
            if iterm.getMTerm().getName() == "SI" and iterm.getInst().getName() in flops:
                found.append(iterm.getInst())
    return found


def check_scan(block, settings):
    ports = [int(port) for port in settings["scan_ports"].split()]
    flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
    if plain:
        miss("%d flops have no scan, e.g. %s" % (len(plain), plain[0]))
    seen = set()
    for port in ports:
        scan_in = block.findBTerm("scan_in[%d]" % port)
        scan_out = block.findBTerm("scan_out[%d]" % port)
        if scan_in is None or scan_out is None:
            miss("no scan ports for chain %d" % port)
            continue
        net = scan_in.getNet()
        length = 0
        while True:
            following = scan_loads(net, flops)
            if not following:
                break
            if len(following) > 1:
                miss("chain %d forks after net %s" % (port, net.getName()))
                break
            inst = following[0]
            if inst.getName() in seen:
                miss("chain %d loops at %s" % (port, inst.getName()))
                break
            seen.add(inst.getName())
            length += 1
            net = inst.findITerm("QN").getNet()
        reaches_port = scan_out.getNet() is not None and scan_out.getNet() in through_buffers(net)
        print("chain %d: %d flops" % (port, length))
        if length == 0 or not reaches_port:
            miss("chain %d is not stitched from scan_in[%d] to scan_out[%d]" % (port, port, port))
    missing = flops - seen
    if missing:
        miss("%d scan flops are on no chain, e.g. %s" % (len(missing), sorted(missing)[0]))


def check_settings(level, settings):
    limits_path = "signoff/%s.limits.toml" % level
    if not os.path.exists(limits_path):
        miss("no %s" % limits_path)
        return
    with open(limits_path, "rb") as handle:
        routing = tomllib.load(handle).get("routing", {})
    if settings.get("top_routing_layer") != routing.get("top_layer"):
        miss("flow routes up to %s, the specification's top layer is %s" % (settings.get("top_routing_layer"),
                                                                             routing.get("top_layer")))
    supply = settings.get("supply_pin_layer")
    if supply is None or int(supply[1:]) > int(routing.get("top_supply_layer", "M0")[1:]):
        miss("supply pins on %s, above the specification's %s" % (supply, routing.get("top_supply_layer")))


def main():
    if len(sys.argv) < 3:
        print("usage: check_floorplan.py LEVEL DATABASE [SETTINGS]")
        sys.exit(2)
    level = sys.argv[1]
    path = sys.argv[2]
    settings_path = sys.argv[3] if len(sys.argv) > 3 else "flow/%s/settings.tcl" % level
    for needed in (path, settings_path):
        if not os.path.exists(needed):
            print("check_floorplan %s: FAIL (no %s)" % (level, needed))
            sys.exit(1)
    settings = read_settings(settings_path)
    db, block = open_database(path, level)

    check_settings(level, settings)
    check_utilization(block, settings)
    check_memories(block, db)
    check_pins(block, level, settings)
    if level == "rcc_top":
        check_partitions(block)
    check_scan(block, settings)

    if misses:
        print("check_floorplan %s: FAIL (%d misses)" % (level, len(misses)))
        sys.exit(1)
    print("check_floorplan %s: PASS" % level)


main()
