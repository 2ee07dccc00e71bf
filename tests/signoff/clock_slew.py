# python3 tests/signoff/clock_slew.py [--sdc LEVEL=SDC]... [--flat DIR [--from SOURCE] [--build DIR] [--top-name NAME]]
#   [MODE_CORNER=SLEWS]...
import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat

COLUMNS = ["pin", "cell", "slew_ps"]


def commands(path):
    """the SDC's commands, comments dropped and continued lines joined"""
    text = []
    with open(flat.need(path)) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("#"):
                continue
            text.append(line.rstrip("\n"))
    joined = re.sub(r"\\\n\s*", " ", "\n".join(text))
    return [line.strip() for line in re.split(r"[\n;]", joined) if line.strip()]


def clock_path_limits(path):
    limits = []
    for command in commands(path):
        if "set_max_transition" not in command:
            continue
        words = shlex.split(command.split("set_max_transition", 1)[1].replace("[", " [ ").replace("]", " ] "))
        if "-clock_path" not in words:
            continue
        values = [word for word in words if re.fullmatch(r"[0-9.]+(e-?[0-9]+)?", word)]
        if len(values) != 1:
            raise flat.Unreadable("%s: can't read the limit of %r" % (path, command))
        limits.append((float(values[0]), command))
    return limits


def level_of(pin, instances):
    for level, names in instances.items():
        if any(pin.startswith(name + "/") for name in names):
            return level
    return "rcc_top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slews", nargs="*")
    parser.add_argument("--sdc", action="append", default=[])
    parser.add_argument("--flat")
    parser.add_argument("--from", dest="source", default="auto", choices=["auto", "signoff", "views"])
    parser.add_argument("--build")
    parser.add_argument("--top-name")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    plan = flat.targets()
    instances = plan["levels"]["instances"]
    levels = [plan["levels"]["top"]] + plan["levels"]["partitions"]
    sdcs = dict(item.split("=", 1) for item in args.sdc)
    for level in levels:
        sdcs.setdefault(level, os.path.join("constraints", "%s.sdc" % level))

    # The sessions run even when no SDC sets a limit, so that a design without its netlists or parasitics
    # fails here and does not pass on the SDCs alone. Their output is shown only when they fail.
    if not args.slews and args.flat:
        command = [sys.executable, os.path.join(flat.HERE, "flat_timing.py"), "--run-only", "--out", args.flat,
                   "--from", args.source, "--jobs", str(args.jobs)]
        if args.build:
            command += ["--build", args.build]
        if args.top_name:
            command += ["--top-name", args.top_name]
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0:
            print(result.stdout[-3000:].rstrip("\n"))
            raise flat.Unreadable("the flat sessions under %s did not run" % args.flat)
        args.slews = ["%s_%s=%s" % (mode, corner, os.path.join(args.flat, "%s_%s" % (mode, corner), "clock_slews.tsv"))
                      for mode in plan["timing"]["modes"] for corner in plan["timing"]["corners"]]

    # The SDC is in ps, as the kit's views are, and a limit binds the clock tree of its own level.
    limits = {}
    for level in levels:
        for value, command in clock_path_limits(sdcs[level]):
            print("%s: %s" % (level, command))
            limits[level] = min(value, limits.get(level, value))
    if not limits:
        print("clock_slew: no SDC sets set_max_transition -clock_path (%s), so there is no limit to measure" % (
            ", ".join(sdcs[level] for level in levels)))
        print("clock_slew: PASS (no limit)")
        return 0

    if not args.slews:
        raise flat.Unreadable("a limit is set, and no clock slews were given")
    expected = {"%s_%s" % (mode, corner) for mode in plan["timing"]["modes"] for corner in plan["timing"]["corners"]}
    given = {}
    for item in args.slews:
        name, path = item.split("=", 1)
        given[name] = path
    if set(given) != expected:
        raise flat.Unreadable("slews for %s, expected every mode and corner: %s" % (
            " ".join(sorted(given)), " ".join(sorted(expected))))

    misses = 0
    print("session     level       pins  worst_ps  limit_ps  over  worst pin")
    for name, path in sorted(given.items()):
        rows = flat.read_table(path, COLUMNS)
        for level, limit in sorted(limits.items()):
            members = []
            for row in rows:
                if level_of(row["pin"], instances) != level:
                    continue
                try:
                    members.append((float(row["slew_ps"]), row["pin"]))
                except ValueError:
                    raise flat.Unreadable("%s: no slew at %s" % (path, row["pin"]))
            if not members:
                raise flat.Unreadable("%s: no clock pin of %s" % (path, level))
            over = [member for member in members if member[0] > limit]
            worst = max(members)
            print("%-10s %-10s %6d %9.1f %9.1f %5d  %s" % (name, level, len(members), worst[0], limit, len(over), worst[1]))
            if over:
                print("MISS %s %s: %d clock pins over %.1f ps, the worst %s at %.1f ps" % (
                    name, level, len(over), limit, worst[1], worst[0]))
                misses += 1

    print("clock_slew: %s" % ("FAIL (%d misses)" % misses if misses else "PASS"))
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
