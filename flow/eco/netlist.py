"""Reads the flat gate-level netlists that flow/synth.tcl writes, and the register names that
flow/eco/synth_names.tcl records beside them, for the functional ECO (flow/eco/cone_patch.py)."""

import gzip
import re

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*|\\\S+)\s+([A-Za-z_][\w$]*|\\\S+)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
CONSTANT = re.compile(r"^(\d+)'b([01xz]+)$")


def plain(name):
    """A Verilog name as the database holds it: an escaped name loses its backslash and closing
    space, and its brackets are escaped, since they are part of the name and not a bit select."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def split_bits(expression):
    """The bits of a pin's expression, most significant first: net names or '0' and '1'."""
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise ValueError(f"concatenation not closed: {expression[:60]}")
        items = [item.strip() for item in expression[1:-1].split(",")]
    else:
        items = [expression]
    bits = []
    for item in items:
        constant = CONSTANT.match(item)
        if constant:
            width, value = int(constant.group(1)), constant.group(2)
            if len(value) != width or set(value) - {"0", "1"}:
                raise ValueError(f"constant {item} not read")
            bits.extend(value)
        elif item == "":
            raise ValueError(f"empty item in {expression[:60]}")
        else:
            select = re.fullmatch(r"(\\\S+)\s+(\[\d+\])", item)
            bits.append(plain(select.group(1)) + select.group(2) if select else plain(item))
    return bits


def lef_pins(paths):
    """Pin directions and bus widths of every macro in the LEF files: {master: {pin: direction}}."""
    masters = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        master = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    masters[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1].split("[")[0]
                elif words[0] == "DIRECTION" and master and pin:
                    masters[master][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return masters


class Netlist:
    """Instances as {name: (master, {pin bit: net})}, with drivers and loads of each net."""

    def __init__(self, path, masters):
        self.instances = {}
        self.ports = {}
        self.assigns = {}
        current = None
        pins = None
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                if current is None:
                    if stripped.startswith(("input ", "output ", "inout ")):
                        words = stripped.rstrip(";").split()
                        direction = words[0]
                        if len(words) == 3:
                            high, low = map(int, words[1][1:-1].split(":"))
                            for bit in range(min(high, low), max(high, low) + 1):
                                self.ports[f"{plain(words[2])}[{bit}]"] = direction
                        else:
                            self.ports[plain(words[1])] = direction
                        continue
                    if stripped.startswith("assign "):
                        left, right = stripped[len("assign "):].rstrip(";").split("=")
                        self.assigns[split_bits(left)[0]] = split_bits(right)[0]
                        continue
                    match = INSTANCE.match(line)
                    if match and match.group(1) not in ("module", "wire", "input", "output"):
                        current = (plain(match.group(1)), plain(match.group(2)))
                        pins = {}
                    continue
                if stripped == ");":
                    master, name = current
                    self.instances[name] = (master, pins)
                    current = None
                    continue
                match = PIN.match(stripped)
                if not match:
                    raise ValueError(f"{path}: line not read in {current[1]}: {stripped[:80]}")
                pin, expression = match.groups()
                bits = split_bits(expression)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
        if self.assigns:
            raise ValueError(f"{path}: {len(self.assigns)} assign statements, which the ECO does not read")

        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            directions = masters.get(master)
            if directions is None:
                raise ValueError(f"{path}: no LEF for {master} ({name})")
            for pin, net in pins.items():
                base = pin.split("[")[0]
                direction = directions.get(base)
                if direction is None:
                    raise ValueError(f"{path}: {master} has no pin {base}")
                if net in ("0", "1"):
                    if direction == "output":
                        raise ValueError(f"{path}: output {name}/{pin} tied to {net}")
                    continue
                if direction == "output":
                    if net in self.driver:
                        raise ValueError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)


def register_names(dump_path, write_log_path):
    """Each flop instance of the written netlist with the register that it holds: {instance:
    register}. Most flops are named after their registers (flow/synth.tcl renames them after
    the wires that they drive), and keep that name. The others took an internal name from
    write_verilog: for those, the dump before opt -purge gives the wire that the cell drove,
    whose name holds the RTL's (a memory's read register, say), and the write_verilog log the
    name that the cell took."""
    cells = {}
    current = None
    with open(dump_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "cell":
                current = words[2]
            elif words[0] == "connect" and words[1] == "\\Q" and current:
                signal = " ".join(words[2:]).replace(" [", "[")
                cells[current] = None if signal.startswith("$auto$") else "wire:" + signal.lstrip("\\$")
            elif words[0] == "end":
                current = None
    names = {}
    pattern = re.compile(r"renaming `(.*)' to `(_\d+_)'\.")
    with open(write_log_path) as handle:
        for line in handle:
            match = pattern.search(line)
            if match and match.group(1) in cells:
                names[match.group(2)] = cells[match.group(1)]
    return names


def register_of(instance, names):
    """The register that a flop instance holds, or None if neither its name nor the dump says."""
    if re.fullmatch(r"_\d+_", instance):
        return names.get(instance)
    return instance
