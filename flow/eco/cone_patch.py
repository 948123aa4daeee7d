#!/usr/bin/env python3
"""Cone patch of a functional ECO: compares the released synthesis with the patched RTL's,
register by register, and writes the cells and connections that bring the changed registers'
fan-in cones into the released database (flow/eco/apply_patch.tcl).

usage: cone_patch.py RELEASE_SYNTH RELEASE_NAMES_DIR ECO_SYNTH ECO_NAMES_DIR DB_NETS OUT_DIR

Each net of both netlists gets a structural signature: a register output is its register's RTL
name, an input port its name, a macro or clock-gate output the instance and pin, a constant its
value, and a gate's output its cell, pin and the signatures of its inputs. A sink (a flop's or
clock gate's input, a macro's input, an output port) is changed when its signature differs
from the released one. Signatures that are equal are equal functions, so the patch reuses any
released net of the same signature that the database still drives; a net that differs in
structure but not in function is rebuilt, which costs cells and not correctness, and the
sign-off's equivalence check proves the result.

The patch (OUT_DIR/patch.txt), one item a line, in the order that the apply step needs:
    cell NAME MASTER                 a new gate
    flop REGISTER NAME MASTER        a new register (its scan twin is taken in the database)
    remove REGISTER                  a released register that the patched RTL no longer has
    conn NAME PIN REF                a pin of a new gate or register
    sink KIND OBJECT PIN REF         a released sink that takes a new cone: KIND flop (OBJECT the
                                     register), pin (an instance) or port (PIN is -)
REF is db:NET (a net of the database), new:NET (a net that the patch makes), qn:REGISTER (the
output net of a released register, or of a new one), clock:NET (a leaf of the clock tree below
NET, chosen by place) or const:0 / const:1.
"""

import collections
import glob
import hashlib
import os
import re
import subprocess
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cells import cell_functions  # noqa: E402
from netlist import Netlist, lef_pins, register_names, register_of  # noqa: E402

PREFIX = "eco1_"
PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7")
LEFS = sorted(glob.glob(os.path.join(PLATFORM, "lef/asap7sc7p5t_28_*_1x_220121a.lef"))) + \
    [os.path.join(PLATFORM, f"lef/{name}.lef") for name in ("fakeram_256x128", "fakeram7_64x256", "fakeregfile_64x64")]
LIBERTY = sorted(glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM/asap7sc7p5t_*_TT_nldm_2*.lib*")))


def is_flop(master):
    return master.startswith(("DFF", "SDF"))


def is_gate(master):
    return master.startswith("ICG")


def is_macro(master):
    return master.startswith("fake")


WORDS = 128


class Signatures:
    """Functional signatures: each net's values under the same random patterns in both netlists,
    with each leaf (register output, input port, macro or clock-gate output, undriven net) drawn
    from a generator seeded by its name. Of the 128 words of 64 patterns, the first 64 give each
    leaf bit a one half of the time, the next 32 an eighth and the last 32 seven eighths, so that
    conditions on many bits at once are met too. Equal signatures are taken as equal functions;
    a wrong guess leaves a patched register with the wrong function, which equiv then fails."""

    def __init__(self, functions):
        self.functions = functions
        self.table = {}
        self.ones = numpy.full(WORDS, 0xFFFFFFFFFFFFFFFF, dtype=numpy.uint64)
        self.zeros = numpy.zeros(WORDS, dtype=numpy.uint64)

    def leaf_words(self, identity):
        seed = int.from_bytes(hashlib.sha256(repr(identity).encode()).digest()[:8], "little")
        generator = numpy.random.default_rng(seed)
        draw = lambda count: generator.integers(0, 2**64, size=count, dtype=numpy.uint64, endpoint=False)
        half = draw(64)
        eighth = draw(32) & draw(32) & draw(32)
        seven = draw(32) | draw(32) | draw(32)
        return numpy.concatenate([half, eighth, seven])

    def intern(self, words):
        return self.table.setdefault(words.tobytes(), len(self.table))

    def of_netlist(self, netlist, names, masters):
        values = {}
        ids = {}

        def leaf(net):
            if net in ("0", "1"):
                return self.ones if net == "1" else self.zeros
            driver = netlist.driver.get(net)
            if driver is None:
                return self.leaf_words(("undriven", net))
            instance, pin = driver
            if instance == "":
                return self.leaf_words(("port", pin))
            master = netlist.instances[instance][0]
            if is_flop(master):
                register = register_of(instance, names)
                if register is None:
                    raise ValueError(f"flop {instance} has no register name")
                return self.leaf_words(("register", register, pin))
            if is_gate(master) or is_macro(master):
                return self.leaf_words(("instance", instance, pin))
            return None

        for start in list(netlist.driver) + [n for n in netlist.loads if n not in netlist.driver]:
            if start in values:
                continue
            stack = [start]
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                words = leaf(net)
                if words is not None:
                    values[net] = words
                    stack.pop()
                    continue
                instance, pin = netlist.driver[net]
                master, pins = netlist.instances[instance]
                inputs = {p: n for p, n in pins.items() if masters[master][p.split("[")[0]] != "output"}
                pending = [n for n in inputs.values() if n not in ("0", "1") and n not in values]
                if pending:
                    stack.extend(pending)
                    continue
                function = self.functions.get(master, {}).get(pin)
                if function is None:
                    raise ValueError(f"no function for {master}/{pin}")
                scope = {p: (leaf(n) if n in ("0", "1") else values[n]) for p, n in inputs.items()}
                scope["ONES"] = self.ones
                values[net] = eval(function[1], {}, scope)
                stack.pop()
        for net, words in values.items():
            ids[net] = self.intern(words)
        return ids


def sinks(netlist, names, masters, ids, const):
    """Every sink's signature: {(kind, object, pin): id}."""
    result = {}
    for instance, (master, pins) in netlist.instances.items():
        if is_flop(master):
            kind, obj = "flop", register_of(instance, names)
        elif is_gate(master) or is_macro(master):
            kind, obj = "pin", instance
        else:
            continue
        for pin, net in pins.items():
            if masters[master][pin.split("[")[0]] == "output":
                continue
            result[(kind, obj, pin)] = const(net) if net in ("0", "1") else ids[net]
    for port, direction in netlist.ports.items():
        if direction == "output":
            result[("port", port, "-")] = ids[port]
    return result


def sink_net(netlist, flops, key):
    kind, obj, pin = key
    if kind == "flop":
        return netlist.instances[flops[obj]][1][pin]
    if kind == "pin":
        return netlist.instances[obj][1][pin]
    return obj


def build_patch(eco, eco_ids, eco_registers, eco_flops, masters, reusable, banned, changed, added):
    """The new gates, their connections, the sinks that take new cones and the new flops, with
    every released net that they reuse: {eco net: released net}."""
    cells = {}
    connections = []
    new_nets = set()
    reused = {}

    def reuse(net):
        if net in banned or eco_ids[net] not in reusable:
            return None
        reused[net] = reusable[eco_ids[net]]
        return reused[net]

    def is_leaf_net(n):
        d = eco.driver.get(n)
        if d is None:
            raise ValueError(f"net {n} of the patched netlist has no driver")
        return d[0] and is_flop(eco.instances[d[0]][0])

    def ref(net):
        if net in ("0", "1"):
            return f"const:{net}"
        driver = eco.driver[net]
        if driver[0] and is_flop(eco.instances[driver[0]][0]):
            return f"qn:{register_of(driver[0], eco_registers)}"
        released = reuse(net)
        if released is not None:
            return f"db:{released}"
        return f"new:{PREFIX}{net}"

    def resolve(net, clock=False):
        if net in ("0", "1"):
            return f"const:{net}"
        driver = eco.driver.get(net)
        if driver is None:
            raise ValueError(f"net {net} of the patched netlist has no driver")
        instance, pin = driver
        if instance and is_flop(eco.instances[instance][0]):
            return f"qn:{register_of(instance, eco_registers)}"
        released = reuse(net)
        if released is not None:
            return f"{'clock' if clock else 'db'}:{released}"
        if clock:
            raise ValueError(f"clock net {net} has no released counterpart")
        if instance == "" or is_gate(eco.instances[instance][0]) or is_macro(eco.instances[instance][0]):
            raise ValueError(f"net {net} from {instance or 'a port'} has no released counterpart in the database")
        # A gate of the cone, built once, with its inputs resolved first.
        stack = [instance]
        while stack:
            current = stack[-1]
            if current in cells:
                stack.pop()
                continue
            master, pins = eco.instances[current]
            pending = []
            for p, n in pins.items():
                if masters[master][p.split("[")[0]] == "output" or n in ("0", "1"):
                    continue
                if is_leaf_net(n) or (n not in banned and eco_ids[n] in reusable):
                    continue
                d = eco.driver[n]
                if d[0] == "" or is_gate(eco.instances[d[0]][0]) or is_macro(eco.instances[d[0]][0]):
                    raise ValueError(f"net {n} from {d[0] or 'a port'} has no released counterpart in the database")
                if d[0] not in cells:
                    pending.append(d[0])
            if pending:
                stack.extend(pending)
                continue
            cells[current] = master
            for p, n in sorted(pins.items()):
                if masters[master][p.split("[")[0]] == "output":
                    new_nets.add(n)
                    connections.append((PREFIX + current, p, f"new:{PREFIX}{n}"))
                else:
                    connections.append((PREFIX + current, p, ref(n)))
            stack.pop()
        return f"new:{PREFIX}{net}"

    sink_lines = []
    for kind, obj, pin in changed:
        if kind == "flop":
            net = eco.instances[eco_flops[obj]][1][pin]
            sink_lines.append(("flop", obj, pin, resolve(net, clock=(pin == "CLK"))))
        elif kind == "pin":
            net = eco.instances[obj][1][pin]
            sink_lines.append(("pin", obj, pin, resolve(net)))
        else:
            sink_lines.append(("port", obj, "-", resolve(obj)))
    flop_lines = []
    for register in added:
        instance = eco_flops[register]
        master, pins = eco.instances[instance]
        # A new register keeps its synthesised name, which the released database does not
        # have; an internal name (_N_) might, so it takes the prefix.
        name = PREFIX + instance if re.fullmatch(r"_\d+_", instance) else instance
        flop_lines.append((register, name, master))
        for pin, net in sorted(pins.items()):
            if masters[master][pin.split("[")[0]] == "output":
                continue
            connections.append((name, pin, resolve(net, clock=(pin == "CLK"))))
    return {"cells": cells, "connections": connections, "sinks": sink_lines, "flops": flop_lines,
            "new_nets": new_nets, "reused": reused}


def truth_rows(functions, master, pin, inputs):
    """The on-set of a cell's output over its inputs in the given order, as BLIF rows."""
    key = (master, pin, tuple(inputs))
    if key not in TRUTH:
        code = functions[master][pin][1]
        rows = []
        for value in range(1 << len(inputs)):
            scope = {name: (value >> (len(inputs) - 1 - i)) & 1 for i, name in enumerate(inputs)}
            scope["ONES"] = 1
            if eval(code, {}, scope) & 1:
                rows.append(format(value, f"0{len(inputs)}b") if inputs else "")
        TRUTH[key] = rows
    return TRUTH[key]


TRUTH = {}


def prove(pairs, release, release_registers, eco, eco_registers, masters, out_dir, round_number):
    """Proves each pair's two nets equal as functions of the shared leaves, by ABC on one miter;
    returns the pairs that are not proved (different, or undecided)."""
    if not pairs:
        return []
    functions = cell_functions(LIBERTY)
    leaves = {}
    lines = []
    written = set()

    def leaf_name(netlist, names, net):
        driver = netlist.driver.get(net)
        if driver is None:
            identity = ("undriven", net)
        else:
            instance, pin = driver
            if instance == "":
                identity = ("port", pin)
            else:
                master = netlist.instances[instance][0]
                if is_flop(master):
                    identity = ("register", register_of(instance, names), pin)
                elif is_gate(master) or is_macro(master):
                    identity = ("instance", instance, pin)
                else:
                    return None
        return leaves.setdefault(identity, f"l{len(leaves)}")

    def emit(netlist, names, net, side):
        """The BLIF name of a net of one side, with its cone written once."""
        if net in ("0", "1"):
            name = f"k{net}"
            if name not in written:
                lines.append(f".names {name}" + ("\n1" if net == "1" else ""))
                written.add(name)
            return name
        stack = [net]
        while stack:
            current = stack[-1]
            tag = f"{side}:{current}"
            if tag in written:
                stack.pop()
                continue
            leaf = leaf_name(netlist, names, current)
            if leaf is not None:
                lines.append(f".names {leaf} {side}_{len(written)}\n1 1")
                written.add(tag)
                NAMES[tag] = f"{side}_{len(written) - 1}"
                stack.pop()
                continue
            instance, pin = netlist.driver[current]
            master, pins = netlist.instances[instance]
            inputs = sorted((p, n) for p, n in pins.items() if masters[master][p.split("[")[0]] != "output")
            pending = [n for p, n in inputs if n not in ("0", "1") and f"{side}:{n}" not in written]
            if pending:
                stack.extend(pending)
                continue
            input_names = []
            for p, n in inputs:
                if n in ("0", "1"):
                    input_names.append(emit(netlist, names, n, side))
                else:
                    input_names.append(NAMES[f"{side}:{n}"])
            output = f"{side}_{len(written)}"
            rows = truth_rows(functions, master, pin, [p for p, n in inputs])
            lines.append(f".names {' '.join(input_names)} {output}" + "".join(f"\n{row} 1" for row in rows))
            written.add(tag)
            NAMES[tag] = output
            stack.pop()
        return NAMES[f"{side}:{net}"]

    NAMES.clear()
    outputs = []
    for index, (kind, key, release_net, eco_net) in enumerate(pairs):
        a = emit(release, release_registers, release_net, "r")
        b = emit(eco, eco_registers, eco_net, "e")
        lines.append(f".names {a} {b} m{index}\n10 1\n01 1")
        outputs.append(f"m{index}")
    path = os.path.join(out_dir, f"miter{round_number}.blif")
    with open(path, "w") as handle:
        handle.write(".model miter\n")
        handle.write(".inputs " + " ".join(sorted(leaves.values(), key=lambda n: int(n[1:]))) + "\n")
        handle.write(".outputs " + " ".join(outputs) + "\n")
        handle.write("\n".join(lines) + "\n.end\n")
    rest = os.path.join(out_dir, f"miter{round_number}.rest.aig")
    log = os.path.join(out_dir, f"miter{round_number}.log")
    script = f"read_blif {path}; strash; &get -n; &fraig -x; &sat -a -z -C 100000 -v; &w {rest}; &put; print_status"
    result = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True)
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(rest):
        raise ValueError(f"cone patch: ABC did not finish on {path}, see {log}")
    status = re.search(r"Status array contains (\d+) SAT, (\d+) UNSAT, and (\d+) UNDEC entries \(out of (\d+)\)", result.stdout)
    if not status or int(status.group(4)) != len(pairs):
        raise ValueError(f"cone patch: ABC's status line not read in {log}")
    # The outputs that the solver could not tie to zero, from the AIGER header and output lines.
    with open(rest, "rb") as handle:
        header = handle.readline().split()
        if header[0] != b"aig":
            raise ValueError(f"cone patch: {rest} is not binary AIGER")
        latches, count = int(header[3]), int(header[4])
        for _ in range(latches):
            handle.readline()
        literals = [int(handle.readline()) for _ in range(count)]
    if count != len(pairs):
        raise ValueError(f"cone patch: {rest} has {count} outputs, not {len(pairs)}")
    open_outputs = [index for index, literal in enumerate(literals) if literal != 0]
    if len(open_outputs) != int(status.group(1)) + int(status.group(3)):
        raise ValueError(f"cone patch: {len(open_outputs)} open outputs against ABC's status line in {log}")
    return [pairs[index] for index in open_outputs]


NAMES = {}


def main():
    release_synth, release_names, eco_synth, eco_names, db_nets, out_dir = sys.argv[1:7]
    if len(sys.argv) != 7:
        raise SystemExit(__doc__)
    masters = lef_pins(LEFS)
    os.makedirs(out_dir, exist_ok=True)

    release = Netlist(release_synth, masters)
    eco = Netlist(eco_synth, masters)
    release_registers = register_names(os.path.join(release_names, "flops.il"), os.path.join(release_names, "write.log"))
    eco_registers = register_names(os.path.join(eco_names, "flops.il"), os.path.join(eco_names, "write.log"))

    def flop_map(netlist, registers, label):
        flops = {}
        for instance, (master, pins) in netlist.instances.items():
            if not is_flop(master):
                continue
            register = register_of(instance, registers)
            if register is None:
                raise ValueError(f"{label}: flop {instance} has no register name")
            if register in flops:
                raise ValueError(f"{label}: register {register} held by {flops[register]} and {instance}")
            flops[register] = instance
        return flops

    release_flops = flop_map(release, release_registers, "release")
    eco_flops = flop_map(eco, eco_registers, "eco")

    db = set()
    db_flops = set()
    with open(db_nets) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "net":
                db.add(words[1])
            elif words and words[0] == "flop":
                db_flops.add(words[1])
    for register, instance in release_flops.items():
        if instance not in db_flops:
            raise ValueError(f"released register {register} ({instance}) is not in the database")

    signatures = Signatures(cell_functions(LIBERTY))
    release_ids = signatures.of_netlist(release, release_registers, masters)
    eco_ids = signatures.of_netlist(eco, eco_registers, masters)
    const = lambda value: signatures.intern(signatures.ones if value == "1" else signatures.zeros)
    release_sinks = sinks(release, release_registers, masters, release_ids, const)
    eco_sinks = sinks(eco, eco_registers, masters, eco_ids, const)

    # A released net for each signature that the database still drives.
    reusable = {}
    for net, value in release_ids.items():
        if net in db and value not in reusable:
            reusable[value] = net

    removed = sorted(set(release_flops) - set(eco_flops))
    added = sorted(set(eco_flops) - set(release_flops))
    kept = set(release_flops) & set(eco_flops)
    lost = sorted(key for key in release_sinks if key not in eco_sinks and not (key[0] == "flop" and key[1] in removed))
    if lost:
        raise ValueError(f"{len(lost)} released sinks are not in the patched netlist, such as {lost[:3]}")
    candidates = [key for key in eco_sinks if not (key[0] == "flop" and key[1] not in kept)]

    # Equal signatures are only a guess, so each equality that the patch rests on (a sink left
    # as released, a released net taken for a patched one) is proved by ABC on a miter of both
    # netlists' cones. One that is not proved is dropped: the sink takes the new cone, or the net
    # is built anew, and the patch is made again until every equality it uses is proved.
    refuted_sinks = set()
    banned = set()
    for round_number in range(1, 6):
        changed = sorted(key for key in candidates if key in refuted_sinks or release_sinks.get(key) != eco_sinks[key])
        patch = build_patch(eco, eco_ids, eco_registers, eco_flops, masters, reusable, banned, changed, added)
        unchanged = [key for key in candidates if key not in set(changed)]
        pairs = [("sink", key, sink_net(release, release_flops, key), sink_net(eco, eco_flops, key)) for key in unchanged]
        pairs += [("net", eco_net, release_net, eco_net) for eco_net, release_net in sorted(patch["reused"].items())]
        pairs = [pair for pair in pairs if pair[2] not in ("0", "1") or pair[3] not in ("0", "1")]
        refuted = prove(pairs, release, release_registers, eco, eco_registers, masters, out_dir, round_number)
        print(f"cone patch round {round_number}: {len(changed)} changed sinks, {len(patch['cells'])} new gates, "
              f"{len(pairs)} equalities, {len(refuted)} not proved")
        if not refuted:
            break
        for kind, key, _, _ in refuted:
            if kind == "sink":
                refuted_sinks.add(key)
            else:
                banned.add(key)
    else:
        raise ValueError("cone patch: equalities still not proved after five rounds")
    cells, connections, sink_lines, flop_lines, new_nets = (patch[k] for k in ("cells", "connections", "sinks", "flops", "new_nets"))

    with open(os.path.join(out_dir, "patch.txt"), "w") as handle:
        handle.write("# written by flow/eco/cone_patch.py\n")
        for instance, master in cells.items():
            handle.write(f"cell {PREFIX}{instance} {master}\n")
        for register, name, master in flop_lines:
            handle.write(f"flop {register} {name} {master}\n")
        for register in removed:
            handle.write(f"remove {register} {release_flops[register]}\n")
        for name, pin, reference in connections:
            handle.write(f"conn {name} {pin} {reference}\n")
        for kind, obj, pin, reference in sink_lines:
            handle.write(f"sink {kind} {obj} {pin} {reference}\n")
    with open(os.path.join(out_dir, "registers.txt"), "w") as handle:
        handle.write("# written by flow/eco/cone_patch.py: each released register and its instance\n")
        for register, instance in sorted(release_flops.items()):
            handle.write(f"{register} {instance}\n")

    by_kind = collections.Counter(kind for kind, _, _ in changed)
    changed_registers = sorted({obj for kind, obj, _ in changed if kind == "flop"})
    summary = [
        f"released flops {len(release_flops)}, patched flops {len(eco_flops)}",
        f"registers added {len(added)}, removed {len(removed)}, with a changed input {len(changed_registers)}",
        f"changed sinks {len(changed)}: " + ", ".join(f"{kind} {count}" for kind, count in sorted(by_kind.items())),
        f"new gates {len(cells)}, new nets {len(new_nets)}",
        f"released nets reused {len({r for r in (c[2] for c in connections) if r.startswith('db:')})}",
    ]
    with open(os.path.join(out_dir, "summary.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
        for register in changed_registers:
            handle.write(f"changed {register}\n")
        for register in added:
            handle.write(f"added {register}\n")
        for register in removed:
            handle.write(f"removed {register}\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
