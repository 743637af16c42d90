#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_cones.py : changed logic of an ECO, cut at matched nets
# ---------------------------------------------------------------------------
"""Find, in a patched synthesized netlist, the gates that a routed base
database lacks for the data input of each changed register.

    eco_cones.py [--tcl] [--report FILE] PATCHED BASE FINAL REGISTERS LEF [LEF ...]

PATCHED and BASE are the synthesized netlists of the patched and the base
RTL, FINAL the netlist of the base's final database. REGISTERS holds one
register name a line (the RTL name, such as u_intake.link_err_count[0]).

Nets of PATCHED are matched to nets of BASE forward from the ports and
from the registers, memories and kept blocks of the same name: a gate is
matched to a base gate of the same cell function whose inputs are the
matched nets, pin group for pin group. The cone of each register is then
walked back from its data input and cut at every matched net whose base
driver is still in FINAL with the same function. Buffers and inverter
pairs are passed through, since drive belongs to the repair.
"""
import gzip
import hashlib
import json
import os
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|ASYNC)")
TIES = re.compile(r"^TIE(HI|LO)")
BUFFERS = re.compile(r"^(BUF|HB\d)")
INVERTERS = re.compile(r"^INV")
SYMMETRIC = re.compile(r"^(N?AND|N?OR|XN?OR|MAJ)")
CONSTANT = re.compile(r"\d+'[hbd][0-9a-fA-F]+")


# ===========================================================================
# Netlists
# ===========================================================================

def pin_directions(lefs):
    directions, macro, pin = {}, None, None
    for lef in lefs:
        for line in open(lef):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro, pin = None, None
    return directions


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text


def read_netlist(path):
    """Cells of the first module, its assignments and inputs, and the
    ports of the other modules (kept blocks)"""
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    modules = re.findall(r"module\s+(\\\S+|\w+)\s*\((.*?)endmodule", text, flags=re.S)
    if not modules:
        sys.exit(f"eco_cones: no module in {path}")
    blocks = {}
    for module, module_text in modules[1:]:
        ports = {}
        for kind, width, names in re.findall(r"\b(input|output)\s+(\[[^\]]*\]\s*)?([^;]+);", module_text):
            for name in names.replace(",", " ").split():
                ports[name] = kind.upper()
        blocks[net_name(module)] = ports
    top = modules[0][1]
    body = top[top.index(");") + 2:]
    cells, aliases, inputs = [], {}, set()
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("endmodule"):
            continue
        words = statement.split(None, 1)
        if words[0] in ("wire", "reg"):
            continue
        if words[0] in ("input", "output", "inout"):
            for name in re.sub(r"\[[^\]]*\]", "", words[1]).replace(",", " ").split():
                if words[0] == "input":
                    inputs.add(net_name(name))
            continue
        if words[0] == "assign":
            left, right = words[1].split("=", 1)
            aliases[net_name(left)] = net_name(right)
            continue
        match = re.match(r"(\\\S+\s|\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, flags=re.S)
        if not match:
            sys.exit(f"eco_cones: unparsed statement in {path}: {statement[:120]}")
        master, name, pins = net_name(match.group(1)), net_name(match.group(2)), match.group(3)
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s)|[^()]*)\)", pins, flags=re.S):
            connections[pin] = net.strip() if net.strip().startswith("{") else net_name(net)
        cells.append({"name": name, "master": master, "pins": connections})
    return {"cells": cells, "aliases": aliases, "inputs": inputs, "blocks": blocks, "path": path}


def function(master):
    """Cell function: the master without its drive strength and Vt"""
    base = re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)
    return re.sub(r"(x\d+(p\d+)?|xp\d+)$", "", base)


def is_boundary(cell, blocks):
    master = cell["master"]
    return bool(SEQUENTIAL.match(master)) or master in blocks or master.startswith("fake")


def register_name(cell_name):
    return cell_name.split("$")[0]


class Netlist:
    """A netlist with its drivers, loads and input pins by direction"""

    def __init__(self, parsed, directions):
        self.path = parsed["path"]
        self.cells = parsed["cells"]
        self.aliases = parsed["aliases"]
        self.inputs = parsed["inputs"]
        self.blocks = parsed["blocks"]
        self.by_name = {cell["name"]: cell for cell in self.cells}
        self.drivers = {}
        self.input_pins = {}
        self.output_pins = {}
        directions = dict(directions)
        for module, ports in self.blocks.items():
            directions[module] = {**{f"{name}[0]": kind for name, kind in ports.items()}, **ports}
        for cell in self.cells:
            pins = directions.get(cell["master"])
            if pins is None:
                sys.exit(f"eco_cones: no LEF for {cell['master']} in {self.path}")
            inputs, outputs = {}, {}
            for pin, net in list(cell["pins"].items()):
                if cell["master"] in self.blocks or (pin not in pins and f"{pin}[0]" in pins):
                    # A macro's or a kept block's bus pin, MSB first in a concatenation
                    bits = [net_name(bit) for bit in net.strip("{} ").split(",")] if net.startswith("{") else [net]
                    if len(bits) == 1 and not net.startswith("{"):
                        width = sum(1 for name in pins if name.startswith(pin + "["))
                        bits = [f"{net}[{index}]" for index in reversed(range(width))] if width > 1 else [net]
                    kind = pins.get(pin, pins.get(f"{pin}[0]"))
                    for index, bit in enumerate(reversed(bits)):
                        (outputs if kind == "OUTPUT" else inputs)[f"{pin}[{index}]"] = self.resolve(bit)
                    continue
                if pin not in pins:
                    sys.exit(f"eco_cones: {cell['master']} has no pin {pin}")
                if pins[pin] == "OUTPUT":
                    outputs[pin] = self.resolve(net)
                elif pins[pin] == "INPUT":
                    inputs[pin] = self.resolve(net)
            self.input_pins[cell["name"]] = inputs
            self.output_pins[cell["name"]] = outputs
            for pin, net in outputs.items():
                if not net:
                    continue
                if net in self.drivers:
                    sys.exit(f"eco_cones: {net} has two drivers in {self.path}")
                self.drivers[net] = (cell, pin)

    def resolve(self, net):
        seen = set()
        while net in self.aliases:
            if net in seen:
                sys.exit(f"eco_cones: assignment loop at {net}")
            seen.add(net)
            net = self.aliases[net]
        return net


# ===========================================================================
# Matching
# ===========================================================================

def signature(cell, inputs, mapped):
    """Function and matched inputs by pin group, or None while an input is
    unmatched. Inputs of a symmetric gate form one group; otherwise pins
    that differ only in their number (A1, A2) do."""
    kind = function(cell["master"])
    groups = defaultdict(list)
    for pin, net in inputs.items():
        if net not in mapped:
            return None
        if SYMMETRIC.match(kind) and re.fullmatch(r"[A-Z]", pin):
            group = "*"
        else:
            group = re.sub(r"\d+$", "", pin) if re.fullmatch(r"[A-Z]+\d+", pin) else pin
        groups[group].append(mapped[net])
    return (kind, tuple(sorted((group, tuple(sorted(nets))) for group, nets in groups.items())))


def constant_token(netlist, net):
    """A constant's name for a literal or a tie cell's net, else None"""
    if CONSTANT.fullmatch(net):
        width, value = net.split("'")
        radix = {"h": 16, "b": 2, "d": 10}[value[0]]
        return f"const:{int(value[1:], radix)}"
    if net in netlist.drivers and TIES.match(netlist.drivers[net][0]["master"]):
        return "const:" + ("1" if netlist.drivers[net][0]["master"].startswith("TIEHI") else "0")
    return None


def is_port(netlist, net):
    return net.split("[")[0] in netlist.inputs


def match_nets(patched, base):
    """Map of patched nets to base nets of the same function"""
    mapped = {}

    # Ports, constants, and the outputs of registers, memories and kept
    # blocks of the same name
    for cell in patched.cells:
        for net in patched.input_pins[cell["name"]].values():
            token = constant_token(patched, net)
            if token:
                mapped[net] = token
            elif is_port(patched, net) and is_port(base, net):
                mapped[net] = net
    base_boundary = {}
    for cell in base.cells:
        if is_boundary(cell, base.blocks):
            base_boundary[register_name(cell["name"])] = cell
    for cell in patched.cells:
        if not is_boundary(cell, patched.blocks):
            continue
        other = base_boundary.get(register_name(cell["name"]))
        if other is None:
            continue
        for pin, net in patched.output_pins[cell["name"]].items():
            base_net = base.output_pins[other["name"]].get(pin)
            if net and base_net:
                mapped[net] = base_net

    base_names = {}
    for cell in base.cells:
        for net in base.input_pins[cell["name"]].values():
            base_names[net] = constant_token(base, net) or net

    # Base gates by signature, their inputs named by base net (or constant)
    index = {}
    for cell in base.cells:
        if is_boundary(cell, base.blocks) or TIES.match(cell["master"]):
            continue
        key = signature(cell, base.input_pins[cell["name"]], base_names)
        if key is not None:
            index.setdefault(key, cell)

    # Forward over the patched gates in topological order
    loads = defaultdict(list)
    waiting = {}
    ready = []
    for cell in patched.cells:
        if is_boundary(cell, patched.blocks) or TIES.match(cell["master"]):
            continue
        pending = {net for net in patched.input_pins[cell["name"]].values() if net not in mapped}
        waiting[cell["name"]] = len(pending)
        for net in pending:
            loads[net].append(cell["name"])
        if not pending:
            ready.append(cell)
    while ready:
        cell = ready.pop()
        key = signature(cell, patched.input_pins[cell["name"]], mapped)
        other = index.get(key)
        if other is None:
            continue
        for pin, net in patched.output_pins[cell["name"]].items():
            base_net = base.output_pins[other["name"]].get(pin)
            if not net or not base_net or net in mapped:
                continue
            mapped[net] = base_net
            for name in loads.get(net, []):
                waiting[name] -= 1
                if waiting[name] == 0:
                    ready.append(patched.by_name[name])
    return mapped



# ===========================================================================
# Cell functions
# ===========================================================================

def parse_function(text):
    """A Liberty function as a tree: ("var", pin), ("const", bit),
    ("not", tree), ("and" | "or" | "xor", [trees])"""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!()*+^'&|]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.fullmatch(r"[A-Za-z_]\w*", token):
            node = ("var", token)
        else:
            raise ValueError(f"unparsed function {text}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        terms = [factor()]
        while peek() == "^":
            take()
            terms.append(factor())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def conjunction():
        terms = [exclusive()]
        while peek() in ("*", "&") or (peek() and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def disjunction():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("or", terms)

    tree = disjunction()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text}")
    return tree


def python_source(tree):
    kind = tree[0]
    if kind == "var":
        return f"v[{tree[1]!r}]"
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return f"(M ^ {python_source(tree[1])})"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(python_source(term) for term in tree[1]) + ")"


def smt_source(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt_source(tree[1], names)})"
    return f"({kind} " + " ".join(smt_source(term, names) for term in tree[1]) + ")"


def liberty_functions(paths):
    """Output pin functions of every combinational cell, by master"""
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[cell][pin] = parse_function(match.group(1))
    return functions


# ===========================================================================
# Simulation and proof
# ===========================================================================

WIDTH = 1024
MASK = (1 << WIDTH) - 1

# Cones wider than this are not searched for a functional match, and no
# more than this many base nets of a signature are tried.
SUPPORT_LIMIT   = 256
CANDIDATE_LIMIT = 4000


def free_key(netlist, net):
    """The name of a free variable (port or boundary output) or a
    constant, the same in both netlists, or None for a gate's net"""
    token = constant_token(netlist, net)
    if token:
        return token
    if net in netlist.drivers:
        cell, pin = netlist.drivers[net]
        if is_boundary(cell, netlist.blocks):
            return f"cell:{register_name(cell['name'])}/{pin}"
        return None
    if is_port(netlist, net):
        return f"port:{net}"
    return "const:0"


def free_value(key):
    if key.startswith("const:"):
        return MASK if key == "const:1" else 0
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(WIDTH)


class Logic:
    """Signatures, supports and cones of a netlist's combinational gates"""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.values = {}
        self.evaluators = {}
        for cell in netlist.cells:
            if is_boundary(cell, netlist.blocks) or TIES.match(cell["master"]):
                continue
            pins = functions.get(cell["master"])
            if not pins:
                sys.exit(f"eco_cones: no Liberty function for {cell['master']}")
            for pin in netlist.output_pins[cell["name"]]:
                if pin not in pins:
                    sys.exit(f"eco_cones: no Liberty function for {cell['master']}/{pin}")
                if (cell["master"], pin) not in self.evaluators:
                    self.evaluators[(cell["master"], pin)] = eval("lambda v, M: " + python_source(pins[pin]))

    def gate(self, net):
        cell, pin = self.netlist.drivers.get(net, (None, None))
        if cell is None or free_key(self.netlist, net) is not None:
            return None
        return cell, pin

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.gate(current)
            if driver is None:
                self.values[current] = free_value(free_key(self.netlist, current))
                stack.pop()
                continue
            cell, pin = driver
            inputs = self.netlist.input_pins[cell["name"]]
            missing = [input_net for input_net in inputs.values() if input_net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            evaluator = self.evaluators[(cell["master"], pin)]
            self.values[current] = evaluator({name: self.values[input_net] for name, input_net in inputs.items()}, MASK)
            stack.pop()
        return self.values[net]

    def support(self, net, allowed=None, limit=None):
        """Free variables of the cone of NET, or None once one falls outside
        ALLOWED or their number passes LIMIT"""
        found, seen, stack = set(), set(), [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.gate(current)
            if driver is None:
                key = free_key(self.netlist, current)
                if not key.startswith("const:"):
                    if allowed is not None and key not in allowed:
                        return None
                    found.add(key)
                    if limit is not None and len(found) > limit:
                        return None
                continue
            stack.extend(self.netlist.input_pins[driver[0]["name"]].values())
        return found

    def smt(self, net, prefix, variables):
        """SMT-LIB definitions of the cone of NET, its root's name last"""
        lines, names, order, seen = [], {}, [], set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in seen:
                continue
            driver = self.gate(current)
            if driver is None:
                key = free_key(self.netlist, current)
                names[current] = ("true" if key == "const:1" else "false") if key.startswith("const:") else variables[key]
                seen.add(current)
                continue
            inputs = self.netlist.input_pins[driver[0]["name"]]
            if expanded:
                seen.add(current)
                order.append(current)
                continue
            stack.append((current, True))
            stack.extend((input_net, False) for input_net in inputs.values() if input_net not in seen)
        for current in order:
            cell, pin = self.gate(current)
            inputs = self.netlist.input_pins[cell["name"]]
            name = f"{prefix}{len(names)}"
            tree = self.functions[cell["master"]][pin]
            lines.append(f"(define-fun {name} () Bool {smt_source(tree, {p: names[n] for p, n in inputs.items()})})")
            names[current] = name
        return lines, names[net]


def prove_equal(patched_logic, patched_net, base_logic, base_net, support, folder):
    """True when z3 proves both nets equal, False when it finds them
    different, None when it decides neither"""
    variables = {key: f"v{index}" for index, key in enumerate(sorted(support))}
    lines = [f"(declare-const {name} Bool)" for name in variables.values()]
    patched_lines, patched_root = patched_logic.smt(patched_net, "p", variables)
    base_lines, base_root = base_logic.smt(base_net, "b", variables)
    lines += patched_lines + base_lines
    lines += [f"(assert (distinct {patched_root} {base_root}))", "(check-sat)"]
    path = os.path.join(folder, "miter.smt2")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    try:
        answer = subprocess.run(["z3", "-smt2", "-T:60", path], capture_output=True, text=True, timeout=90).stdout.strip()
    except (OSError, subprocess.TimeoutExpired) as error:
        sys.exit(f"eco_cones: z3 did not run: {error}")
    return {"unsat": True, "sat": False}.get(answer)

# ===========================================================================
# Cones
# ===========================================================================

def final_driver(base, final, base_net):
    """The final database's cell and pin that drive BASE_NET's function,
    where the base driver is still there with the same function"""
    if base_net.startswith("const:") or base_net not in base.drivers:
        return None
    cell, pin = base.drivers[base_net]
    if TIES.match(cell["master"]):
        return None
    final_cell = final.by_name.get(cell["name"])
    if final_cell is None:
        return None
    if is_boundary(cell, base.blocks):
        if not is_boundary(final_cell, final.blocks):
            return None
    elif function(final_cell["master"]) != function(cell["master"]):
        return None
    if not final.output_pins[final_cell["name"]].get(pin):
        return None
    return final_cell, pin


def cut_cones(patched, base, final, wanted, mapped, patched_logic, base_logic, folder):
    registers = {}
    for cell in patched.cells:
        if SEQUENTIAL.match(cell["master"]):
            registers.setdefault(register_name(cell["name"]), cell)
    # A register can be listed under each name of its output (a port of
    # the top, a port of the block that reads it). Names without a register
    # of their own must end, after their hierarchy, in the last part of
    # exactly one listed name that has, as core_response_data[5] ends in
    # response_data[5].
    found = [name for name in wanted if name in registers]

    def alias_of(name, other):
        last, own = name.rsplit(".", 1)[-1], other.rsplit(".", 1)[-1]
        return last == own or last.endswith("_" + own)

    for name in wanted:
        if name not in registers:
            owners = [other for other in found if alias_of(name, other)]
            if len(owners) != 1:
                sys.exit(f"eco_cones: no register {name} in {patched.path}" +
                         (f", and it could be any of {', '.join(owners)}" if owners else ""))
            print(f"eco_cones: {name} is another name of {owners[0]}", file=sys.stderr)

    def through(net):
        """The net behind buffers and inverter pairs"""
        while net in patched.drivers:
            cell, pin = patched.drivers[net]
            inputs = list(patched.input_pins[cell["name"]].values())
            if BUFFERS.match(cell["master"]) and len(inputs) == 1:
                net = inputs[0]
                continue
            if INVERTERS.match(cell["master"]) and inputs[0] in patched.drivers:
                inner, _ = patched.drivers[inputs[0]]
                inner_inputs = list(patched.input_pins[inner["name"]].values())
                if INVERTERS.match(inner["master"]):
                    net = inner_inputs[0]
                    continue
            break
        return net

    final_registers = {}
    for cell in final.cells:
        if is_boundary(cell, final.blocks):
            final_registers.setdefault(register_name(cell["name"]), cell["name"])
    gates, entries, cones, cuts = {}, {}, [], {}

    # Base nets that the final database still drives, by signature
    index = defaultdict(list)
    for base_net in base.drivers:
        if final_driver(base, final, base_net) and base_logic.gate(base_net):
            index[base_logic.value(base_net)].append(base_net)
    proofs = {"structural": 0, "functional": 0, "undecided": 0, "refuted": 0}

    def functional_match(net):
        """A base net proved equal to NET, found by its signature"""
        support = patched_logic.support(net, limit=SUPPORT_LIMIT)
        if not support:
            return None
        for base_net in index.get(patched_logic.value(net), [])[:CANDIDATE_LIMIT]:
            if base_logic.support(base_net, allowed=support) != support:
                continue
            verdict = prove_equal(patched_logic, net, base_logic, base_net, support, folder)
            if verdict:
                proofs["functional"] += 1
                return base_net
            proofs["undecided" if verdict is None else "refuted"] += 1
        return None

    def base_match(net):
        """The base net whose function NET has, proved, or None"""
        if net in mapped and final_driver(base, final, mapped[net]):
            if patched_logic.gate(net) is None:
                return mapped[net]
            support = patched_logic.support(net)
            if base_logic.support(mapped[net]) == support:
                verdict = prove_equal(patched_logic, net, base_logic, mapped[net], support, folder)
                if verdict is False:
                    sys.exit(f"eco_cones: {net} was matched to {mapped[net]} of the base, whose function differs")
                if verdict:
                    proofs["structural"] += 1
                    return mapped[net]
                proofs["undecided"] += 1
        if patched_logic.gate(net) is None:
            return None
        return functional_match(net)

    def entry_for(net):
        """Entry of a net that the base database drives, or None"""
        base_net = base_match(net)
        if base_net:
            final_cell, pin = final_driver(base, final, base_net)
            return {"kind": "cell", "cell": final_cell["name"], "full": final_cell["name"],
                    "master": final_cell["master"], "pin": pin, "base_net": base_net,
                    "cut": not is_boundary(final_cell, final.blocks)}
        if net in patched.drivers:
            cell, pin = patched.drivers[net]
            if TIES.match(cell["master"]):
                return {"kind": "tie", "cell": cell["name"], "master": cell["master"], "pin": pin}
            if is_boundary(cell, patched.blocks):
                return {"kind": "cell", "cell": register_name(cell["name"]), "full": cell["name"],
                        "master": cell["master"], "pin": pin}
        elif net.split("[")[0] in patched.inputs:
            return {"kind": "port", "port": net}
        return None

    def leaf(net):
        """The net that a copied gate's pin takes: the first along the
        buffers that the base drives, else the net behind them"""
        while True:
            entry = entry_for(net)
            if entry:
                return net, entry
            behind = through(net)
            if behind == net:
                return net, None
            net = behind

    for name in found:
        register = registers[name]
        root, root_entry = leaf(patched.resolve(register["pins"]["D"]))
        members, stack = [], [root]
        if root_entry:
            entries[root] = root_entry
            if root_entry.get("cut"):
                cuts[root] = root_entry
            stack = []
        while stack:
            net = stack.pop()
            if CONSTANT.fullmatch(net):
                sys.exit(f"eco_cones: constant {net} enters the cone of {name}")
            cell, pin = patched.drivers.get(net, (None, None))
            if cell is None:
                sys.exit(f"eco_cones: {net} in the cone of {name} has no driver")
            if cell["name"] in gates:
                continue
            if is_boundary(cell, patched.blocks):
                sys.exit(f"eco_cones: {net} in the cone of {name} is driven by {cell['name']}, which the base lacks")
            copied = dict(cell, pins={})
            for input_pin, input_net in patched.input_pins[cell["name"]].items():
                input_net, entry = leaf(input_net)
                copied["pins"][input_pin] = input_net
                if entry:
                    entries[input_net] = entry
                    if entry.get("cut"):
                        cuts[input_net] = entry
                else:
                    stack.append(input_net)
            for output_pin, output_net in patched.output_pins[cell["name"]].items():
                copied["pins"][output_pin] = output_net
            gates[cell["name"]] = copied
            members.append(cell["name"])
        # The edit finds the register by its name in the final database
        cell_name = final_registers.get(name, register["name"])
        cones.append({"register": name, "cell": cell_name, "data_net": root, "gates": members})
    return {"cones": cones, "gates": list(gates.values()), "entries": entries, "cuts": cuts, "proofs": proofs}


# ===========================================================================
# Output
# ===========================================================================

def braced(text):
    return "{" + text + "}"


def write_tcl(result, handle):
    print(f"# Generated by eco/eco_cones.py from {result['netlist']}", file=handle)
    print("set eco_registers {", file=handle)
    for cone in result["cones"]:
        print(f"    {{{braced(cone['cell'])} {braced(cone['data_net'])}}}", file=handle)
    print("}", file=handle)
    print("set eco_entries {", file=handle)
    for net, entry in sorted(result["entries"].items()):
        source = entry.get("port") if entry["kind"] == "port" else entry["cell"] if entry["kind"] == "cell" else ""
        print(f"    {{{braced(net)} {entry['kind']} {braced(entry.get('full', source))} {braced(entry.get('pin', ''))}"
              f" {braced(entry.get('master', ''))}}}", file=handle)
    print("}", file=handle)
    print("set eco_gates {", file=handle)
    for gate in result["gates"]:
        pins = " ".join(f"{pin} {braced(net)}" for pin, net in sorted(gate["pins"].items()))
        print(f"    {{{braced(gate['name'])} {gate['master']} {{{pins}}}}}", file=handle)
    print("}", file=handle)


def write_report(result, mapped, handle):
    print(f"eco_cones: {len(mapped)} nets of {result['netlist']} matched to the base", file=handle)
    for cone in result["cones"]:
        print(f"eco_cones: register {cone['register']}, {len(cone['gates'])} gates copied", file=handle)
    for gate in result["gates"]:
        pins = " ".join(f"{pin}={net}" for pin, net in sorted(gate["pins"].items()))
        print(f"eco_cones: gate {gate['name']} {gate['master']} {pins}", file=handle)
    for net, entry in sorted(result["entries"].items()):
        if entry["kind"] == "port":
            source = f"port {entry['port']}"
        elif entry["kind"] == "tie":
            source = f"new {entry['master']}"
        else:
            source = f"{entry['full']}/{entry['pin']} ({entry['master']})"
        kind = "cut" if net in result["cuts"] else entry["kind"]
        print(f"eco_cones: entering net {net}, {kind}, from {source}", file=handle)
    proofs = result["proofs"]
    print(f"eco_cones: cuts proved by z3, {proofs['structural']} found by structure and {proofs['functional']} by "
          f"signature; {proofs['refuted']} candidates refuted, {proofs['undecided']} undecided", file=handle)
    print(f"eco_cones: {len(result['cones'])} registers, {len(result['gates'])} gates, "
          f"{len(result['entries'])} entering nets of which {len(result['cuts'])} cut at matched nets", file=handle)


def main():
    arguments = sys.argv[1:]
    tcl = "--tcl" in arguments
    arguments = [argument for argument in arguments if argument != "--tcl"]
    report = None
    if "--report" in arguments:
        position = arguments.index("--report")
        report = arguments[position + 1]
        del arguments[position:position + 2]
    if len(arguments) < 5:
        sys.exit("usage: eco_cones.py [--tcl] [--report FILE] PATCHED BASE FINAL REGISTERS LEF|LIB ...")
    patched_path, base_path, final_path, register_file = arguments[:4]
    lefs = [path for path in arguments[4:] if path.endswith(".lef")]
    liberties = [path for path in arguments[4:] if re.search(r"\.lib(\.gz)?$", path)]
    if not lefs or not liberties:
        sys.exit("eco_cones: both LEF and Liberty files are needed")
    directions = pin_directions(lefs)
    patched = Netlist(read_netlist(patched_path), directions)
    base = Netlist(read_netlist(base_path), directions)
    final = Netlist(read_netlist(final_path), directions)
    wanted = [line.strip() for line in open(register_file) if line.strip()]
    if not wanted:
        sys.exit(f"eco_cones: no register in {register_file}")

    functions = liberty_functions(liberties)
    mapped = match_nets(patched, base)
    with tempfile.TemporaryDirectory() as folder:
        result = cut_cones(patched, base, final, wanted, mapped, Logic(patched, functions), Logic(base, functions), folder)
    result["netlist"] = patched_path
    if tcl:
        write_tcl(result, sys.stdout)
    else:
        json.dump(result, sys.stdout, indent=1, default=str)
        sys.stdout.write("\n")
    if report:
        with open(report, "w") as handle:
            write_report(result, mapped, handle)
    write_report(result, mapped, sys.stderr)


if __name__ == "__main__":
    main()
