#!/usr/bin/env python3
# Netlist edits of a functional change on a routed layout

import argparse
import hashlib
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

GENERATOR = "scripts/eco_patch.py"
SCAN_TWINS = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}
SYNCHRONIZER_FIRST_STAGE = re.compile(r".*_sync\.first_stage.*")
TIE_FANOUT = 8
GENERATED_NAME = re.compile(r"_\d+_$")
SYMMETRIC_GATE = re.compile(r"sg13g2_(n?and|n?or|xn?or)\d_\d+$")


def say(text):
    print(f"eco_patch: {text}", flush=True)


def fail(text):
    print(f"eco_patch: error: {text}", file=sys.stderr, flush=True)
    sys.exit(1)


# Pin directions and bus widths of the cells and macros
def read_lef(paths):
    cells = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                cells[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                cells[macro][pin] = words[1]
            elif words[0] == "USE" and macro and pin and words[1] in ("POWER", "GROUND"):
                cells[macro].pop(pin, None)
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return cells


# Output functions of the logic cells, as SMT-LIB terms over their input pins
def read_functions(path):
    functions = {}
    cell = None
    pin = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            functions[(cell, pin)] = match.group(1)
    return functions


def smt_term(function, inputs):
    """A Liberty function (! * + ^, parentheses, 0 and 1) as an SMT-LIB term, its pins replaced by terms"""
    tokens = re.findall(r"\w+|[!*+^()&|']", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def primary():
        nonlocal position
        token = peek()
        position += 1
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            term = disjunction()
            position += 1
            return term
        if token == "1":
            return "true"
        if token == "0":
            return "false"
        if token not in inputs:
            raise KeyError(token)
        return inputs[token]

    def conjunction():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                nonlocal_step()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def nonlocal_step():
        nonlocal position
        position += 1

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            nonlocal_step()
            terms.append(conjunction())
        term = terms[0]
        for other in terms[1:]:
            term = f"(xor {term} {other})"
        return term

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            nonlocal_step()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    return disjunction()


def bus_widths(pins):
    widths = {}
    for pin in pins:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if match:
            widths[match.group(1)] = max(widths.get(match.group(1), 0), int(match.group(2)) + 1)
    return widths


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxzXZ]+|\d+|[()\[\]{},;:.#=]|\S")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Netlist:
    """A flat gate-level netlist: instances, their pin connections by bit, and the ports"""

    def __init__(self, path, lef, rename=None):
        self.path = path
        self.instances = {}
        self.ports = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.ranges = {}
        tokens = list(tokens_of(Path(path).read_text()))
        position = 0

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        while position < len(tokens) and tokens[position] != "module":
            position += 1
        take()
        self.top = take()
        while take() != ";":
            pass
        while position < len(tokens):
            word = take()
            if word == "endmodule":
                break
            if word in ("input", "output", "wire", "inout"):
                width = None
                names = []
                while True:
                    token = take()
                    if token == ";":
                        break
                    if token == "[":
                        high = int(take())
                        take()
                        low = int(take())
                        take()
                        width = (high, low)
                    elif token != ",":
                        names.append(token)
                for name in names:
                    bits = [name] if width is None else [f"{name}[{b}]" for b in self.span(*width)]
                    if width is not None:
                        self.ranges[name] = width
                    if word in ("input", "output", "inout"):
                        for bit in bits:
                            self.ports[bit] = word
                continue
            if word == "assign":
                fail(f"{path}: assign statements are not read")
            master = word
            name = take()
            if take() != "(":
                fail(f"{path}: instance {name} not understood")
            connections = {}
            while True:
                token = take()
                if token == ")":
                    break
                if token == ",":
                    continue
                if token != ".":
                    fail(f"{path}: instance {name} has a connection by position")
                pin = take()
                take()
                expression = []
                depth = 1
                while True:
                    token = take()
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    expression.append(token)
                bits = self.expression_bits(expression)
                pins = lef.get(master)
                if pins is None:
                    fail(f"{path}: cell {master} of {name} is in no LEF")
                widths = bus_widths(pins)
                if pin in widths:
                    if len(bits) != widths[pin]:
                        fail(f"{path}: {name}/{pin} has {len(bits)} bits, the LEF {widths[pin]}")
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{widths[pin] - 1 - index}]"] = bit
                elif len(bits) == 1:
                    connections[pin] = bits[0]
                elif bits:
                    fail(f"{path}: {name}/{pin} is one bit but gets {len(bits)}")
            take()
            if rename:
                name = rename(name, master)
            self.instances[name] = {"master": master, "pins": connections}
        for name, instance in self.instances.items():
            directions = lef[instance["master"]]
            for pin, net in instance["pins"].items():
                if net is None:
                    continue
                direction = directions.get(pin)
                if direction is None:
                    fail(f"{path}: {instance['master']} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))

    @staticmethod
    def span(high, low):
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    def expression_bits(self, expression):
        if not expression:
            return []
        if expression[0] == "{":
            bits = []
            part = []
            for token in expression[1:-1]:
                if token == ",":
                    bits += self.expression_bits(part)
                    part = []
                else:
                    part.append(token)
            return bits + self.expression_bits(part)
        if re.fullmatch(r"\d+'[bh].*", expression[0]):
            fail(f"{self.path}: constant {expression[0]} in a connection is not read")
        name = expression[0]
        if len(expression) == 4 and expression[1] == "[":
            return [f"{name}[{expression[2]}]"]
        if len(expression) == 6 and expression[1] == "[":
            return [f"{name}[{b}]" for b in self.span(int(expression[2]), int(expression[4]))]
        if name in self.ranges:
            return [f"{name}[{b}]" for b in self.span(*self.ranges[name])]
        return [name]


def kind_of(master):
    if master.startswith("RM_"):
        return "macro"
    if re.match(r"sg13g2_s?df", master) or re.match(r"sg13g2_dll", master):
        return "register"
    if "lgcp" in master:
        return "clock_gate"
    if master.startswith("sg13g2_tie"):
        return "tie"
    if master.startswith("sg13g2_buf_") or master.startswith("sg13g2_dlygate"):
        return "buffer"
    return "gate"


def is_named(name):
    return not GENERATED_NAME.search(name)


def unit_of(name):
    return name.split(".")[0] if "." in name else ""


def input_order(master, pins):
    """Input pins in an order that holds through swaps of like pins"""
    if SYMMETRIC_GATE.match(master):
        return [sorted(pins)]
    groups = defaultdict(list)
    for pin in pins:
        match = re.fullmatch(r"([A-Z])(\d)", pin)
        groups[match.group(1) if match else pin].append(pin)
    return [sorted(group) for _, group in sorted(groups.items())]


class Signatures:
    """Structural signatures of nets, blind to buffers, to swaps of like pins and to gate and net names"""

    def __init__(self, netlist, lef, named_ties):
        self.netlist = netlist
        self.lef = lef
        self.named_ties = named_ties
        self.memo = {}
        self.leaves_memo = {}

    def leaf(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("undriven", net)
        name, pin = driver
        if name == "port":
            return ("port", net)
        instance = self.netlist.instances[name]
        kind = kind_of(instance["master"])
        if kind in ("register", "macro", "clock_gate") or (kind == "tie" and self.named_ties and is_named(name)):
            return (kind, name, pin)
        if kind == "tie":
            return ("constant", instance["master"])
        if kind == "buffer":
            return ("through", instance["pins"]["A"])
        if instance["master"].startswith("sg13g2_inv_"):
            inner = self.netlist.driver.get(self.beyond_buffers(instance["pins"]["A"]))
            if inner and inner[0] != "port" and self.netlist.instances[inner[0]]["master"].startswith("sg13g2_inv_"):
                return ("through", self.netlist.instances[inner[0]]["pins"]["A"])
        return None

    def beyond_buffers(self, net):
        while True:
            driver = self.netlist.driver.get(net)
            if driver is None or driver[0] == "port":
                return net
            instance = self.netlist.instances[driver[0]]
            if kind_of(instance["master"]) != "buffer":
                return net
            net = instance["pins"]["A"]

    def of(self, net):
        stack = [net]
        visits = defaultdict(int)
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            visits[current] += 1
            if visits[current] > 2:
                fail(f"{self.netlist.path}: net {current} lies on a loop of logic")
            leaf = self.leaf(current)
            if leaf is not None and leaf[0] != "through":
                self.memo[current] = hashlib.sha1(repr(leaf).encode()).hexdigest()
                stack.pop()
                continue
            if leaf is not None:
                inner = leaf[1]
                if inner in self.memo:
                    self.memo[current] = self.memo[inner]
                    stack.pop()
                else:
                    stack.append(inner)
                continue
            name, pin = self.netlist.driver[current]
            instance = self.netlist.instances[name]
            inputs = [p for p, d in self.lef[instance["master"]].items() if d == "INPUT"]
            waiting = [instance["pins"].get(p) for p in inputs if instance["pins"].get(p) not in self.memo]
            waiting = [n for n in waiting if n is not None]
            if waiting:
                stack.extend(waiting)
                continue
            parts = []
            for group in input_order(instance["master"], inputs):
                parts.append(sorted(self.memo.get(instance["pins"].get(p), "open") for p in group))
            if SYMMETRIC_GATE.match(instance["master"]):
                parts = [parts[0]]
            else:
                paired = defaultdict(list)
                for group, part in zip(input_order(instance["master"], inputs), parts):
                    paired[len(group) if len(group) > 1 else group[0]].append(part)
                parts = [sorted(v) for _, v in sorted(paired.items(), key=lambda item: str(item[0]))]
            text = repr((instance["master"].rsplit("_", 1)[0], pin, parts))
            self.memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    def leaves(self, net):
        """Leaf names that a net's cone reads"""
        if net in self.leaves_memo:
            return self.leaves_memo[net]
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            leaf = self.leaf(current)
            if leaf is not None and leaf[0] == "through":
                stack.append(leaf[1])
            elif leaf is not None:
                found.add(leaf[1])
            else:
                name, _ = self.netlist.driver[current]
                instance = self.netlist.instances[name]
                for pin, direction in self.lef[instance["master"]].items():
                    if direction == "INPUT" and instance["pins"].get(pin):
                        stack.append(instance["pins"][pin])
        self.leaves_memo[net] = found
        return found

    def gates(self, net):
        """Logic gates of a net's cone, buffers left out"""
        found = set()
        stack = [net]
        while stack:
            current = stack.pop()
            leaf = self.leaf(current)
            if leaf is not None and leaf[0] == "through":
                stack.append(leaf[1])
                continue
            if leaf is not None:
                continue
            name, _ = self.netlist.driver[current]
            if name in found:
                continue
            found.add(name)
            instance = self.netlist.instances[name]
            for pin, direction in self.lef[instance["master"]].items():
                if direction == "INPUT" and instance["pins"].get(pin):
                    stack.append(instance["pins"][pin])
        return found


class Cones:
    """SMT-LIB definitions of the nets of one netlist's cones, leaves shared by name between netlists"""

    def __init__(self, netlist, signatures, lef, functions, tag, leaves):
        self.netlist = netlist
        self.signatures = signatures
        self.lef = lef
        self.functions = functions
        self.tag = tag
        self.leaves = leaves
        self.terms = {}
        self.lines = []

    def leaf_term(self, key):
        if key not in self.leaves:
            self.leaves[key] = f"leaf{len(self.leaves)}"
        return self.leaves[key]

    def term(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.terms:
                stack.pop()
                continue
            leaf = self.signatures.leaf(current)
            if leaf is not None and leaf[0] == "through":
                if leaf[1] in self.terms:
                    self.terms[current] = self.terms[leaf[1]]
                    stack.pop()
                else:
                    stack.append(leaf[1])
                continue
            if leaf is not None and leaf[0] == "constant":
                self.terms[current] = "true" if "hi" in leaf[1] else "false"
                stack.pop()
                continue
            if leaf is not None:
                self.terms[current] = self.leaf_term(leaf)
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            instance = self.netlist.instances[name]
            inputs = {p: instance["pins"].get(p) for p, d in self.lef[instance["master"]].items() if d == "INPUT"}
            waiting = [n for n in inputs.values() if n is not None and n not in self.terms]
            if waiting:
                stack.extend(waiting)
                continue
            function = self.functions.get((instance["master"], pin))
            if function is None:
                fail(f"{instance['master']}/{pin} has no function in the Liberty")
            terms = {p: (self.terms[n] if n is not None else self.leaf_term(("open", name, p))) for p, n in inputs.items()}
            symbol = f"{self.tag}{len(self.lines)}"
            self.lines.append(f"(define-fun {symbol} () Bool {smt_term(function, terms)})")
            self.terms[current] = symbol
            stack.pop()
        return self.terms[net]


def same_functions(pairs, base, new, base_signatures, new_signatures, lef, functions):
    """Prove, for each pair of a base and a new net, that both compute the same function of their leaves.
    Returns the pairs that differ or stay unproved."""
    leaves = {}
    base_cones = Cones(base, base_signatures, lef, functions, "b", leaves)
    new_cones = Cones(new, new_signatures, lef, functions, "n", leaves)
    queries = []
    for base_net, new_net in pairs:
        queries.append((base_cones.term(base_net), new_cones.term(new_net)))
    text = ["(set-logic QF_UF)"]
    text += [f"(declare-const {symbol} Bool)" for symbol in leaves.values()]
    text += base_cones.lines + new_cones.lines
    for base_term, new_term in queries:
        text.append(f"(push 1)(assert (distinct {base_term} {new_term}))(check-sat)(pop 1)")
    with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as handle:
        handle.write("\n".join(text) + "\n")
        path = handle.name
    try:
        result = subprocess.run(["z3", "-t:20000", path], capture_output=True, text=True, timeout=1800)
    finally:
        Path(path).unlink()
    answers = result.stdout.split()
    if len(answers) != len(queries) or any(a not in ("sat", "unsat", "unknown") for a in answers):
        fail(f"the prover gave {len(answers)} answers to {len(queries)} questions: {result.stderr.strip()[:300]}")
    return [pair for pair, answer in zip(pairs, answers) if answer != "unsat"], answers.count("unknown")


def endpoints(netlist, lef):
    """Input pins of registers, clock gates and macros, and output ports, each with its net"""
    found = {}
    for name, instance in netlist.instances.items():
        kind = kind_of(instance["master"])
        if kind not in ("register", "clock_gate", "macro"):
            continue
        for pin, direction in lef[instance["master"]].items():
            if direction == "INPUT":
                found[(name, pin)] = instance["pins"].get(pin)
    for port, direction in netlist.ports.items():
        if direction == "output":
            found[("port", port)] = port
    return found


def tcl_name(name):
    """A name as OpenROAD's commands take it: bus brackets of the instance part escaped, in braces"""
    if "/" in name:
        instance, pin = name.rsplit("/", 1)
        return "{" + instance.replace("[", "\\[").replace("]", "\\]") + "/" + pin + "}"
    return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"


def pin_net(instance, pin):
    return f"[get_nets -of_objects [get_pins {tcl_name(instance + '/' + pin)}]]"


def read_chains(path):
    chains = {}
    order = []
    current = None
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        header = re.fullmatch(r"chain (\d+) (\S+) (\d+)", line.strip())
        if header:
            current = int(header.group(1))
            chains[current] = {"clock": header.group(2), "flops": []}
        else:
            chains[current]["flops"].append(line.strip().replace("\\", ""))
    for index, chain in chains.items():
        for position, flop in enumerate(chain["flops"]):
            order.append((flop, index, position))
    return chains, {flop: (index, position) for flop, index, position in order}


class Patch:
    def __init__(self, base, new, base_signatures, new_signatures, lef, chains, chain_places):
        self.base = base
        self.new = new
        self.base_signatures = base_signatures
        self.new_signatures = new_signatures
        self.lef = lef
        self.chains = chains
        self.chain_places = chain_places
        self.built = {}
        self.counter = defaultdict(int)
        self.base_by_signature = {}
        self.reused = set()
        self.added_gates = []
        self.added_registers = []
        self.added_gates_clock = []
        self.proved = []
        self.tie_loads = {}
        self.added_named = []
        self.groups = defaultdict(list)
        self.new_outputs = {}
        self.extra_loads = defaultdict(int)
        for net in base.driver:
            leaf = base_signatures.leaf(net)
            if leaf is not None and leaf[0] in ("through", "constant", "undriven"):
                continue
            signature = base_signatures.of(net)
            reference = base.driver[net]
            known = self.base_by_signature.get(signature)
            if known is None or (known[0] != "port" and reference[0] == "port"):
                self.base_by_signature[signature] = reference

    def forward(self, start, limit=3000):
        """Nets that gates of the base drive from a net forward, or None past the limit"""
        seen = set()
        stack = [start]
        while stack:
            net = stack.pop()
            for name, _ in self.base.loads.get(net, []):
                if name == "port" or kind_of(self.base.instances[name]["master"]) not in ("gate", "buffer"):
                    continue
                for pin, other in self.base.instances[name]["pins"].items():
                    if self.lef[self.base.instances[name]["master"]].get(pin) == "OUTPUT" and other not in seen:
                        seen.add(other)
                        stack.append(other)
                        if len(seen) > limit:
                            return None
        return seen

    def leaf_nets(self, leaves):
        nets = []
        for leaf in leaves:
            if leaf in self.base.instances:
                instance = self.base.instances[leaf]
                nets += [n for p, n in instance["pins"].items() if self.lef[instance["master"]].get(p) == "OUTPUT"]
            elif leaf in self.base.ports:
                nets.append(leaf)
            else:
                return None
        return nets

    def proved_base_net(self, net):
        """A gate's output in the base that the prover finds equal to a net of the new netlist, over the same
        leaves. Synthesis of the changed text builds many nets anew in another form, and each one found saves
        its whole cone of new gates."""
        leaves = self.new_signatures.leaves(net)
        starts = self.leaf_nets(leaves) if leaves else None
        if not starts:
            return None
        reach = None
        for start in starts:
            found = self.forward(start)
            if found is not None:
                reach = found if reach is None else reach & found
        if not reach:
            return None
        candidates = []
        for other in sorted(reach):
            driver = self.base.driver.get(other)
            if driver is None or driver[0] == "port" or kind_of(self.base.instances[driver[0]]["master"]) != "gate":
                continue
            if self.base_signatures.leaves(other) == leaves:
                candidates.append(other)
        if not candidates:
            return None
        differing, _ = same_functions([(other, net) for other in candidates[:20]], self.base, self.new,
                                      self.base_signatures, self.new_signatures, self.lef, self.functions)
        for other in candidates[:20]:
            if (other, net) not in differing:
                return self.base.driver[other]
        return None

    def fresh(self, unit, kind):
        self.counter[(unit, kind)] += 1
        prefix = f"{unit}." if unit else ""
        return f"{prefix}eco_{kind}_{self.counter[(unit, kind)]}"

    def reference(self, driver):
        name, pin = driver
        if name == "port":
            # Take an input from the buffer that the layout put on its port, since logic on the port's own net
            # fails the sign-off's check of port buffers
            for load, _ in self.base.loads.get(pin, []):
                if load != "port" and kind_of(self.base.instances[load]["master"]) == "buffer":
                    return pin_net(load, "X")
            return f"[get_nets -of_objects [get_ports {tcl_name(pin)}]]"
        return pin_net(name, pin)

    def net_for(self, net, lines, unit, counts):
        """The net of the base, or one that the patch builds, that carries a net of the new netlist"""
        signature = self.new_signatures.of(net)
        if signature in self.tie_loads:
            if self.tie_loads[signature] < TIE_FANOUT:
                self.tie_loads[signature] += 1
                counts["shared"] += 1
                return self.built[signature]
            del self.built[signature]
        elif signature in self.built:
            counts["shared"] += 1
            return self.built[signature]
        leaf = self.new_signatures.leaf(net)
        while leaf is not None and leaf[0] == "through":
            net = leaf[1]
            leaf = self.new_signatures.leaf(net)
        driver = self.new.driver.get(net)
        if driver is None:
            fail(f"net {net} of the new netlist has no driver")
        if signature in self.base_by_signature:
            reference = self.base_by_signature[signature]
            if reference[0] != "port" and kind_of(self.base.instances[reference[0]]["master"]) == "gate":
                self.reused.add(reference[0])
                counts["reused"] += 1
            self.built[signature] = self.reference(reference)
            return self.built[signature]
        name, pin = driver
        if name == "port":
            fail(f"input port {pin} is new; a new port cannot be made by an ECO")
        instance = self.new.instances[name]
        kind = kind_of(instance["master"])
        if kind in ("register", "clock_gate", "macro") or (kind == "tie" and is_named(name)):
            if (name, pin) not in self.new_outputs:
                fail(f"{name}/{pin} is read but is in neither netlist's shared cells nor the new cells")
            return self.new_outputs[(name, pin)]
        if kind == "gate":
            found = self.proved_base_net(net)
            if found is not None:
                self.reused.add(found[0])
                self.proved.append(found[0])
                counts["reused"] += 1
                self.built[signature] = self.reference(found)
                return self.built[signature]
        if kind == "tie":
            tie = self.fresh(unit, "tie")
            output = self.fresh(unit, "net")
            out_pin = next(p for p, d in self.lef[instance["master"]].items() if d == "OUTPUT")
            lines.append(f"make_instance {tcl_name(tie)} {instance['master']}")
            lines.append(f"make_net {tcl_name(output)}")
            lines.append(f"connect_pin {tcl_name(output)} {tcl_name(tie + '/' + out_pin)}")
            self.added_gates.append((tie, instance["master"]))
            counts["added"] += 1
            self.tie_loads[signature] = 1
            self.built[signature] = tcl_name(output)
            return self.built[signature]
        gate = self.fresh(unit, "gate")
        output = self.fresh(unit, "net")
        lines.append(f"make_instance {tcl_name(gate)} {instance['master']}")
        lines.append(f"make_net {tcl_name(output)}")
        lines.append(f"connect_pin {tcl_name(output)} {tcl_name(gate + '/' + pin)}")
        self.added_gates.append((gate, instance["master"]))
        counts["added"] += 1
        self.built[signature] = tcl_name(output)
        for input_pin, direction in self.lef[instance["master"]].items():
            if direction != "INPUT":
                continue
            source = instance["pins"].get(input_pin)
            if source is None:
                fail(f"{name}/{input_pin} of the new netlist is open")
            lines.append(f"connect_pin {self.net_for(source, lines, unit, counts)} {tcl_name(gate + '/' + input_pin)}")
        return self.built[signature]


def describe(patch, endpoint, status):
    """What an endpoint's new cone changes, in the words of the leaves that it reads"""
    name, pin = endpoint
    new_net = patch.new_endpoints.get(endpoint)
    base_net = patch.base_endpoints.get(endpoint)
    new_leaves = patch.new_signatures.leaves(new_net) if new_net else set()
    base_leaves = patch.synth_signatures.leaves(base_net) if base_net else set()
    gained = sorted(leaf for leaf in new_leaves - base_leaves)
    lost = sorted(leaf for leaf in base_leaves - new_leaves)
    words = []
    def listed(names):
        return ", ".join(names[:6]) + (f" and {len(names) - 6} more" if len(names) > 6 else "")
    if gained:
        words.append("now reads " + listed(gained))
    if lost:
        words.append("no longer reads " + listed(lost))
    if not words and status == "changed":
        words.append("reads the same signals through other logic")
    return "; ".join(words)


def main():
    parser = argparse.ArgumentParser(description="Write the netlist edits that take a new netlist's changed cones "
                                                 "into the routed database of a base netlist")
    parser.add_argument("--base", required=True, help="synthesized netlist of the base layout")
    parser.add_argument("--base-layout", required=True, help="final netlist of the base layout, which the edits change")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--chains", required=True, help="scan chain order of the base layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True, help="Liberty of the cells, for their functions")
    parser.add_argument("--out", required=True, help="folder of the edit files")
    parser.add_argument("--source", nargs=2, metavar=("BASE", "NEW"), default=None,
                        help="names of the two netlists for the files' head lines")
    parser.add_argument("--frozen-also", nargs=2, action="append", default=[], metavar=("PATTERN", "REASON"),
                        help="cells that a later stage adds and the frozen check finds changed, with the reason")
    args = parser.parse_args()

    lef = read_lef(args.lef)
    say(f"reading {args.base}")
    base = Netlist(args.base, lef)
    say(f"reading {args.new}")
    # Synthesis names a register after its reset as well, so a register whose reset value or reset changed is
    # renamed; it keeps the base's name, and its cell, where the rest of the name and the cell are the same
    registers = {re.sub(r"\$.*", "", name): (name, instance["master"]) for name, instance in base.instances.items()
                 if kind_of(instance["master"]) == "register"}
    renamed = []

    def base_name(name, master):
        if kind_of(master) != "register" or name in base.instances:
            return name
        known = registers.get(re.sub(r"\$.*", "", name))
        if known is None or known[1] != master:
            return name
        renamed.append(name)
        return known[0]
    new = Netlist(args.new, lef, base_name)
    if renamed:
        say(f"{len(renamed)} registers renamed by their reset keep the base's names, such as {renamed[0]}")
    if set(base.ports) != set(new.ports):
        fail("the ports differ: " + ", ".join(sorted(set(base.ports) ^ set(new.ports))))
    say(f"reading {args.base_layout}")
    layout = Netlist(args.base_layout, lef)
    base_signatures = Signatures(base, lef, False)
    new_signatures = Signatures(new, lef, True)
    layout_signatures = Signatures(layout, lef, False)
    chains, chain_places = read_chains(args.chains)

    # Compare every endpoint's cone
    base_endpoints = endpoints(base, lef)
    new_endpoints = endpoints(new, lef)
    status = {}
    for endpoint in sorted(set(base_endpoints) | set(new_endpoints)):
        name = endpoint[0]
        if name != "port" and name not in base.instances:
            status[endpoint] = "new"
        elif name != "port" and name not in new.instances:
            status[endpoint] = "gone"
        elif endpoint not in new_endpoints or endpoint not in base_endpoints:
            fail(f"{name}/{endpoint[1]} is an endpoint of one netlist only")
        elif (new_endpoints[endpoint] is None) != (base_endpoints[endpoint] is None):
            status[endpoint] = "changed"
        elif new_endpoints[endpoint] is None:
            continue
        elif new_signatures.of(new_endpoints[endpoint]) != base_signatures.of(base_endpoints[endpoint]):
            status[endpoint] = "changed"
    # Endpoints whose logic differs in form alone keep the base's cone: synthesis builds the cells of a changed
    # text anew, so many cones differ in form from the base's but compute the same function of the same leaves
    restructured = [endpoint for endpoint, state in status.items()
                    if state == "changed" and new_endpoints[endpoint] is not None and base_endpoints[endpoint] is not None]
    functions = read_functions(args.liberty)
    say(f"proving {len(restructured)} changed cones against the base's")
    differing, unknown = same_functions([(base_endpoints[e], new_endpoints[e]) for e in restructured], base, new,
                                        base_signatures, new_signatures, lef, functions)
    differing = set(differing)
    same_form = 0
    for endpoint in restructured:
        if (base_endpoints[endpoint], new_endpoints[endpoint]) not in differing:
            del status[endpoint]
            same_form += 1
    say(f"{same_form} changed in form alone, {len(restructured) - same_form} in function"
        + (f" ({unknown} unproved, taken as changed)" if unknown else ""))
    for name in set(base.instances) & set(new.instances):
        old_master = base.instances[name]["master"]
        new_master = new.instances[name]["master"]
        if old_master != new_master and is_named(name) and kind_of(old_master) not in ("gate", "buffer"):
            fail(f"{name} is {old_master} in the base and {new_master} in the new netlist")
    new_cells = [name for name, instance in new.instances.items()
                 if name not in base.instances and (kind_of(instance["master"]) in ("register", "clock_gate", "macro")
                                                    or is_named(name))]
    gone_cells = [name for name, instance in base.instances.items()
                  if name not in new.instances and (kind_of(instance["master"]) in ("register", "clock_gate", "macro")
                                                    or is_named(name))]
    for name in new_cells + gone_cells:
        kind = kind_of((new.instances.get(name) or base.instances[name])["master"])
        if kind == "macro" or (kind == "clock_gate" and name in gone_cells):
            fail(f"{kind} {name} is {'new' if name in new_cells else 'gone'}, which these edits do not cover")
    say(f"{len(base_endpoints)} endpoints in the base, {len(new_endpoints)} in the new netlist, "
        f"{sum(1 for s in status.values() if s == 'changed')} changed, "
        f"{sum(1 for s in status.values() if s == 'new')} new, {sum(1 for s in status.values() if s == 'gone')} gone")

    patch = Patch(layout, new, layout_signatures, new_signatures, lef, chains, chain_places)
    patch.synth_signatures = base_signatures
    patch.functions = functions
    patch.base_endpoints = base_endpoints
    patch.new_endpoints = new_endpoints

    # Name the outputs of the new cells first, since the cones read them
    for name in sorted(new_cells):
        instance = new.instances[name]
        for pin, direction in lef[instance["master"]].items():
            if direction == "OUTPUT":
                patch.new_outputs[(name, pin)] = tcl_name(re.sub(r"\$.*", "", name) if kind_of(instance["master"]) == "register"
                                                          else f"{name}.{pin.lower()}")

    summary = []

    def closeness(other, name):
        shared = 0
        for a, b in zip(other, name):
            if a != b:
                break
            shared += 1
        return (-shared, other)

    # Clock leaves, scan enable and reset nets of the base drive up to the cells' fanout limit of 8: join nets
    # with room left, of registers as close in name as can be
    def room(other, pin):
        net = layout.instances[other]["pins"].get(pin) if other in layout.instances else None
        return net is not None and len(layout.loads.get(net, [])) + patch.extra_loads[net] < 8

    def take(other, pin):
        patch.extra_loads[layout.instances[other]["pins"][pin]] += 1
        return other

    new_gates = {name for name in new_cells if kind_of(new.instances[name]["master"]) == "clock_gate"}

    # New registers and named cells: instance, output net, clock, reset and scan enable from a register of the same
    # clock gate, and a place in that register's scan chain. New clock gates come first, since the registers
    # behind them connect to their output nets.
    for name in sorted(new_cells, key=lambda name: (name not in new_gates, name)):
        instance = new.instances[name]
        kind = kind_of(instance["master"])
        unit = unit_of(name)
        lines = []
        if kind == "tie":
            out_pin = next(p for p, d in lef[instance["master"]].items() if d == "OUTPUT")
            output = patch.new_outputs[(name, out_pin)]
            readers = [load for load in new.loads.get(instance["pins"].get(out_pin), []) if load[0] != "port"]
            lines.append(f"# new cell {name}: {instance['master']}, "
                         + (f"read by {readers[0][0]}" if readers else "unconnected, kept for a later revision"))
            lines.append(f"make_instance {tcl_name(name)} {instance['master']}")
            if readers:
                lines.append(f"make_net {output}")
                lines.append(f"connect_pin {output} {tcl_name(name + '/' + out_pin)}")
            patch.added_named.append((name, instance["master"]))
            patch.groups[unit].append("\n".join(lines))
            summary.append((name, "new", "cell", "tie cell" + ("" if readers else ", unconnected")))
            continue
        if kind == "clock_gate":
            # A new clock gate takes its clock from the net of a gate of the base on the same clock, and its scan
            # enable from such a gate too; its enable is built with the other cones
            clock_signature = new_signatures.of(instance["pins"]["CLK"])
            gates = sorted((other for other, base_instance in base.instances.items()
                            if kind_of(base_instance["master"]) == "clock_gate" and other in layout.instances
                            and base_signatures.of(base_instance["pins"]["CLK"]) == clock_signature),
                           key=lambda other: closeness(other, name))
            clocked = [other for other in gates if room(other, "CLK")]
            enabled = [other for other in gates if room(other, "SCE")]
            if not clocked or not enabled:
                fail(f"new clock gate {name}: no gate of the base on its clock has room on its clock or scan enable")
            sibling = take(clocked[0], "CLK")
            take(enabled[0], "SCE")
            output = patch.new_outputs[(name, "GCLK")]
            lines.append(f"# new clock gate {name}: {instance['master']}, clocked as {sibling}")
            lines.append(f"make_instance {tcl_name(name)} {instance['master']}")
            lines.append(f"make_net {output}")
            lines.append(f"connect_pin {output} {tcl_name(name + '/GCLK')}")
            lines.append(f"connect_pin {pin_net(sibling, 'CLK')} {tcl_name(name + '/CLK')}")
            lines.append(f"connect_pin {pin_net(enabled[0], 'SCE')} {tcl_name(name + '/SCE')}")
            patch.added_gates_clock.append((name, instance["master"], sibling))
            patch.groups[unit].append("\n".join(lines))
            continue
        master = SCAN_TWINS.get(instance["master"])
        if master is None:
            fail(f"new register {name} is a {instance['master']}, which has no scan twin")
        if SYNCHRONIZER_FIRST_STAGE.match(name):
            fail(f"new register {name} is a synchronizer's first stage, whose chain place needs a hand-made edit")
        # A register behind a new clock gate takes its chain place beside a register behind a gate of the base
        # that shares the new gate's clock
        clock_net = instance["pins"]["CLK"]
        new_gate = new.driver.get(clock_net, ("", ""))[0]
        if new_gate in new_gates:
            clock_signature = new_signatures.of(new.instances[new_gate]["pins"]["CLK"])
        else:
            new_gate = None
            clock_signature = new_signatures.of(clock_net)

        def clocked_alike(base_instance):
            net = base_instance["pins"].get("CLK")
            if net is None:
                return False
            if new_gate is None:
                return base_signatures.of(net) == clock_signature
            driver = base.driver.get(net, ("port", ""))[0]
            return (driver != "port" and kind_of(base.instances[driver]["master"]) == "clock_gate"
                    and base_signatures.of(base.instances[driver]["pins"]["CLK"]) == clock_signature)
        siblings = [other for other, base_instance in base.instances.items()
                    if kind_of(base_instance["master"]) == "register" and clocked_alike(base_instance)
                    and other in new.instances and other in chain_places
                    and not SYNCHRONIZER_FIRST_STAGE.match(other)]
        if not siblings:
            fail(f"new register {name}: no register of the base shares its clock")

        siblings.sort(key=lambda other: closeness(other, name))
        reset_signature = new_signatures.of(instance["pins"]["RESET_B"])
        clocked = [other for other in siblings if new_gate or room(other, "CLK")]
        if not clocked:
            fail(f"new register {name}: every clock leaf of its clock gate is full")
        same_reset = [other for other in clocked
                      if base_signatures.of(base.instances[other]["pins"]["RESET_B"]) == reset_signature]
        sibling = (same_reset or clocked)[0]
        if not new_gate:
            take(sibling, "CLK")
        registers = sorted((other for other in chain_places if other in layout.instances),
                           key=lambda other: closeness(other, name))
        enabled = next((other for other in siblings + registers if room(other, "SCE")), None)
        if enabled is None:
            fail(f"new register {name}: every scan enable net is full")
        take(enabled, "SCE")
        reset_from = next((other for other in siblings + registers if other in base.instances and room(other, "RESET_B")
                           and base_signatures.of(base.instances[other]["pins"]["RESET_B"]) == reset_signature), None)
        if reset_from is not None:
            take(reset_from, "RESET_B")
        chain, position = chain_places[sibling]
        flops = chains[chain]["flops"]
        if position + 1 >= len(flops):
            follower = None
        else:
            follower = flops[position + 1]
        gate = new.driver.get(instance["pins"]["CLK"], ("", ""))[0]
        output = patch.new_outputs[(name, "Q")]
        lines.append(f"# new register {name}: {master}, "
                     + (f"clocked by {new_gate}" if new_gate else f"clocked as {sibling}")
                     + (f" behind {gate}" if gate and gate != "port" and not new_gate else "")
                     + f", scan chain {chain} ({chains[chain]['clock']}) "
                     + (f"between {sibling} and {follower}" if follower else f"after {sibling}, at its end"))
        lines.append(f"make_instance {tcl_name(name)} {master}")
        lines.append(f"make_net {output}")
        lines.append(f"connect_pin {output} {tcl_name(name + '/Q')}")
        if new_gate:
            lines.append(f"connect_pin {patch.new_outputs[(new_gate, 'GCLK')]} {tcl_name(name + '/CLK')}")
        else:
            lines.append(f"connect_pin {pin_net(sibling, 'CLK')} {tcl_name(name + '/CLK')}")
        lines.append(f"connect_pin {pin_net(enabled, 'SCE')} {tcl_name(name + '/SCE')}")
        if reset_from is not None:
            lines.append(f"connect_pin {pin_net(reset_from, 'RESET_B')} {tcl_name(name + '/RESET_B')}")
        else:
            counts = defaultdict(int)
            net = patch.net_for(instance["pins"]["RESET_B"], lines, unit, counts)
            lines.append(f"connect_pin {net} {tcl_name(name + '/RESET_B')}")
        if follower:
            lines.append(f"connect_pin {pin_net(follower, 'SCD')} {tcl_name(name + '/SCD')}")
            lines.append(f"disconnect_pin {pin_net(follower, 'SCD')} {tcl_name(follower + '/SCD')}")
            lines.append(f"connect_pin {output} {tcl_name(follower + '/SCD')}")
        else:
            lines.append(f"connect_pin {pin_net(sibling, 'Q')} {tcl_name(name + '/SCD')}")
            fail(f"new register {name}: its chain neighbour {sibling} ends chain {chain}; stitch it by hand")
        patch.added_registers.append((name, master, chain, sibling))
        patch.groups[unit].append("\n".join(lines))

    # Endpoints whose cone changed, or that are new: disconnect the old cone and connect the new one
    for endpoint in sorted(status):
        if status[endpoint] == "gone":
            continue
        name, pin = endpoint
        if status[endpoint] == "new" and pin in ("CLK", "RESET_B"):
            summary.append((name, "new", pin, "from a register of the same clock gate"))
            continue
        if status[endpoint] == "new" and name in new_gates and pin == "SCE":
            summary.append((name, "new", pin, "from a clock gate of the base on the same clock"))
            continue
        unit = unit_of(name) if name != "port" else ""
        lines = []
        counts = defaultdict(int)
        reason = describe(patch, endpoint, status[endpoint])
        label = f"{name}/{pin}" if name != "port" else f"output {pin}"
        lines.append(f"# {label}: {status[endpoint]}" + (f", {reason}" if reason else ""))
        source = new_endpoints[endpoint]
        body = []
        if source is None:
            net = None
        else:
            net = patch.net_for(source, body, unit, counts)
        if name == "port":
            fail(f"the cone of output {pin} changed; output ports are driven by the layout's buffers, "
                 "which these edits do not rewire yet")
        if status[endpoint] == "changed":
            lines.append(f"disconnect_pin {pin_net(name, pin)} {tcl_name(name + '/' + pin)}")
        lines += body
        if net is not None:
            lines.append(f"connect_pin {net} {tcl_name(name + '/' + pin)}")
        lines[0] += f" ({counts['added']} gates added, {counts['reused']} of the base's reused)"
        patch.groups[unit].append("\n".join(lines))
        summary.append((name, status[endpoint], pin, reason, counts["added"], counts["reused"]))

    # Gone registers: close the scan chain over them and delete them
    for name in sorted(gone_cells):
        instance = base.instances[name]
        unit = unit_of(name)
        lines = [f"# gone cell {name}: {instance['master']}"]
        if name in chain_places:
            chain, position = chain_places[name]
            flops = chains[chain]["flops"]
            if position + 1 >= len(flops):
                fail(f"gone register {name} ends chain {chain}; close the chain by hand")
            follower = flops[position + 1]
            lines.append(f"disconnect_pin {pin_net(follower, 'SCD')} {tcl_name(follower + '/SCD')}")
            lines.append(f"connect_pin {pin_net(name, 'SCD')} {tcl_name(follower + '/SCD')}")
        lines.append(f"delete_instance {tcl_name(name)}")
        patch.groups[unit].append("\n".join(lines))
        summary.append((name, "gone", "", ""))

    # Sweep the cells of the base layout that no endpoint reads any more, buffers and repair cells included
    cut = {(name, pin) for (name, pin), state in status.items() if state in ("changed", "gone") and name != "port"}
    gone = set(gone_cells)
    readers = {net: [load for load in loads if (load not in cut and load[0] not in gone)]
               for net, loads in layout.loads.items()}
    dead = {}
    stack = []
    for (name, pin) in sorted(cut):
        net = layout.instances[name]["pins"].get(pin)
        if net is not None:
            stack.append((net, f"{name}/{pin}"))
    for name in sorted(gone):
        for pin, direction in lef[layout.instances[name]["master"]].items():
            if direction == "INPUT" and layout.instances[name]["pins"].get(pin):
                stack.append((layout.instances[name]["pins"][pin], name))
    stack.reverse()
    while stack:
        net, origin = stack.pop()
        live = [load for load in readers.get(net, []) if load[0] not in dead]
        if live:
            continue
        driver = layout.driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        name = driver[0]
        instance = layout.instances[name]
        if kind_of(instance["master"]) not in ("gate", "buffer") or name in patch.reused or name in dead:
            continue
        outputs = [n for p, n in instance["pins"].items() if lef[instance["master"]].get(p) == "OUTPUT"]
        if any(load[0] not in dead for n in outputs for load in readers.get(n, [])):
            continue
        dead[name] = origin
        for pin, direction in lef[instance["master"]].items():
            if direction == "INPUT" and instance["pins"].get(pin):
                stack.append((instance["pins"][pin], origin))
    swept = defaultdict(list)
    for name in sorted(dead):
        swept[unit_of(name)].append(name)
    for unit, names in swept.items():
        lines = [f"# dead gates of the replaced cones ({len(names)})"]
        lines += [f"delete_instance {tcl_name(name)}" for name in names]
        patch.groups[unit].append("\n".join(lines))

    # Write one file for each unit, and the table of endpoints
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    base_source, new_source = args.source or (args.base, args.new)
    head = (f"# Generated by {GENERATOR} from {base_source} (base) and {new_source} (new); do not edit\n")
    written = set()
    for unit in sorted(patch.groups):
        path = out / f"{unit or 'top'}.tcl"
        path.write_text(head + "\n" + "\n\n".join(patch.groups[unit]) + "\n")
        written.add(path.name)
        say(f"wrote {path}")
    for stale in out.glob("*.tcl"):
        if stale.name not in written:
            stale.unlink()
            say(f"removed {stale}")
    table = [head.rstrip("\n"), "# endpoint status pin reason added reused"]
    changed = [row for row in summary if row[1] == "changed"]
    new_rows = [row for row in summary if row[1] == "new"]
    table.append(f"# endpoints: base {len(base_endpoints)}, new {len(new_endpoints)}, changed "
                 f"{sum(1 for s in status.values() if s == 'changed')}, new {sum(1 for s in status.values() if s == 'new')}, "
                 f"gone {sum(1 for s in status.values() if s == 'gone')}")
    table.append(f"# cells: {len(patch.added_registers)} registers added, {len(patch.added_gates_clock)} clock gates added, "
                 f"{len(patch.added_named)} named cells added, "
                 f"{len(patch.added_gates)} gates added, {len(patch.reused)} gates of the base reused "
                 f"({len(patch.proved)} of them found by the prover), "
                 f"{len(dead)} gates deleted, {len(gone_cells)} registers or named cells deleted")
    for name, master, chain, sibling in patch.added_registers:
        table.append(f"register\t{name}\t{master}\tchain {chain}\tafter {sibling}")
    for name, master, sibling in patch.added_gates_clock:
        table.append(f"clock_gate\t{name}\t{master}\tclocked as {sibling}")
    for name, master in patch.added_named:
        table.append(f"cell\t{name}\t{master}")
    for row in summary:
        table.append("endpoint\t" + "\t".join(str(value) for value in row))
    for name in sorted(dead):
        table.append(f"deleted\t{name}\t{layout.instances[name]['master']}")
    (out / "endpoints.txt").write_text("\n".join(table) + "\n")

    # The cells that the frozen check of the sign-off may find changed: the removed cells and the added registers
    frozen = [head.rstrip("\n"), "", "[frozen]", "except = ["]
    for name in sorted(dead):
        frozen.append(f"  \"{name}\",  # removed: it fed only the old cone of {dead[name]}")
    for name in sorted(gone_cells):
        frozen.append(f"  \"{name}\",  # removed: gone from the new netlist")
    for name, master, sibling in patch.added_gates_clock:
        frozen.append(f"  \"{name}\",  # added clock gate, clocked as {sibling}")
    for name, master, chain, sibling in patch.added_registers:
        frozen.append(f"  \"{name}\",  # added register, chain {chain} after {sibling}")
    for pattern, reason in args.frozen_also:
        frozen.append(f"  \"{pattern}\",  # {reason}")
    frozen.append("]")
    (out / "frozen.toml").write_text("\n".join(frozen) + "\n")
    say(f"{len(changed)} changed and {len(new_rows)} new endpoints patched, {len(patch.added_gates)} gates added, "
        f"{len(patch.reused)} reused ({len(patch.proved)} found by the prover), {len(dead)} deleted, {len(patch.added_registers)} registers added")


if __name__ == "__main__":
    main()
