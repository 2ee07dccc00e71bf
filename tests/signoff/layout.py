import os
import re
import sys
import tomllib

import odb

PLATFORM = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7"
KIT_LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
            "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram7_64x28.lef", "fakeregfile_128x64.lef", "fakeregfile_64x64.lef"]
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "CORE_ANTENNACELL"}
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TARGETS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "targets.toml")


class Unreadable(Exception):
    pass


def targets():
    with open(TARGETS, "rb") as handle:
        return tomllib.load(handle)


def open_block(path, extra_lefs=()):
    """a level's block from an .odb, or from a .def with the kit's LEFs and any given ones"""
    if not os.path.isfile(path):
        raise Unreadable("no database %s" % path)
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    elif path.endswith(".def"):
        for name in KIT_LEFS:
            odb.read_lef(db, PLATFORM + "/lef/" + name)
        for lef in extra_lefs:
            if not os.path.isfile(lef):
                raise Unreadable("no LEF %s" % lef)
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    else:
        raise Unreadable("%s is neither .odb nor .def" % path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise Unreadable("%s holds no block" % path)
    block = chip.getBlock()
    if not list(block.getInsts()):
        raise Unreadable("%s holds no instances" % path)
    return db, block


def area_um2(block, master):
    dbu = block.getDbUnitsPerMicron()
    return master.getWidth() * master.getHeight() / dbu / dbu


def is_physical(master):
    # taps, end caps, fillers and decaps carry no logic and count in no cell figure
    return master.getType() in PHYSICAL_TYPES or bool(PHYSICAL_NAMES.match(master.getName()))


def logic_cells(block):
    return [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and not is_physical(inst.getMaster())]


def leaf_name(name):
    return re.split(r"[/.]", name.replace("\\", ""))[-1]


def run(main):
    """exit 0 on a pass, 1 on a miss, 2 when an input can't be read"""
    try:
        status = main()
    except Unreadable as error:
        print("cannot read: %s" % error)
        status = 2
    except Exception as error:
        print("cannot run: %s: %s" % (type(error).__name__, error))
        status = 2
    sys.stdout.flush()
    sys.exit(status)
