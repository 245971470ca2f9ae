#!/usr/bin/env python3
"""Compare two synthesized netlists of one design by register names.

Gate and net names differ between synthesis runs, and synthesis maps the same logic differently
from run to run, so the netlists are compared by function. Every register output, macro output and
input port gets the same random patterns in both netlists, the combinational cells are evaluated
from their Liberty functions, and each register input pin is compared by name. A pin whose values
differ has a changed fan-in cone. Within the changed cones, a gate of one netlist whose pattern (or
its complement) no net of the other netlist carries is a gate of the change.

Random patterns find a difference and never prove its absence: the equivalence checker does that on
the layout.
"""
import argparse
import concurrent.futures
import ast
import subprocess
import gzip
import random
import re
import sys
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|fake)")
BLOCK = 256
CONSTANTS = {"1'b0": 0, "1'h0": 0, "1'b1": 1, "1'h1": 1}


def fail(message):
    print(f"MISS cannot read: {message}")
    sys.exit(2)


# LIBERTY
def read_liberty(paths):
    """Pin directions of every cell, and the function of each combinational output."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        depth = 0
        cell = pin = None
        pins = {}
        with opener(path, "rt") as handle:
            for line in handle:
                group = re.match(r"\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", line)
                if group and group.group(1) == "cell" and depth == 1:
                    cell, pins = group.group(2), {}
                    cells.setdefault(cell, pins)
                elif group and group.group(1) in ("pin", "bus") and depth == 2 and cell:
                    pin = group.group(2)
                    pins[pin] = [None, None]
                elif depth == 3 and pin:
                    attribute = re.match(r'\s*(direction|function)\s*:\s*"?([^";]*)"?\s*;', line)
                    if attribute:
                        pins[pin][0 if attribute.group(1) == "direction" else 1] = attribute.group(2).strip()
                depth += line.count("{") - line.count("}")
                if depth < 3:
                    pin = None
                if depth < 2:
                    cell = None
    return cells


def compile_function(expression):
    python = expression.replace("!", " ~").replace("*", "&").replace("+", "|")
    python = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", python)
    return compile(python.strip(), expression, "eval")


def smt_function(expression, operands):
    """SMT-LIB term of a Liberty function, with each pin replaced by its operand term."""
    python = expression.replace("!", " ~").replace("*", "&").replace("+", "|").strip()

    def term(node):
        if isinstance(node, ast.Name):
            return operands.get(node.id, "false")
        if isinstance(node, ast.Constant):
            return "true" if node.value else "false"
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
            return f"(not {term(node.operand)})"
        if isinstance(node, ast.BinOp):
            name = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}[type(node.op)]
            return f"({name} {term(node.left)} {term(node.right)})"
        fail(f"cannot translate the function '{expression}'")

    return term(ast.parse(python, mode="eval").body)


# NETLIST
def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, library):
    text = Path(path).read_text()
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = set()
    cells = {}
    assigns = {}
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        head = statement.split()[0]
        if head in ("module", "endmodule", "wire"):
            continue
        if head in ("input", "output", "inout"):
            body = statement[len(head):]
            bits = re.match(r"\s*\[(\d+):(\d+)\]", body)
            body = re.sub(r"\[[^\]]*\]", "", body)
            for name in body.split(","):
                name = unescape(name)
                if name and bits:
                    low, high = sorted((int(bits.group(1)), int(bits.group(2))))
                    ports.update(f"{name}[{index}]" for index in range(low, high + 1))
                elif name:
                    ports.add(name)
            continue
        if head == "assign":
            match = re.match(r"assign (\S+) = (\S+)$", statement)
            if not match:
                fail(f"{path}: cannot parse '{statement[:80]}'")
            assigns[unescape(match.group(1))] = unescape(match.group(2))
            continue
        match = re.match(r"(\S+) (\\\S+|\S+) \((.*)\)$", statement)
        if not match:
            fail(f"{path}: cannot parse '{statement[:80]}'")
        master, name, body = match.group(1), unescape(match.group(2)), match.group(3)
        if master not in library:
            fail(f"{path}: no Liberty cell {master}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+ |[^()]*?)\s*\)", body):
            if net.startswith("{"):
                bits = [unescape(bit) for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin] = unescape(net)
        cells[name] = (master, pins)
    if not cells:
        fail(f"{path}: no cells")
    return ports, cells, assigns


def direction(library, master, pin):
    return library[master].get(re.sub(r"\[\d+\]$", "", pin), (None,))[0]


class Netlist:
    def __init__(self, path, library, width, seed):
        self.ports, self.cells, self.assigns = read_netlist(path, library)
        self.library = library
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if direction(library, master, pin) == "output":
                    self.driver[net] = (name, pin)
        self.values = {}
        self.functions = {}

    def source(self, key):
        """The same random pattern for the same register pin, macro pin or port in both netlists.

        Each block of patterns gives a source its own bias (a one in 8, half, or seven in 8), so that
        long carries and wide conditions are met as well as uniform cases.
        """
        generator = random.Random(f"{self.seed}:{key}")
        pattern = 0
        for _ in range(self.width // BLOCK):
            bits = [generator.getrandbits(BLOCK) for _ in range(3)]
            bias = generator.randrange(3)
            block = bits[0] & bits[1] & bits[2] if bias == 0 else bits[0] if bias == 1 else bits[0] | bits[1] | bits[2]
            pattern = (pattern << BLOCK) | block
        return pattern

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            result, pending = self.evaluate(current)
            if pending:
                stack.extend(pending)
                if len(stack) > 2_000_000:
                    fail(f"a loop through {current}")
                continue
            self.values[current] = result
            stack.pop()
        return self.values[net]

    def known(self, net):
        return CONSTANTS[net] * self.mask if net in CONSTANTS else self.values[net]

    def evaluate(self, net):
        if net in CONSTANTS:
            return CONSTANTS[net] * self.mask, None
        if net in self.assigns:
            source = self.assigns[net]
            if source not in CONSTANTS and source not in self.values:
                return None, [source]
            return self.known(source), None
        if net not in self.driver:
            if net in self.ports:
                return self.source(f"port {net}"), None
            fail(f"net {net} has no driver")
        name, pin = self.driver[net]
        master, pins = self.cells[name]
        if SEQUENTIAL.match(master):
            return self.source(f"register {name}.{pin}"), None
        function = self.library[master][pin][1]
        if function is None:
            fail(f"{master}.{pin} has no function")
        inputs = {p: n for p, n in pins.items() if direction(self.library, master, p) == "input"}
        pending = [n for n in inputs.values() if n not in CONSTANTS and n not in self.values]
        if pending:
            return None, pending
        code = self.functions.get(function)
        if code is None:
            code = self.functions[function] = compile_function(function)
        values = {p: self.known(n) for p, n in inputs.items()}
        for p in re.findall(r"[A-Za-z_]\w*", function):
            values.setdefault(p, 0)
        return eval(code, {}, {"v": values}) & self.mask, None

    def register_inputs(self):
        result = {}
        for name, (master, pins) in self.cells.items():
            if SEQUENTIAL.match(master):
                for pin, net in pins.items():
                    if direction(self.library, master, pin) == "input":
                        result[(name, pin)] = self.value(net)
        return result

    def gate_values(self):
        result = {}
        for name, (master, pins) in self.cells.items():
            if not SEQUENTIAL.match(master):
                for pin, net in pins.items():
                    if direction(self.library, master, pin) == "output":
                        result[name] = self.value(net)
        return result

    def cone(self, net):
        seen = set()
        gates = set()
        stack = [net]
        while stack:
            current = stack.pop()
            current = self.assigns.get(current, current)
            if current in seen or current not in self.driver:
                continue
            seen.add(current)
            name, _ = self.driver[current]
            master, pins = self.cells[name]
            if SEQUENTIAL.match(master):
                continue
            gates.add(name)
            stack.extend(n for p, n in pins.items() if direction(self.library, master, p) == "input")
        return gates


    def smt_cone(self, net, prefix, lines, sources):
        """Definitions of a net's fan-in cone, cut at registers, macros and ports."""
        order = []
        seen = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in CONSTANTS or (current in seen and not expanded):
                continue
            if expanded:
                order.append(current)
                continue
            seen.add(current)
            stack.append((current, True))
            if current in self.assigns:
                stack.append((self.assigns[current], False))
            elif current in self.driver:
                name, pin = self.driver[current]
                master, pins = self.cells[name]
                if not SEQUENTIAL.match(master):
                    stack.extend((n, False) for p, n in pins.items() if direction(self.library, master, p) == "input")
        names = {}

        def operand(n):
            if n in CONSTANTS:
                return "true" if CONSTANTS[n] else "false"
            return names[n]

        for current in order:
            symbol = f"{prefix}{len(names)}"
            if current in self.assigns:
                definition = operand(self.assigns[current])
            elif current not in self.driver or SEQUENTIAL.match(self.cells[self.driver[current][0]][0]):
                key = f"port {current}" if current not in self.driver else "register {}.{}".format(*self.driver[current])
                sources.setdefault(key, f"s{len(sources)}")
                definition = sources[key]
            else:
                name, pin = self.driver[current]
                master, pins = self.cells[name]
                operands = {p: operand(n) for p, n in pins.items() if direction(self.library, master, p) == "input"}
                definition = smt_function(self.library[master][pin][1], operands)
            names[current] = symbol
            lines.append(f"(define-fun {symbol} () Bool {definition})")
        return operand(net)


def differ_by_proof(old, new, old_net, new_net, timeout):
    """sat: the two nets differ for some register and port values; unsat: they never do."""
    lines = []
    sources = {}
    old_term = old.smt_cone(old_net, "a", lines, sources)
    new_term = new.smt_cone(new_net, "b", lines, sources)
    script = [f"(declare-const {symbol} Bool)" for symbol in sources.values()] + lines
    script += [f"(assert (distinct {old_term} {new_term}))", "(check-sat)"]
    try:
        result = subprocess.run(["z3", "-in", f"-T:{timeout}"], input="\n".join(script), capture_output=True,
                                text=True, timeout=timeout + 10)
    except (OSError, subprocess.TimeoutExpired) as error:
        return f"undecided ({error})"
    answer = result.stdout.strip().splitlines()
    return answer[0] if answer and answer[0] in ("sat", "unsat") else f"undecided ({result.stdout.strip()[:60]})"


def describe(netlist, gate):
    master, pins = netlist.cells[gate]
    return f"  {gate} {master} " + " ".join(f"{p}={n}" for p, n in sorted(pins.items()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--patterns", type=int, default=16384)
    parser.add_argument("--seed", default="netlist-diff")
    parser.add_argument("--timeout", type=int, default=60)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    if args.patterns % BLOCK:
        parser.error(f"--patterns must be a multiple of {BLOCK}")
    library = read_liberty(args.liberty)
    if not library:
        fail("no cells in the Liberty files")
    old = Netlist(args.old, library, args.patterns, args.seed)
    new = Netlist(args.new, library, args.patterns, args.seed)
    old_inputs = old.register_inputs()
    new_inputs = new.register_inputs()

    # GATES OF THE CHANGE
    # A gate whose pattern, or its complement, no net of the other netlist carries
    def signatures(values, mask):
        return set(values.values()) | {v ^ mask for v in values.values()}

    old_values = old.gate_values()
    new_values = new.gate_values()
    old_known = signatures(old.values, old.mask)
    new_known = signatures(new.values, new.mask)
    added = {g for g, v in new_values.items() if v not in old_known}
    removed = {g for g, v in old_values.items() if v not in new_known}

    # REGISTERS
    # Candidates differ in their patterns or hold a gate of the change in their cone, and each is
    # settled by a proof over its two cones.
    keys = set(old_inputs) | set(new_inputs)
    only_old = sorted({n for n, _ in old_inputs} - {n for n, _ in new_inputs})
    only_new = sorted({n for n, _ in new_inputs} - {n for n, _ in old_inputs})
    candidates = set()
    for key in keys & set(old_inputs) & set(new_inputs):
        name, pin = key
        if old_inputs[key] != new_inputs[key] \
                or new.cone(new.cells[name][1][pin]) & added or old.cone(old.cells[name][1][pin]) & removed:
            candidates.add(key)
    def settle(key):
        name, pin = key
        return key, differ_by_proof(old, new, old.cells[name][1][pin], new.cells[name][1][pin], args.timeout)

    changed = []
    undecided = []
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for key, answer in pool.map(settle, sorted(candidates)):
            if answer == "sat":
                changed.append(key)
            elif answer != "unsat":
                undecided.append((key, answer))

    new_cone = set()
    old_cone = set()
    for name, pin in changed:
        new_cone |= new.cone(new.cells[name][1][pin])
        old_cone |= old.cone(old.cells[name][1][pin])
    carried = sorted(added & new_cone)
    replaced = sorted(removed & old_cone)
    elsewhere = len(added - new_cone), len(removed - old_cone)

    def differing(key):
        return f"{bin(old_inputs[key] ^ new_inputs[key]).count('1')} of {args.patterns} patterns differ"

    lines = [f"old {args.old}: {len(old.cells)} cells, {len(old_inputs)} register inputs",
             f"new {args.new}: {len(new.cells)} cells, {len(new_inputs)} register inputs",
             f"random patterns: {args.patterns}",
             f"registers only in old: {len(only_old)}", *[f"  {n}" for n in only_old],
             f"registers only in new: {len(only_new)}", *[f"  {n}" for n in only_new],
             f"register inputs proved or disproved: {len(candidates)} candidates",
             f"register inputs whose fan-in cone changed: {len(changed)}",
             *[f"  {n}/{p} ({differing((n, p))})" for n, p in changed],
             f"register inputs left undecided: {len(undecided)}",
             *[f"  {n}/{p} {answer}" for (n, p), answer in undecided],
             f"gates of the new netlist that carry the change: {len(carried)}",
             *[describe(new, g) for g in carried],
             f"gates of the old netlist that the change replaces: {len(replaced)}",
             *[describe(old, g) for g in replaced],
             f"gates without a partner outside the changed cones: {elsewhere[0]} new, {elsewhere[1]} old"]
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(l for l in lines if not l.startswith("  ")))
    if undecided or only_old or only_new:
        print("MISS some register inputs were not settled, or registers lost their partner")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
