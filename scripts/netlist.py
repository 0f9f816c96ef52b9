# -----------------------------------------------------------------------------
# netlist.py : structural Verilog reader and writer for the checks
# -----------------------------------------------------------------------------

import glob
import os
import re
import subprocess


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+\s*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=#])
""", re.X | re.S)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}
PORT_KINDS   = {"input", "output", "inout"}


# =============================================================================
# Reading
# =============================================================================

def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: unparsed text {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


def constant_bits(literal):
    width, rest = literal.replace(" ", "").split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}
    if base == "d":
        if any(c in "xz?" for c in digits):
            raise NetlistError(f"unsupported constant {literal}")
        value = bin(int(digits))[2:]
    elif base in per_digit:
        value = ""
        for digit in digits:
            if digit in "xz?":
                value += ("z" if digit == "?" else digit) * per_digit[base]
            else:
                value += bin(int(digit, 16))[2:].zfill(per_digit[base])
    else:
        raise NetlistError(f"unsupported constant {literal}")
    size = int(width)
    value = value[-size:].rjust(size, value[0] if value and value[0] in "xz" else "0")
    return [f"1'b{bit}" for bit in value]


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.kinds = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, base):
        if base in self.ranges:
            msb, lsb = self.ranges[base]
            step = -1 if msb >= lsb else 1
            return [bit_name(base, index) for index in range(msb, lsb + step, step)]
        return [base]

    def port_bits(self, kind):
        return [bit for port in self.ports if self.kinds.get(port) == kind for bit in self.bits(port)]


def bit_name(base, index):
    if base.startswith("\\"):
        return f"{base} [{index}]"
    return f"{base}[{index}]"


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return ("end", "", self.tokens[-1][2] if self.tokens else 0)

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"{self.path}:{token[2]}: expected {expected!r}, found {token[1]!r}")
        self.index += 1
        return token

    def identifier(self):
        kind, value, line = self.take()
        if kind == "name":
            return value
        if kind == "escaped":
            return value
        raise NetlistError(f"{self.path}:{line}: expected a name, found {value!r}")

    def integer(self):
        kind, value, line = self.take()
        if kind != "number" or "'" in value:
            raise NetlistError(f"{self.path}:{line}: expected an index, found {value!r}")
        return int(value)

    def range_(self):
        self.take("[")
        msb = self.integer()
        self.take(":")
        lsb = self.integer()
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, value, line = self.peek()
        if value == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            if "'" not in value:
                raise NetlistError(f"{self.path}:{line}: unsized constant {value}")
            return constant_bits(value)
        base = self.identifier()
        if self.peek()[1] != "[":
            return module.bits(base)
        self.take("[")
        high = self.integer()
        if self.peek()[1] == ":":
            self.take(":")
            low = self.integer()
            self.take("]")
            step = -1 if high >= low else 1
            return [bit_name(base, index) for index in range(high, low + step, step)]
        self.take("]")
        return [bit_name(base, high)]

    def declaration(self, module):
        kind = self.take()[1]
        if self.peek()[1] == "signed":
            self.take()
        bounds = self.range_() if self.peek()[1] == "[" else None
        while True:
            name = self.identifier()
            if bounds is not None:
                module.ranges[name] = bounds
            if kind in PORT_KINDS:
                module.kinds[name] = kind
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module):
        master = self.identifier()
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.path}:{self.peek()[2]}: parameters on {master} are not supported")
        instance = Instance(master, self.identifier())
        self.take("(")
        while self.peek()[1] != ")":
            kind, value, line = self.take()
            if value != ".":
                raise NetlistError(f"{self.path}:{line}: positional connection on {instance.name}")
            pin = self.identifier().lstrip("\\")
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.ports.append(self.identifier())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in DECLARATIONS:
                self.declaration(module)
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}:{line}: assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
            elif kind in ("name", "escaped") and value not in ("always", "initial", "parameter",
                                                               "localparam", "function", "task",
                                                               "generate", "specify", "module"):
                self.instance(module)
            else:
                raise NetlistError(f"{self.path}:{line}: unparsed statement at {value!r}")


def read_verilog(path):
    if not os.path.isfile(path):
        raise NetlistError(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    tokens = tokenize(text, path)
    parser = Parser(tokens, path)
    modules = {}
    while parser.peek()[0] != "end":
        module = parser.module()
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path} holds no module")
    for module in modules.values():
        for port in module.ports:
            if port not in module.kinds:
                raise NetlistError(f"{path}: port {port} of {module.name} has no direction")
    return modules


# =============================================================================
# Writing
# =============================================================================

def net_text(bit):
    if bit.startswith("\\") and " [" not in bit:
        return bit + " "
    return bit


def write_verilog(module, path, extra_wires=(), extra_lines=(), header=""):
    with open(path, "w") as out:
        out.write(header)
        out.write(f"module {net_text(module.name)}(")
        out.write(", ".join(net_text(port) for port in module.ports))
        out.write(");\n")
        declared = set()
        for port in module.ports:
            bounds = module.ranges.get(port)
            width = f" [{bounds[0]}:{bounds[1]}]" if bounds else ""
            out.write(f"  {module.kinds[port]}{width} {net_text(port)};\n")
            declared.add(port)
        for name, bounds in module.ranges.items():
            if name not in declared:
                out.write(f"  wire [{bounds[0]}:{bounds[1]}] {net_text(name)};\n")
                declared.add(name)
        scalars = set()
        for instance in module.instances:
            for bits in instance.pins.values():
                scalars.update(bits)
        for left, right in module.assigns:
            scalars.update((left, right))
        for bit in sorted(scalars):
            if bit.startswith("1'b") or bit in declared or "[" in bit and not bit.startswith("\\"):
                continue
            if " [" in bit:
                continue
            out.write(f"  wire {net_text(bit)};\n")
            declared.add(bit)
        for wire in extra_wires:
            if wire not in declared:
                out.write(f"  wire {wire};\n")
        for left, right in module.assigns:
            out.write(f"  assign {net_text(left)} = {net_text(right)};\n")
        for instance in module.instances:
            pins = []
            for pin, bits in instance.pins.items():
                if not bits:
                    pins.append(f".{pin}()")
                elif len(bits) == 1:
                    pins.append(f".{pin}({net_text(bits[0])})")
                else:
                    pins.append(f".{pin}({{{', '.join(net_text(bit) for bit in bits)}}})")
            out.write(f"  {instance.master} {net_text(instance.name)} ({', '.join(pins)});\n")
        for line in extra_lines:
            out.write(f"  {line}\n")
        out.write("endmodule\n")


# =============================================================================
# ASAP7 cell models
# =============================================================================
# The platform ships RVT models only. LVT, SLVT and SRAM-Vt cells share the
# RVT function, so they are simulated with the RVT model of the same name.

def kit_models():
    flow_home = os.environ.get("FLOW_HOME", "")
    folder = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v")))
    empty = os.path.join(folder, "empty.v")
    if not flow_home or not files or not os.path.isfile(empty):
        raise NetlistError(f"ASAP7 cell models not found under {folder} (FLOW_HOME='{flow_home}')")
    files.append(empty)
    outputs = {}
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(\(.*?\))?\s*;(.*?)^\s*endmodule", text, re.M | re.S):
            name, body = match.group(1), match.group(3)
            pins = set()
            for declaration in re.finditer(r"^\s*output\s+(?:reg\s+)?([^;]+);", body, re.M):
                pins.update(pin.strip() for pin in declaration.group(1).split(","))
            outputs[name] = pins
    if not outputs:
        raise NetlistError(f"no modules read from {folder}")
    return files, outputs


def model_name(master, models):
    if master in models:
        return master
    match = re.match(r"^(.*_ASAP7_75t)_(L|SL|SRAM)$", master)
    if match and f"{match.group(1)}_R" in models:
        return f"{match.group(1)}_R"
    return None


SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")


# Flop and latch outputs move 50 ps after the clock edge. Clock gates and
# buffers keep zero delay, so every flop samples before any flop output
# moves, whichever clock branch it sits on.
def flop_output_delays(module, models, delay="0.05"):
    wires = []
    lines = []
    count = 0
    for instance in module.instances:
        model = model_name(instance.master, models)
        if model is None or not SEQUENTIAL.match(model):
            continue
        for pin in models[model]:
            bits = instance.pins.get(pin, [])
            if len(bits) != 1:
                continue
            internal = f"sim_q_{count}"
            count += 1
            wires.append(internal)
            lines.append(f"assign #({delay}) {net_text(bits[0])} = {internal};")
            instance.pins[pin] = [internal]
    return wires, lines


def map_masters(module, models, stubs):
    missing = set()
    for instance in module.instances:
        if instance.master in stubs:
            continue
        model = model_name(instance.master, models)
        if model is None:
            missing.add(instance.master)
        else:
            instance.master = model
    if missing:
        raise NetlistError(f"no cell model for {', '.join(sorted(missing))}")


# =============================================================================
# Databases
# =============================================================================

# netlist.v and masters.txt of a database, written by OpenROAD into out_dir
def dump_database(database, out_dir, openroad, log_name="dump.log"):
    if not os.path.isfile(database):
        raise NetlistError(f"{database} is missing")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "write_netlist.tcl")
    os.makedirs(out_dir, exist_ok=True)
    for name in ("netlist.v", "masters.txt"):
        if os.path.exists(os.path.join(out_dir, name)):
            os.remove(os.path.join(out_dir, name))
    environment = dict(os.environ, DB=database, OUT_DIR=out_dir)
    log = os.path.join(out_dir, log_name)
    try:
        result = subprocess.run(openroad.split() + ["-log", log, script], env=environment,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except FileNotFoundError as error:
        raise NetlistError(f"cannot run openroad: {error}")
    if result.returncode != 0 or not os.path.isfile(os.path.join(out_dir, "masters.txt")):
        raise NetlistError(f"openroad failed on {database} (exit {result.returncode}), see {log}")
    return os.path.join(out_dir, "netlist.v"), read_masters(os.path.join(out_dir, "masters.txt"))


def read_masters(path):
    masters = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "master" and len(fields) == 4:
                masters[fields[1]] = {"type": fields[2], "count": int(fields[3]), "pins": {}}
            elif fields[0] == "pin" and len(fields) == 5 and fields[1] in masters:
                masters[fields[1]]["pins"][fields[2]] = (fields[3], fields[4])
            else:
                raise NetlistError(f"{path}:{number}: unparsed line {line.strip()!r}")
    if not masters:
        raise NetlistError(f"{path} lists no master")
    return masters
