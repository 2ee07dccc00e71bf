# python3 tests/signoff/flat_timing.py --out DIR [--from auto|signoff|views] [--build DIR] [--top-name NAME]
#   [--case DIR] [--run-only]
import argparse
import json
import os
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat

ROOT = os.path.dirname(os.path.dirname(flat.HERE))
SESSION_FILES = ["figures.tsv", "annotation.txt", "check_setup.txt"]


def design(args, plan):
    """levels, files and boundaries of the design, or of a self-test case"""
    corners = plan["timing"]["corners"]
    if args.case:
        with open(flat.need(os.path.join(args.case, "case.toml")), "rb") as handle:
            case = tomllib.load(handle)
        local = lambda name: os.path.join(args.case, name)
        views = {level: {"netlist": local(files["netlist"]), **{corner: local(files[corner]) for corner in case["corners"]}}
                 for level, files in case["levels"].items()}
        return {"source": "case %s" % args.case, "top": case["top"], "views": views, "instances": case["instances"],
                "sdc": local(case["sdc"]), "modes": case["modes"], "corners": case["corners"],
                "boundaries": [tuple(item) for item in case["boundaries"]], "typical_only": [],
                "partitions": list(case["instances"])}
    source, levels, views = flat.design_inputs(args.build, corners, args.source, args.top_name)
    instances = plan["levels"]["instances"]
    ends = plan["timing"]["boundary"]
    boundaries = []
    for bank in instances["rcc_bank"]:
        boundaries.append(("reqtab_to_%s" % bank, ends["reqtab"], "%s/*" % bank))
        boundaries.append(("%s_to_merger" % bank, "%s/*" % bank, ends["merger"]))
        boundaries.append(("fill_to_%s" % bank, ends["fill"], "%s/*" % bank))
    return {"source": source, "top": plan["levels"]["top"], "views": views, "instances": instances,
            "sdc": os.path.join(ROOT, "constraints", "%s.sdc" % plan["levels"]["top"]),
            "modes": plan["timing"]["modes"], "corners": corners, "boundaries": boundaries,
            "typical_only": ["fakeram7_64x28", "fakeregfile_128x64"], "partitions": plan["levels"]["partitions"]}


def session_inputs(setup, mode, corner, out):
    top = setup["top"]
    netlists = [views["netlist"] for level, views in setup["views"].items() if level != top] + [setup["views"][top]["netlist"]]
    parasitics = [setup["views"][top][corner], ""]
    for level, names in setup["instances"].items():
        for name in names:
            parasitics += [setup["views"][level][corner], name]
    libraries = flat.kit_libraries(corner, os.path.dirname(out))
    boundaries = [word for group in setup["boundaries"] for word in group]
    lines = [
        "set out {%s}" % out,
        "set mode %s" % mode,
        "set corner %s" % corner,
        "set top %s" % top,
        "set libraries %s" % flat.tcl_list(libraries),
        "set netlists %s" % flat.tcl_list(netlists),
        "set parasitics %s" % flat.tcl_list(parasitics),
        "set sdc {%s}" % setup["sdc"],
        "set typical_only %s" % flat.tcl_list(setup["typical_only"]),
        "set memories %s" % flat.tcl_list(flat.MEMORIES),
        "set partitions %s" % flat.tcl_list(setup["partitions"]),
        "set partition_instances %s" % flat.tcl_list([name for names in setup["instances"].values() for name in names]),
        "set boundaries %s" % flat.tcl_list(boundaries),
        "set arrivals %d" % (mode == "func"),
        "set clock_slews 1",
    ]
    inputs = netlists + parasitics[0::2] + libraries + [setup["sdc"],
             os.path.join(flat.HERE, "flat_timing.tcl")]
    return "\n".join(lines) + "\n", inputs


def fresh(out, text, inputs):
    """a finished session whose inputs are unchanged since it ran"""
    figures = os.path.join(out, "figures.tsv")
    try:
        with open(os.path.join(out, "inputs.tcl")) as handle:
            if handle.read() != text:
                return False
        done = flat.read_figures(figures)
    except (OSError, flat.Unreadable):
        return False
    stamp = os.path.getmtime(figures)
    return done and all(os.path.getmtime(path) < stamp for path in inputs)


def annotation(path):
    with open(flat.need(path)) as handle:
        text = handle.read()
    counts = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) >= 4 and words[0] == "Found" and words[-1] == "drivers.":
            counts[" ".join(words[2:-1])] = int(words[1])
    if "unannotated" not in counts:
        raise flat.Unreadable("%s: no count of unannotated drivers" % path)
    return counts, [line for line in text.splitlines() if line.startswith(" ")][:10]


def points_level(point, instances):
    name = point.get("instance", "")
    for names in instances.values():
        for instance in names:
            if name.startswith(instance + "/"):
                return instance
    return "top"


def split(check, instances, period):
    """the path's delay by level: launch to its partition pin, top wires and buffers, pin to capture"""
    points = check["source_path"]
    if not points:
        raise flat.Unreadable("path to %s has no points" % check.get("endpoint"))
    clock_path = check.get("source_clock_path") or []
    launch_clock = clock_path[-1]["arrival"] if clock_path else points[0]["arrival"]

    # A wire across a partition pin counts to the top, on the way out and on the way in.
    runs = []
    begin = launch_clock
    current = points_level(points[0], instances)
    last = points[0]["arrival"]
    for point in points[1:]:
        level = points_level(point, instances)
        if level != current:
            if current != "top":
                runs.append([current, last - begin])
                begin = last
            if level != "top":
                runs.append(["top", point["arrival"] - begin])
                begin = point["arrival"]
            current = level
        last = point["arrival"]
    runs.append([current, check["data_arrival_time"] - begin])

    margin = check.get("margin", 0.0)
    crpr = check.get("crpr", 0.0)
    capture_path = check.get("target_clock_path") or []
    capture_clock = capture_path[-1]["arrival"] if capture_path else 0.0
    if check["path_type"] == "max":
        runs[-1][1] += margin
        uncertainty = period * 1e-12 + capture_clock + crpr - margin - check["required_time"]
    else:
        uncertainty = check["required_time"] - capture_clock - margin + crpr
    return {"launch_clock_ps": launch_clock * 1e12, "capture_clock_ps": capture_clock * 1e12,
            "runs": [(level, delay * 1e12, 100.0 * delay * 1e12 / period) for level, delay in runs],
            "margin_ps": margin * 1e12, "uncertainty_ps": uncertainty * 1e12, "crpr_ps": crpr * 1e12,
            "slack_ps": check["slack"] * 1e12, "startpoint": check["startpoint"], "endpoint": check["endpoint"]}


def read_paths(path):
    with open(flat.need(path)) as handle:
        text = handle.read()
    try:
        report = json.loads(text)
    except ValueError as error:
        raise flat.Unreadable("%s: %s" % (path, error))
    return report.get("checks", [])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--from", dest="source", default="auto", choices=["auto", "signoff", "views"])
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--top-name")
    parser.add_argument("--case")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--run-only", action="store_true")
    args = parser.parse_args()
    args.build = os.path.abspath(args.build)
    plan = flat.targets()
    setup = design(args, plan)
    os.makedirs(args.out, exist_ok=True)
    print("flat: inputs from %s" % setup["source"])
    for level, views in setup["views"].items():
        for key, path in views.items():
            flat.need(path)
            print("flat: %-10s %-7s %s" % (level, key, path))

    sessions = []
    for mode in setup["modes"]:
        for corner in setup["corners"]:
            name = "%s_%s" % (mode, corner)
            out = os.path.join(os.path.abspath(args.out), name)
            text, inputs = session_inputs(setup, mode, corner, out)
            if fresh(out, text, inputs):
                print("flat: %s is up to date" % name)
                continue
            os.makedirs(out, exist_ok=True)
            for stale in SESSION_FILES:
                if os.path.exists(os.path.join(out, stale)):
                    os.remove(os.path.join(out, stale))
            with open(os.path.join(out, "inputs.tcl"), "w") as handle:
                handle.write(text)
            sessions.append((name, os.path.join(out, "inputs.tcl"), os.path.join(out, "sta.log")))
    failed = flat.run_sessions(sessions, max(1, min(args.jobs, 4)))
    if failed:
        raise flat.Unreadable("sessions %s did not finish" % " ".join(failed))
    if args.run_only:
        return 0

    misses = []
    lines = []

    def say(text):
        lines.append(text)
        print(text)

    say("mode   corner  setup_wns_ps  setup_tns_ps  setup_viol  hold_wns_ps  hold_tns_ps  hold_viol  unannotated")
    results = {}
    for mode in setup["modes"]:
        for corner in setup["corners"]:
            name = "%s_%s" % (mode, corner)
            out = os.path.join(args.out, name)
            figures = flat.read_figures(os.path.join(out, "figures.tsv"))
            counts, _ = annotation(os.path.join(out, "annotation.txt"))
            try:
                setup_worst = float(figures["setup_worst_ps"])
                hold_worst = float(figures["hold_worst_ps"])
                values = [float(figures[key]) for key in ("setup_tns_ps", "hold_tns_ps")]
                violations = [int(figures[key]) for key in ("setup_violations", "hold_violations")]
            except (KeyError, ValueError) as error:
                raise flat.Unreadable("%s/figures.tsv: %s" % (out, error))
            try:
                unannotated = int(figures["unannotated_loaded"])
            except (KeyError, ValueError):
                raise flat.Unreadable("%s/figures.tsv: no count of unannotated drivers" % out)
            say("%-6s %-6s %13.1f %13.1f %11d %12.1f %12.1f %10d %12d" % (
                mode, corner, min(0.0, setup_worst), values[0], violations[0], min(0.0, hold_worst), values[1],
                violations[1], unannotated))
            results[name] = figures
            if setup_worst < 0:
                misses.append("%s %s setup: worst slack %.1f ps, %d endpoints" % (mode, corner, setup_worst, violations[0]))
            if hold_worst < 0:
                misses.append("%s %s hold: worst slack %.1f ps, %d endpoints" % (mode, corner, hold_worst, violations[1]))
            if unannotated:
                misses.append("%s %s: %d drivers with loads have no parasitics, e.g. %s (%d drivers in all)" % (
                    mode, corner, unannotated, figures.get("unannotated_first", "-"),
                    counts.get("unannotated", 0) + counts.get("partially unannotated", 0)))

    # boundary paths: setup at the slow corner and hold at the fast one, in func
    say("")
    say("boundary paths, func (launch clock, then the delay and share of the period in each level)")
    for check, corner in (("max", setup["corners"][0]), ("min", setup["corners"][-1])):
        name = "func_%s" % corner
        if name not in results:
            continue
        figures = results[name]
        period = float(figures.get("period_ps,clk", "nan"))
        for group, _, _ in setup["boundaries"]:
            starts = int(figures.get("cells,%s,from" % group, "0"))
            ends = int(figures.get("cells,%s,to" % group, "0"))
            if not starts or not ends:
                misses.append("%s: no cells match its %s" % (group, "launch" if not starts else "capture"))
                continue
            checks = read_paths(os.path.join(args.out, name, "paths", "%s_%s.json" % (group, check)))
            if not checks:
                misses.append("%s %s: no timed path" % (group, "setup" if check == "max" else "hold"))
                continue
            found = split(checks[0], setup["instances"], period)
            runs = "  ".join("%s %.0f ps (%.0f%%)" % run for run in found["runs"])
            say("%-5s %-3s %-18s slack %7.1f  clock %.0f/%.0f ps  %s" % (
                "setup" if check == "max" else "hold", corner, group, found["slack_ps"], found["launch_clock_ps"],
                found["capture_clock_ps"], runs))
            say("      %s -> %s, %s %.1f ps, uncertainty %.1f ps, pessimism removed %.1f ps" % (
                found["startpoint"], found["endpoint"], "setup" if check == "max" else "hold", found["margin_ps"],
                found["uncertainty_ps"], found["crpr_ps"]))

    for miss in misses:
        say("MISS " + miss)
    say("flat_timing: %s" % ("FAIL (%d misses)" % len(misses) if misses else "PASS"))
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        status = main()
    except flat.Unreadable as error:
        print("cannot read: %s" % error)
        status = 2
    except (OSError, KeyError, ValueError, IndexError) as error:
        print("cannot run: %s: %s" % (type(error).__name__, error))
        status = 2
    sys.exit(status)
