# openroad -python -exit tests/signoff/slvt.py [--lef LEF] LEVEL=DATABASE...
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()
    limit = layout.targets()["slvt"]["cells_pct"]

    misses = 0
    print("level       cells   slvt   lvt  other  slvt_pct  limit_pct  database")
    for item in args.levels:
        if "=" not in item:
            raise layout.Unreadable("expected LEVEL=DATABASE, got %s" % item)
        level, path = item.split("=", 1)
        _, block = layout.open_block(path, args.lef)
        cells = layout.logic_cells(block)
        if not cells:
            raise layout.Unreadable("%s has no logic cells" % path)
        names = [inst.getMaster().getName() for inst in cells]
        slvt = sum(1 for name in names if name.endswith("_ASAP7_75t_SL"))
        lvt = sum(1 for name in names if name.endswith("_ASAP7_75t_L"))
        other = len(names) - slvt - lvt
        share = 100.0 * slvt / len(names)
        print("%-10s %6d %6d %6d %6d %9.2f %10.1f  %s" % (level, len(names), slvt, lvt, other, share, limit, path))
        if other:
            flavors = sorted({name for name in names if not name.endswith(("_ASAP7_75t_SL", "_ASAP7_75t_L"))})
            print("note: %s: %d cells of neither flavor, e.g. %s" % (level, other, " ".join(flavors[:5])))
        if share > limit:
            print("MISS %s: SLVT takes %.2f%% of the cells, over %.1f%%" % (level, share, limit))
            misses += 1

    print("slvt: %s" % ("FAIL (%d misses)" % misses if misses else "PASS"))
    return 1 if misses else 0


layout.run(main)
