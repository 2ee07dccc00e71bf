"""Fan-in cones of the registers that a functional ECO adds or changes, taken from the resynthesized netlist
and mapped onto the nets of the routed netlist. Writes the cells, nets and connections as Tcl lists for the
ECO stage, which makes them in the database."""
import argparse
import re
import sys

IDENTIFIER = r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*"


class NetlistError(Exception):
    pass


def clean(name):
    """an identifier as the database names it: an escaped one keeps its brackets behind backslashes"""
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def lef_directions(paths):
    """pin directions of every cell in the LEF files, {master: {pin: direction}}"""
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";").lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


class Netlist:
    """a flat structural netlist: ports, buses, instances with bit-level pin connections, and assigns"""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.ranges = {}
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.aliases = {}
        for statement in self.statements(text):
            self.read_statement(statement)

    @staticmethod
    def statements(text):
        # escaped identifiers may hold ';', so the text is cut only outside them
        parts = []
        current = []
        index = 0
        while index < len(text):
            char = text[index]
            if char == "\\":
                end = index
                while end < len(text) and not text[end].isspace():
                    end += 1
                current.append(text[index:end] + " ")
                index = end
                continue
            if char == ";":
                parts.append("".join(current).strip())
                current = []
            else:
                current.append(char)
            index += 1
        return parts

    def read_statement(self, statement):
        match = re.match(r"(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
        if match:
            kind = match.group(1)
            for name in re.findall(IDENTIFIER, match.group(5)):
                name = clean(name)
                if match.group(2):
                    self.ranges[name] = (int(match.group(3)), int(match.group(4)))
                if kind == "input":
                    self.inputs.add(name)
                elif kind == "output":
                    self.outputs.add(name)
            return
        match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
        if match:
            left = self.bits(match.group(1))
            right = self.bits(match.group(2))
            if len(left) != len(right):
                raise NetlistError("assign of unequal widths: %s" % statement[:80])
            for target, source in zip(left, right):
                self.aliases[target] = source
            return
        if re.match(r"(module|endmodule)\b", statement):
            return
        match = re.match(r"(%s)\s+(%s)\s*\((.*)\)$" % (IDENTIFIER, IDENTIFIER), statement, re.S)
        if not match:
            raise NetlistError("unparsed statement: %s" % statement[:80])
        master = clean(match.group(1))
        name = clean(match.group(2))
        pins = {}
        for pin, expression in self.pin_list(match.group(3)):
            bits = self.bits(expression)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(reversed(bits)):
                    pins["%s[%d]" % (pin, offset)] = bit
        self.cells[name] = (master, pins)

    @staticmethod
    def pin_list(text):
        pins = []
        index = 0
        while True:
            start = text.find(".", index)
            if start < 0:
                break
            open_at = text.find("(", start)
            pin = text[start + 1:open_at].strip()
            depth = 0
            end = open_at
            while end < len(text):
                char = text[end]
                if char == "\\":
                    while end < len(text) and not text[end].isspace():
                        end += 1
                    continue
                if char == "(":
                    depth += 1
                elif char == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins.append((pin, text[open_at + 1:end].strip()))
            index = end + 1
        return pins

    def bits(self, expression):
        """the bits of an expression, most significant first; constants as '1'b0' and '1'b1'"""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            inner = expression[1:expression.rindex("}")]
            bits = []
            for item in self.split_items(inner):
                bits += self.bits(item)
            return bits
        match = re.match(r"(\d+)'([bh])([0-9a-fA-FxXzZ]+)$", expression)
        if match:
            width = int(match.group(1))
            value = int(match.group(3), 2 if match.group(2) == "b" else 16)
            return ["1'b%d" % ((value >> bit) & 1) for bit in reversed(range(width))]
        if expression.startswith("\\"):
            return [clean(expression.split()[0])]
        match = re.match(r"(%s)\s*\[(\d+):(\d+)\]$" % IDENTIFIER, expression)
        if match:
            high, low = int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            return ["%s[%d]" % (clean(match.group(1)), bit) for bit in range(high, low + step, step)]
        match = re.match(r"(%s)\s*\[(\d+)\]$" % IDENTIFIER, expression)
        if match:
            return ["%s[%s]" % (clean(match.group(1)), match.group(2))]
        name = clean(expression)
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        return [name]

    @staticmethod
    def split_items(text):
        items = []
        current = []
        index = 0
        depth = 0
        while index < len(text):
            char = text[index]
            if char == "\\":
                end = index
                while end < len(text) and not text[end].isspace():
                    end += 1
                current.append(text[index:end] + " ")
                index = end
                continue
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            if char == "," and depth == 0:
                items.append("".join(current))
                current = []
            else:
                current.append(char)
            index += 1
        items.append("".join(current))
        return [item for item in items if item.strip()]

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


def connectivity(netlist, directions):
    """driver (cell, pin) and loads of every net"""
    drivers = {}
    loads = {}
    for name, (master, pins) in netlist.cells.items():
        for pin, net in pins.items():
            net = netlist.resolve(net)
            direction = directions.get(master, {}).get(pin)
            if direction is None:
                base = pin.split("[")[0]
                direction = directions.get(master, {}).get(base)
            if direction == "output":
                if net in drivers:
                    raise NetlistError("net %s has two drivers" % net)
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return drivers, loads


def matches(name, pattern):
    """a pattern with * alone as wildcard, since register names hold brackets"""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name.replace("\\", "")) is not None


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old-synth", required=True)
    parser.add_argument("--new-synth", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--block-lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    blocks = lef_directions(args.block_lef)
    directions.update(blocks)
    old = Netlist(args.old_synth)
    new = Netlist(args.new_synth)
    layout = Netlist(args.layout)
    new_drivers, _ = connectivity(new, directions)
    layout_drivers, layout_loads = connectivity(layout, directions)

    # registers to rebuild: those the new netlist adds, and the changed ones the ECO names
    old_registers = {name for name, (master, _) in old.cells.items() if is_register(master)}
    new_registers = {name for name, (master, _) in new.cells.items() if is_register(master)}
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)
    if removed:
        raise NetlistError("the new netlist loses registers: %s" % ", ".join(removed[:10]))
    with open(args.registers) as handle:
        patterns = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    changed = sorted(name for name in old_registers if any(matches(name, pattern) for pattern in patterns))
    unmatched = [pattern for pattern in patterns if not any(matches(name, pattern) for name in old_registers)]
    if unmatched:
        raise NetlistError("no register matches %s" % ", ".join(unmatched))
    missing = [name for name in changed if name not in layout.cells]
    if missing:
        raise NetlistError("registers not in the layout: %s" % ", ".join(missing[:10]))

    # cones back to registers, ports, partition and memory pins, and constants
    cone = []
    in_cone = set()
    leaves = {}
    stack = [new.resolve(new.cells[name][1]["D"]) for name in added + changed]
    for name in added:
        stack.append(new.resolve(new.cells[name][1]["CLK"]))
    while stack:
        net = stack.pop()
        if net in leaves or net.startswith("1'b"):
            continue
        driver = new_drivers.get(net)
        if driver is None:
            if net in new.inputs or net.split("[")[0] in new.inputs:
                leaves[net] = ("port", net)
                continue
            raise NetlistError("net %s has no driver" % net)
        cell, pin = driver
        master, pins = new.cells[cell]
        if cell in added:
            leaves[net] = ("added", cell, pin)
            continue
        if master not in directions:
            raise NetlistError("no LEF for %s" % master)
        if is_register(master) or master in blocks or master.startswith(("ICG", "TIE")):
            if master.startswith("TIE"):
                leaves[net] = ("constant", "1'b1" if master.startswith("TIEHI") else "1'b0")
            else:
                leaves[net] = ("cell", cell, pin)
            continue
        if cell in in_cone:
            continue
        in_cone.add(cell)
        cone.append(cell)
        for input_pin, input_net in pins.items():
            if directions[master].get(input_pin) != "output":
                stack.append(new.resolve(input_net))

    # leaves on the layout's nets
    mapped = {}
    for net, leaf in leaves.items():
        if leaf[0] == "port":
            # past the port's buffer, and any delay cell that alone follows it, so the port keeps one load
            port_net = layout.resolve(net)
            buffered = port_net
            while True:
                loads = layout_loads.get(buffered, [])
                if len(loads) != 1 or not layout.cells[loads[0][0]][0].startswith(("BUF", "HB")):
                    break
                buffered = layout.resolve(layout.cells[loads[0][0]][1]["Y"])
            if buffered == port_net:
                raise NetlistError("input %s has no buffer in the layout" % net)
            mapped[net] = ("net", buffered)
        elif leaf[0] == "cell":
            cell, pin = leaf[1], leaf[2]
            if cell not in layout.cells:
                raise NetlistError("leaf cell %s is not in the layout" % cell)
            layout_pins = layout.cells[cell][1]
            if pin not in layout_pins:
                raise NetlistError("leaf pin %s/%s is not in the layout" % (cell, pin))
            mapped[net] = ("net", layout.resolve(layout_pins[pin]))
        elif leaf[0] == "added":
            mapped[net] = ("new", net)
        else:
            mapped[net] = ("constant", leaf[1])

    # cells, nets and connections for the database
    cells = []
    connections = []
    nets = set()
    ties = 0

    def net_of(synth_net, load):
        nonlocal ties
        synth_net = new.resolve(synth_net)
        if synth_net.startswith("1'b") or (synth_net in mapped and mapped[synth_net][0] == "constant"):
            value = synth_net if synth_net.startswith("1'b") else mapped[synth_net][1]
            tie = "eco_tie_%d" % ties
            ties += 1
            cells.append((tie, "TIEHIx1_ASAP7_75t_L" if value == "1'b1" else "TIELOx1_ASAP7_75t_L", "tie", load))
            tie_net = "eco_tie_net_%d" % (ties - 1)
            nets.add(tie_net)
            connections.append((tie, "H" if value == "1'b1" else "L", tie_net))
            return tie_net
        if synth_net in mapped and mapped[synth_net][0] == "net":
            return "layout:" + mapped[synth_net][1]
        name = "eco_net_%s" % re.sub(r"[^A-Za-z0-9_]", "_", synth_net).strip("_")
        nets.add(name)
        return name

    for index, cell in enumerate(cone):
        master, pins = new.cells[cell]
        name = "eco_cell_%d" % index
        cells.append((name, master, "logic", ""))
        for pin, net in sorted(pins.items()):
            connections.append((name, pin, net_of(net, name)))
    for cell in added:
        master, pins = new.cells[cell]
        cells.append((cell, master, "register", ""))
        for pin, net in sorted(pins.items()):
            if pin == "CLK":
                continue
            connections.append((cell, pin, net_of(net, cell)))
    redrive = []
    for cell in changed:
        redrive.append((cell, "D", net_of(new.cells[cell][1]["D"], cell)))

    # the clock nets that reach registers of the same clock in the layout, for each added register
    clocks = []
    for cell in added:
        clock = new.resolve(new.cells[cell][1]["CLK"])
        layout_nets = sorted({layout.resolve(layout.cells[name][1]["CLK"]) for name, (master, pins) in new.cells.items()
                              if is_register(master) and name not in added and new.resolve(pins["CLK"]) == clock
                              and name in layout.cells})
        if not layout_nets:
            raise NetlistError("no register of clock %s for %s" % (clock, cell))
        clocks.append((cell, layout_nets))

    def tcl(items):
        return "\n".join("  {%s}" % " ".join("{%s}" % str(part) for part in item) for item in items)

    with open(args.out, "w") as handle:
        handle.write("# generated by flow/scripts/eco_cones.py; do not edit\n")
        handle.write("set eco_cells {\n%s\n}\n" % tcl(cells))
        handle.write("set eco_nets {\n%s\n}\n" % "\n".join("  {%s}" % net for net in sorted(nets)))
        handle.write("set eco_connections {\n%s\n}\n" % tcl(connections))
        handle.write("set eco_redrive {\n%s\n}\n" % tcl(redrive))
        handle.write("set eco_added_registers {\n%s\n}\n" % "\n".join("  {%s}" % cell for cell in added))
        handle.write("set eco_clock_nets {\n%s\n}\n" % "\n".join(
            "  {{%s} {%s}}" % (cell, " ".join("{%s}" % net for net in nets)) for cell, nets in clocks))
    print("eco_cones.py: added registers %d, changed registers %d, cone cells %d, tie cells %d, leaves %d" %
          (len(added), len(changed), len(cone), ties, len(leaves)))
    kinds = {}
    for leaf in leaves.values():
        kinds[leaf[0]] = kinds.get(leaf[0], 0) + 1
    print("eco_cones.py: leaves by kind %s" % ", ".join("%s %d" % item for item in sorted(kinds.items())))


if __name__ == "__main__":
    try:
        main()
    except NetlistError as error:
        sys.exit("eco_cones.py: %s" % error)
