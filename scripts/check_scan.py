#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_scan.py : scan shift simulation of every chain
# -----------------------------------------------------------------------------

import argparse
import os
import random
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl

FLOP     = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
SCAN     = re.compile(r"^SDF")
BUFFER   = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
GATE     = re.compile(r"^ICG")

failures = 0


def plain(name):
    return name.lstrip("\\")


def result(ok, item, text):
    global failures
    if not ok:
        failures += 1
    print(f"{'PASS' if ok else 'FAIL'}  {item:<24} {text}", flush=True)


def stop(item, text):
    result(False, item, text)
    print(f"SCAN FAIL  {failures} failed")
    sys.exit(1)


# =============================================================================
# Synchronizers named in the RTL
# =============================================================================
# Instance paths of tmu_reset_sync and tmu_sync under the level's top module,
# without generate scopes.

def synchronizer_paths(rtl_dir, top):
    bodies = {}
    for name in sorted(os.listdir(rtl_dir)):
        if name.endswith(".sv") or name.endswith(".v"):
            with open(os.path.join(rtl_dir, name)) as handle:
                text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
            for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
                bodies[match.group(1)] = match.group(2)
    if top not in bodies:
        raise nl.NetlistError(f"module {top} not found in {rtl_dir}")

    found = {"tmu_reset_sync": [], "tmu_sync": []}

    def walk(module, prefix):
        pattern = r"^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\("
        for match in re.finditer(pattern, bodies[module], re.M | re.S):
            child, instance = match.group(1), match.group(2)
            if child not in bodies:
                continue
            path = prefix + instance
            if child in found:
                found[child].append(path)
            else:
                walk(child, path + ".")

    walk(top, "")
    return found


# =============================================================================
# Connectivity
# =============================================================================

class Design:
    def __init__(self, module, masters):
        self.module = module
        self.masters = masters
        self.alias = {}
        for left, right in module.assigns:
            self.alias[self.net(left)] = self.net(right)
        self.loads = {}
        self.driver = {}
        for bit in module.port_bits("input"):
            self.driver[self.net(bit)] = ("port", bit)
        self.outputs = {}
        for bit in module.port_bits("output"):
            self.outputs.setdefault(self.net(bit), []).append(bit)
        for index, instance in enumerate(module.instances):
            master = masters.get(instance.master)
            if master is None:
                raise nl.NetlistError(f"{instance.master} of {instance.name} is not in the master list")
            for pin, bits in instance.pins.items():
                for offset, bit in enumerate(bits):
                    pin_name = self.pin_bit(instance, pin, offset)
                    if pin_name not in master["pins"]:
                        raise nl.NetlistError(f"{instance.master} has no pin {pin_name}")
                    direction = master["pins"][pin_name][0]
                    net = self.net(bit)
                    if direction == "OUTPUT":
                        self.driver[net] = (index, pin_name)
                    else:
                        self.loads.setdefault(net, []).append((index, pin_name))

    def net(self, bit):
        seen = 0
        while bit in self.alias and seen < 64:
            bit = self.alias[bit]
            seen += 1
        return bit

    def pin_bit(self, instance, pin, offset):
        width = len(instance.pins[pin])
        if width == 1 and pin in self.masters[instance.master]["pins"]:
            return pin
        return f"{pin}[{width - 1 - offset}]"

    def pin_net(self, index, pin_name):
        instance = self.module.instances[index]
        match = re.match(r"^(.*)\[(\d+)\]$", pin_name)
        if pin_name in instance.pins:
            bits = instance.pins[pin_name]
            return self.net(bits[0]) if bits else None
        if match and match.group(1) in instance.pins:
            bits = instance.pins[match.group(1)]
            position = len(bits) - 1 - int(match.group(2))
            return self.net(bits[position]) if 0 <= position < len(bits) else None
        return None

    def output_pin(self, index):
        master = self.masters[self.module.instances[index].master]
        outputs = [pin for pin, (direction, _) in master["pins"].items() if direction == "OUTPUT"]
        return outputs[0] if len(outputs) == 1 else None

    def is_block(self, index):
        return self.masters[self.module.instances[index].master]["type"] == "BLOCK"

    # Terminals reached from a net through buffers and inverters
    def successors(self, net, parity, depth=0):
        found = []
        if depth > 64 or net is None:
            return found
        for bit in self.outputs.get(net, []):
            if bit.startswith("scan_out["):
                found.append(("out", bit, parity))
        for index, pin in self.loads.get(net, []):
            master = self.module.instances[index].master
            if SCAN.match(master) and pin == "SI":
                found.append(("flop", index, parity))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                invert = 1 if INVERTER.match(master) else 0
                output = self.pin_net(index, self.output_pin(index) or "")
                found += self.successors(output, parity ^ invert, depth + 1)
            elif self.is_block(index) and pin.startswith("scan_in["):
                found.append(("block", (index, pin), parity))
        return found

    # Flops whose D input a net reaches through buffers
    def flops_fed(self, net, depth=0):
        found = []
        for index, pin in self.loads.get(net, []) if depth < 16 else []:
            master = self.module.instances[index].master
            if FLOP.match(master) and pin == "D":
                found.append(index)
            elif pin == "A" and BUFFER.match(master):
                found += self.flops_fed(self.pin_net(index, self.output_pin(index) or ""), depth + 1)
        return found

    # Flop that drives a net through buffers and inverters
    def source_flop(self, net):
        for step in range(16):
            source = self.driver.get(net)
            if source is None or source[0] == "port":
                return None
            master = self.module.instances[source[0]].master
            if FLOP.match(master):
                return source[0]
            if not (BUFFER.match(master) or INVERTER.match(master)):
                return None
            net = self.pin_net(source[0], "A")
        return None

    def clock_source(self, net):
        for step in range(64):
            source = self.driver.get(net)
            if source is None:
                return None
            if source[0] == "port":
                return source[1]
            index = source[0]
            master = self.module.instances[index].master
            if GATE.match(master):
                net = self.pin_net(index, "CLK")
            elif BUFFER.match(master) or INVERTER.match(master):
                net = self.pin_net(index, "A")
            else:
                return None
        return None


# =============================================================================
# Chain tracing
# =============================================================================

# Elements, parity, end and error of the chain from scan_in[bit]
def trace_chain(design, bit):
    elements = []
    visited = set()
    net = design.net(f"scan_in[{bit}]")
    parity = 0
    for step in range(len(design.module.instances) + 2):
        found = design.successors(net, parity)
        if len(found) != 1:
            names = [describe(design, item) for item in found[:4]]
            what = "ends in nothing" if not found else "forks into " + ", ".join(names)
            return elements, parity, None, f"{what} after {count_flops(elements)} flops"
        kind, target, parity = found[0]
        if kind == "out":
            return elements, parity, target, None
        if kind == "flop":
            if target in visited:
                return elements, parity, None, f"loops back to {plain(design.module.instances[target].name)}"
            visited.add(target)
            elements.append(("flop", target))
            parity ^= 1
            net = design.pin_net(target, "QN")
        else:
            index, pin = target
            elements.append(("block", target))
            net = design.pin_net(index, pin.replace("scan_in", "scan_out"))
    return elements, parity, None, "does not end"


def count_flops(elements):
    return sum(1 for kind, _ in elements if kind == "flop")


def describe(design, item):
    kind, target, _ = item
    if kind == "out":
        return target
    if kind == "flop":
        return plain(design.module.instances[target].name)
    return f"{plain(design.module.instances[target[0]].name)}/{target[1]}"


# =============================================================================
# Simulation
# =============================================================================

def block_stubs(masters, path):
    with open(path, "w") as out:
        for name, master in sorted(masters.items()):
            if master["type"] != "BLOCK":
                continue
            buses = {}
            for pin, (direction, signal) in master["pins"].items():
                if signal in ("POWER", "GROUND"):
                    continue
                match = re.match(r"^(.*)\[(\d+)\]$", pin)
                base, index = (match.group(1), int(match.group(2))) if match else (pin, None)
                entry = buses.setdefault(base, [direction, -1])
                if index is not None:
                    entry[1] = max(entry[1], index)
            ports = []
            for base, (direction, msb) in sorted(buses.items()):
                kind = {"INPUT": "input", "OUTPUT": "output"}.get(direction, "inout")
                width = f"[{msb}:0] " if msb >= 0 else ""
                ports.append(f"  {kind} {width}{base}")
            out.write(f"module {name} (\n" + ",\n".join(ports) + "\n);\n")
            # A hardened block passes its chains straight through, so the
            # level above tests only its own wiring to the block's scan pins.
            if "scan_in" in buses and "scan_out" in buses:
                out.write("  assign scan_out = scan_in;\n")
            out.write("endmodule\n\n")


def testbench(module, clocks, cycles, path):
    connections = []
    for port in module.ports:
        kind = module.kinds[port]
        bounds = module.ranges.get(port)
        width = abs(bounds[0] - bounds[1]) + 1 if bounds else 1
        if port == "scan_in":
            connections.append(f".scan_in(scan_in_drive)")
        elif port == "scan_out":
            connections.append(f".scan_out(scan_out_seen)")
        elif kind != "input":
            connections.append(f".{port}()")
        elif port in clocks:
            connections.append(f".{port}(clock)")
        elif port in ("scan_en", "test_mode") or port.endswith("rst_n"):
            connections.append(f".{port}({width}'b1)")
        else:
            connections.append(f".{port}({{{width}{{1'b0}}}})")
    chains_in = len(module.bits("scan_in"))
    chains_out = len(module.bits("scan_out"))
    with open(path, "w") as out:
        out.write(f"""`timescale 1ns/1ps
module scan_tb;
  reg  [{chains_in - 1}:0] pattern [0:{cycles - 1}];
  reg  [{chains_in - 1}:0] scan_in_drive;
  wire [{chains_out - 1}:0] scan_out_seen;
  reg clock;
  integer cycle;
  integer log;

  {module.name} dut ({', '.join(connections)});

  // scan_in settles before the sample, the sample comes before the edge
  initial begin
    $readmemb("patterns.txt", pattern);
    log = $fopen("observed.txt", "w");
    clock = 1'b0;
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in_drive = pattern[cycle];
      #4 $fwrite(log, "%b\\n", scan_out_seen);
      #1 clock = 1'b1;
      #5 clock = 1'b0;
    end
    $fclose(log);
    $finish;
  end
endmodule
""")


def chain_pattern(bit, length):
    bits = [index % 2 for index in range(16)]
    bits += [1] + [0] * 15
    bits += [0] + [1] * 15
    generator = random.Random(7919 * (bit + 1))
    bits += [generator.randint(0, 1) for _ in range(length - len(bits))]
    return bits


def run(command, cwd, log, timeout):
    with open(log, "w") as handle:
        try:
            completed = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                       timeout=timeout)
        except FileNotFoundError as error:
            return f"cannot run {command[0]}: {error}"
        except subprocess.TimeoutExpired:
            return f"{command[0]} timed out after {timeout} s"
    if completed.returncode != 0:
        return f"{command[0]} exit {completed.returncode}, see {log}"
    return None


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--openroad", default="openroad -no_init -no_splash -exit -threads 1")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    start = time.time()
    out_dir = os.path.abspath(args.out)

    print(f"scan: {args.db}")
    try:
        netlist_path, masters = nl.dump_database(args.db, out_dir, args.openroad)
        modules = nl.read_verilog(netlist_path)
        module = list(modules.values())[0]
        design = Design(module, masters)
        synchronizers = synchronizer_paths(args.rtl, module.name)
    except nl.NetlistError as error:
        stop("netlist", str(error))

    # =========================================================================
    # Structure
    # =========================================================================

    if "scan_in" not in module.kinds or "scan_out" not in module.kinds:
        stop("chain_count", f"{module.name} has no scan_in or scan_out port")
    chains = len(module.bits("scan_in"))
    outputs = len(module.bits("scan_out"))
    result(chains == outputs and chains > 0, "chain_count",
           f"{chains} scan inputs, {outputs} scan outputs")

    instances = module.instances

    def label(index):
        return plain(instances[index].name)
    scan_flops = {index for index, instance in enumerate(instances) if SCAN.match(instance.master)}
    all_flops = {index for index, instance in enumerate(instances) if FLOP.match(instance.master)}

    traced = {}
    chained = {}
    for bit in range(chains):
        elements, parity, end, error = trace_chain(design, bit)
        flops = count_flops(elements)
        blocks = [target for kind, target in elements if kind == "block"]
        for kind, target in elements:
            if kind == "flop":
                chained[target] = bit
        if error is None and end != f"scan_out[{bit}]":
            error = f"ends at {end}"
        via = "".join(f", through {label(index)}/{pin}" for index, pin in blocks)
        polarity = "inverting" if parity else "non-inverting"
        result(error is None, f"trace_{bit}",
               error or f"{flops} flops, {polarity}{via}")
        traced[bit] = (elements, parity, error)

    result(len(chained) == len(scan_flops), "chain_cover",
           f"{len(chained)} of {len(scan_flops)} scan flops on a chain")

    # Clock domain of every chained flop
    domains = {}
    for bit in range(chains):
        elements, _, _ = traced[bit]
        sources = {}
        for kind, target in elements:
            if kind == "flop":
                source = design.clock_source(design.pin_net(target, "CLK"))
                sources.setdefault(source, []).append(label(target))
        domains[bit] = sources
        if not sources:
            result(bool(elements) or traced[bit][2] is None, f"domain_{bit}", "no flops at this level")
            continue
        if None in sources:
            result(False, f"domain_{bit}", f"no clock port found for {sources[None][0]}")
            continue
        names = ", ".join(f"{clock} ({len(flops)})" for clock, flops in sorted(sources.items()))
        result(len(sources) == 1, f"domain_{bit}", names)

    # =========================================================================
    # Synchronizers
    # =========================================================================

    def flops_under(path):
        pattern = re.compile(r"(^|\.)" + re.escape(path) + r"\.")
        return [index for index in all_flops if pattern.search(label(index))]

    for kind in ("tmu_reset_sync", "tmu_sync"):
        for path in synchronizers[kind]:
            members = flops_under(path)
            scanned = [label(index) for index in members if index in scan_flops and index not in chained]
            on_chain = [f"{label(index)} on chain {chained[index]}" for index in members if index in chained]
            ok = members and not scanned and not on_chain
            if not members:
                text = f"{kind} {path} has no flop in the netlist"
            elif scanned or on_chain:
                text = "; ".join(on_chain + scanned)
            else:
                text = f"{len(members)} plain flops, none on a chain"
            result(bool(ok), f"sync_{path}", text)
    if not synchronizers["tmu_reset_sync"]:
        reset_flops = design.flops_fed(design.net("rst_n"))
        names = ", ".join(f"{label(index)}{' on chain ' + str(chained[index]) if index in chained else ''}"
                          for index in reset_flops) or "no flop directly"
        result(True, "reset_sync",
               f"{module.name} holds no reset synchronizer, its rst_n is synchronous ({names})")

    # Reset of every hardened block, which the specification drives from a register
    for index, instance in enumerate(instances):
        if not design.is_block(index) or "rst_n" not in instance.pins:
            continue
        source = design.source_flop(design.pin_net(index, "rst_n"))
        where = f"{label(source)}{', chain ' + str(chained[source]) if source in chained else ''}" \
            if source is not None else "no register"
        result(source is not None, f"reset_{label(index)}", f"rst_n from {where}")

    # Plain flops are allowed only in synchronizers
    in_sync = set()
    for kind in synchronizers:
        for path in synchronizers[kind]:
            in_sync.update(flops_under(path))
    unscanned = sorted(label(index) for index in all_flops - scan_flops - in_sync)
    result(not unscanned, "plain_flops",
           f"{len(unscanned)} non-scan flops outside the synchronizers {' '.join(unscanned[:3])}")

    # =========================================================================
    # Shift simulation
    # =========================================================================

    clocks = sorted({clock for sources in domains.values() for clock in sources if clock})
    for index in all_flops:
        clock = design.clock_source(design.pin_net(index, "CLK"))
        if clock and clock not in clocks:
            clocks.append(clock)
    lengths = {bit: count_flops(traced[bit][0]) for bit in range(chains)}
    pattern_length = 112
    cycles = max(lengths.values()) + pattern_length + 4
    patterns = {bit: chain_pattern(bit, pattern_length) for bit in range(chains)}

    try:
        files, models = nl.kit_models()
        stubs = {name for name, master in masters.items() if master["type"] == "BLOCK"}
        nl.map_masters(module, models, stubs)
        wires, lines = nl.flop_output_delays(module, models)
        nl.write_verilog(module, os.path.join(out_dir, "sim_netlist.v"), wires, lines,
                         header="`timescale 1ns/1ps\n")
    except nl.NetlistError as error:
        stop("simulation", str(error))
    block_stubs(masters, os.path.join(out_dir, "blocks.v"))
    testbench(module, clocks, cycles, os.path.join(out_dir, "scan_tb.v"))
    with open(os.path.join(out_dir, "patterns.txt"), "w") as out:
        for cycle in range(cycles):
            row = "".join(str(patterns[bit][cycle]) if cycle < pattern_length else "0"
                          for bit in reversed(range(chains)))
            out.write(row + "\n")
    if os.path.exists(os.path.join(out_dir, "observed.txt")):
        os.remove(os.path.join(out_dir, "observed.txt"))

    compile_start = time.time()
    error = run(["iverilog", "-g2005", "-o", "scan.vvp", "-s", "scan_tb", "scan_tb.v",
                 "sim_netlist.v", "blocks.v"] + files,
                out_dir, os.path.join(out_dir, "iverilog.log"), args.timeout)
    if error:
        stop("simulation", error)
    error = run(["vvp", "-n", "scan.vvp"], out_dir, os.path.join(out_dir, "vvp.log"), args.timeout)
    if error:
        stop("simulation", error)
    simulation_seconds = time.time() - compile_start

    try:
        with open(os.path.join(out_dir, "observed.txt")) as handle:
            observed = [line.strip() for line in handle]
    except OSError as error:
        stop("simulation", f"no observed values: {error}")
    if len(observed) != cycles or any(not re.fullmatch(r"[01xz]{%d}" % chains, line) for line in observed):
        stop("simulation", f"observed.txt has {len(observed)} of {cycles} well-formed lines")

    for bit in range(chains):
        seen = [line[chains - 1 - bit] for line in observed]
        elements, parity, trace_error = traced[bit]
        length = lengths[bit]
        expected = [str(value ^ parity) for value in patterns[bit]]
        window = seen[length:length + pattern_length]
        wrong = sum(1 for got, want in zip(window, expected) if got != want)
        unknown = sum(1 for got in window if got in "xz")
        text = f"{length} cycles, {'inverted' if parity else 'not inverted'}"
        if wrong:
            measured = None
            for delay in range(cycles - pattern_length + 1):
                for flip in (0, 1):
                    if all(seen[delay + i] == str(patterns[bit][i] ^ flip) for i in range(pattern_length)):
                        measured = (delay, flip)
                        break
                if measured:
                    break
            found = (f"pattern returns after {measured[0]} cycles"
                     f"{', inverted' if measured[1] else ''}" if measured else "pattern never returns")
            text += f", {wrong} of {pattern_length} bits wrong ({unknown} unknown), {found}"
        else:
            text += f", {pattern_length} bits returned"
        result(wrong == 0 and trace_error is None, f"shift_{bit}", text)

    print(f"scan: {chains} chains, {len(scan_flops)} scan flops, {cycles} shift cycles, "
          f"simulation {simulation_seconds:.0f} s, total {time.time() - start:.0f} s")
    print(f"SCAN {'FAIL' if failures else 'PASS'}  {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"FAIL  crash                {type(error).__name__}: {error}")
        print("SCAN FAIL  the check did not finish")
        raise
