# openroad -threads 1 -python -exit flow/scripts/cell_counts.py LEVEL=DATABASE...
import collections
import os
import re
import sys

import odb

CLASSES = ["logic", "flops", "scan", "gates", "ties", "taps", "clock", "hold", "ports", "repair"]

# names as the flow gives them, matched at the start of any part of a hierarchical name
CLOCK_NAME = re.compile(r"(^|/)(clkbuf|clkload|delaybuf|htree_)")
HOLD_NAME = re.compile(r"(^|/)(hold\d+|hold_endpoint_\d+|hold_net_\d+|eco_hold_\d+|eco_register_hold_\d+)$")
PORT_NAME = re.compile(r"(^|/)(input\d+|output\d+|port_buffer_\d+)$")
REPAIR_NAME = re.compile(r"(^|/)(wire\d+|rebuffer\d+|split\d+|place\d+|load_slew\d+|max_length\d+|eco_slew_\d+_\d+)$")
SYNTHESIS_NAME = re.compile(r"^_\d+_$")


class Unreadable(Exception):
    pass


class Unclassified(Exception):
    pass


def open_block(path):
    if not os.path.isfile(path):
        raise Unreadable("no database %s" % path)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise Unreadable("%s holds no block" % path)
    block = chip.getBlock()
    if not list(block.getInsts()):
        raise Unreadable("%s holds no instances" % path)
    return database, block


def drives_clock(inst):
    return any(iterm.isOutputSignal() and iterm.getNet() is not None and iterm.getNet().getSigType() == "CLOCK"
               for iterm in inst.getITerms())


def classify(inst):
    master = inst.getMaster()
    master_name = master.getName()
    name = inst.getName().replace("\\", "")
    leaf = re.split(r"[/.]", name)[-1]

    if master.isBlock():
        return "partitions" if master_name.startswith("rcc_") else "macros"
    if master_name.startswith(("FILLER", "DECAP")) or master.getType() == "CORE_SPACER":
        return "fill"
    if master_name.startswith("TAPCELL") or master.getType() in ("CORE_WELLTAP", "ENDCAP"):
        return "taps"
    if master_name.startswith("TIE"):
        return "ties"
    if master_name.startswith(("SDF", "DFF")):
        return "flops"
    if master_name.startswith("ICG"):
        return "gates"
    if CLOCK_NAME.search(name) or drives_clock(inst):
        return "clock"
    if HOLD_NAME.search(name):
        return "hold"
    if PORT_NAME.search(name):
        return "ports"
    if REPAIR_NAME.search(name):
        return "repair"
    if SYNTHESIS_NAME.match(leaf):
        return "logic"
    raise Unclassified("%s (%s)" % (name, master_name))


def count(path):
    _, block = open_block(path)
    dbu = block.getDbUnitsPerMicron()
    counts = collections.Counter()
    area = 0.0
    unknown = []
    for inst in block.getInsts():
        try:
            kind = classify(inst)
        except Unclassified as error:
            unknown.append(str(error))
            continue
        counts[kind] += 1
        if kind in CLASSES and kind != "taps":
            area += inst.getMaster().getWidth() * inst.getMaster().getHeight() / dbu / dbu
        if kind == "flops" and inst.getMaster().getName().startswith("SDF"):
            counts["scan"] += 1
    return counts, area, unknown


def main():
    if len(sys.argv) < 2:
        raise Unreadable("expected LEVEL=DATABASE arguments")
    header = "%-10s %-8s" % ("level", "stage") + "".join("%8s" % kind for kind in CLASSES) + \
        "%8s%8s%9s%8s%8s%10s" % ("cells", "+taps", "fill", "macros", "parts", "cell_um2")
    print(header)
    failed = 0
    for item in sys.argv[1:]:
        if "=" not in item:
            raise Unreadable("expected LEVEL=DATABASE, got %s" % item)
        level, path = item.split("=", 1)
        counts, area, unknown = count(path)
        stage = os.path.splitext(os.path.basename(path))[0]

        # scan flops replace plain ones, so scan is a share of flops and adds nothing to the sums
        cells = sum(counts[kind] for kind in CLASSES if kind not in ("scan", "taps"))
        totals = (cells, cells + counts["taps"], counts["fill"], counts["macros"], counts["partitions"], area)
        print("%-10s %-8s" % (level, stage) + "".join("%8d" % counts[kind] for kind in CLASSES) +
              "%8d%8d%9d%8d%8d%10.1f" % totals)
        if unknown:
            print("%s %s: %d cells of no class, e.g. %s" % (level, path, len(unknown), ", ".join(unknown[:5])))
            failed += 1

    print("cell_counts: %s" % ("FAIL (%d databases with unclassified cells)" % failed if failed else "PASS"))
    return 1 if failed else 0


try:
    status = main()
except Unreadable as error:
    print("cell_counts: cannot read: %s" % error)
    status = 2
sys.stdout.flush()
sys.exit(status)
