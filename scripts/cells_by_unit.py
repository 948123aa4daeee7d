#!/usr/bin/env python3
import argparse
import collections
import glob
import json
import os
import re
import subprocess
import sys
import tempfile

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
DECODER = "u_polar_decoder"
CLOCK_GATES = ("u_lane_gate0", "u_lane_gate1", "u_lane_gate2", "u_lane_gate3", "u_decoder_gate")
UNIT_ORDER = ["u_ingress", "u_lane0", "u_lane1", "u_lane2", "u_lane3", "u_re_buffer", "u_demapper", DECODER,
              "u_rb_mapper", "u_core_control", "u_ahb_regs", "u_cdc_config", "u_cdc_status", "u_reset_sync",
              "clock gates", "top"]
ADDED_KINDS = [
    ("register copies", re.compile(r"_clone\d*$")),
    ("clock tree", re.compile(r"^(clkbuf_|clkload|delaybuf_)")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("repair buffers", re.compile(r"^(wire|load_slew|rebuffer|split|max_cap|max_length|place)\d*")),
]


class Unparsed(Exception):
    pass


# LEF PINS
def read_lef_pins(paths):
    """Signal pins of each master, with their directions."""
    masters = {}
    for path in paths:
        master = pin = None
        direction = use = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    masters[master] = {}
                elif master and words[0] == "PIN":
                    pin, direction, use = words[1], None, "SIGNAL"
                elif pin and words[0] == "DIRECTION":
                    direction = words[1]
                elif pin and words[0] == "USE":
                    use = words[1].rstrip(";")
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    if use not in ("POWER", "GROUND"):
                        masters[master][pin] = direction
                    pin = None
                elif master and words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return masters


# NETLIST
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bhdoBHDO][0-9a-fA-FxXzZ_?]+)|(\d+)|([()\[\]{}.,;:=#])|(\S)")


def tokens(path):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, mark, other = match.groups()
        if other:
            raise Unparsed(f"{path}: unexpected character {other!r} near offset {match.start()}")
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", int(number))
        else:
            yield ("mark", mark)


class Netlist:
    """One flat module: instances with their pin connections, ports and aliases."""

    def __init__(self, path):
        self.path = path
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.aliases = []
        self.stream = tokens(path)
        self.ahead = None
        self.parse()

    def next(self):
        if self.ahead is not None:
            token, self.ahead = self.ahead, None
            return token
        return next(self.stream, ("end", None))

    def peek(self):
        if self.ahead is None:
            self.ahead = next(self.stream, ("end", None))
        return self.ahead

    def expect(self, kind, value=None):
        token = self.next()
        if token[0] != kind or (value is not None and token[1] != value):
            raise Unparsed(f"{self.path}: expected {value or kind}, found {token[1]!r}")
        return token[1]

    def skip_statement(self):
        while self.next()[1] != ";":
            pass

    def parse(self):
        self.expect("name", "module")
        self.skip_statement()
        while True:
            kind, word = self.next()
            if kind == "end":
                raise Unparsed(f"{self.path}: no endmodule")
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                left = self.expression()
                self.expect("mark", "=")
                right = self.expression()
                self.expect("mark", ";")
                if len(left) != len(right):
                    raise Unparsed(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                self.aliases += [(a, b) for a, b in zip(left, right) if a and b]
            elif kind == "name":
                self.instance(word)
            else:
                raise Unparsed(f"{self.path}: statement starts with {word!r}")

    def declaration(self, direction):
        bounds = None
        if self.peek()[1] == "[":
            self.next()
            high = self.expect("number")
            self.expect("mark", ":")
            low = self.expect("number")
            self.expect("mark", "]")
            bounds = (high, low)
        while True:
            name = self.expect("name")
            if bounds:
                self.ranges[name] = bounds
            if direction != "wire":
                for bit in self.bits(name):
                    self.ports[bit] = direction
            if self.next()[1] == ";":
                return

    def bits(self, name, high=None, low=None):
        if high is None:
            if name not in self.ranges:
                return [name]
            high, low = self.ranges[name]
        step = 1 if high >= low else -1
        return [f"{name}[{index}]" for index in range(high, low - step, -step)]

    def expression(self):
        """Bits of a reference, a constant (None) or a concatenation."""
        kind, word = self.next()
        if word == "{":
            found = []
            while True:
                found += self.expression()
                mark = self.next()[1]
                if mark == "}":
                    return found
                if mark != ",":
                    raise Unparsed(f"{self.path}: bad concatenation near {mark!r}")
        if kind == "const":
            width = int(word.split("'")[0])
            return [None] * width
        if kind != "name":
            raise Unparsed(f"{self.path}: bad expression at {word!r}")
        if self.peek()[1] != "[":
            return self.bits(word)
        self.next()
        high = self.expect("number")
        low = high
        if self.peek()[1] == ":":
            self.next()
            low = self.expect("number")
        self.expect("mark", "]")
        if high == low and word not in self.ranges:
            return [f"{word}[{high}]"]
        return self.bits(word, high, low)

    def instance(self, master):
        name = self.expect("name")
        self.expect("mark", "(")
        pins = {}
        while self.peek()[1] != ")":
            self.expect("mark", ".")
            pin = self.expect("name")
            self.expect("mark", "(")
            pins[pin] = self.expression() if self.peek()[1] != ")" else []
            self.expect("mark", ")")
            if self.peek()[1] == ",":
                self.next()
        self.expect("mark", ")")
        self.expect("mark", ";")
        self.instances[name] = (master, pins)


# DRIVERS OF CONNECTING WIRES
# Flattening names a register after the wire that it drives, which for a port of a unit is the
# wire one level up. The RTL, read with its hierarchy kept, tells which instance drives each such wire.
def wire_drivers(design_json, work):
    with open(design_json) as handle:
        design = json.load(handle)
    libraries = [os.path.join(PLATFORM, "lib", "NLDM", "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")]
    libraries += [os.path.join(PLATFORM, "lib", "NLDM", f"{macro}.lib") for macro in design["macros"]]
    output = os.path.join(work, "hierarchy.json")
    script = "".join(f"read_liberty -lib {library}; " for library in libraries)
    script += f"read_slang --keep-hierarchy --top {design['top']} {' '.join(design['files'])}; "
    script += f"hierarchy -top {design['top']}; write_json {output}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"cells_by_unit: Yosys could not read the RTL:\n{result.stderr[-2000:]}")
    with open(output) as handle:
        modules = json.load(handle)["modules"]

    top = modules[design["top"]]
    scopes = [("", top)]
    if DECODER in top["cells"]:
        scopes.append((DECODER + ".", modules[top["cells"][DECODER]["type"]]))
    drivers = {}
    for prefix, module in scopes:
        driver_of_bit = {}
        for cell_name, cell in module["cells"].items():
            path = prefix + cell_name if cell_name.startswith("u_") else (prefix.rstrip(".") or "top")
            for port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) == "output":
                    for bit in bits:
                        driver_of_bit[bit] = path
        for net_name, net in module["netnames"].items():
            offset = net.get("offset", 0)
            for index, bit in enumerate(net["bits"]):
                if bit in driver_of_bit:
                    drivers[f"{prefix}{net_name}[{index + offset}]"] = driver_of_bit[bit]
                    if len(net["bits"]) == 1:
                        drivers[prefix + net_name] = driver_of_bit[bit]
    return drivers


# ATTRIBUTION
def locate(name, drivers):
    """Unit and decoder sub-unit of an instance or wire name, or None for an anonymous one."""
    base = name.split("$")[0]
    path = drivers.get(base)
    if path is None:
        if not re.match(r"^u_\w+\.", base):
            return None
        path = base
    parts = path.split(".")
    if parts[0] in CLOCK_GATES:
        return ("clock gates", "")
    if parts[0] != DECODER:
        return (parts[0], "")
    sub = parts[1] if len(parts) > 1 and parts[1].startswith("u_") else "own logic"
    if re.match(r"^u_(llr_ram\d|decisions)", sub):
        sub = "macro wrappers"
    return (DECODER, re.sub(r"\[.*", "", sub))


def attribute(netlist, lef, drivers):
    """Unit of every instance with signal pins: by name, else by the units its output reaches."""
    parent = {}

    def find(bit):
        while parent.get(bit, bit) != bit:
            parent[bit] = parent.get(parent[bit], parent[bit])
            bit = parent[bit]
        return bit

    for left, right in netlist.aliases:
        a, b = find(left), find(right)
        if a != b:
            parent[a] = b

    sinks = collections.defaultdict(list)
    driver = {}
    inputs = collections.defaultdict(list)
    outputs = {}
    logic = {}
    physical = collections.Counter()
    for name, (master, pins) in netlist.instances.items():
        if master not in lef:
            raise Unparsed(f"{netlist.path}: {name} is a {master}, which no LEF describes")
        if not lef[master]:
            physical[master] += 1
            continue
        logic[name] = master
        outputs[name] = []
        for pin, bits in pins.items():
            direction = lef[master].get(pin) or lef[master].get(f"{pin}[0]")
            if direction is None:
                raise Unparsed(f"{netlist.path}: {master} has no pin {pin}")
            for bit in bits:
                if bit is None:
                    continue
                if direction == "OUTPUT":
                    outputs[name].append(find(bit))
                    driver[find(bit)] = name
                else:
                    sinks[find(bit)].append(name)
                    inputs[name].append(find(bit))

    unit = {}
    for name in logic:
        found = locate(name, drivers)
        if found:
            unit[name] = found

    def net_unit(bit):
        return locate(bit, drivers)

    # Anonymous cells take the majority unit of their loads, walked from the registers back.
    pending = [name for name in logic if name not in unit]
    unloaded = []
    state = {}
    for start in pending:
        if start in unit:
            continue
        stack = [start]
        while stack:
            name = stack[-1]
            if name in unit:
                stack.pop()
                continue
            if state.get(name) != "open":
                state[name] = "open"
                for bit in outputs[name]:
                    if net_unit(bit):
                        continue
                    for load in sinks[bit]:
                        if load not in unit and state.get(load) != "open":
                            stack.append(load)
                continue
            votes = collections.Counter()
            for bit in outputs[name]:
                named = net_unit(bit)
                if named:
                    votes[named] += 1
                    continue
                for load in sinks[bit]:
                    if load in unit:
                        votes[unit[load]] += 1
                if bit in netlist.ports:
                    votes[("top", "")] += 1
            if votes:
                unit[name] = max(sorted(votes), key=lambda key: votes[key])
            else:
                unloaded.append(name)
                unit[name] = ("top", "")
            stack.pop()

    # Cells that drive nothing, such as the clock tree's dummy loads, go with their drivers.
    for name in unloaded:
        votes = collections.Counter(unit[driver[bit]] for bit in inputs[name] if bit in driver)
        if votes:
            unit[name] = max(sorted(votes), key=lambda key: votes[key])
    return logic, unit, physical


def added_kind(name, synthesized):
    if name in synthesized:
        return "from synthesis"
    for kind, pattern in ADDED_KINDS:
        if pattern.search(name):
            return kind
    return "other added cells"


# REPORT
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True)
    parser.add_argument("--routed")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out")
    args = parser.parse_args()

    for path in [args.synth, args.routed, args.design]:
        if path and not os.path.isfile(path):
            sys.exit(f"cells_by_unit: missing {path}")
    lef_files = glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    lef_files += glob.glob(os.path.join(PLATFORM, "lef", "fake*.lef"))
    if len(lef_files) < 4:
        sys.exit(f"cells_by_unit: no ASAP7 LEFs under {PLATFORM}")
    lef = read_lef_pins(lef_files)
    with tempfile.TemporaryDirectory() as work:
        drivers = wire_drivers(args.design, work)

    try:
        netlists = {"synth": Netlist(args.synth)}
        if args.routed:
            netlists["routed"] = Netlist(args.routed)
    except Unparsed as problem:
        sys.exit(f"cells_by_unit: {problem}")

    counts = {}
    results = {}
    for stage, netlist in netlists.items():
        try:
            logic, unit, physical = attribute(netlist, lef, drivers)
        except Unparsed as problem:
            sys.exit(f"cells_by_unit: {problem}")
        results[stage] = (logic, unit, physical)
        table = collections.Counter()
        for name, master in logic.items():
            if master.startswith("fake"):
                continue
            table[unit[name]] += 1
        counts[stage] = table

    stages = list(netlists)
    lines = [f"{'unit':<28}" + "".join(f"{stage:>10}" for stage in stages)]
    units = sorted({key[0] for table in counts.values() for key in table},
                   key=lambda u: (UNIT_ORDER.index(u) if u in UNIT_ORDER else len(UNIT_ORDER), u))
    for name in units:
        lines.append(f"{name:<28}" + "".join(f"{sum(v for k, v in counts[s].items() if k[0] == name):>10}" for s in stages))
        if name == DECODER:
            subs = sorted({key[1] for table in counts.values() for key in table if key[0] == DECODER})
            for sub in subs:
                lines.append(f"  {sub:<26}" + "".join(f"{counts[s][(DECODER, sub)]:>10}" for s in stages))
    lines.append(f"{'logic cells':<28}" + "".join(f"{sum(counts[s].values()):>10}" for s in stages))
    macros = [sum(1 for master in results[s][0].values() if master.startswith("fake")) for s in stages]
    lines.append(f"{'macros':<28}" + "".join(f"{count:>10}" for count in macros))

    if "routed" in results:
        logic, unit, physical = results["routed"]
        synthesized = set(results["synth"][0])
        kinds = collections.Counter(added_kind(name, synthesized) for name, master in logic.items()
                                    if not master.startswith("fake"))
        lines += ["", "routed logic cells by origin"]
        lines += [f"  {kind:<26}{kinds[kind]:>10}" for kind in
                  ["from synthesis"] + [kind for kind, _ in ADDED_KINDS] + ["other added cells"]]
        families = collections.Counter(re.sub(r"x\w*$|_ASAP7.*$", "", master) for master in physical.elements())
        lines += ["", "routed physical-only cells"]
        lines += [f"  {family:<26}{families[family]:>10}" for family in sorted(families)]
        lines.append(f"  {'total':<26}{sum(physical.values()):>10}")

    report = "\n".join(lines) + "\n"
    print(report, end="")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(report)


if __name__ == "__main__":
    main()
