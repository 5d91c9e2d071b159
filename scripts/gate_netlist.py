"""Gate-level netlist reader"""

import os
import re
import shutil
import subprocess
import sys
import threading
from collections import defaultdict

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.VERBOSE | re.DOTALL)

CONSTANT_BITS = {"0": "1'b0", "1": "1'b1", "x": "1'bx", "z": "1'bz", "?": "1'bz"}


def fail(message):
    print(f"FAIL {message}", flush=True)
    sys.exit(1)


def tokens(text):
    position = 0
    found = []
    for match in TOKEN.finditer(text):
        if match.start() != position:
            fail(f"netlist: cannot read text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind != "space":
            found.append((kind, match.group()))
    if position != len(text):
        fail(f"netlist: cannot read text at offset {position}")
    return found


def constant_bits(text):
    size, _, value = text.partition("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = [bit for digit in digits for bit in (list("xxxx") if digit in "xz?" else f"{int(digit, 16):04b}")]
    else:
        bits = list(f"{int(digits, 8 if base == 'o' else 10):b}")
    width = int(size) if size else len(bits)
    bits = (["0"] * width + bits)[-width:]
    return [CONSTANT_BITS[bit] for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name, index=None, low=None):
        if index is None:
            if name not in self.ranges:
                return [name]
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        if low is None:
            return [f"{name}[{index}]"]
        step = -1 if index >= low else 1
        return [f"{name}[{bit}]" for bit in range(index, low + step, step)]


class Reader:
    def __init__(self, text):
        self.items = tokens(text)
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.items[position] if position < len(self.items) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if value is None:
            fail("netlist: unexpected end of file")
        if expected is not None and value != expected:
            fail(f"netlist: expected '{expected}' near token {self.index}, found '{value}'")
        self.index += 1
        return kind, value

    def identifier(self):
        kind, value = self.take()
        if kind == "escaped":
            return value
        if kind != "name":
            fail(f"netlist: expected a name, found '{value}'")
        return value

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        if kind == "constant":
            self.take()
            return constant_bits(value)
        if kind == "number":
            self.take()
            return constant_bits(f"32'd{value}")
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            index = int(self.take()[1])
            low = None
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take()[1])
            self.take("]")
            return module.bits(name, index, low)
        return module.bits(name)

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value = self.take()
                if kind in ("name", "escaped"):
                    module.port_order.append(value)
            self.take(")")
        self.take(";")

        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.take()
                span = self.range() if self.peek()[1] == "[" else None
                while True:
                    name = self.identifier()
                    if span is not None:
                        module.ranges[name] = span
                    if value in ("input", "output", "inout"):
                        module.ports[name] = value
                    if self.take()[1] == ";":
                        break
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    fail(f"netlist: assign of {len(right)} bits to {len(left)} bits")
                module.assigns += list(zip(left, right))
            elif kind in ("name", "escaped"):
                cell = self.identifier()
                if self.peek()[1] == "#":
                    self.take("#")
                    self.take("(")
                    depth = 1
                    while depth:
                        symbol = self.take()[1]
                        depth += {"(": 1, ")": -1}.get(symbol, 0)
                name = self.identifier()
                self.take("(")
                pins = {}
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.identifier()
                    self.take("(")
                    pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances[name] = (cell, pins)
            else:
                fail(f"netlist: unexpected '{value}' in module {module.name}")


def read_modules(path):
    with open(path) as handle:
        reader = Reader(handle.read())
    modules = {}
    while reader.peek()[1] is not None:
        if reader.peek()[1] == "module":
            module = reader.module()
            modules[module.name] = module
        else:
            reader.take()
    return modules


def cell_directions(paths):
    """Pin directions of every cell in the kit's Verilog models"""
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            pins = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b(?:\s+wire)?\s*(\[[^\]]*\])?([^;]*);",
                                           match.group(2)):
                for pin in declaration.group(3).split(","):
                    if pin.strip():
                        pins[pin.strip()] = declaration.group(1)
            directions[match.group(1)] = pins
    return directions


class Netlist:
    """A flat design: every net bit with its driver and its loads, aliases merged"""

    def __init__(self, path, directions, top="hsr"):
        print(f"netlist: reading {path}", flush=True)
        modules = read_modules(path)
        if top not in modules:
            fail(f"netlist: {path} has no module {top}")
        self.module = modules[top]
        self.directions = directions
        self.alias = {}
        for left, right in self.module.assigns:
            self.join(left, right)

        self.drivers = {}
        self.loads = defaultdict(list)
        for name, direction in self.module.ports.items():
            for bit in self.module.bits(name):
                net = self.net(bit)
                if direction == "input":
                    self.drivers[net] = ("port", bit)
                else:
                    self.loads[net].append(("port", bit))
        missing = set()
        for name, (cell, pins) in self.module.instances.items():
            if cell not in directions:
                missing.add(cell)
                continue
            for pin, bits in pins.items():
                direction = directions[cell].get(pin)
                for offset, bit in enumerate(bits):
                    net = self.net(bit)
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                    if direction == "output":
                        self.drivers[net] = (name, pin_bit)
                    else:
                        self.loads[net].append((name, pin_bit))
        if missing:
            fail(f"netlist: no model for cells {', '.join(sorted(missing))}")
        print(f"netlist: {len(self.module.instances)} instances, {len(self.module.ports)} ports", flush=True)

    def net(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def join(self, left, right):
        left, right = self.net(left), self.net(right)
        if left != right:
            if self.rank(left) > self.rank(right):
                left, right = right, left
            self.alias[left] = right

    def rank(self, bit):
        if bit.startswith("1'b"):
            return 2
        return 1 if bit.split("[")[0] in self.module.ports else 0

    def cell(self, instance):
        return self.module.instances[instance][0]

    def pin_net(self, instance, pin):
        bits = self.module.instances[instance][1].get(pin)
        return self.net(bits[0]) if bits else None

    def ports(self, direction):
        return [(name, self.module.bits(name)) for name in self.module.port_order
                if self.module.ports.get(name) == direction]


def kit_models():
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("PDK_ROOT is not set")
    cells = os.path.join(root, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
    sram = os.path.join(root, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    paths = {
        "cells": os.path.join(cells, "sg13g2_stdcell.v"),
        "primitives": os.path.join(cells, "sg13g2_udp.v"),
        "sram": os.path.join(sram, "RM_IHPSG13_1P_256x64_c2_bm_bist.v"),
        "sram_core": os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    }
    for path in paths.values():
        if not os.path.isfile(path):
            fail(f"kit model {path} is missing")
    return paths


def write_cell_models(models, folder):
    """Write the kit's cell models with a 100 ps clock-to-output on every flop and no timing checks"""
    os.makedirs(folder, exist_ok=True)
    with open(models["cells"]) as handle:
        text = handle.read()

    # Delay Q because, at zero delay, a flop behind a longer buffer chain samples the new Q of its
    # neighbour on the same edge. Clock gates keep zero delay, since their output is a clock.
    # Drive the delayed copies of the inputs directly and drop the timing checks, because Icarus 12 leaves
    # the delayed signals of a timing check undriven, which makes every flop unknown.
    def adapt(match):
        body = match.group(0)
        name = match.group(1)
        body = re.sub(r"^\s*\$(setuphold|recrem|setup|hold|width|recovery|removal)\s*\(.*\);\s*$\n?", "", body,
                      flags=re.M)
        for declaration in re.finditer(r"^(\s*)wire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;", body, re.M):
            signals = [signal.strip() for signal in declaration.group(2).split(",")]
            assigns = "".join(f"\n{declaration.group(1)}assign {signal} = {signal[len('delayed_'):]};"
                              for signal in signals)
            body = body.replace(declaration.group(0), declaration.group(0) + assigns, 1)
        if "ihp_dff" in body and "lgcp" not in name:
            body = re.sub(r"^(\s*)(buf|not)\s*\(\s*(Q|Q_N)\s*,", r"\1\2 #(0.1) (\3,", body, flags=re.M)
        return body

    patched, count = re.subn(r"^module\s+(\w+).*?^endmodule", adapt, text, flags=re.M | re.S)
    delayed = len(re.findall(r"#\(0\.1\) \(Q", patched))
    driven = len(re.findall(r"assign delayed_", patched))
    if count == 0 or delayed == 0 or driven == 0 or "$setuphold" in patched:
        fail(f"cell models: the flop models in {models['cells']} do not have the expected form")
    path = os.path.join(folder, "sg13g2_stdcell_delayed.v")
    with open(path, "w") as handle:
        handle.write(f"// Generated by scripts/gate_netlist.py from {models['cells']}\n")
        handle.write(patched)
    print(f"cell models: {delayed} flop outputs delayed by 100 ps, {driven} delayed inputs driven directly, "
          f"in {path}", flush=True)
    return [models["primitives"], path, models["sram_core"], models["sram"]]


def port_include(netlist, path):
    """Declare a variable for every port and instantiate the design on them"""
    lines = ["// Generated by scripts/gate_netlist.py from the netlist's port list", ""]
    for name in netlist.module.port_order:
        direction = netlist.module.ports[name]
        span = netlist.module.ranges.get(name)
        width = f"[{span[0]}:{span[1]}] " if span else ""
        base = name.lstrip("\\")
        if direction == "input":
            lines.append(f"reg {width}{base} = 0;")
        else:
            lines.append(f"wire {width}{base};")
    lines += ["", f"{netlist.module.name} dut ("]
    connections = [f"  .{name.lstrip(chr(92))}({name.lstrip(chr(92))})" for name in netlist.module.port_order]
    lines += [",\n".join(connections), ");", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def require_tools(*tools):
    for tool in tools:
        if shutil.which(tool) is None:
            fail(f"tool {tool} is not installed")
    if "iverilog" in tools:
        version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()
        print(f"tools: {version[0] if version else 'iverilog of unknown version'} at {shutil.which('iverilog')}",
              flush=True)


def run(command, log, limit, prefix):
    """Run a tool under a time limit, echo its progress lines and keep its whole output in a log"""
    print(f"{prefix} {' '.join(command[:3])} ...", flush=True)
    lines = []
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        watchdog = threading.Timer(limit, process.kill)
        watchdog.start()
        for line in process.stdout:
            handle.write(line)
            lines.append(line.rstrip())
            if line.startswith((prefix, "PASS", "FAIL", "UNKNOWN")) or "error" in line.lower():
                print(line.rstrip(), flush=True)
        process.wait()
        timed_out = not watchdog.is_alive()
        watchdog.cancel()
    if timed_out:
        fail(f"{command[0]} ran past {limit} s")
    if process.returncode != 0:
        print("\n".join(lines[-20:]))
        fail(f"{command[0]} ended with status {process.returncode}, see {log}")
    return lines


def open_netlist(path, out):
    """Check the tools and the netlist, and read it with the kit's cell directions"""
    require_tools("iverilog", "vvp")
    if not os.path.isfile(path):
        fail(f"netlist {path} is missing")
    os.makedirs(out, exist_ok=True)
    models = kit_models()
    directions = cell_directions([models["cells"], models["sram"]])
    return models, directions, Netlist(path, directions)


def simulate(bench, top, netlist_path, models, out, limit, prefix, options=()):
    """Compile a bench on the netlist with the adapted cell models in Icarus and run it"""
    cells = write_cell_models(models, os.path.join(out, "cells"))
    simulation = os.path.join(out, top.replace("_tb", "") + ".vvp")
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-o", simulation, "-I", out, *options, "-s", top, bench,
         netlist_path] + cells, os.path.join(out, "compile.log"), 240, prefix)
    return run(["vvp", "-n", simulation], os.path.join(out, "simulation.log"), limit, prefix)

