"""Cones of the marker ECO, copied from the patched RTL's synthesis into an edit list.

usage: marker_cones.py POINTS SYNTH_NETLIST BASE_NETLIST OUT_TCL LIBERTY...

Each changed register's D input and each changed output is traced back through the
synthesized logic to registers, macros, ports and ties. Registers that the base database
lacks are new and are traced the same way. The cells found are written as calls of the
procedures in flow/marker_eco.tcl, which resolve the boundary signals in the database.
"""
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fake)")


# LIBERTY
def pin_directions(paths):
    directions = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        pin_depth = None
        with open(path) as file:
            for line in file:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    pin_depth = depth
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
    return directions


# NETLIST
def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")
    return pattern.findall(text)


def bits(expression, widths):
    """Bit names of one expression, most significant first."""
    result = []
    position = 0
    while position < len(expression):
        token = expression[position]
        if token in "{},":
            position += 1
            continue
        match = re.match(r"(\d+)'([bhdBHD])([0-9a-fA-F_]+)", token)
        if match:
            size = int(match.group(1))
            value = int(match.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[match.group(2).lower()])
            result += ["1'b%d" % ((value >> bit) & 1) for bit in reversed(range(size))]
            position += 1
            continue
        name = token[1:] if token.startswith("\\") else token
        if position + 1 < len(expression) and expression[position + 1] == "[":
            close = expression.index("]", position)
            inside = expression[position + 2:close]
            if ":" in inside:
                high, low = int(inside[0]), int(inside[2])
                step = -1 if high >= low else 1
                result += ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
            else:
                result.append("%s[%s]" % (name, inside[0]))
            position = close + 1
            continue
        if name in widths and widths[name] is not None:
            high, low = widths[name]
            step = -1 if high >= low else 1
            result += ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        else:
            result.append(name)
        position += 1
    return result


def read_netlist(path):
    with open(path) as file:
        words = tokens(file.read())
    widths = {}
    directions = {}
    cells = {}
    assigns = []
    position = words.index(";") + 1
    while position < len(words):
        word = words[position]
        if word == "endmodule":
            break
        end = words.index(";", position)
        statement = words[position:end]
        position = end + 1
        if word in ("input", "output", "wire", "inout"):
            rest = statement[1:]
            width = None
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in rest:
                if name == ",":
                    continue
                name = name[1:] if name.startswith("\\") else name
                widths[name] = width
                if word != "wire":
                    directions[name] = word
        elif word == "assign":
            equals = statement.index("=")
            assigns.append((statement[1:equals], statement[equals + 1:]))
        else:
            master = word
            name = statement[1][1:] if statement[1].startswith("\\") else statement[1]
            connections = {}
            index = 2
            while index < len(statement):
                if statement[index] == ".":
                    pin = statement[index + 1]
                    depth = 0
                    start = index + 2
                    index = start
                    while True:
                        if statement[index] == "(":
                            depth += 1
                        elif statement[index] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        index += 1
                    connections[pin] = statement[start + 1:index]
                index += 1
            cells[name] = (master, connections)
    ports = {}
    for name, direction in directions.items():
        for bit in bits([name], widths):
            ports[bit] = direction
    resolved = {}
    for name, (master, connections) in cells.items():
        resolved[name] = (master, {pin: bits(expression, widths) for pin, expression in connections.items()})
    aliases = []
    for left, right in assigns:
        aliases += list(zip(bits(left, widths), bits(right, widths)))
    return ports, resolved, aliases


# CONES
def main():
    points_path, synth_path, base_path, out_path = sys.argv[1:5]
    directions = pin_directions(sys.argv[5:])
    ports, cells, aliases = read_netlist(synth_path)
    _, base_cells, _ = read_netlist(base_path)

    # Net equivalence from assigns: every name maps to one representative
    parent = {}

    def find(net):
        parent.setdefault(net, net)
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    for left, right in aliases:
        parent[find(left)] = find(right)

    drivers = {}
    for name, (master, pins) in cells.items():
        if master not in directions:
            sys.exit("marker cones: no Liberty for %s (%s)" % (master, name))
        for pin, nets in pins.items():
            if pin not in directions[master]:
                sys.exit("marker cones: no direction for %s/%s" % (master, pin))
            if directions[master][pin] == "output":
                for index, net in enumerate(nets):
                    bit = pin if len(nets) == 1 else "%s[%d]" % (pin, len(nets) - 1 - index)
                    drivers[find(net)] = (name, bit)

    registers = {name for name, (master, _) in cells.items() if master.startswith("DFF")}
    changed = []
    outputs = []
    with open(points_path) as file:
        for line in file:
            line = line.split("#")[0].split()
            if not line:
                continue
            kind, name = line
            if kind == "register":
                found = [cell for cell in registers if cell.split("$")[0] == name]
                if len(found) != 1:
                    sys.exit("marker cones: register %s found %d times in the synthesis" % (name, len(found)))
                changed.append(found[0])
            elif kind == "output":
                if ports.get(name) != "output":
                    sys.exit("marker cones: %s is no output" % name)
                outputs.append(name)
            else:
                sys.exit("marker cones: unknown point kind %s" % kind)
    new = sorted(cell for cell in registers if cell not in base_cells)

    copied = {}
    order = []
    net_names = {}
    edits = []

    def source(net):
        """Name of the ECO net that carries a synthesized net, or a boundary reference."""
        net = find(net)
        if net in ("1'b0", "1'b1"):
            return ("tie", net[-1])
        if net in net_names:
            return net_names[net]
        if net not in drivers:
            if ports.get(net) == "input":
                net_names[net] = ("port", net)
                return net_names[net]
            sys.exit("marker cones: net %s has no driver" % net)
        cell, pin = drivers[net]
        master = cells[cell][0]
        # Synthesis buffers high fanout; the copied cones drive few loads
        if master.startswith("BUF"):
            return source(cells[cell][1]["A"][0])
        if SEQUENTIAL.match(master) or cell in new:
            if cell in new or cell not in base_cells:
                net_names[net] = ("new", cell, pin)
            else:
                net_names[net] = ("cell", cell, pin)
            return net_names[net]
        copy(cell)
        return net_names[net]

    def copy(cell):
        if cell in copied:
            return
        copied[cell] = "marker_eco_%d" % len(copied)
        master, pins = cells[cell]
        for pin, nets in pins.items():
            if len(nets) != 1:
                sys.exit("marker cones: %s/%s has %d bits" % (cell, pin, len(nets)))
            if directions[master][pin] == "output":
                net_names[find(nets[0])] = ("net", "marker_eco_net_%d" % len(net_names))
        connections = []
        for pin, nets in pins.items():
            if directions[master][pin] == "output":
                connections.append((pin, net_names[find(nets[0])]))
            else:
                connections.append((pin, source(nets[0])))
        size = re.match(r"INVx(\d+)_(ASAP7_75t_\w+)$", master)
        if size and int(size.group(1)) > 2:
            master = "INVx2_" + size.group(2)
        order.append((copied[cell], master, connections))

    def reference(item):
        kind = item[0]
        if kind == "net":
            return "net %s" % item[1]
        if kind == "tie":
            return "tie %s" % item[1]
        if kind == "port":
            return "port {%s}" % item[1]
        return "%s {%s} %s" % (kind, item[1], item[2])

    targets = []
    for cell in changed + new:
        master, pins = cells[cell]
        targets.append((cell, master, {pin: source(nets[0]) for pin, nets in pins.items()
                                       if directions[master][pin] == "input"}))
    for name in outputs:
        targets.append((name, None, {"": source(name)}))

    with open(out_path, "w") as out:
        out.write("# Generated by flow/marker_cones.py from %s; do not edit\n" % synth_path)
        for cell in new:
            out.write("eco_register {%s} %s\n" % (cell, cells[cell][0]))
        for name, master, connections in order:
            out.write("eco_cell %s %s\n" % (name, master))
        for name, master, connections in order:
            for pin, item in connections:
                if item is None:
                    continue
                out.write("eco_pin %s %s %s\n" % (name, pin, reference(item)))
        for cell, master, connections in targets:
            if master is None:
                out.write("eco_output {%s} %s\n" % (cell, reference(connections[""])))
                continue
            clock = [reference(item) for pin, item in connections.items() if pin == "CLK"]
            data = [reference(item) for pin, item in connections.items() if pin == "D"]
            if len(clock) != 1 or len(data) != 1 or len(connections) != 2:
                sys.exit("marker cones: register %s has pins %s" % (cell, sorted(connections)))
            out.write("eco_data {%s} %s\n" % (cell, data[0]))
            if cell in new:
                peers = sorted(other for other in registers if other in base_cells and other != cell
                               and find(cells[other][1]["CLK"][0]) == find(cells[cell][1]["CLK"][0]))
                if not peers:
                    sys.exit("marker cones: no released register shares the clock of %s" % cell)
                out.write("eco_clock {%s} %s\n" % (cell, " ".join("{%s}" % peer for peer in peers)))
    print("marker cones: %d cells copied, %d registers changed, %d new, %d outputs"
          % (len(order), len(changed), len(new), len(outputs)))


main()
