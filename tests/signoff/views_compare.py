# python3 tests/signoff/views_compare.py --design NAME RELEASED ECO
import argparse
import collections
import hashlib
import os
import sys

CORNERS = ["slow", "typical", "fast"]
MODES = ["func", "shift"]
NOT_COMPARED = [
    "the clock arrivals table and the budgets, which follow from the views above and the own checks",
    "whether a difference is the one the ECO intends, which sign-off of the ECO top judges",
]


class Unreadable(Exception):
    pass


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Unreadable("no %s" % path)
    return path


def views(design):
    found = [("gds", design + ".gds"), ("netlist", design + ".v")]
    found += [("liberty %s" % corner, "%s_%s.lib" % (design, corner)) for corner in CORNERS]
    found += [("spef %s" % corner, "%s_%s.spef" % (design, corner)) for corner in CORNERS]
    found += [("sdc %s" % mode, "%s_%s.sdc" % (design, mode)) for mode in MODES]
    return found


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


# GDS records, with the write times of the library and of each cell set to zero
GDS_DATED = (0x01, 0x05)


def gds_digest(path):
    with open(path, "rb") as handle:
        data = bytearray(handle.read())
    offset = 0
    while offset + 4 <= len(data):
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length < 4 or offset + length > len(data):
            raise Unreadable("%s: broken GDS record at byte %d" % (path, offset))
        if data[offset + 2] in GDS_DATED:
            data[offset + 4:offset + length] = bytes(length - 4)
        offset += length
    return hashlib.sha256(data).hexdigest()


def line_counts(path):
    with open(path, "rb") as handle:
        return collections.Counter(handle.read().splitlines())


def compare(released, eco, name):
    """None for the same bytes, an empty text for a GDS that differs in its write times alone, else how they differ"""
    old = need(os.path.join(released, name))
    new = need(os.path.join(eco, name))
    if os.path.getsize(old) == os.path.getsize(new) and digest(old) == digest(new):
        return None
    if name.endswith(".gds"):
        if gds_digest(old) == gds_digest(new):
            return ""
        return "%d and %d bytes" % (os.path.getsize(old), os.path.getsize(new))
    before = line_counts(old)
    after = line_counts(new)
    return "lines not in the other: %d released, %d ECO" % (
        sum((before - after).values()), sum((after - before).values()))


# LEF lines by the pin, obstruction or macro statement they belong to
def lef_blocks(path):
    blocks = collections.OrderedDict()
    current = macro = "header"
    closing = None
    with open(need(path), "rb") as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.decode("ascii", errors="replace").strip()
            words = line.split()
            if words[:1] in (["MACRO"], ["PIN"]) and len(words) > 1:
                current = " ".join(words[:2])
                closing = "END " + words[1] if words[0] == "PIN" else None
                if words[0] == "MACRO":
                    macro = current
            elif words == ["OBS"]:
                current = "OBS"
                closing = "END"
            blocks.setdefault(current, []).append((number, line))
            if closing is not None and line == closing:
                current = macro
                closing = None
    return blocks


def lef_difference(old, new):
    before = lef_blocks(old)
    after = lef_blocks(new)
    differing = [name for name in list(before) + [name for name in after if name not in before]
                 if [text for _, text in before.get(name, [])] != [text for _, text in after.get(name, [])]]
    problems = []
    for name in differing:
        old_lines = before.get(name, [])
        new_lines = after.get(name, [])
        for index in range(max(len(old_lines), len(new_lines))):
            old_line = old_lines[index] if index < len(old_lines) else (None, "nothing")
            new_line = new_lines[index] if index < len(new_lines) else (None, "nothing")
            if old_line[1] != new_line[1]:
                problems.append("%s, released line %s %r, ECO line %s %r" % (
                    name, old_line[0] or "-", old_line[1], new_line[0] or "-", new_line[1]))
                break
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("eco")
    parser.add_argument("--design", required=True)
    args = parser.parse_args()
    if os.path.realpath(args.released) == os.path.realpath(args.eco):
        raise Unreadable("%s and %s are one folder" % (args.released, args.eco))
    print("views_compare: %s, ECO %s against released %s" % (args.design, args.eco, args.released))

    differ = []
    for view, name in views(args.design):
        found = compare(args.released, args.eco, name)
        if found is None:
            print("views_compare: %-15s same bytes" % view)
        elif not found:
            print("views_compare: %-15s same records, the write times of the library and its cells aside" % view)
        else:
            print("views_compare: %-15s differs, %s" % (view, found))
            differ.append(view)

    # The abstract must not change, so that the integration built on the released one stands. write_abstract_lef
    # writes nothing run-specific, so the files are compared as they are, and nothing is left out.
    lef = args.design + ".lef"
    misses = []
    if compare(args.released, args.eco, lef) is None:
        print("views_compare: %-15s same bytes, compared whole" % "lef")
    else:
        print("views_compare: %-15s MISS" % "lef")
        problems = lef_difference(os.path.join(args.released, lef), os.path.join(args.eco, lef))
        misses = ["%s differs from the released LEF in %s" % (lef, problem) for problem in problems]
        if not misses:
            misses = ["%s differs from the released LEF in line endings or spacing" % lef]

    for text in NOT_COMPARED:
        print("views_compare: not compared: %s" % text)
    for miss in misses:
        print("MISS " + miss)
    if misses:
        print("views_compare: FAIL (%d misses), the LEF differs" % len(misses))
        return 1
    print("views_compare: PASS, the LEF is unchanged, %s" % (
        "other views differ: " + ", ".join(differ) if differ else "no other view differs"))
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Unreadable as error:
        print("views_compare: cannot read: %s" % error)
        status = 2
    except (OSError, ValueError) as error:
        print("views_compare: cannot run: %s: %s" % (type(error).__name__, error))
        status = 2
    sys.exit(status)
