# ----------------------------------------------------------------------
# cones.py
# Changed registers and their fan-in cones
# ----------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG|fakeram|fakeregfile)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.cells = {}


def parse(path):
    modules = {}
    module = None
    cell = None
    header = False
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("(*"):
            continue
        if module is None:
            match = re.match(r"module\s+(\S+)\s*\(", line)
            if match:
                module = Module(match.group(1))
                header = not line.endswith(");")
            continue
        if header:
            header = not line.endswith(");")
            continue
        if line.startswith("endmodule"):
            modules[module.name] = module
            module = None
            continue
        if cell is not None:
            match = re.match(r"\.(\w+)\((.*)\),?$", line)
            if match:
                cell[2][match.group(1)] = match.group(2).strip()
            elif line.startswith(");"):
                module.cells[cell[1]] = (cell[0], cell[2])
                cell = None
            continue
        match = re.match(r"(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(\S+)\s*;", line)
        if match:
            kind, _, high, low, name = match.groups()
            name = clean(name)
            if high is not None:
                module.widths[name] = (int(high), int(low))
            if kind != "wire":
                module.directions[name] = kind
                module.ports.append(name)
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\($", line)
        if match:
            cell = (match.group(1), match.group(2), {})
            continue
        raise SystemExit(f"cones.py: unparsed line in {module.name}: {line}")
    return modules


def bits_of(module, expression):
    """The single-bit nets of a connection, most significant first"""
    expression = expression.strip()
    if expression.startswith("{"):
        parts = split_concat(expression[1:-1])
        return [bit for part in parts for bit in bits_of(module, part)]
    match = re.match(r"^(\d+)'([hbd])([0-9a-fA-Fxz_]+)$", expression)
    if match:
        width = int(match.group(1))
        value = int(match.group(3).replace("_", ""), {"h": 16, "b": 2, "d": 10}[match.group(2)])
        return [f"1'h{(value >> index) & 1}" for index in reversed(range(width))]
    match = re.match(r"^(\\\S+|[^\s\[]+)\s*\[(\d+):(\d+)\]$", expression)
    if match:
        name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    match = re.match(r"^(\\\S+|[^\s\[]+)\s*\[(\d+)\]$", expression)
    if match:
        return [f"{match.group(1)}[{match.group(2)}]"]
    if clean(expression) in module.widths:
        high, low = module.widths[clean(expression)]
        step = -1 if high >= low else 1
        return [f"{clean(expression)}[{index}]" for index in range(high, low + step, step)]
    return [expression]


def split_concat(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += char == "{"
        depth -= char == "}"
        current += char
    parts.append(current)
    return [part.strip() for part in parts if part.strip()]


def clean(name):
    """A net or instance name without Verilog escaping"""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+\[", "[", name)


def base_name(register):
    return register.split("$")[0]


class Netlist:
    def __init__(self, path, top):
        self.modules = parse(path)
        self.top = top

    def module_of(self, type_name):
        return self.modules.get(type_name)

    def drivers(self, module):
        """net bit -> (cell, pin) for every driven net of a module"""
        if not hasattr(self, "driver_tables"):
            self.driver_tables = {}
        if module.name not in self.driver_tables:
            self.driver_tables[module.name] = self.module_drivers(module)
        return self.driver_tables[module.name]

    def module_drivers(self, module):
        table = {}
        for name, (type_name, pins) in module.cells.items():
            child = self.module_of(type_name)
            for pin, expression in pins.items():
                if child is not None:
                    if child.directions.get(pin) != "output":
                        continue
                    for index, bit in enumerate(bits_of(module, expression)):
                        width = bits_of(child, pin)
                        table[clean(bit)] = (name, clean(width[index]))
                elif pin in OUTPUT_PINS:
                    table[clean(expression)] = (name, pin)
        return table


def leaf_key(netlist, module, drivers, net):
    """A name for a cone input that is the same in both netlists"""
    if net.startswith("1'h"):
        return None
    if net not in drivers:
        return f"in:{net}"
    cell, pin = drivers[net]
    type_name = module.cells[cell][0]
    if netlist.module_of(type_name) is not None:
        return f"sub:{clean(cell)}:{pin}"
    if SEQUENTIAL.match(type_name):
        return f"reg:{base_name(clean(cell))}:{pin}"
    return ""


def combinational_model(netlist, module, name, keys):
    """The module's gates as a Verilog module whose inputs are the cone inputs
    and whose outputs are the registers' next states and the module's outputs"""
    drivers = netlist.drivers(module)
    nets = {}

    def net_name(net):
        if net.startswith("1'h"):
            return "1'b" + net[-1]
        key = leaf_key(netlist, module, drivers, net)
        if key:
            keys["inputs"].setdefault(key, f"i{len(keys['inputs'])}")
            return keys["inputs"][key]
        nets.setdefault(net, f"{name}_net{len(nets)}")
        return nets[net]

    body = []
    outputs = {}
    for cell, (type_name, pins) in module.cells.items():
        if netlist.module_of(type_name) is not None:
            continue
        if SEQUENTIAL.match(type_name):
            if not type_name.startswith(("ICG", "fake")):
                register = base_name(clean(cell))
                keys["registers"].setdefault(register, f"r{len(keys['registers'])}")
                outputs[keys["registers"][register]] = net_name(clean(pins["D"]))
            continue
        connections = ", ".join(f".{pin}({net_name(clean(value))})" for pin, value in pins.items() if clean(value))
        body.append(f"  {type_name} {name}_cell{len(body)} ({connections});")
    for port in module.ports:
        if module.directions[port] == "output":
            for bit in bits_of(module, port):
                keys["outputs"].setdefault(clean(bit), f"o{len(keys['outputs'])}")
                outputs[keys["outputs"][clean(bit)]] = net_name(clean(bit))
    return body, outputs, sorted(set(nets.values()))


def changed_registers(base, patched, module_name, work, library_dir):
    """Registers whose next state differs, and outputs that differ, proved by Yosys"""
    keys = {"inputs": {}, "registers": {}, "outputs": {}}
    models = {}
    for label, netlist in (("base", base), ("patched", patched)):
        models[label] = combinational_model(netlist, netlist.modules[module_name], label, keys)
    inputs = sorted(keys["inputs"].values())
    text = []
    for label, (body, outputs, wires) in models.items():
        ports = inputs + sorted(outputs)
        text.append(f"module cones_{label} ({', '.join(ports)});")
        text += [f"  input {name};" for name in inputs]
        text += [f"  output {name};" for name in sorted(outputs)]
        text += [f"  wire {name};" for name in wires]
        text += body
        text += [f"  assign {name} = {net};" for name, net in sorted(outputs.items())]
        text.append("endmodule")
    os.makedirs(work, exist_ok=True)
    with open(f"{work}/cones_models.v", "w") as out:
        out.write("\n".join(text) + "\n")

    libraries = " ".join(f"{library_dir}/asap7sc7p5t_{group}_{vt}_TT_nldm_{date}.lib.gz"
                         for group, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"),
                                             ("SIMPLE", "211120"))
                         for vt in ("LVT", "SLVT"))
    script = "\n".join([
        *[f"read_liberty -overwrite {library}" for library in libraries.split()],
        f"read_verilog {work}/cones_models.v",
        "hierarchy -check",
        "flatten",
        "opt_clean",
        "equiv_make cones_base cones_patched equiv",
        "hierarchy -top equiv",
        "equiv_simple",
        "equiv_status",
    ])
    with open(f"{work}/cones_equiv.ys", "w") as out:
        out.write(script + "\n")
    result = subprocess.run(["yosys", "-q", "-l", f"{work}/cones_equiv.log", "-s", f"{work}/cones_equiv.ys"],
                            capture_output=True, text=True)
    log = open(f"{work}/cones_equiv.log").read()
    summary = re.search(r"Found (\d+) \$equiv cells in equiv:.*?Of those cells (\d+) are proven and (\d+) are unproven",
                        log, re.S)
    if result.returncode != 0 or summary is None:
        raise SystemExit(f"cones.py: the Yosys comparison did not finish, see {work}/cones_equiv.log")
    unproven = set(re.findall(r"Unproven \$equiv \S+: \\?(\w+)_gold \\?\w+_gate", log))
    total = int(summary.group(1))
    if total < len(keys["registers"]) + len(keys["outputs"]):
        raise SystemExit(f"cones.py: {total} compared points for {len(keys['registers'])} registers "
                         f"and {len(keys['outputs'])} outputs")
    if int(summary.group(3)) != len(unproven):
        raise SystemExit("cones.py: unproven points not all read from the Yosys log")
    registers = {value: name for name, value in keys["registers"].items()}
    outputs = {value: name for name, value in keys["outputs"].items()}
    changed = sorted(registers[name] for name in unproven if name in registers)
    changed_outputs = sorted(outputs[name] for name in unproven if name in outputs)
    strays = sorted(name for name in unproven if name not in registers and name not in outputs)
    if strays:
        raise SystemExit(f"cones.py: unproven points that are neither register nor output: {strays}")
    return changed, changed_outputs, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--top", default="bonny_jta")
    parser.add_argument("--libraries", required=True, help="the kit's NLDM Liberty folder")
    arguments = parser.parse_args()

    base = Netlist(arguments.base, arguments.top)
    patched = Netlist(arguments.patched, arguments.top)

    # Modules whose text differs
    changed_modules = []
    for name in sorted(set(base.modules) | set(patched.modules)):
        old, new = base.modules.get(name), patched.modules.get(name)
        if old is None or new is None:
            raise SystemExit(f"cones.py: module {name} is only in one netlist")
        if old.cells != new.cells or old.ports != new.ports:
            changed_modules.append(name)
    if not changed_modules:
        raise SystemExit("cones.py: the netlists are equal")
    if arguments.top in [clean(name) for name in changed_modules]:
        raise SystemExit("cones.py: the top module changed, which this ECO does not handle")

    report = [f"changed modules: {' '.join(clean(name) for name in changed_modules)}"]
    commands = []
    work = os.path.dirname(os.path.abspath(arguments.out))
    for module_name in changed_modules:
        old_registers = registers_of(base, base.modules[module_name])
        new_registers = registers_of(patched, patched.modules[module_name])
        if old_registers != new_registers:
            raise SystemExit(f"cones.py: registers added or removed in {module_name}: "
                             f"{sorted(old_registers ^ new_registers)}")
        changed, changed_outputs, total = changed_registers(base, patched, module_name, work, arguments.libraries)
        if changed_outputs:
            raise SystemExit(f"cones.py: outputs {changed_outputs} of {module_name} changed; "
                             "only register inputs are handled")
        report.append(f"{clean(module_name)}: {len(new_registers)} registers, {total} points compared, "
                      f"{len(changed)} registers with a new next state")
        commands += module_commands(patched, module_name, changed, report)
        base_cells, base_leaves = cone(base, module_name, changed)
        report.append(f"{clean(module_name)}: the same registers' cones in the base netlist have "
                      f"{len(base_cells)} cells and {len(base_leaves)} inputs")

    with open(arguments.out, "w") as out:
        out.write("# Generated by eco/cones.py from the base and patched netlists\n")
        out.write("\n".join(commands) + "\n")
    with open(arguments.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report[:4]))


def instance_path(netlist, module_name):
    """The hierarchical instance path of a uniquified module"""
    match = re.match(r"^\\?[^$]+\$(.+)$", module_name)
    if not match:
        raise SystemExit(f"cones.py: module {module_name} is not uniquified")
    path = match.group(1).split(".", 1)
    if path[0] != netlist.top or len(path) < 2:
        raise SystemExit(f"cones.py: module {module_name} does not hang under {netlist.top}")
    top = netlist.modules[netlist.top]
    names = []
    module = top
    rest = path[1]
    while rest:
        found = None
        for cell, (type_name, _) in module.cells.items():
            child_name = clean(cell)
            if (rest == child_name or rest.startswith(child_name + ".")) and netlist.module_of(type_name):
                if found is None or len(child_name) > len(found[0]):
                    found = (child_name, type_name)
        if found is None:
            raise SystemExit(f"cones.py: no instance path for {module_name}")
        names.append(found[0])
        module = netlist.modules[found[1]]
        rest = rest[len(found[0]) + 1:]
    return names


def leaf_reference(netlist, path, module, net):
    """Where a cone input comes from in the flat design: a register, a port or a cell output"""
    if net.startswith("1'h"):
        return ["const", net[-1]]
    drivers = netlist.drivers(module)
    if net in drivers:
        cell, pin = drivers[net]
        type_name, pins = module.cells[cell]
        child = netlist.module_of(type_name)
        if child is None:
            name = "/".join(path + [clean(cell)])
            if SEQUENTIAL.match(type_name):
                return ["register", base_name(name), pin]
            return ["cell", name, pin]
        return leaf_reference(netlist, path + [clean(cell)], child, pin)
    # A module input: follow the connection in the parent
    if not path:
        return ["port", net]
    parent_path = path[:-1]
    parent = netlist.modules[netlist.top]
    for name in parent_path:
        parent = netlist.modules[parent.cells[next(cell for cell in parent.cells if clean(cell) == name)][0]]
    instance = next(cell for cell in parent.cells if clean(cell) == path[-1])
    type_name, pins = parent.cells[instance]
    port, index = (net.split("[")[0], net) if "[" in net else (net, net)
    if port not in pins:
        return ["open", net]
    port_bits = [clean(bit) for bit in bits_of(module, port)]
    parent_bits = [clean(bit) for bit in bits_of(parent, pins[port])]
    return leaf_reference(netlist, parent_path, parent, parent_bits[port_bits.index(index)])


def registers_of(netlist, module):
    return {base_name(clean(name)) for name, (type_name, _) in module.cells.items()
            if SEQUENTIAL.match(type_name) and not type_name.startswith(("ICG", "fake"))}


def cone(netlist, module_name, changed):
    """The gates of the registers' next-state cones, and the nets at their inputs"""
    module = netlist.modules[module_name]
    path = instance_path(netlist, module_name)
    drivers = netlist.drivers(module)
    cells = {}
    leaves = {}
    stack = []
    for register in changed:
        cell = next(name for name in module.cells if base_name(clean(name)) == register)
        stack.append(clean(module.cells[cell][1]["D"]))
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("1'h") or net not in drivers:
            leaves[net] = leaf_reference(netlist, path, module, net)
            continue
        cell, pin = drivers[net]
        type_name, pins = module.cells[cell]
        if netlist.module_of(type_name) is not None or SEQUENTIAL.match(type_name):
            leaves[net] = leaf_reference(netlist, path, module, net)
            continue
        cells[clean(cell)] = (type_name, {name: clean(value) for name, value in pins.items()})
        for name, value in pins.items():
            if name not in OUTPUT_PINS and clean(value):
                stack.append(clean(value))
    return cells, leaves


def module_commands(netlist, module_name, changed, report):
    module = netlist.modules[module_name]
    prefix = "/".join(instance_path(netlist, module_name))
    cells, leaves = cone(netlist, module_name, changed)

    report.append(f"{prefix}: {len(cells)} cone cells, {len(leaves)} cone inputs")
    for register in changed:
        report.append(f"  register {prefix}/{register}")
    for type_name in sorted({cell[0] for cell in cells.values()}):
        count = sum(1 for cell in cells.values() if cell[0] == type_name)
        report.append(f"  cell {type_name} {count}")

    def tcl(text):
        return "{" + text + "}"

    commands = []
    for net, reference in sorted(leaves.items()):
        commands.append(f"eco_leaf {tcl(net)} {' '.join(tcl(item) for item in reference)}")
    for name, (type_name, pins) in sorted(cells.items()):
        connections = " ".join(f"{pin} {tcl(value)}" for pin, value in sorted(pins.items()))
        commands.append(f"eco_cell {tcl(prefix + '/eco1_' + name)} {type_name} {{{connections}}}")
    for register in changed:
        cell = next(name for name in module.cells if base_name(clean(name)) == register)
        commands.append(f"eco_register {tcl(prefix + '/' + register)} {tcl(clean(module.cells[cell][1]['D']))}")
    return commands


if __name__ == "__main__":
    sys.exit(main())
