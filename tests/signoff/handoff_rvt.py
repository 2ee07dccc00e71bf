# python3 tests/signoff/handoff_rvt.py --out DIR [--build DIR] [--script TCL] [--platform KIT] LEVEL...
#
# The hand-off SDC of a partition made from a views netlist that holds RVT cells. The partitions' final stage
# may turn LVT buffers and delay cells of a hold path into RVT, and the hand-off SDC links the views netlist
# without a database, so every RVT instance needs the kit's RVT LEF and Liberty there. A netlist that
# already holds RVT cells is taken as it stands; otherwise the first LVT hold buffer or delay cell of the
# netlist (an instance named hold*) is made RVT, which keeps its pins. The script (flow/scripts/handoff_sdc.tcl
# unless --script names another) then writes the func SDC from that netlist and the level's SPEF.
# A level passes when the session exits 0, writes a non-empty SDC and reports no error and no instance
# without a LEF master or Liberty cell. Each miss is a line starting MISS; the exit status is 1 on a miss.
import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
RVT_INSTANCE = re.compile(r"^\s*\w+_ASAP7_75t_R\s", re.M)
LVT_HOLD = re.compile(r"^(\s*)((?:BUF|HB)\w*_ASAP7_75t_)L(\s+hold\w*\s*\()", re.M)
# the tools' words for a link that lost an instance, and any error
LINK_FAULTS = re.compile(r"\[ERROR |^Error|no LEF master|LEF master \S+ not found|black box", re.I)
TIMEOUT = 1800


def rvt_netlist(source, target):
    """copy the views netlist with at least one RVT instance; returns the count and the instance changed"""
    with open(source) as handle:
        text = handle.read()
    changed = ""
    if not RVT_INSTANCE.search(text):
        match = LVT_HOLD.search(text)
        if match is None:
            return 0, ""
        changed = "%s %sL to %sR" % (match.group(3).strip(" ("), match.group(2), match.group(2))
        text = text[:match.start()] + match.group(1) + match.group(2) + "R" + match.group(3) + text[match.end():]
    with open(target, "w") as handle:
        handle.write(text)
    return len(RVT_INSTANCE.findall(text)), changed


def check_level(level, args):
    misses = []
    views = os.path.join(args.build, level, "views")
    netlist = os.path.join(views, level + ".v")
    spef = os.path.join(views, level + ".spef")
    for path in (netlist, spef, args.script):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            return ["MISS %s input: no %s" % (level, path)]
    work = os.path.join(args.out, level)
    own_views = os.path.join(work, "views")
    os.makedirs(own_views, exist_ok=True)
    count, changed = rvt_netlist(netlist, os.path.join(own_views, level + ".v"))
    if count == 0:
        return ["MISS %s netlist: no RVT instance and no LVT hold buffer or delay cell to make RVT" % level]
    link = os.path.join(own_views, level + ".spef")
    if os.path.lexists(link):
        os.remove(link)
    os.symlink(os.path.abspath(spef), link)
    print("handoff_rvt: %s netlist with %d RVT instances%s" % (
        level, count, " (made RVT: %s)" % changed if changed else ", taken as it stands"))

    sdc = os.path.join(work, "%s_func.sdc" % level)
    if os.path.exists(sdc):
        os.remove(sdc)
    log = os.path.join(work, "handoff_sdc.log")
    environment = dict(os.environ, LEVEL=level, SDC_MODE="func", SDC_OUT=os.path.abspath(sdc),
                       BUILD_DIR=os.path.abspath(work), PLATFORM_DIR=args.platform)
    with open(log, "w") as handle:
        try:
            status = subprocess.call(["openroad", "-threads", "1", "-no_init", "-exit", os.path.abspath(args.script)],
                                     cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                     timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            status = "a time-out after %d s" % TIMEOUT
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if LINK_FAULTS.search(line):
            misses.append("MISS %s link: %s" % (level, line.strip()))
    if status != 0:
        misses.append("MISS %s session: openroad ended with %s; log %s" % (level, status, log))
    if not os.path.isfile(sdc) or os.path.getsize(sdc) == 0:
        misses.append("MISS %s sdc: no SDC written (%s)" % (level, sdc))
    elif not misses:
        with open(sdc) as handle:
            clocks = sum(1 for line in handle if line.startswith("create_clock"))
        if clocks == 0:
            misses.append("MISS %s sdc: %s has no create_clock" % (level, sdc))
        else:
            print("handoff_rvt: %s func SDC written, %d clocks: %s" % (level, clocks, sdc))
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("--script", default=os.path.join(ROOT, "flow/scripts/handoff_sdc.tcl"))
    parser.add_argument("--platform", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7")
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()
    args.build = os.path.abspath(args.build)
    args.script = os.path.abspath(args.script)
    args.out = os.path.abspath(args.out)
    print("handoff_rvt: script %s, views from %s" % (os.path.relpath(args.script, ROOT), args.build))
    misses = []
    for level in args.levels:
        misses += check_level(level, args)
    for line in misses:
        print(line)
    print("handoff_rvt: %s" % ("FAIL, %d misses" % len(misses) if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
