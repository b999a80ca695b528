#!/usr/bin/env python3
# ============================================================
# scan_setup.py
# Scan chain trace and cell models for shift simulation
# ============================================================

import argparse
import os
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"scan_setup: {message}")


# ============================================================
# Liberty
# ============================================================

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_value(token):
    if token.startswith('"'):
        return token[1:-1].replace("\\\n", " ").strip()
    return token


def parse_liberty(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            stack[-1].attributes[token] = liberty_value(tokens[position + 2])
            position += 3
            continue
        if following == "(":
            end = tokens.index(")", position)
            args = [liberty_value(item) for item in tokens[position + 2:end] if item != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                position = end + 1
            continue
        position += 1
    return root


# Liberty function to Verilog: ! and ' invert, * & and blank are AND, ^ is XOR, + | are OR
FUNCTION_TOKEN = re.compile(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]")


def liberty_expression(text):
    tokens = FUNCTION_TOKEN.findall(text)
    position = 0

    def grouped(term):
        return f"({term})" if " " in term and not term.startswith("(") else term

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            result = f"~{primary()}"
        elif token == "(":
            result = disjunction()
            if take() != ")":
                fail(f"unbalanced function {text!r}")
            result = f"({result})"
        elif token in ("0", "1"):
            result = f"1'b{token}"
        else:
            result = token
        while peek() == "'":
            take()
            result = f"~{result}"
        return result

    def conjunction():
        terms = [primary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return " ^ ".join(grouped(term) for term in terms) if len(terms) > 1 else terms[0]

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return " | ".join(grouped(term) for term in terms) if len(terms) > 1 else terms[0]

    result = disjunction()
    if position != len(tokens):
        fail(f"cannot read function {text!r}")
    return result


def edge(text, what):
    match = re.fullmatch(r"\s*(!?)\s*\(?\s*(\w+)\s*\)?\s*", text)
    if not match:
        fail(f"unsupported {what} {text!r}")
    return ("negedge" if match.group(1) else "posedge"), match.group(2), match.group(1) == ""


class Cell:
    def __init__(self, group):
        self.name = group.args[0]
        self.inputs = []
        self.outputs = {}
        for pin in group.children("pin"):
            direction = pin.attributes.get("direction", "").strip('"')
            for name in pin.args:
                if direction == "input":
                    self.inputs.append(name)
                elif direction in ("output", "inout"):
                    if "three_state" in pin.attributes:
                        self.outputs[name] = None
                    else:
                        self.outputs[name] = pin.attributes.get("function")
        self.gating = group.attributes.get("clock_gating_integrated_cell", "").strip('"')
        self.flops = group.children("ff")
        self.latches = group.children("latch")

    def is_scan_flop(self):
        return bool(self.flops) and "SCD" in self.inputs and "SCE" in self.inputs

    def single_input_function(self):
        if len(self.inputs) != 1 or len(self.outputs) != 1 or self.flops or self.latches:
            return None
        function = next(iter(self.outputs.values())) or ""
        compact = function.replace(" ", "").replace("(", "").replace(")", "")
        if compact == self.inputs[0]:
            return 0
        if compact in (f"!{self.inputs[0]}", f"{self.inputs[0]}'"):
            return 1
        return None

    def verilog(self):
        ports = [f"input {name}" for name in self.inputs]
        ports += [f"output {name}" for name in self.outputs]
        lines = [f"module {self.name} ({', '.join(ports)});"]

        if self.gating:
            lines += self.gate_body()
        elif self.outputs:
            for name, function in self.outputs.items():
                if function is None:
                    fail(f"cell {self.name}: three-state output {name} is not modelled")
            if self.flops or self.latches:
                lines += self.state_body()
            for name, function in self.outputs.items():
                if not function:
                    fail(f"cell {self.name}: output {name} has no function")
                lines.append(f"  assign {name} = {liberty_expression(function)};")

        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    def gate_body(self):
        # The enable latch is transparent while CLK is low; the cell with
        # precontrol also opens on SCE.
        enable = "GATE | SCE" if self.gating == "latch_posedge_precontrol" else "GATE"
        if not self.gating.startswith("latch_posedge"):
            fail(f"cell {self.name}: clock gate style {self.gating} is not modelled")
        output = next(iter(self.outputs))
        return [
            "  reg enable_latched;",
            "  always_latch",
            f"    if (!CLK) enable_latched = {enable};",
            f"  assign {output} = CLK & enable_latched;",
        ]

    def state_body(self):
        lines = []
        for group in self.flops + self.latches:
            state, inverse = group.args[0], group.args[1]
            lines.append(f"  reg {state};")
            if any(inverse in (function or "") for function in self.outputs.values()):
                lines.append(f"  wire {inverse} = ~{state};")
            clear = group.attributes.get("clear")
            preset = group.attributes.get("preset")
            if group.kind == "ff":
                clock_edge, clock, _ = edge(group.attributes["clocked_on"], "clock")
                events = [f"{clock_edge} {clock}"]
                branches = []
                for value, condition, what in (("1'b0", clear, "clear"), ("1'b1", preset, "preset")):
                    if condition:
                        condition_edge, pin, active_high = edge(condition, what)
                        events.append(f"{condition_edge} {pin}")
                        branches.append(f"{'' if active_high else '!'}{pin}")
                        branches.append(value)
                lines.append(f"  always @({' or '.join(events)})")
                keyword = "if"
                for index in range(0, len(branches), 2):
                    lines.append(f"    {keyword} ({branches[index]}) {state} <= {branches[index + 1]};")
                    keyword = "else if"
                next_state = liberty_expression(group.attributes["next_state"])
                lines.append(f"    {'else ' if branches else ''}{state} <= {next_state};")
            else:
                lines.append("  always_latch")
                keyword = "if"
                for value, condition in (("1'b0", clear), ("1'b1", preset)):
                    if condition:
                        lines.append(f"    {keyword} ({liberty_expression(condition)}) {state} = {value};")
                        keyword = "else if"
                enable = liberty_expression(group.attributes["enable"])
                data = liberty_expression(group.attributes["data_in"])
                lines.append(f"    {keyword} ({enable}) {state} = {data};")
        return lines


# ============================================================
# Netlist
# ============================================================

NETLIST_TOKEN = re.compile(r"\\\S+|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_expression(tokens, position, stop):
    """Collect the tokens of one connection up to a stop token at depth 0."""
    depth = 0
    start = position
    while True:
        token = tokens[position]
        if depth == 0 and token in stop:
            return tokens[start:position], position
        if token in ("{", "(", "["):
            depth += 1
        elif token in ("}", ")", "]"):
            depth -= 1
        position += 1


def expand(module, tokens):
    """Bits of an expression, most significant first; None for a constant bit."""
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("{", "}", ","):
            position += 1
            continue
        sized = re.fullmatch(r"(\d+)'[sS]?[bBhHdDoO].*", token)
        if sized:
            bits += [None] * int(sized.group(1))
            position += 1
            continue
        name = token[1:] if token.startswith("\\") else token
        if position + 1 < len(tokens) and tokens[position + 1] == "[":
            end = tokens.index("]", position)
            select = "".join(tokens[position + 2:end])
            if ":" in select:
                msb, lsb = (int(value) for value in select.split(":"))
                step = -1 if msb >= lsb else 1
                bits += [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            else:
                bits.append(f"{name}[{int(select)}]")
            position = end + 1
            continue
        bits += module.bits(name)
        position += 1
    return bits


def parse_netlist(path, modules):
    text = Path(path).read_text()
    text = re.sub(r"(^|\s)//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    tokens = NETLIST_TOKEN.findall(text)
    position = 0
    module = None
    pending = []
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            position = tokens.index(";", position) + 1
        elif token == "endmodule":
            for kind, payload in pending:
                if kind == "assign":
                    module.assigns.append(tuple(expand(module, side) for side in payload))
                else:
                    cell, name, pins = payload
                    module.instances.append((cell, name, {pin: expand(module, expression)
                                                          for pin, expression in pins.items()}))
            module, pending = None, []
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            declaration = tokens[position + 1:end]
            selected = None
            if declaration and declaration[0] == "[":
                close = declaration.index("]")
                msb, lsb = "".join(declaration[1:close]).split(":")
                selected = (int(msb), int(lsb))
                declaration = declaration[close + 1:]
            for item in declaration:
                if item == ",":
                    continue
                name = item[1:] if item.startswith("\\") else item
                if selected:
                    module.ranges[name] = selected
                if token != "wire":
                    module.ports.append(name)
                    module.direction[name] = token
            position = end + 1
        elif token == "assign":
            left, position = read_expression(tokens, position + 1, ("=",))
            right, position = read_expression(tokens, position + 1, (";",))
            pending.append(("assign", (left, right)))
            position += 1
        elif module is not None:
            cell = token
            position += 1
            name = tokens[position]
            name = name[1:] if name.startswith("\\") else name
            position += 2
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    fail(f"{path}: unexpected {tokens[position]!r} in instance {name}")
                pin = tokens[position + 1]
                pin = pin[1:] if pin.startswith("\\") else pin
                expression, position = read_expression(tokens, position + 3, (")",))
                pins[pin] = expression
                position += 1
            position = tokens.index(";", position) + 1
            pending.append(("instance", (cell, name, pins)))
        else:
            position += 1


# ============================================================
# SRAM stubs
# ============================================================

def sram_ports(name):
    path = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog" / f"{name}.v"
    if not path.is_file():
        return None
    ports = []
    for direction, msb, lsb, port in re.findall(
            r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", path.read_text(), re.M):
        ports.append((direction, (int(msb), int(lsb)) if msb else None, port))
    return ports


def sram_stub(name, ports):
    # Shift only moves data through the scan flops, so the macro outputs
    # are held low.
    declared = []
    for direction, selected, port in ports:
        width = f" [{selected[0]}:{selected[1]}]" if selected else ""
        declared.append(f"  {direction}{width} {port}")
    lines = [f"module {name} (", ",\n".join(declared), ");"]
    lines += [f"  assign {port} = '0;" for direction, _, port in ports if direction == "output"]
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# ============================================================
# Chain trace
# ============================================================

class Design:
    def __init__(self, modules, cells, macros):
        self.modules = modules
        self.cells = cells
        self.macros = macros
        self.chains = {}
        self.connections = {}

    def pin_index(self, cell, pin):
        """Pin bit names, most significant first, and whether the pin drives."""
        if cell in self.cells:
            return [pin], pin in self.cells[cell].outputs
        if cell in self.modules:
            module = self.modules[cell]
            port = pin.split("[")[0]
            return module.bits(pin), module.direction.get(port) == "output"
        for direction, selected, port in self.macros.get(cell, []):
            if port == pin:
                bits = [port] if selected is None else [f"{port}[{index}]" for index in
                                                        range(selected[0], selected[1] - 1, -1)]
                return bits, direction == "output"
        return [pin], False

    def connectivity(self, module):
        if module.name not in self.connections:
            self.connections[module.name] = self.connect(module)
        return self.connections[module.name]

    def connect(self, module):
        alias = {}

        def find(net):
            while alias.get(net, net) != net:
                net = alias[net]
            return net

        for left, right in module.assigns:
            for target, source in zip(left, right):
                if target is not None and source is not None:
                    alias[find(target)] = find(source)

        drivers = {}
        pins = {}
        for cell, name, connections in module.instances:
            bound = {}
            for pin, nets in connections.items():
                if not nets:
                    continue
                bits, drives = self.pin_index(cell, pin)
                if len(bits) != len(nets):
                    fail(f"{module.name}/{name}: pin {pin} has {len(nets)} bits, expected {len(bits)}")
                for bit, net in zip(bits, nets):
                    if net is None:
                        continue
                    net = find(net)
                    bound[bit] = net
                    if drives:
                        drivers.setdefault(net, []).append((name, cell, bit))
            pins[name] = bound
        return find, drivers, pins

    def trace(self, module_name, chain):
        """Chain length, inversion and the scan flops and sub-chains passed."""
        key = (module_name, chain)
        if key in self.chains:
            return self.chains[key]
        module = self.modules[module_name]
        find, drivers, pins = self.connectivity(module)
        start = find(f"scan_in[{chain}]")
        net = find(f"scan_out[{chain}]")
        length = 0
        inverted = 0
        flops = []
        blocks = []
        visited = set()
        while net != start:
            driving = drivers.get(net, [])
            if len(driving) != 1:
                fail(f"{module_name} chain {chain}: net {net} has {len(driving)} drivers")
            name, cell, pin = driving[0]
            if name in visited:
                fail(f"{module_name} chain {chain}: loop at {name}")
            visited.add(name)
            if cell in self.cells and self.cells[cell].is_scan_flop():
                length += 1
                flops.append(name)
                net = pins[name].get("SCD")
            elif cell in self.cells and self.cells[cell].single_input_function() is not None:
                inverted ^= self.cells[cell].single_input_function()
                net = pins[name].get(self.cells[cell].inputs[0])
            elif cell in self.modules and re.fullmatch(r"scan_out\[\d+\]", pin):
                inner = int(pin[9:-1])
                inner_length, inner_inverted, _, _ = self.trace(cell, inner)
                length += inner_length
                inverted ^= inner_inverted
                blocks.append((name, inner))
                net = pins[name].get(f"scan_in[{inner}]")
            else:
                fail(f"{module_name} chain {chain}: reaches {name} ({cell} pin {pin}), not a scan path")
            if net is None:
                fail(f"{module_name} chain {chain}: {name} has no scan input connected")
        self.chains[key] = (length, inverted, flops, blocks)
        return self.chains[key]

    def scan_flops(self, module_name):
        return [name for cell, name, _ in self.modules[module_name].instances
                if cell in self.cells and self.cells[cell].is_scan_flop()]

    def blocks(self, module_name):
        return [(name, cell) for cell, name, _ in self.modules[module_name].instances
                if cell in self.modules]

    def chain_count(self, module_name):
        module = self.modules[module_name]
        return len(module.bits("scan_in")) if "scan_in" in module.ranges else 0


SPARE = re.compile(r"\\?spare_")


def check_coverage(design, module_name, chains):
    """Every scan flop and every sub-chain sits on exactly one chain."""
    problems = []
    placed = {}
    used = {}
    for chain in range(chains):
        _, _, flops, blocks = design.trace(module_name, chain)
        for flop in flops:
            placed[flop] = placed.get(flop, 0) + 1
        for block in blocks:
            used[block] = used.get(block, 0) + 1
    # Spare flops stay off the chains: the stitcher skips spare_* by name,
    # so that a later metal-only change can use them.
    flops = [flop for flop in design.scan_flops(module_name) if not SPARE.match(flop)]
    missing = [flop for flop in flops if flop not in placed]
    repeated = [flop for flop, count in placed.items() if count > 1]
    if missing:
        problems.append(f"{module_name}: {len(missing)} of {len(flops)} scan flops on no chain, "
                        f"first {missing[0]}")
    if repeated:
        problems.append(f"{module_name}: {len(repeated)} scan flops on more than one chain")
    for name, cell in design.blocks(module_name):
        for inner in range(design.chain_count(cell)):
            count = used.get((name, inner), 0)
            if count != 1:
                problems.append(f"{module_name}: {name} chain {inner} passed {count} times")
    for cell in sorted({cell for _, cell in design.blocks(module_name)}):
        problems += check_coverage(design, cell, design.chain_count(cell))
    return problems


# ============================================================
# Testbench setup
# ============================================================

def write_setup(path, top, chains, lengths, inversions):
    port_lines = []
    for port in top.ports:
        direction = top.direction[port]
        if port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction == "output":
            value = ""
        elif port.startswith("clk"):
            value = "clock"
        elif port.startswith("rst") or port in ("scan_en", "test_mode"):
            value = "1'b1"
        else:
            value = "'0"
        port_lines.append(f"    .{port:<16}({value})")
    width = max(len(str(length)) for length in lengths)
    bindings = ",\n".join(port_lines)
    bus = f"[{chains - 1}:0]"
    text = f"""// ============================================================
// ssim_scan_setup.sv
// Traced chains of {top.name} and its shift-mode binding
// ============================================================

package ssim_scan_setup_pkg;
  localparam int CHAINS                = {chains};
  localparam int MAX_LENGTH            = {max(lengths)};
  localparam int LENGTH [CHAINS]       = '{{{", ".join(f"{length:>{width}}" for length in lengths)}}};
  localparam bit INVERTED [CHAINS]     = '{{{", ".join(str(value) for value in inversions)}}};
endpackage

module ssim_scan_dut (
  input  logic {"":<8} clock,
  input  logic {bus:<8} scan_in,
  output logic {bus:<8} scan_out
);

  {top.name} u_top (
{bindings}
  );

endmodule
"""
    Path(path).write_text(text)


# ============================================================
# Main
# ============================================================

def main():
    parser = argparse.ArgumentParser(description="Trace scan chains and write shift-simulation models")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, type=int)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    modules = {}
    for netlist in args.netlists:
        parse_netlist(netlist, modules)
    if args.top not in modules:
        fail(f"module {args.top} is not in {' '.join(args.netlists)}")

    library = parse_liberty(args.liberty)
    kit = {group.args[0]: group for group in library.groups[0].children("cell")}
    used = sorted({cell for module in modules.values() for cell, _, _ in module.instances}
                  - set(modules))
    cells = {}
    macros = {}
    models = []
    for name in used:
        if name in kit:
            cells[name] = Cell(kit[name])
            models.append(cells[name].verilog())
        elif sram_ports(name):
            macros[name] = sram_ports(name)
            models.append(sram_stub(name, macros[name]))
        else:
            fail(f"no model for {name}: not in the Liberty file, the SRAM kit or the netlists")
    (out / "cells.v").write_text("".join(models))
    print(f"models: {len(cells)} cells, {len(macros)} SRAM stubs")

    design = Design(modules, cells, macros)
    present = design.chain_count(args.top)
    if present != args.chains:
        fail(f"{args.top} has {present} scan_in bits, expected {args.chains}")

    lengths = []
    inversions = []
    for chain in range(args.chains):
        length, inverted, flops, blocks = design.trace(args.top, chain)
        passed = " ".join(f"{name}[{inner}]" for name, inner in blocks)
        print(f"trace chain {chain:>2}: {length:>5} flops ({len(flops)} local{', ' + passed if passed else ''})"
              f"{', inverted' if inverted else ''}")
        lengths.append(length)
        inversions.append(inverted)

    problems = check_coverage(design, args.top, args.chains)
    for problem in problems:
        print(f"coverage: {problem}")
    for name in [args.top] + sorted({cell for _, cell in design.blocks(args.top)}):
        print(f"scan flops in {name}: {len(design.scan_flops(name))}")
        spares = [flop for flop in design.scan_flops(name) if SPARE.match(flop)]
        if spares:
            print(f"spare flops off the chains in {name}: {len(spares)}")

    write_setup(out / "ssim_scan_setup.sv", modules[args.top], args.chains, lengths, inversions)
    blocks = sorted({cell for _, cell in design.blocks(args.top)})
    (out / "config.vlt").write_text("`verilator_config\n" + "".join(
        f'no_inline -module "{block}"\n' for block in blocks))
    return 3 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
