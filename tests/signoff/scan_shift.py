# python3 tests/signoff/scan_shift.py --out DIR (--level LEVEL [--from auto|signoff|views] [--build DIR] [--top-name NAME]
#   | --top MODULE NETLIST...) [--chains 0,1]
import argparse
import collections
import json
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat

HERE = flat.HERE
ROOT = os.path.dirname(os.path.dirname(HERE))
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
GROUPS = ["AO", "INVBUF", "OA", "SIMPLE"]
THREADS = int(os.environ.get("OWN_THREADS", "4"))


def kit_views():
    views = []
    for flavor in ("LVT", "SLVT", "RVT"):
        for group in GROUPS:
            views.append(flat.need("%s/lib/NLDM/asap7sc7p5t_%s_%s_TT_nldm_%s.lib.gz" % (
                flat.PLATFORM, group, flavor, flat.GROUP_DATES[group])))
        views.append(flat.need("%s/lib/NLDM/asap7sc7p5t_SEQ_%s_TT_nldm_220123.lib" % (flat.PLATFORM, flavor)))
    return views


def yosys(script, log):
    with open(log, "w") as handle:
        status = subprocess.call(["yosys", "-q", "-l", log + ".full", "-p", script], stdout=handle,
                                 stderr=subprocess.STDOUT)
    if status != 0:
        with open(log + ".full") as handle:
            tail = handle.read()[-2000:]
        raise flat.Unreadable("yosys failed, log %s:\n%s" % (log + ".full", tail))


def cell_models(out, views):
    """behavioural models of the kit's cells from their Liberty functions"""
    # Yosys leaves out the clock gates, whose function is a state table, so their model comes from sim/.
    target = os.path.join(out, "cells.v")
    if not os.path.isfile(target):
        script = "; ".join("read_liberty -ignore_miss_func %s" % view for view in views)
        yosys(script + "; write_verilog -noattr %s.part" % target, os.path.join(out, "cells.log"))
        os.replace(target + ".part", target)
    return target


def netlist_types(netlists):
    types = collections.Counter()
    bare = set()
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)$")
    for path in netlists:
        with open(flat.need(path)) as handle:
            for line in handle:
                found = instance.match(line)
                if found and found.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
                    types[found.group(1)] += 1
                    if found.group(3).strip() == ");":
                        bare.add(found.group(1))
    return types, bare


def stubs(out, types, bare, known):
    """empty modules for cells without function that the netlist leaves unconnected (taps, fillers)"""
    missing = sorted(name for name in types if name not in known)
    connected = [name for name in missing if name not in bare]
    if connected:
        raise flat.Unreadable("no model for connected cells %s" % " ".join(connected))
    target = os.path.join(out, "stubs.v")
    with open(target, "w") as handle:
        for name in missing:
            handle.write("module %s ();\nendmodule\n" % name)
    return target, missing


def module_names(path):
    with open(path) as handle:
        return set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))


def netlist_json(out, views, netlists, top, extra):
    target = os.path.join(out, "netlist.json")
    script = ["read_liberty -lib %s" % view for view in views]
    script += ["read_liberty -lib %s/lib/NLDM/%s.lib" % (flat.PLATFORM, memory) for memory in flat.MEMORIES]
    script += ["read_verilog -sv %s" % path for path in extra]
    script += ["read_verilog %s" % path for path in netlists]
    script += ["hierarchy -top %s" % top, "flatten", "write_json %s" % target]
    yosys("; ".join(script), os.path.join(out, "netlist.log"))
    with open(target) as handle:
        design = json.load(handle)
    return design["modules"][top]


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.loads = collections.defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) == "input":
                    for bit in bits:
                        self.loads[bit].append((name, port))
        self.outputs = {}
        for name, port in self.ports.items():
            if port["direction"] == "output":
                for index, bit in enumerate(port["bits"]):
                    self.outputs.setdefault(bit, []).append("%s[%d]" % (name, index) if len(port["bits"]) > 1 else name)

    def port_bit(self, name, index):
        bits = self.ports[name]["bits"]
        if index >= len(bits):
            raise flat.Unreadable("port %s has no bit %d" % (name, index))
        return bits[index]

    def hop(self, bit):
        """scan inputs and output ports behind a net, through buffers and inverters, with their inversions"""
        found = []
        queue = [(bit, 0)]
        seen = set()
        while queue:
            current, parity = queue.pop()
            if (current, parity) in seen:
                continue
            seen.add((current, parity))
            for port in self.outputs.get(current, []):
                found.append(("port", port, parity))
            for name, pin in self.loads.get(current, []):
                kind = self.cells[name]["type"]
                if SCAN_FLOP.match(kind) and pin == "SI":
                    found.append(("flop", name, parity))
                elif (BUFFER.match(kind) or INVERTER.match(kind)) and pin == "A":
                    step = 1 if INVERTER.match(kind) else 0
                    for output in self.cells[name]["connections"]["Y"]:
                        queue.append((output, parity ^ step))
        return found

    def trace(self, chain):
        """flops in shift order from scan_in[chain] to scan_out[chain], and the inversions on the way"""
        bit = self.port_bit("scan_in", chain)
        flops = []
        inversions = 0
        visited = set()
        while True:
            found = self.hop(bit)
            flops_found = [item for item in found if item[0] == "flop"]
            ports_found = [item for item in found if item[0] == "port" and item[1].startswith("scan_out")]
            if len(flops_found) > 1:
                raise ChainBroken("chain %d forks after %d flops into %s" % (
                    chain, len(flops), ", ".join(item[1] for item in flops_found[:4])))
            if flops_found and ports_found:
                raise ChainBroken("chain %d reaches both %s and a scan flop after %d flops" % (
                    chain, ports_found[0][1], len(flops)))
            if ports_found:
                kind, port, parity = ports_found[0]
                if len(ports_found) > 1:
                    raise ChainBroken("chain %d reaches several ports: %s" % (chain, ports_found))
                if port != "scan_out[%d]" % chain:
                    raise ChainBroken("chain %d ends on %s" % (chain, port))
                return flops, inversions + parity
            if not flops_found:
                raise ChainBroken("chain %d stops after %d flops, at a net that reaches no scan input" % (
                    chain, len(flops)))
            kind, name, parity = flops_found[0]
            if name in visited:
                raise ChainBroken("chain %d loops at %s" % (chain, name))
            visited.add(name)
            flops.append(name)
            # the scan flop holds SI and drives QN, one inversion a flop
            inversions += parity + 1
            bit = self.cells[name]["connections"]["QN"][0]


class ChainBroken(Exception):
    pass


def simulate(out, top, width, sources, cycles):
    build = os.path.join(out, "verilator")
    shutil.rmtree(build, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--Mdir", build,
               "--top-module", "scan_shift_tb", "-DDUT=%s" % top, "-GWIDTH=%d" % width,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-PINMISSING", "-Wno-MULTIDRIVEN",
               "-Wno-UNOPTFLAT", "-Wno-COMBDLY", "-Wno-TIMESCALEMOD", "--x-assign", "unique",
               "--x-initial", "unique", "-O1", "-CFLAGS", "-O1"] + sources
    started = time.time()
    with open(os.path.join(out, "compile.log"), "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT)
    if status != 0:
        raise flat.Unreadable("verilator failed, log %s" % os.path.join(out, "compile.log"))
    compiled = time.time()
    log = os.path.join(out, "shift.log")
    with open(os.path.join(out, "run.log"), "w") as handle:
        status = subprocess.call([os.path.join(build, "Vscan_shift_tb"), "+cycles=%d" % cycles, "+log=%s" % log,
                                  "+verilator+seed+1", "+verilator+rand+reset+2"], stdout=handle,
                                 stderr=subprocess.STDOUT)
    if status != 0:
        raise flat.Unreadable("simulation failed, log %s" % os.path.join(out, "run.log"))
    print("scan_shift: compiled in %.0f s, %d cycles in %.0f s" % (compiled - started, cycles, time.time() - compiled))
    return read_log(log, width, cycles)


def read_log(path, width, cycles):
    inputs = []
    outputs = []
    ended = False
    with open(flat.need(path)) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if fields == ["end"]:
                ended = True
                break
            if len(fields) != 3 or int(fields[0]) != len(inputs) or len(fields[1]) != width \
                    or len(fields[2]) != width or not re.fullmatch(r"[01]+", fields[1]):
                raise flat.Unreadable("%s:%d: unparsed line %r" % (path, number, line))
            # the log prints bit WIDTH-1 first
            inputs.append(fields[1][::-1])
            outputs.append(fields[2][::-1])
    if not ended or len(inputs) != cycles:
        raise flat.Unreadable("%s: %d of %d cycles logged" % (path, len(inputs), cycles))
    return inputs, outputs


def compare(inputs, outputs, chain, length, parity):
    """mismatches of scan_out against scan_in delayed by the chain's length, and the cycles compared"""
    mismatches = 0
    compared = 0
    for cycle in range(len(inputs) - length + 1):
        expected = int(inputs[cycle][chain]) ^ parity
        seen = outputs[cycle + length - 1][chain]
        compared += 1
        if seen != str(expected):
            mismatches += 1
    return mismatches, compared


def best_fit(inputs, outputs, chain, limit):
    best = None
    for delay in range(1, limit + 1):
        for parity in (0, 1):
            mismatches, compared = compare(inputs, outputs, chain, delay, parity)
            if compared and (best is None or mismatches < best[0]):
                best = (mismatches, delay, parity, compared)
    return best


def level_netlists(level, source, build, top_name):
    """a level's routed netlist, and for the top those of the partitions too, from one source"""
    levels = flat.targets()["levels"]
    needed = [level] if level != levels["top"] else levels["partitions"] + [level]
    names = {levels["top"]: top_name}
    choices = ["signoff", "views"] if source == "auto" else [source]
    problems = []
    for choice in choices:
        found = [flat.level_views(build, name, [], choice, names.get(name))[0]["netlist"] for name in needed]
        missing = [path for path in found if not os.path.isfile(path)]
        if not missing:
            print("scan_shift: netlists from %s: %s" % (choice, " ".join(found)))
            return level, found
        problems.append("%s: no %s" % (choice, " ".join(missing)))
    raise flat.Unreadable("; ".join(problems))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="*")
    parser.add_argument("--top")
    parser.add_argument("--level")
    parser.add_argument("--from", dest="source", default="auto", choices=["auto", "signoff", "views"])
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--top-name")
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--model", action="append", default=[])
    args = parser.parse_args()
    plan = flat.targets()["scan"]
    if args.level:
        args.top, args.netlists = level_netlists(args.level, args.source, os.path.abspath(args.build), args.top_name)
    if not args.top or not args.netlists:
        raise flat.Unreadable("give --level, or --top with its netlists")
    chains = [int(item) for item in args.chains.split(",")] if args.chains else plan["chains"][args.top]
    os.makedirs(args.out, exist_ok=True)

    views = kit_views()
    cells = cell_models(os.path.dirname(os.path.abspath(args.out)), views)
    models = args.model or [os.path.join(ROOT, "sim", name) for name in
                            ("ICGx1_ASAP7_75t_L.sv", "fakeram7_64x28.sv", "fakeregfile_128x64.sv",
                             "fakeregfile_64x64.sv")]
    for model in models:
        flat.need(model)
    types, bare = netlist_types(args.netlists)
    known = module_names(cells)
    for path in models + args.netlists:
        known |= module_names(path)
    stub_file, stubbed = stubs(args.out, types, bare, known)
    print("scan_shift: %s, %d cell instances in the netlists, %d cell types, %d types without a model stubbed (%s)" % (
        args.top, sum(types.values()), len(types), len(stubbed), " ".join(stubbed) or "none"))

    module = netlist_json(args.out, views, args.netlists, args.top, [stub_file])
    netlist = Netlist(module)
    width = len(netlist.ports["scan_in"]["bits"])
    if len(netlist.ports.get("scan_out", {}).get("bits", [])) != width:
        raise flat.Unreadable("%s: scan_in and scan_out differ in width" % args.top)

    misses = 0
    traced = {}
    for chain in chains:
        try:
            flops, inversions = netlist.trace(chain)
            traced[chain] = (len(flops), inversions)
        except ChainBroken as error:
            print("MISS %s" % error)
            misses += 1
    flops_total = sum(1 for cell in netlist.cells.values() if SCAN_FLOP.match(cell["type"]))
    on_chains = sum(length for length, _ in traced.values())
    print("scan_shift: %d scan flops in %s, %d on the traced chains" % (flops_total, args.top, on_chains))
    if not traced:
        print("scan_shift: FAIL (no chain traced)")
        return 1

    cycles = max(length for length, _ in traced.values()) + plan["pattern_bits"]
    inputs, outputs = simulate(args.out, args.top, width, [cells, stub_file] + models + args.netlists +
                               [os.path.join(HERE, "scan_shift_tb.sv")], cycles)

    print("chain  flops  inversions  polarity   compared  mismatches")
    for chain, (length, inversions) in sorted(traced.items()):
        parity = inversions % 2
        mismatches, compared = compare(inputs, outputs, chain, length, parity)
        print("%5d %6d %11d  %-9s %9d %11d" % (chain, length, inversions, "inverted" if parity else "upright",
                                              compared, mismatches))
        if compared < plan["pattern_bits"]:
            raise flat.Unreadable("chain %d: only %d cycles compared" % (chain, compared))
        if mismatches:
            fit = best_fit(inputs, outputs, chain, cycles - plan["pattern_bits"])
            if fit and fit[0] == 0:
                seen = "it arrives after %d cycles, %s" % (fit[1], "inverted" if fit[2] else "upright")
            else:
                seen = "no delay up to %d cycles fits" % (cycles - plan["pattern_bits"])
            print("MISS chain %d: %d of %d bits differ at scan_out[%d] after %d cycles, %s" % (
                chain, mismatches, compared, chain, length, seen))
            misses += 1

    print("scan_shift %s: %s" % (args.top, "FAIL (%d misses)" % misses if misses else "PASS"))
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
