import glob
import gzip
import os
import re
import subprocess
import sys
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
PLATFORM = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7"
TARGETS = os.path.join(HERE, "targets.toml")
MEMORIES = ["fakeram7_64x28", "fakeregfile_128x64", "fakeregfile_64x64"]
CORNER_NAMES = {"SS": ("SS", "slow", "max"), "FF": ("FF", "fast", "min")}
GROUP_DATES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120"}


class Unreadable(Exception):
    pass


def targets():
    with open(TARGETS, "rb") as handle:
        return tomllib.load(handle)


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Unreadable("no %s" % path)
    return path


def corner_file(candidates, corner):
    """the one file among candidates that names the corner, or the only one when none names a corner"""
    # The kit has one set of extraction rules, so a level's views may carry a single SPEF for every corner.
    named = lambda path, names: any(re.search(r"(^|[_./])%s([_.]|$)" % name, os.path.basename(path)) for name in names)
    found = [path for path in candidates if named(path, CORNER_NAMES[corner])]
    if len(found) == 1:
        return found[0]
    if not found and len(candidates) == 1 and not named(candidates[0], [name for names in CORNER_NAMES.values() for name in names]):
        return candidates[0]
    return None


def level_views(build, level, corners, source, name=None):
    """the netlist and the parasitics of one level, from the sign-off run or from the level's views"""
    # A variant of a level is named by its sign-off run (rcc_top-eco), and its database folder spells the
    # name with underscores (rcc_top_eco).
    name = name or level
    if source == "signoff":
        base = os.path.join(build, "signoff", name)
        netlist = os.path.join(base, "layout/final.v")
        candidates = glob.glob(os.path.join(base, "parasitics/*.spef"))
    else:
        base = os.path.join(build, name.replace("-", "_"), "views")
        netlists = [path for path in glob.glob(os.path.join(base, "*.v")) if not path.endswith((".pg.v", "_pg.v"))]
        netlist = netlists[0] if len(netlists) == 1 else os.path.join(base, "%s.v" % level)
        candidates = glob.glob(os.path.join(base, "*.spef"))
    found = {"netlist": netlist}
    for corner in corners:
        found[corner] = corner_file(candidates, corner)
    missing = [key for key, value in found.items() if value is None or not os.path.isfile(value)]
    return found, missing


def design_inputs(build, corners, source, top_name=None):
    """netlists and parasitics of every level; auto takes the sign-off run's when every level has them"""
    plan = targets()["levels"]
    levels = [plan["top"]] + plan["partitions"]
    names = {plan["top"]: top_name or plan["top"]}
    choices = ["signoff", "views"] if source == "auto" else [source]
    problems = []
    for choice in choices:
        views = {}
        missing = []
        for level in levels:
            views[level], absent = level_views(build, level, corners, choice, names.get(level))
            missing += ["%s %s" % (names.get(level, level), item) for item in absent]
        if not missing:
            return choice, levels, views
        problems.append("%s: no %s" % (choice, ", ".join(missing)))
    raise Unreadable("; ".join(problems))


def patched_sequential(library, out):
    """a copy of the kit's sequential view in which the clock gates' CLK to GCLK arcs carry no condition"""
    # The kit conditions the clock gate's arcs on (ENA) + (!ENA * SE). With ENA or SE held at 1 by case
    # analysis, OpenSTA then passes no rising edge and leaves every register behind the gate untimed.
    os.makedirs(out, exist_ok=True)
    target = os.path.join(out, os.path.basename(library))
    if os.path.isfile(target) and os.path.getmtime(target) >= os.path.getmtime(library):
        return target
    removed = 0
    with open(library) as source, open(target + ".part", "w") as copy:
        for line in source:
            if line.strip() == 'when : "(ENA) + (!ENA * SE)";':
                removed += 1
                continue
            copy.write(line)
    if removed == 0:
        raise Unreadable("%s holds no clock-gate condition to remove; the view has changed" % library)
    os.replace(target + ".part", target)
    return target


def kit_libraries(corner, out):
    libraries = []
    for flavor in ("LVT", "SLVT", "RVT"):
        for group, date in GROUP_DATES.items():
            libraries.append(need("%s/lib/NLDM/asap7sc7p5t_%s_%s_%s_nldm_%s.lib.gz" % (PLATFORM, group, flavor, corner, date)))
        sequential = need("%s/lib/NLDM/asap7sc7p5t_SEQ_%s_%s_nldm_220123.lib" % (PLATFORM, flavor, corner))
        libraries.append(patched_sequential(sequential, os.path.join(out, "liberty")))
    for memory in MEMORIES:
        libraries.append(need("%s/lib/NLDM/%s.lib" % (PLATFORM, memory)))
    return libraries


def tcl_list(items):
    return "{" + " ".join("{%s}" % item for item in items) + "}"


def run_sessions(sessions, jobs, tool="sta"):
    """each session is (name, inputs, log); at most jobs at a time, one thread each"""
    running = []
    failed = []
    pending = list(sessions)
    while pending or running:
        while pending and len(running) < jobs:
            name, inputs, log = pending.pop(0)
            environment = dict(os.environ, FLAT_INPUTS=inputs)
            handle = open(log, "w")
            command = [tool, "-no_init", "-no_splash", "-exit", os.path.join(HERE, "flat_timing.tcl")]
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, env=environment)
            running.append((name, process, handle, log))
            print("flat: started %s, log %s" % (name, log))
            sys.stdout.flush()
        name, process, handle, log = running.pop(0)
        status = process.wait()
        handle.close()
        if status != 0:
            failed.append(name)
            print("flat: %s exited %d, log %s" % (name, status, log))
    return failed


def read_figures(path):
    figures = {}
    with open(need(path)) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise Unreadable("%s: unparsed line %r" % (path, line))
            figures[fields[0]] = fields[1]
    if figures.get("session") != "done":
        raise Unreadable("%s: the session did not finish" % path)
    return figures


def read_table(path, columns):
    rows = []
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != columns:
            raise Unreadable("%s: header %s, expected %s" % (path, header, columns))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                raise Unreadable("%s:%d: unparsed line %r" % (path, number, line))
            rows.append(dict(zip(columns, fields)))
    if not rows:
        raise Unreadable("%s has no rows" % path)
    return rows


def opener(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)
