#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import subprocess
import sys
import time

# The specification's limit on flops per chain
MAX_CHAIN_LENGTH = 700

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
LIBERTY_GROUPS = ["AO", "OA", "SIMPLE", "INVBUF", "SEQ"]
LIBERTY_FLAVOURS = ["LVT", "SLVT"]
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODELS = [os.path.join(ROOT, "model/icg_model.sv"), os.path.join(ROOT, "model/fakeregfile_128x64.sv")]

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")


def say(text):
    print(f"scan_shift: {text}", flush=True)


class Netlist:
    """One module of a flat gate-level netlist, as OpenROAD writes it."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.path = path
        self.text = text
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = {}
        self.parse()

    # Split a statement into identifiers, numbers and punctuation
    @staticmethod
    def tokens(statement):
        pattern = r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{}.,:=;]"
        return re.findall(pattern, statement)

    def parse(self):
        match = re.search(r"\bmodule\s+(\\\S+|\w+)", self.text)
        if not match:
            raise SystemExit(f"scan_shift: no module in {self.path}")
        self.name = match.group(1).lstrip("\\")
        body = self.text[match.end():self.text.index("endmodule", match.end())]
        header_end = body.index(";")
        for statement in body[header_end + 1:].split(";"):
            tokens = self.tokens(statement)
            if not tokens:
                continue
            keyword = tokens[0]
            if keyword in ("input", "output", "inout", "wire"):
                self.declare(tokens)
            elif keyword == "assign":
                self.assign(tokens)
            else:
                self.instance(tokens)

    def declare(self, tokens):
        keyword = tokens[0]
        rest = tokens[1:]
        width = None
        if rest and rest[0] == "[":
            width = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for name in rest:
            if name == ",":
                continue
            if width is not None:
                self.widths[name] = width
            if keyword != "wire":
                self.ports[name] = keyword

    def bits(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    # Turn a connection expression into its bits, MSB first
    def expression(self, tokens):
        bits = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("{", "}", ","):
                position += 1
                continue
            if re.match(r"\d+'", token):
                size, value = token.split("'")
                digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0]]))[2:]
                bits += [f"const{bit}" for bit in digits.zfill(int(size))[-int(size):]]
                position += 1
                continue
            if position + 1 < len(tokens) and tokens[position + 1] == "[":
                if tokens[position + 3] == ":":
                    msb, lsb = int(tokens[position + 2]), int(tokens[position + 4])
                    step = -1 if msb >= lsb else 1
                    bits += [f"{token}[{i}]" for i in range(msb, lsb + step, step)]
                    position += 6
                else:
                    bits.append(f"{token}[{tokens[position + 2]}]")
                    position += 4
                continue
            bits += self.bits(token)
            position += 1
        return bits

    def assign(self, tokens):
        split = tokens.index("=")
        targets = self.expression(tokens[1:split])
        sources = self.expression(tokens[split + 1:])
        for target, source in zip(targets, sources):
            self.assigns[target] = source

    def instance(self, tokens):
        master = tokens[0].lstrip("\\")
        name = tokens[1]
        pins = {}
        position = 2
        while position < len(tokens):
            if tokens[position] == "." and position + 2 < len(tokens):
                pin = tokens[position + 1]
                depth = 0
                end = position + 2
                while True:
                    if tokens[end] == "(":
                        depth += 1
                    elif tokens[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                pins[pin] = self.expression(tokens[position + 3:end])
                position = end + 1
            else:
                position += 1
        self.instances[name] = (master, pins)


class Level:
    """A netlist with the pin directions of its cells and macros."""

    def __init__(self, netlist, directions, macros):
        self.netlist = netlist
        self.macros = macros
        self.drivers = {}
        for name, (master, pins) in netlist.instances.items():
            for pin, bits in pins.items():
                if not bits or directions.get(master, {}).get(pin) != "output":
                    continue
                if master in macros:
                    width = len(bits)
                    for index, bit in enumerate(bits):
                        self.drivers[bit] = (name, f"{pin}[{width - 1 - index}]" if width > 1 else pin)
                else:
                    self.drivers[bits[0]] = (name, pin)

    def pin_bit(self, instance, pin):
        master, pins = self.netlist.instances[instance]
        match = re.match(r"(\w+)\[(\d+)\]$", pin)
        if match:
            bits = pins[match.group(1)]
            return bits[len(bits) - 1 - int(match.group(2))]
        return pins[pin][0]

    # Walk back from one scan output to the scan input that feeds it
    def trace(self, chain):
        net = f"scan_out[{chain}]"
        length = 0
        parity = 0
        own_flops = []
        for _ in range(1000000):
            if net.startswith("scan_in["):
                return {"source": int(net[8:-1]), "length": length, "parity": parity, "flops": own_flops}
            if net in self.netlist.assigns:
                net = self.netlist.assigns[net]
                continue
            if net not in self.drivers:
                return {"error": f"net {net} has no driver"}
            instance, pin = self.drivers[net]
            master = self.netlist.instances[instance][0]
            if SCAN_FLOP.match(master) and pin == "QN":
                length += 1
                parity ^= 1
                own_flops.append(instance)
                net = self.pin_bit(instance, "SI")
            elif BUFFER.match(master):
                net = self.pin_bit(instance, "A")
            elif INVERTER.match(master):
                parity ^= 1
                net = self.pin_bit(instance, "A")
            elif master in self.macros and pin.startswith("scan_out["):
                index = int(pin[9:-1])
                inner = self.macros[master][index]
                if "error" in inner or inner["source"] != index:
                    return {"error": f"{instance} chain {index} is broken inside {master}"}
                length += inner["length"]
                parity ^= inner["parity"]
                net = self.pin_bit(instance, f"scan_in[{index}]")
            else:
                return {"error": f"net {net} is driven by {instance} ({master} pin {pin}), not a scan path"}
        return {"error": "trace does not end"}

    def chains(self):
        count = len(self.netlist.bits("scan_out"))
        return [self.trace(chain) for chain in range(count)]


# Read the pin directions of every cell model
def directions_of(paths):
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule", text, flags=re.S):
            pins = {}
            for declaration in re.finditer(r"\b(input|output)\b([^;]*);", match.group(2)):
                names = re.sub(r"\[[^\]]*\]|\b(logic|wire|reg)\b", " ", declaration.group(2))
                for name in re.findall(r"[A-Za-z_]\w*", names):
                    pins[name] = declaration.group(1)
            directions[match.group(1).lstrip("\\")] = pins
    return directions


# Convert the Liberty of both flavours into Verilog cell models
def build_cell_models(work):
    models = os.path.join(work, "cells.v")
    if os.path.exists(models):
        return models
    script = os.path.join(work, "cells.ys")
    with open(script, "w") as handle:
        for flavour in LIBERTY_FLAVOURS:
            for group in LIBERTY_GROUPS:
                found = sorted(name for name in os.listdir(LIBERTY_DIR)
                               if name.startswith(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_2"))
                if not found:
                    raise SystemExit(f"scan_shift: no {group} {flavour} TT Liberty in {LIBERTY_DIR}")
                handle.write(f"read_liberty -ignore_miss_func {os.path.join(LIBERTY_DIR, found[0])}\n")
        handle.write(f"write_verilog -noattr {models}.partial\n")
    run(["yosys", "-q", "-l", os.path.join(work, "cells.log"), "-s", script], "cell models")
    os.rename(models + ".partial", models)
    return models


def run(command, what, log=None):
    start = time.time()
    with open(log or os.devnull, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        say(f"{what} failed (exit {result.returncode}), see {log}")
        sys.exit(1)
    return time.time() - start


# Write a testbench that holds every other input at 0 and shifts with both clocks
def write_testbench(path, netlist, cycles, patterns, samples):
    width = len(netlist.bits("scan_in"))
    lines = ["// Scan shift testbench", "`timescale 1ns / 1ps", "", "module hcs_scan_tb;", ""]
    clocks = [name for name in ("clk", "pclk") if name in netlist.ports]
    for name, direction in netlist.ports.items():
        if name in ("scan_in", "scan_out"):
            continue
        declared = "" if name not in netlist.widths else "[{}:{}] ".format(*netlist.widths[name])
        if direction == "input":
            lines.append(f"  logic {declared}{name} = '0;")
        else:
            lines.append(f"  wire {declared}{name};")
    lines += [
        f"  logic [{width - 1}:0] scan_in = '0;",
        f"  wire [{width - 1}:0] scan_out;",
        f"  logic [{width - 1}:0] pattern [{cycles}];",
        "  int samples;",
        "",
        f"  {netlist.name} dut (.*);",
        "",
        "  initial begin",
        f"    $readmemb(\"{patterns}\", pattern);",
        f"    samples = $fopen(\"{samples}\", \"w\");",
        "    scan_en = 1'b1;",
        "    #5;",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      scan_in = pattern[cycle];",
        "      #4;",
        "      $fwrite(samples, \"%b\\n\", scan_out);",
        "      #1;",
    ]
    lines += [f"      {clock} = 1'b1;" for clock in clocks]
    lines.append("      #5;")
    lines += [f"      {clock} = 1'b0;" for clock in clocks]
    lines += [
        "    end",
        "    $fclose(samples);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Reconnect one SI pin of chain 3 to a flop of chain 5, in a copy
def break_netlist(netlist, chains, path):
    victim = chains[3]["flops"][len(chains[3]["flops"]) // 2]
    donor = chains[5]["flops"][len(chains[5]["flops"]) // 2]
    donor_net = netlist.instances[donor][1]["QN"][0]
    start = re.search(r"\s" + re.escape(victim) + r"\s*\(", netlist.text).start()
    end = netlist.text.index(";", start)
    statement = re.sub(r"\.SI\([^)]*\)", f".SI({donor_net} )", netlist.text[start:end])
    with open(path, "w") as handle:
        handle.write(netlist.text[:start] + statement + netlist.text[end:])
    say(f"broken copy {path}: {victim.lstrip(chr(92))} SI now on {donor_net.lstrip(chr(92))}"
        f" from {donor.lstrip(chr(92))} of chain 5")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--macro", action="append", default=[], help="final netlist of a macro inside the level")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--break-chain", action="store_true",
                        help="check a copy with one SI pin of chain 3 moved to chain 5")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()

    start = time.time()
    for path in [arguments.netlist] + arguments.macro:
        if not os.path.isfile(path):
            say(f"FAIL: no netlist {path}")
            sys.exit(1)
    work = os.path.abspath(arguments.out)
    os.makedirs(work, exist_ok=True)
    say(f"work folder {work}")

    # Make the cell models
    models = build_cell_models(work)
    directions = directions_of([models] + MODELS)

    # Trace the macros' chains first
    macro_chains = {}
    macro_files = []
    for path in arguments.macro:
        macro = Netlist(path)
        directions.update(directions_of([path]))
        chains = Level(macro, directions, {}).chains()
        macro_chains[macro.name] = chains
        macro_files.append(path)
        for index, chain in enumerate(chains):
            if "error" in chain:
                say(f"{macro.name} chain {index}: {chain['error']}")
            else:
                say(f"{macro.name} chain {index}: {chain['length']} flops, parity {chain['parity']}")

    # Trace the level's chains
    netlist = Netlist(arguments.netlist)
    level = Level(netlist, directions, macro_chains)
    chains = level.chains()
    if arguments.break_chain:
        broken = os.path.join(work, "broken.v")
        break_netlist(netlist, chains, broken)
        netlist = Netlist(broken)
        level = Level(netlist, directions, macro_chains)
        chains = level.chains()
    netlist_file = netlist.path
    say(f"{netlist.name}: {len(chains)} chains traced in {netlist_file}")

    failures = []
    for index, chain in enumerate(chains):
        if "error" in chain:
            failures.append(f"chain {index}: {chain['error']}")
        elif chain["source"] != index:
            failures.append(f"chain {index}: scan_out[{index}] is fed from scan_in[{chain['source']}]")
        elif chain["length"] > MAX_CHAIN_LENGTH:
            failures.append(f"chain {index}: {chain['length']} flops, over {MAX_CHAIN_LENGTH}")

    # Every scan flop of the level must sit on exactly one chain
    scan_flops = {name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master)}
    stitched = [flop for chain in chains if "flops" in chain for flop in chain["flops"]]
    if len(set(stitched)) != len(stitched):
        failures.append(f"{len(stitched) - len(set(stitched))} scan flops lie on two chains")
    orphans = scan_flops - set(stitched)
    if orphans:
        failures.append(f"{len(orphans)} of {len(scan_flops)} scan flops lie on no chain,"
                        f" for example {sorted(orphans)[0].lstrip(chr(92))}")
    for failure in failures:
        say(failure)

    # Make the patterns
    traced = [chain for chain in chains if "length" in chain]
    longest = max([chain["length"] for chain in traced] + [1])
    cycles = longest + 512
    width = len(chains)
    generator = random.Random(arguments.seed)
    patterns = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    pattern_file = os.path.join(work, "patterns.txt")
    with open(pattern_file, "w") as handle:
        for row in patterns:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")

    # Build the simulation
    samples_file = os.path.join(work, "samples.txt")
    testbench = os.path.join(work, "hcs_scan_tb.sv")
    write_testbench(testbench, netlist, cycles, pattern_file, samples_file)

    # Keep each macro as one model and build without C++ optimization
    # Inlined, the eight banks give the compiler several hundred MB of code, and a thousand
    # shift cycles do not repay an optimized build.
    configuration = os.path.join(work, "hcs_scan.vlt")
    with open(configuration, "w") as handle:
        handle.write("`verilator_config\n")
        for name in macro_chains:
            handle.write(f"no_inline -module \"{name}\"\n")
    build = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "-O1", "--x-assign", "fast", "--x-initial", "fast",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--build-jobs", str(arguments.threads), "-Mdir", build, "--top-module", "hcs_scan_tb",
               "-o", "scan_sim", configuration, testbench, models] + MODELS + macro_files + [netlist_file]
    say(f"building the simulation with Verilator ({cycles} cycles, both clocks at 10 ns, scan_en 1)")
    seconds = run(command, "Verilator build", os.path.join(work, "verilator.log"))
    say(f"built in {seconds:.0f} s")

    # Shift
    if os.path.exists(samples_file):
        os.remove(samples_file)
    seconds = run([os.path.join(build, "scan_sim")], "simulation", os.path.join(work, "simulation.log"))
    say(f"simulated in {seconds:.0f} s")
    with open(samples_file) as handle:
        samples = [line.strip()[::-1] for line in handle if line.strip()]
    if len(samples) != cycles:
        say(f"FAIL: {len(samples)} samples written, {cycles} expected")
        sys.exit(1)

    # Compare each output with its input after the traced length
    say(f"{'chain':>5} {'flops':>6} {'parity':>6} {'compared':>8} {'wrong':>6}  result")
    for index, chain in enumerate(chains):
        if "length" not in chain:
            say(f"{index:5} {'-':>6} {'-':>6} {'-':>8} {'-':>6}  FAIL (not traced)")
            continue
        length = chain["length"]
        wrong = 0
        first_wrong = None
        for cycle in range(length, cycles):
            expected = patterns[cycle - length][index] ^ chain["parity"]
            seen = samples[cycle][index]
            if seen != str(expected):
                wrong += 1
                if first_wrong is None:
                    first_wrong = cycle
        result = "PASS" if wrong == 0 and chain["source"] == index else "FAIL"
        say(f"{index:5} {length:6} {chain['parity']:6} {cycles - length:8} {wrong:6}  {result}")
        if wrong:
            failures.append(f"chain {index}: {wrong} wrong bits at scan_out[{index}], first at cycle {first_wrong}")
            say(failures[-1])

    lengths = [chain["length"] for chain in traced]
    if lengths:
        say(f"chain lengths: {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all,"
            f" limit {MAX_CHAIN_LENGTH}")
    elapsed = time.time() - start
    if failures:
        say(f"FAIL: {len(failures)} problems in {netlist.name} scan chains ({elapsed:.0f} s)")
        sys.exit(1)
    say(f"PASS: {len(chains)} chains of {netlist.name} shift through every flop ({elapsed:.0f} s)")


if __name__ == "__main__":
    main()
