"""Copy the sources that a functional ECO patches, apply eco/*.patch in name order, and write the design
description of the patched copy."""
import argparse
import glob
import json
import os
import shutil
import subprocess
import sys

SOURCES = ["rtl", "sim", "tb", "model", "tests/cases", "design.json"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patches", default="eco")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tree = os.path.join(args.out, "tree")
    shutil.rmtree(tree, ignore_errors=True)
    os.makedirs(tree)
    for source in SOURCES:
        target = os.path.join(tree, source)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        if os.path.isdir(source):
            shutil.copytree(source, target)
        else:
            shutil.copy2(source, target)

    patches = sorted(glob.glob(os.path.join(args.patches, "*.patch")))
    if not patches:
        sys.exit("eco_tree: no patch in %s" % args.patches)
    for patch in patches:
        status = subprocess.call(["patch", "-p1", "-s", "-N", "--no-backup-if-mismatch", "-r", "-", "-d", tree,
                                  "-i", os.path.abspath(patch)])
        if status:
            sys.exit("eco_tree: %s does not apply" % patch)
        print("eco_tree: applied %s" % patch)

    # the patched copy's design description, with its paths from the project's root
    with open(os.path.join(tree, "design.json")) as handle:
        design = json.load(handle)
    inside = lambda path: os.path.join(tree, path) if os.path.exists(os.path.join(tree, path)) else path
    design["files"] = [inside(path) for path in design["files"]]
    design["bench"]["files"] = [inside(path) for path in design["bench"]["files"]]
    design["bench"]["data"] = [inside(path) for path in design["bench"]["data"]]
    design["model"] = inside(design["model"])
    with open(os.path.join(args.out, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print("eco_tree: %d patches, design %s" % (len(patches), os.path.join(args.out, "design.json")))


if __name__ == "__main__":
    main()
