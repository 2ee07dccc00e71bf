# python3 tests/signoff/clock_table.py --table TSV --summary TXT CORNER=ARRIVALS...
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat

COLUMNS = ["pin", "cell", "kind", "clocks", "arrival_ps"]


def place(pin, instances):
    for level, names in instances.items():
        for name in names:
            if pin.startswith(name + "/"):
                return level, name
    return "rcc_top", "top"


def read_corner(path, instances):
    pins = {}
    boundary = {}
    for row in flat.read_table(path, COLUMNS):
        if row["kind"] == "partition_pin":
            instance, load = row["pin"].split(">", 1) if ">" in row["pin"] else (row["pin"], "")
            boundary.setdefault(instance.rsplit("/", 1)[0], []).append((load, row["arrival_ps"]))
            continue
        clocks = [clock for clock in row["clocks"].split(",") if clock]
        if "clk_reg" in clocks:
            clock = "clk_reg"
        elif "clk" in clocks:
            clock = "clk"
        else:
            clock = "none"
        level, instance = place(row["pin"], instances)
        pins[row["pin"]] = {"cell": row["cell"], "kind": row["kind"], "clock": clock, "level": level,
                            "instance": instance, "arrival": row["arrival_ps"]}
    return pins, boundary


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("corners", nargs="+")
    parser.add_argument("--table", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()
    plan = flat.targets()
    limits = plan["clock"]
    instances = plan["levels"]["instances"]
    banks = instances["rcc_bank"]

    corners = {}
    for item in args.corners:
        if "=" not in item:
            raise flat.Unreadable("expected CORNER=ARRIVALS, got %s" % item)
        corner, path = item.split("=", 1)
        corners[corner] = read_corner(path, instances)
    names = sorted(set().union(*(pins.keys() for pins, _ in corners.values())))
    for corner, (pins, _) in corners.items():
        absent = [name for name in names if name not in pins]
        if absent:
            raise flat.Unreadable("%s lacks %d clock pins of the other corners, e.g. %s" % (corner, len(absent), absent[0]))

    os.makedirs(os.path.dirname(os.path.abspath(args.table)), exist_ok=True)
    with open(args.table, "w") as table:
        table.write("\t".join(["pin", "level", "instance", "kind", "clock", "cell"] +
                              ["%s_ps" % corner for corner in corners]) + "\n")
        for name in names:
            first = next(iter(corners.values()))[0][name]
            table.write("\t".join([name, first["level"], first["instance"], first["kind"], first["clock"], first["cell"]] +
                                  [corners[corner][0][name]["arrival"] for corner in corners]) + "\n")

    lines = []
    misses = []

    def say(text):
        lines.append(text)
        print(text)

    for corner, (pins, boundary) in corners.items():
        unclocked = [name for name, pin in pins.items() if pin["clock"] == "none" or number(pin["arrival"]) is None]
        if unclocked:
            misses.append("%s: %d clock pins have no clock arrival, e.g. %s" % (corner, len(unclocked), unclocked[0]))
        timed = {name: dict(pin, time=number(pin["arrival"])) for name, pin in pins.items() if name not in unclocked}
        if not timed:
            raise flat.Unreadable("%s: no timed clock pin" % corner)

        say("corner %s" % corner)
        say("  instance   level       clock     registers  srams   min_ps   max_ps  mean_ps  spread_ps")
        groups = {}
        for pin in timed.values():
            groups.setdefault((pin["instance"], pin["level"], pin["clock"]), []).append(pin)
        for (instance, level, clock), members in sorted(groups.items()):
            times = [pin["time"] for pin in members]
            registers = sum(1 for pin in members if pin["kind"] == "register")
            spread = max(times) - min(times)
            say("  %-10s %-11s %-8s %10d %6d %8.1f %8.1f %8.1f %10.1f" % (
                instance, level, clock, registers, len(members) - registers, min(times), max(times),
                sum(times) / len(times), spread))
            if level != "rcc_top" and clock == "clk" and spread > limits["partition_skew_ps"]:
                misses.append("%s: %s spreads its clock pins over %.1f ps, limit %.0f ps" % (
                    corner, instance, spread, limits["partition_skew_ps"]))

        for clock, limit in (("clk", limits["core_insertion_ps"]), ("clk_reg", limits["register_insertion_ps"])):
            members = [(pin["time"], name) for name, pin in timed.items() if pin["clock"] == clock]
            if not members:
                misses.append("%s: no clock pin on %s" % (corner, clock))
                continue
            latest, name = max(members)
            over = sum(1 for time, _ in members if time > limit)
            say("  %s insertion at most %.1f ps (%s), limit %.0f ps" % (clock, latest, name, limit))
            if over:
                misses.append("%s: %d %s pins arrive later than %.0f ps, the latest %s at %.1f ps" % (
                    corner, over, clock, limit, name, latest))

        core = [(pin["time"], name) for name, pin in timed.items() if pin["clock"] == "clk"]
        if core:
            skew = max(core)[0] - min(core)[0]
            say("  clk skew across levels %.1f ps (%s to %s), limit %.0f ps" % (
                skew, min(core)[1], max(core)[1], limits["level_skew_ps"]))
            if skew > limits["level_skew_ps"]:
                misses.append("%s: clk skew across levels is %.1f ps, limit %.0f ps" % (corner, skew, limits["level_skew_ps"]))

        pin_times = {}
        for instance, loads in sorted(boundary.items()):
            times = [number(time) for _, time in loads]
            if not loads or None in times:
                misses.append("%s: no arrival behind the clock pin of %s" % (corner, instance))
                continue
            pin_times[instance] = min(times)
            say("  clock pin of %-8s %8.1f ps at %s" % (instance, min(times), min(loads, key=lambda item: number(item[1]))[0]))
        found = [pin_times[bank] for bank in banks if bank in pin_times]
        if len(found) != len(banks):
            misses.append("%s: arrivals at %d of %d bank clock pins" % (corner, len(found), len(banks)))
        else:
            spread = max(found) - min(found)
            say("  bank clock pins within %.1f ps, limit %.0f ps" % (spread, limits["bank_pin_spread_ps"]))
            if spread > limits["bank_pin_spread_ps"]:
                misses.append("%s: bank clock pins spread over %.1f ps, limit %.0f ps" % (
                    corner, spread, limits["bank_pin_spread_ps"]))

    for miss in misses:
        say("MISS " + miss)
    say("clock_table: %s" % ("FAIL (%d misses)" % len(misses) if misses else "PASS"))
    say("table %s, %d clock pins" % (args.table, len(names)))
    with open(args.summary, "w") as handle:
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
