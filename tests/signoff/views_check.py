# python3 tests/signoff/views_check.py --out DIR --platform KIT --vt VTS --top TOP [--jobs N] [--variant FOLDER=TOP]...
#   HANDOFF LEVEL...
import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat

CORNERS = ["slow", "typical", "fast"]
MODES = ["func", "shift"]
KIT_VARIABLES = ["TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "WC_NLDM_LIB_FILES", "BC_NLDM_LIB_FILES"]
TABLE_COLUMNS = ["pin", "level", "instance", "kind", "clock", "cell", "SS_ps", "FF_ps"]
MESSAGE = re.compile(r"^(\[(WARNING|ERROR|CRITICAL) [A-Z]+-\d+\]|(Warning|Error)( \d+)?:)")
SEVERE = re.compile(r"^(\[(ERROR|CRITICAL) |Error( \d+)?:)")
NOT_CHECKED = [
    "the timing figures of the Liberty views and the values of the SPEF",
    "the GDS beyond its top cell, its outline and the partitions' layouts in the top (no DRC or LVS)",
    "whether the budgets and clock limits are met, which sign-off and make clock-table judge",
    "warnings that the kit's own LEF and Liberty files give when read",
]


def expected_files(level):
    names = ["%s.%s" % (level, kind) for kind in ("gds", "lef", "v")]
    names += ["%s_%s.lib" % (level, corner) for corner in CORNERS]
    names += ["%s_%s.spef" % (level, corner) for corner in CORNERS]
    names += ["%s_%s.sdc" % (level, mode) for mode in MODES]
    names += ["%s_clock_arrivals.tsv" % level, "%s_budgets.toml" % level]
    return names


def kit_views(platform, vt):
    """the kit's LEF and cell Liberty files of each corner, as the kit's own configuration lists them"""
    config = flat.need(os.path.join(platform, "config.mk"))
    program = "views-check-list:\n" + "".join("\t@echo %s=$(%s)\n" % (name, name) for name in KIT_VARIABLES)
    environment = {key: value for key, value in os.environ.items()
                   if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEFILES") and key not in KIT_VARIABLES}
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", config, "-f", "-", "PLATFORM_DIR=%s" % platform,
                             "ASAP7_USE_VT=%s" % vt, "views-check-list"],
                            input=program, capture_output=True, text=True, env=environment)
    if result.returncode != 0:
        raise flat.Unreadable("the kit's configuration %s: %s" % (config, result.stderr.strip()))
    found = dict(line.split("=", 1) for line in result.stdout.splitlines() if "=" in line)
    if sorted(found) != sorted(KIT_VARIABLES):
        raise flat.Unreadable("the kit's configuration gave %s, expected %s" % (sorted(found), KIT_VARIABLES))
    kit = {name: found[name].split() for name in KIT_VARIABLES}
    for name in ("TECH_LEF", "SC_LEF", "WC_NLDM_LIB_FILES", "BC_NLDM_LIB_FILES"):
        if not kit[name]:
            raise flat.Unreadable("the kit's configuration lists no %s" % name)
    memories = [(os.path.join(platform, "lef", "%s.lef" % name), os.path.join(platform, "lib", "NLDM", "%s.lib" % name))
                for name in flat.MEMORIES]
    kit["memory_lefs"] = [lef for lef, _ in memories]
    kit["memory_libraries"] = [library for _, library in memories]
    for path in sum(kit.values(), []):
        flat.need(path)
    return kit


def tcl_value(value):
    if isinstance(value, dict):
        return "{" + " ".join("%s %s" % (key, tcl_value(item)) for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    return "{%s}" % value


def sessions_of(folder, level, args, kit, partitions):
    view = lambda owner, suffix: os.path.join(args.handoff, owner, owner + suffix)
    own_view = lambda suffix: os.path.join(args.handoff, folder, level + suffix)
    netlist = own_view(".v")
    cell_lefs = kit["SC_LEF"] + kit["ADDITIONAL_LEFS"] + kit["memory_lefs"]
    parts = partitions if level == args.top else []
    corner_libraries = {"ss": kit["WC_NLDM_LIB_FILES"] + kit["memory_libraries"],
                        "ff": kit["BC_NLDM_LIB_FILES"] + kit["memory_libraries"]}
    partition_libraries = {"ss": [view(part, "_slow.lib") for part in parts],
                           "ff": [view(part, "_fast.lib") for part in parts]}
    common = {"level": level, "tech_lef": kit["TECH_LEF"][0]}
    found = {
        "abstract": ("openroad", dict(common, step="abstract", level_lef=own_view(".lef"),
                                      level_libraries={corner: own_view("_%s.lib" % corner) for corner in CORNERS})),
        "link": ("openroad", dict(common, step="link", cell_lefs=cell_lefs, netlist=netlist,
                                  partition_lefs=[view(part, ".lef") for part in parts],
                                  kit_libraries=corner_libraries, partition_libraries=partition_libraries)),
    }
    for mode in MODES:
        found["sdc_%s" % mode] = ("sta", dict(common, step="sdc", mode=mode, netlist=netlist, sdc=own_view("_%s.sdc" % mode),
                                              spef=own_view("_slow.spef") if mode == MODES[0] else "",
                                              kit_libraries={"-": corner_libraries["ss"]},
                                              partition_libraries={"-": partition_libraries["ss"]}))
    return found


def run_sessions(sessions, jobs, timeout):
    """each session is (name, tool, inputs, log); at most jobs at a time, one thread each"""
    # A session that runs past the time-out is stopped, and its log then lacks the closing phase.
    script = os.path.join(flat.HERE, "views_check.tcl")
    commands = {"openroad": ["openroad", "-threads", "1", "-no_init", "-no_splash", "-exit", script],
                "sta": ["sta", "-no_init", "-no_splash", "-exit", script]}
    pending = list(sessions)
    running = []
    while pending or running:
        while pending and len(running) < jobs:
            name, tool, inputs, log = pending.pop(0)
            handle = open(log, "w")
            process = subprocess.Popen(commands[tool], stdout=handle, stderr=subprocess.STDOUT,
                                       env=dict(os.environ, VIEWS_CHECK_INPUTS=inputs))
            running.append((process, handle, time.monotonic() + timeout))
        process, handle, deadline = running.pop(0)
        try:
            process.wait(timeout=max(1.0, deadline - time.monotonic()))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
        handle.close()


def read_session(log):
    """{phase: [lines]} of a finished session"""
    phases = {}
    current = None
    with open(flat.need(log), errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("views_check: phase "):
                current = line[len("views_check: phase "):]
                phases.setdefault(current, [])
            elif current is not None:
                phases[current].append(line)
    if "end" not in phases:
        raise flat.Unreadable("%s: the session did not finish" % log)
    return phases


def faults(phases):
    """tool messages of the views; in the kit's own phase only errors count"""
    found = []
    for phase, lines in phases.items():
        pattern = SEVERE if phase == "kit" else MESSAGE
        messages = [line for line in lines if pattern.match(line)]
        if not messages:
            messages = [line for line in lines if line.startswith("views_check: error")]
        found += ["%s: %s" % (phase, line) for line in messages]
    return found


def read_list(path):
    with open(flat.need(path)) as handle:
        return [line.rstrip("\n").split("\t") for line in handle if line.strip()]


def differ(name, have, want, what):
    extra = sorted(set(have) - set(want))
    absent = sorted(set(want) - set(have))
    found = []
    if extra:
        found.append("%s: %d pins not in %s, e.g. %s" % (name, len(extra), what, extra[0]))
    if absent:
        found.append("%s: %d pins of %s missing, e.g. %s" % (name, len(absent), what, absent[0]))
    return found


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def check_manifest(folder, level, variant):
    path = flat.need(os.path.join(folder, "MANIFEST"))
    fields = {}
    rows = {}
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    table = False
    for line in lines:
        if line.startswith("#"):
            continue
        if not line.strip():
            if table:
                break
            continue
        words = line.split(None, 3)
        if words[:2] == ["file", "sha256"]:
            table = True
        elif table:
            if len(words) != 4 or not re.fullmatch(r"[0-9a-f]{64}", words[1]) or not words[2].isdigit():
                raise flat.Unreadable("%s: unparsed line %r" % (path, line))
            rows[words[0]] = (words[1], int(words[2]))
        elif len(words) >= 2:
            fields[words[0]] = line.split(None, 1)[1]
    # A variant's manifest names its release and the database it came from.
    for key in ("level", "run", "commit", "source") + (("release", "database") if variant else ()):
        if key not in fields:
            raise flat.Unreadable("%s has no %s line" % (path, key))
    if not rows:
        raise flat.Unreadable("%s lists no file" % path)

    misses = []
    if fields["level"] != level:
        misses.append("MANIFEST names level %s" % fields["level"])
    if not re.fullmatch(r"[0-9a-f]{7,40}(-dirty)?", fields["commit"]):
        misses.append("MANIFEST commit %r is not a short commit" % fields["commit"])
    for name in expected_files(level):
        if name not in rows:
            misses.append("MANIFEST does not list %s" % name)
    sums = {}
    for name, (sha, size) in rows.items():
        target = os.path.join(folder, name)
        flat.need(target)
        sums[name] = digest(target)
        if os.path.getsize(target) != size or sums[name] != sha:
            misses.append("%s differs from its MANIFEST entry" % name)
    spefs = {sums.get("%s_%s.spef" % (level, corner)) for corner in CORNERS}
    if len(spefs) != 1:
        misses.append("the corner SPEF files are not one extraction")
    summary = "%d files as listed, commit %s, run %s" % (len(rows), fields["commit"], fields["run"])
    return summary, misses


def check_table(path, level, top):
    with open(flat.need(path)) as handle:
        lines = [line.rstrip("\n") for line in handle if not line.startswith("#")]
    if not lines or lines[0].split("\t") != TABLE_COLUMNS:
        raise flat.Unreadable("%s: header is not %s" % (path, " ".join(TABLE_COLUMNS)))
    misses = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(TABLE_COLUMNS):
            raise flat.Unreadable("%s:%d: unparsed line %r" % (path, number, line))
        try:
            float(fields[6]), float(fields[7])
        except ValueError:
            raise flat.Unreadable("%s:%d: arrival is not a number" % (path, number))
        if level != top and fields[1] != level:
            misses.append("%s holds a pin of %s (%s)" % (os.path.basename(path), fields[1], fields[0]))
            break
    if len(lines) < 2:
        misses.append("%s holds no clock pin" % os.path.basename(path))
    return len(lines) - 1, misses


def check_budgets(path, ports):
    with open(flat.need(path), "rb") as handle:
        try:
            budgets = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            raise flat.Unreadable("%s: %s" % (path, error))
    misses = []
    named = set()
    for mode in MODES:
        if mode not in budgets:
            misses.append("%s has no %s budgets" % (os.path.basename(path), mode))
            continue
        for direction in ("input", "output"):
            for group in budgets[mode].get(direction, []):
                named.update(group.get("ports", []))
    if ports is not None:
        unknown = sorted(named - set(ports))
        if unknown:
            misses.append("%s names %d ports that the netlist lacks, e.g. %s" % (os.path.basename(path), len(unknown), unknown[0]))
    if "clock" not in budgets:
        misses.append("%s has no clock budget" % os.path.basename(path))
    return len(named), misses


def check_gds(path, level, partitions, lef_size):
    try:
        import klayout.db as db
    except ImportError as error:
        raise flat.Unreadable("no KLayout module for %s: %s" % (sys.executable, error))
    layout = db.Layout()
    try:
        layout.read(flat.need(path))
    except RuntimeError as error:
        return "", ["%s does not read in KLayout: %s" % (os.path.basename(path), str(error).splitlines()[0])]
    tops = sorted(cell.name for cell in layout.top_cells())
    if tops != [level]:
        return "", ["%s has top cells %s, expected %s" % (os.path.basename(path), " ".join(tops) or "none", level)]
    box = layout.top_cell().dbbox()
    misses = []
    for part in partitions:
        cell = layout.cell(part)
        if cell is None or cell.bbox().empty():
            misses.append("%s holds no layout of %s" % (os.path.basename(path), part))
    if lef_size and (abs(box.width() - lef_size[0]) > 1.0 or abs(box.height() - lef_size[1]) > 1.0):
        misses.append("%s spans %.3f x %.3f um, the LEF outline %.3f x %.3f um" % (
            os.path.basename(path), box.width(), box.height(), lef_size[0], lef_size[1]))
    return "top cell %s, %.3f x %.3f um" % (level, box.width(), box.height()), misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff")
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--vt", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--variant", action="append", default=[], metavar="FOLDER=TOP")
    parser.add_argument("--timeout", type=float, default=1800.0)
    args = parser.parse_args()
    if args.top not in args.levels:
        raise flat.Unreadable("the top %s is not among the levels %s" % (args.top, " ".join(args.levels)))
    for tool in ("openroad", "sta", "make"):
        if shutil.which(tool) is None:
            raise flat.Unreadable("no %s on PATH" % tool)
    partitions = [level for level in args.levels if level != args.top]
    # hand-off folders with the design each holds, a variant of the top checked as the top
    sets = [(level, level) for level in args.levels]
    for variant in args.variant:
        folder, _, design = variant.partition("=")
        if design != args.top or not folder or folder in args.levels:
            raise flat.Unreadable("variant %s is not FOLDER=%s with a folder of its own" % (variant, args.top))
        sets.append((folder, design))
    kit = kit_views(args.platform, args.vt)
    for folder, level in sets:
        for name in expected_files(level) + ["MANIFEST"]:
            flat.need(os.path.join(args.handoff, folder, name))
    print("views_check: hand-off %s, kit %s (%s)" % (args.handoff, args.platform, args.vt))

    sessions = []
    for folder, level in sets:
        for name, (tool, values) in sessions_of(folder, level, args, kit, partitions).items():
            out = os.path.join(os.path.abspath(args.out), folder, name)
            os.makedirs(out, exist_ok=True)
            for stale in os.listdir(out):
                os.remove(os.path.join(out, stale))
            values = dict(values, out=out)
            inputs = os.path.join(out, "inputs.tcl")
            with open(inputs, "w") as handle:
                handle.write("".join("set %s %s\n" % (key, tcl_value(value)) for key, value in values.items()))
            sessions.append((folder, name, tool, inputs, os.path.join(out, "session.log")))
    run_sessions([(name, tool, inputs, log) for _, name, tool, inputs, log in sessions], max(1, min(args.jobs, 3)), args.timeout)

    lines = []
    misses = []

    def say(text):
        lines.append(text)
        print(text)
        sys.stdout.flush()

    for set_name, level in sets:
        folder = os.path.join(args.handoff, set_name)
        outs = {name: os.path.dirname(log) for owner, name, _, _, log in sessions if owner == set_name}
        phases = {name: read_session(os.path.join(out, "session.log")) for name, out in outs.items()}
        found = []

        def report(view, text, problems):
            say("views_check: %-10s %-9s %s" % (set_name, view, text if not problems else "MISS"))
            found.extend(problems)

        summary, problems = check_manifest(folder, level, set_name != level)
        report("manifest", summary, problems)

        abstract = phases["abstract"]
        lef_problems = faults({"lef": abstract.get("lef", [])})
        size = None
        for line in abstract.get("lef", []):
            if line.startswith("views_check: macro "):
                size = (float(line.split()[3]), float(line.split()[4]))
        lef_pins = None
        if not lef_problems:
            lef_pins = {name: kind for name, kind in read_list(os.path.join(outs["abstract"], "lef_pins.txt"))}
        report("lef", "macro %s %.3f x %.3f um, %d pins" % (level, size[0], size[1], len(lef_pins)) if size and lef_pins else "",
               lef_problems)

        liberty_problems = faults({phase: text for phase, text in abstract.items() if phase.startswith("liberty")})
        for corner in CORNERS:
            if any(problem.startswith("liberty %s:" % corner) for problem in liberty_problems):
                continue
            pins = [fields[0] for fields in read_list(os.path.join(outs["abstract"], "liberty_pins_%s.txt" % corner))]
            if lef_pins is not None:
                liberty_problems += differ("liberty %s" % corner, pins, lef_pins, "the LEF")
        report("liberty", "cell %s at %s, pins as the LEF" % (level, ", ".join(CORNERS)), liberty_problems)

        # The sta sessions link the netlist again, and report a missing cell only once the first link passes.
        link = phases["link"]
        link_problems = faults(link)
        if not link_problems:
            link_problems = faults({"link": phases["sdc_%s" % MODES[0]].get("link", [])})
        ports = None
        instances = [line.split()[-1] for line in link.get("link", []) if line.startswith("views_check: instances ")]
        if not link_problems:
            ports = [fields[0] for fields in read_list(os.path.join(outs["link"], "ports.txt"))]
            if lef_pins is not None:
                signals = [name for name, kind in lef_pins.items() if kind not in ("POWER", "GROUND")]
                link_problems += differ("netlist ports", ports, signals, "the LEF")
        report("netlist", "%s linked at SS and FF on the kit's cells and SRAMs%s, %s instances, ports as the LEF" % (
            level, " and the partitions' views" if level == args.top and partitions else "",
            instances[0] if instances else "no"), link_problems)

        spef_problems = faults({"spef": phases["sdc_%s" % MODES[0]].get("spef", [])})
        report("spef", "read on the netlist in sta, one extraction for %s" % ", ".join(CORNERS), spef_problems)
        for mode in MODES:
            session = phases["sdc_%s" % mode]
            sdc_problems = faults({phase: text for phase, text in session.items() if phase.startswith("sdc")})
            report("sdc %s" % mode, "read in sta on the netlist, every object found", sdc_problems)

        count, problems = check_table(os.path.join(folder, "%s_clock_arrivals.tsv" % level), level, args.top)
        report("clocks", "%d clock pins" % count, problems)
        sta_ports = None
        if os.path.isfile(os.path.join(outs["sdc_%s" % MODES[0]], "ports.txt")):
            sta_ports = [fields[0] for fields in read_list(os.path.join(outs["sdc_%s" % MODES[0]], "ports.txt"))]
        count, problems = check_budgets(os.path.join(folder, "%s_budgets.toml" % level), sta_ports)
        report("budgets", "%d ports in both modes, %s" % (
            count, "every one in the netlist" if sta_ports is not None else "not compared, the netlist did not link"), problems)

        summary, problems = check_gds(os.path.join(folder, "%s.gds" % level), level,
                                      partitions if level == args.top else [], size)
        report("gds", summary, problems)
        misses += ["%s %s" % (set_name, problem) for problem in found]

    for text in NOT_CHECKED:
        say("views_check: not checked: %s" % text)
    for miss in misses:
        say("MISS " + miss)
    say("views_check: %s" % ("FAIL (%d misses)" % len(misses) if misses else "PASS"))
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        status = main()
    except flat.Unreadable as error:
        print("cannot read: %s" % error)
        status = 2
    except (OSError, KeyError, ValueError, IndexError, subprocess.SubprocessError) as error:
        print("cannot run: %s: %s" % (type(error).__name__, error))
        status = 2
    sys.exit(status)
