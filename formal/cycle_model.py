import copy
import json

GATE_CELL = "sg13g2_slgcp_1"
ENABLED = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$dffsr": "$dffsre"}
REGISTERS = set(ENABLED) | set(ENABLED.values())
RESET_PORTS = {"$adff": ("ARST", "ARST_POLARITY"), "$aldff": ("ALOAD", "ALOAD_POLARITY")}


class NetlistError(Exception):
    pass


def binary(value, width=32):
    return format(value, f"0{width}b")


class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.nets = module["netnames"]
        bits = [0]
        for port in module["ports"].values():
            bits += port["bits"]
        for net in self.nets.values():
            bits += net["bits"]
        for cell in self.cells.values():
            for connection in cell["connections"].values():
                bits += connection
        self.next_bit = max(bit for bit in bits if isinstance(bit, int)) + 1
        self.count = 0
        self.checks = {}

    def new_bits(self, width):
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        return bits

    def add_cell(self, kind, parameters, inputs, width):
        self.count += 1
        y = self.new_bits(width)
        directions = {port: "input" for port in inputs}
        directions["Y"] = "output"
        connections = dict(inputs)
        connections["Y"] = y
        self.cells[f"$formal${self.count}"] = {
            "hide_name": 1, "type": kind, "attributes": {},
            "parameters": {name: binary(value) for name, value in parameters.items()},
            "port_directions": directions, "connections": connections,
        }
        return y

    def gate(self, kind, a, b):
        return self.add_cell(kind, {"A_SIGNED": 0, "A_WIDTH": 1, "B_SIGNED": 0, "B_WIDTH": 1, "Y_WIDTH": 1},
                             {"A": [a], "B": [b]}, 1)[0]

    def invert(self, a):
        return self.add_cell("$not", {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1}, {"A": [a]}, 1)[0]

    def mux(self, select, low, high):
        return self.add_cell("$mux", {"WIDTH": len(low)}, {"A": low, "B": high, "S": [select]}, len(low))

    def equal(self, a, b):
        if isinstance(b, int):
            b = [str((b >> k) & 1) for k in range(len(a))]
        return self.add_cell("$eq", {"A_SIGNED": 0, "A_WIDTH": len(a), "B_SIGNED": 0, "B_WIDTH": len(b),
                                     "Y_WIDTH": 1}, {"A": a, "B": b}, 1)[0]

    def check(self, condition, text):
        self.count += 1
        self.checks[self.count] = text
        self.cells[f"$formal$check${self.count}"] = {
            "hide_name": 1, "type": "$assert", "attributes": {}, "parameters": {},
            "port_directions": {"A": "input", "EN": "input"},
            "connections": {"A": [condition], "EN": ["1"]},
        }

    def assume(self, condition):
        self.count += 1
        self.cells[f"$formal$assume${self.count}"] = {
            "hide_name": 1, "type": "$assume", "attributes": {}, "parameters": {},
            "port_directions": {"A": "input", "EN": "input"},
            "connections": {"A": [condition], "EN": ["1"]},
        }

    def wire(self, name):
        if name not in self.nets:
            raise NetlistError(f"no wire {name}")
        return self.nets[name]["bits"]

    def add_port(self, name, direction, bits):
        self.module["ports"][name] = {"direction": direction, "bits": bits}
        self.nets[name] = {"hide_name": 0, "bits": bits, "attributes": {}}

    def drivers(self, name):
        """The registers that drive every bit of a wire and nothing else."""
        bits = self.wire(name)
        found = [cell_name for cell_name, cell in self.cells.items()
                 if cell["type"] in REGISTERS and set(cell["connections"]["Q"]) <= set(bits)]
        covered = [bit for cell_name in found for bit in self.cells[cell_name]["connections"]["Q"]]
        if not found or sorted(covered) != sorted(bits):
            raise NetlistError(f"{name} is not a register")
        return found

    def find(self, kind, source):
        found = [name for name, cell in self.cells.items()
                 if cell["type"] == kind and cell["attributes"].get("src", "").startswith(source)]
        if len(found) != 1:
            raise NetlistError(f"{len(found)} cells {kind} at {source}")
        return found[0]


# CHANGES
# A change is made on the copy of one cell that the changed design uses.
def changed_cells(netlist, change):
    kind = change["kind"]
    if kind == "lost_reset":
        return netlist.drivers(change["wire"])
    if kind in ("invert", "stuck"):
        return [netlist.find(change["cell"], change["src"])]
    raise NetlistError(f"unknown change {kind}")


# A wire held by several registers loses the reset of any subset of them, chosen once by the
# prover, so one proof covers each register on its own.
def apply_change(netlist, cell, change, choice=None):
    kind = change["kind"]
    ports = cell["connections"]
    if kind == "lost_reset":
        base = next(base for base, enabled in ENABLED.items() if cell["type"] in (base, enabled))
        port, polarity = RESET_PORTS[base]
        idle = "0" if cell["parameters"][polarity][-1] == "1" else "1"
        ports[port] = [idle] if choice is None else netlist.mux(choice, ports[port], [idle])
    elif kind == "invert":
        ports[change["port"]][change["bit"]] = netlist.invert(ports[change["port"]][change["bit"]])
    else:
        ports[change["port"]][change["bit"]] = str(change["value"])


def choices(netlist, names):
    if len(names) == 1:
        return [None]
    netlist.count += 1
    bits = netlist.new_bits(len(names))
    netlist.cells[f"$formal$choice${netlist.count}"] = {
        "hide_name": 1, "type": "$anyconst", "attributes": {}, "parameters": {"WIDTH": binary(len(names))},
        "port_directions": {"Y": "output"}, "connections": {"Y": bits},
    }
    return bits


# CYCLE MODEL
# Every register takes its input only in a step with a clock edge (tick high), and an asserted
# reset acts in every step, so a step with tick low and a reset is a reset pulse that meets no
# clock edge. A clock gate becomes the enable of the registers behind it.
def cycle_model(netlist):
    cells = netlist.cells
    gated = {}
    for name, cell in list(cells.items()):
        if cell["type"] == GATE_CELL:
            ports = cell["connections"]
            gated[ports["GCLK"][0]] = (ports["CLK"][0], netlist.gate("$or", ports["GATE"][0], ports["SCE"][0]))
            del cells[name]
        elif not cell["type"].startswith("$"):
            raise NetlistError(f"unknown cell {cell['type']} ({name})")

    tick = netlist.new_bits(1)
    netlist.add_port("tick", "input", tick)
    clocks = set()
    for name, cell in list(cells.items()):
        kind = cell["type"]
        ports = cell["connections"]
        if kind in ENABLED:
            if cell["parameters"]["CLK_POLARITY"][-1] != "1":
                raise NetlistError(f"{name} takes the falling edge")
            clock = ports["CLK"][0]
            enable = tick[0]
            if clock in gated:
                clock, gate_enable = gated[clock]
                enable = netlist.gate("$and", gate_enable, tick[0])
            clocks.add(clock)
            cell["type"] = ENABLED[kind]
            cell["parameters"]["EN_POLARITY"] = binary(1)
            cell["port_directions"]["EN"] = "input"
            ports["CLK"] = [clock]
            ports["EN"] = [enable]
        elif any(word in kind for word in ("dff", "latch", "$ff", "$sr", "$mem")):
            raise NetlistError(f"{kind} ({name}) is not handled")
        else:
            for port, bits in ports.items():
                if cell["port_directions"][port] == "input" and any(bit in gated for bit in bits):
                    raise NetlistError(f"a gated clock reaches {name} as data")
    for port in netlist.module["ports"].values():
        if any(bit in gated for bit in port["bits"]):
            raise NetlistError("a gated clock reaches a port")
    if len(clocks) > 1:
        raise NetlistError(f"{len(clocks)} clocks")


# PRODUCT MODEL
# One copy of the design in which only the registers that may differ, the changed cell and the
# logic they reach are doubled for the changed design. Every other register is shared, so its next
# value from the changed design must equal the one from the original in every reachable state. The
# checks are these agreements, the ports, and the doubled registers while their guards are high.
def outputs(cell):
    return [bit for port, bits in cell["connections"].items()
            if cell["port_directions"][port] == "output" for bit in bits]


def product(netlist, change, groups, assumed):
    cells = netlist.cells
    changed = changed_cells(netlist, change)
    choice = dict(zip(changed, choices(netlist, changed)))
    apart = {}
    for group in groups:
        for name in group["wires"]:
            for register in netlist.drivers(name):
                apart[register] = (name, group.get("guards", []))
    for name in changed:
        if cells[name]["type"] in REGISTERS and name not in apart:
            raise NetlistError(f"the changed register {name} is not listed apart")

    # Doubled cells, each with new output bits
    twin = {}
    doubled = set(apart) | set(changed)
    pending = []
    for name in doubled:
        for bit in outputs(cells[name]):
            twin[bit] = netlist.new_bits(1)[0]
            pending.append(bit)
    readers = {}
    for name, cell in cells.items():
        if cell["type"] in REGISTERS or cell["type"] in ("$assert", "$assume"):
            continue
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "input":
                for bit in bits:
                    readers.setdefault(bit, set()).add(name)
    while pending:
        for name in readers.get(pending.pop(), ()):
            if name not in doubled:
                doubled.add(name)
                for bit in outputs(cells[name]):
                    twin[bit] = netlist.new_bits(1)[0]
                    pending.append(bit)

    def mapped(bits):
        return [twin.get(bit, bit) if isinstance(bit, int) else bit for bit in bits]

    for name in sorted(doubled):
        cell = copy.deepcopy(cells[name])
        for port, bits in cell["connections"].items():
            cell["connections"][port] = mapped(bits)
        if name in choice:
            apply_change(netlist, cell, change, choice[name])
        cells[f"{name}$changed"] = cell

    # ASSUMPTIONS
    # A rule reads only what both designs share, and holds in every step.
    for name in assumed:
        bits = netlist.wire(name)
        if mapped(bits) != bits:
            raise NetlistError(f"the assumed {name} may differ")
        netlist.assume(bits[0])

    # CHECKS
    def next_value(cell, ports):
        value = netlist.mux(ports["EN"][0], ports["Q"], ports["D"])
        if "ALOAD" in ports:
            active = ports["ALOAD"][0] if cell["parameters"]["ALOAD_POLARITY"][-1] == "1" else netlist.invert(
                ports["ALOAD"][0])
            value = netlist.mux(active, value, ports["AD"])
        elif "ARST" in ports:
            active = ports["ARST"][0] if cell["parameters"]["ARST_POLARITY"][-1] == "1" else netlist.invert(
                ports["ARST"][0])
            reset = cell["parameters"]["ARST_VALUE"][::-1][:len(ports["Q"])]
            value = netlist.mux(active, value, list(reset))
        return value

    for name, cell in list(cells.items()):
        if cell["type"] not in REGISTERS or name in doubled or name.endswith("$changed"):
            continue
        ports = cell["connections"]
        if any(mapped(ports[port]) != ports[port] for port in ("ALOAD", "AD", "ARST", "SET", "CLR") if port in ports):
            raise NetlistError(f"a reset of the shared register {name} differs")
        if mapped(ports["D"]) != ports["D"] or mapped(ports["EN"]) != ports["EN"]:
            changed_ports = dict(ports, D=mapped(ports["D"]), EN=mapped(ports["EN"]))
            netlist.check(netlist.equal(next_value(cell, ports), next_value(cell, changed_ports)),
                          f"the next value of {register_name(netlist, ports['Q'])}")
    for port_name, port in netlist.module["ports"].items():
        if port["direction"] == "output" and mapped(port["bits"]) != port["bits"]:
            netlist.check(netlist.equal(port["bits"], mapped(port["bits"])), f"port {port_name}")
    for name, (wire, guards) in apart.items():
        if not guards:
            continue
        terms = []
        for guard in guards:
            guard_name, _, value = guard.partition("==")
            bits = netlist.wire(guard_name)
            if mapped(bits) != bits:
                raise NetlistError(f"guard {guard_name} may differ")
            if value:
                terms.append(netlist.equal(bits, int(value)))
            elif len(bits) == 1:
                terms.append(bits[0])
            else:
                raise NetlistError(f"guard {guard_name} is wider than one bit")
        enable = terms[0]
        for term in terms[1:]:
            enable = netlist.gate("$or", enable, term)
        q = cells[name]["connections"]["Q"]
        netlist.check(netlist.mux(enable, ["1"], [netlist.equal(q, mapped(q))])[0],
                      f"{wire} while {' or '.join(guards)}")


def register_name(netlist, bits):
    for name, net in netlist.nets.items():
        if not net.get("hide_name") and set(bits) <= set(net["bits"]):
            return name
    return "a register"


def load(source, module_name):
    with open(source) as handle:
        design = json.load(handle)
    return design, Netlist(design["modules"][module_name])


def save(design, netlist, module_name, target):
    design["modules"] = {module_name: netlist.module}
    with open(target, "w") as handle:
        json.dump(design, handle)


def build_product(source, target, module_name, change, groups, assumed=()):
    design, netlist = load(source, module_name)
    cycle_model(netlist)
    product(netlist, change, groups, assumed)
    save(design, netlist, module_name, target)
    return netlist.checks
