#!/usr/bin/env python3
# Scan shift simulation of a level
#
# Reads a level's netlist, or writes it from a placed or final database with
# scripts/scan_flush.tcl, and the kit's TT Liberty for the cell models. Traces
# every chain from its scan_in bit to its scan_out bit, simulates the netlist
# at the shift period with scan_en at 1, shifts a pattern into every chain,
# and checks that each chain gives it back after as many cycles as it has
# flops, inverted when its inverting stages are odd. At the top each tile is
# simulated as its netlist or as its traced chains alone, and each tile chain
# must hang on the top ports that the RTL gives it. Writes the models, the
# bench and the simulation's files in the output folder, prints one line for
# each chain and exits 1 if any item fails; an item that can't be judged
# fails.

import argparse
import gzip
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PACKAGE = ROOT / "rtl" / "common" / "proj_pkg.sv"
SRAM_MODEL = ROOT / "tb" / "models" / "fakeram7_256x32.sv"
TILE = "proj_tile"
TOP = "proj_top"

# Kit Liberty read for the cells' function; the corner does not matter
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
LIBERTY_FLAVOURS = ("RVT", "LVT", "SLVT")
LIBERTY_CORNER = "TT"

# Cells on a scan path, by the kit's names; the kit's clock gates are all of
# one kind, a latch open while CLK is low
SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
LATCH = re.compile(r"^(DLL|DHL)")
CLOCK_GATE_KIND = "latch_posedge_precontrol"

# Longest run of buffers, inverters and latches searched for a scan input
# beyond a fork, far beyond any repeater chain that placement builds
REACH_DEPTH = 64

# Pattern: 0011 repeated, a single 1 between zeros that fixes the alignment,
# then the chain's number, so that no two chains carry the same bits; shifted
# for the longest chain, the pattern and a margin
PATTERN_REPEATS = 8
MARK_GAP = 4
CHAIN_NUMBER_BITS = 8
PATTERN_TAIL = 4
SHIFT_MARGIN = 16

# A tool run that takes longer has hung: the top's simulation takes about 5 minutes
TOOL_TIMEOUT_S = 900


def fail_exit(level, message):
    print(f"FAIL  inputs               {message}")
    print(f"scan_flush {level}: FAIL")
    sys.exit(1)


def package_constants():
    """Integer constants of proj_pkg, whose expressions may use the constants before them."""
    values = {}
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", PACKAGE.read_text()):
        for known, value in values.items():
            expression = re.sub(rf"\b{known}\b", str(value), expression)
        if re.fullmatch(r"[\d\s+\-*/()]+", expression):
            values[name] = int(eval(expression))
    return values


def run_tool(command, log, cwd=None, env=None):
    """Runs a tool with its output in log; returns (whether it passed, seconds)."""
    start = time.time()
    with open(log, "w") as handle:
        try:
            ok = subprocess.run(command, cwd=cwd, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=TOOL_TIMEOUT_S).returncode == 0
        except subprocess.TimeoutExpired:
            handle.write(f"\ntimed out after {TOOL_TIMEOUT_S} s\n")
            ok = False
        except FileNotFoundError as error:
            handle.write(f"\n{error}\n")
            ok = False
    return ok, time.time() - start


def tail(log, lines=8):
    return "\n".join("      " + line for line in Path(log).read_text(errors="replace").splitlines()[-lines:])


def bit_range(msb, lsb):
    """Bits from msb to lsb, in either direction."""
    return range(msb, lsb - 1, -1) if msb >= lsb else range(msb, lsb + 1)


# Verilog netlists

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S))")
TOKEN_KINDS = (None, "id", "id", "const", "num", "punct")


def tokens_of(text):
    """(kind, value) of each token, comments left out; escaped names lose their backslash."""
    text = re.sub(r"(^|\s)//[^\n]*", " ", re.sub(r"/\*.*?\*/", " ", text, flags=re.S))
    tokens = []
    for match in TOKEN.finditer(text):
        kind, value = TOKEN_KINDS[match.lastindex], match.group(match.lastindex)
        tokens.append((kind, value[1:] if match.lastindex == 1 else int(value) if kind == "num" else value))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # name: (direction, msb, lsb), msb None for a scalar
        self.ranges = {}      # declared ranges of ports and wires
        self.instances = []   # (cell, name, [(pin, bits)])
        self.assigns = []     # (target net, source net)


class Parser:
    """Structural netlists: declarations, instances and plain assigns."""

    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else (None, None)

    def take(self, value=None):
        token = self.peek()
        if token[0] is None:
            raise ValueError("netlist ends early")
        if value is not None and token[1] != value:
            raise ValueError(f"expected '{value}', found '{token[1]}' at token {self.index}")
        self.index += 1
        return token[1]

    def next_is(self, value):
        """Takes the next token if it is value."""
        found = self.peek()[1] == value
        self.index += found
        return found

    def range(self):
        self.take("[")
        msb = self.take()
        lsb = self.take() if self.next_is(":") else None
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Bits of an expression, most significant first."""
        kind, value = self.peek()
        if self.next_is("{"):
            bits = self.expression(module)
            while self.next_is(","):
                bits.extend(self.expression(module))
            self.take("}")
            return bits
        name = self.take()
        if kind == "const":
            return [("const", value)]
        if self.peek()[1] == "[":
            msb, lsb = self.range()
        elif name in module.ranges:
            msb, lsb = module.ranges[name]
        else:
            return [(name, None)]
        return [(name, msb)] if lsb is None else [(name, bit) for bit in bit_range(msb, lsb)]

    def skip_group(self):
        depth = 0
        while True:
            value = self.take()
            depth += (value == "(") - (value == ")")
            if value == ")" and depth == 0:
                return

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            self.take("module")
            module = Module(self.take())
            self.skip_group()
            self.take(";")
            while not self.next_is("endmodule"):
                keyword = self.take()
                if keyword in ("input", "output", "inout", "wire"):
                    declared = self.range() if self.peek()[1] == "[" else None
                    while True:
                        name = self.take()
                        if declared:
                            module.ranges[name] = declared
                        if keyword != "wire":
                            module.ports[name] = (keyword, *(declared or (None, None)))
                        if not self.next_is(","):
                            break
                    self.take(";")
                elif keyword == "assign":
                    targets = self.expression(module)
                    self.take("=")
                    module.assigns.extend(zip(targets, self.expression(module)))
                    self.take(";")
                else:
                    self.instance(module, keyword)
            found[module.name] = module
        return found

    def instance(self, module, cell):
        if self.next_is("#"):
            self.skip_group()
        name = self.take()
        self.take("(")
        connections = []
        while not self.next_is(")"):
            self.take(".")
            pin = self.take()
            self.take("(")
            connections.append((pin, [] if self.peek()[1] == ")" else self.expression(module)))
            self.take(")")
            self.next_is(",")
        self.take(";")
        module.instances.append((cell, name, connections))


def port_directions(text):
    """Ports of every module in a model file: {module: {port: (direction, msb, lsb)}}."""
    found = {}
    tokens = tokens_of(text)
    module = direction = declared = None
    index = 0
    while index < len(tokens):
        kind, value = tokens[index]
        if value == "module":
            module = found.setdefault(tokens[index + 1][1], {})
            direction = None
            index += 1
        elif value == "endmodule":
            module = None
        elif module is not None and value in ("input", "output", "inout"):
            direction = value
            declared = None
        elif direction and value == "[":
            close = index
            while tokens[close][1] != "]":
                close += 1
            inside = [token[1] for token in tokens[index + 1:close]]
            plain = len(inside) == 3 and isinstance(inside[0], int) and isinstance(inside[2], int)
            declared = (inside[0], inside[2]) if plain else ("unknown", None)
            index = close
        elif direction and value in (";", ")"):
            direction = None
        elif direction and kind == "id" and value not in ("wire", "logic", "reg", "signed"):
            module[value] = (direction, *(declared or (None, None)))
        index += 1
    return found


def pin_bits(ports, pin, bits):
    """Keys (pin, index) for the bits of a connection, most significant first."""
    if len(bits) == 1 and (pin not in ports or ports[pin][1] is None):
        return [(pin, None)]
    msb, lsb = ports[pin][1:] if pin in ports else (None, None)
    if not isinstance(msb, int):
        msb, lsb = len(bits) - 1, 0
    return [(pin, bit) for bit in bit_range(msb, lsb)]


def net_name(net):
    return net[0] if net[1] is None else f"{net[0]}[{net[1]}]"


# Chain tracing

class Chain:
    def __init__(self):
        self.exit = self.error = None
        self.flops = self.inverting = self.latches = 0
        self.blocks = []       # (instance, entry chain, exit chain)
        self.members = []


class Tracer:
    def __init__(self, module, models, blocks):
        """blocks: {cell: {entry chain: Chain}} for hardened blocks traced before."""
        self.module = module
        self.blocks = blocks
        self.loads = {}
        self.outputs = {}
        self.cells = {}
        for position, (cell, name, connections) in enumerate(module.instances):
            ports = models.get(cell, {})
            self.cells[position] = (cell, name)
            for pin, bits in connections:
                direction = ports.get(pin, ("unknown",))[0]
                for key, net in zip(pin_bits(ports, pin, bits), bits):
                    if direction == "input":
                        self.loads.setdefault(net, []).append((position, key))
                    elif direction == "output":
                        self.outputs[(position, key)] = net
        for target, source in module.assigns:
            position = ("assign", target)
            self.cells[position] = ("assign", f"assign {target}")
            self.loads.setdefault(source, []).append((position, ("A", None)))
            self.outputs[(position, ("Y", None))] = target
        self.scan_out_bits = {("scan_out", index): index for index in self.port_indices("scan_out")}
        self.reach_memo = {}

    def port_indices(self, port):
        _, msb, lsb = self.module.ports[port]
        return [None] if msb is None else sorted(bit_range(msb, lsb))

    def step_of(self, position, key):
        """What a load is on a scan path: (kind, output net), or None if it is not one."""
        cell, _ = self.cells[position]
        pin = key[0]
        if cell in self.blocks and pin == "scan_in":
            return "block", None
        if SCAN_FLOP.match(cell) and pin == "SI":
            inverting = (position, ("QN", None)) in self.outputs
            return ("flop_inverting" if inverting else "flop"), self.outputs.get((position, ("QN" if inverting else "Q", None)))
        for kind, matches, output in (("buffer", cell == "assign" or (BUFFER.match(cell) and pin == "A"), "Y"),
                                      ("inverter", INVERTER.match(cell) and pin == "A", "Y"),
                                      ("latch", LATCH.match(cell) and pin == "D", "Q")):
            if matches:
                return kind, self.outputs.get((position, (output, None)))
        return None

    def reaches_scan(self, net, depth=0):
        """Whether a net leads through buffers, inverters or latches to a scan input or scan_out."""
        if net in self.reach_memo:
            return self.reach_memo[net]
        if depth > REACH_DEPTH or net is None:
            return False
        self.reach_memo[net] = False
        found = net in self.scan_out_bits
        for step in filter(None, (self.step_of(position, key) for position, key in self.loads.get(net, []))):
            found |= step[0] in ("block", "flop", "flop_inverting") or self.reaches_scan(step[1], depth + 1)
        self.reach_memo[net] = found
        return found

    def next_steps(self, net):
        """Scan steps that a net drives: repeaters and latches only where they lead on to a scan input."""
        steps = [("port", None, None, None)] if net in self.scan_out_bits else []
        for position, key in self.loads.get(net, []):
            step = self.step_of(position, key)
            if step and (step[0] not in ("buffer", "inverter", "latch") or self.reaches_scan(step[1])):
                steps.append((step[0], position, key, step[1]))
        return steps

    def step_name(self, step):
        kind, position, key, _ = step
        if kind == "port":
            return "the scan_out port"
        cell, name = self.cells[position]
        return f"{name}/{key[0]} ({cell})"

    def trace(self, number):
        chain = Chain()
        net = ("scan_in", number if self.module.ports["scan_in"][1] is not None else None)
        seen = set()
        while net not in seen:
            seen.add(net)
            steps = self.next_steps(net)
            if not steps:
                chain.error = (f"ends on net {net_name(net)} after {chain.flops} flops: "
                               "no scan input, buffer or scan_out bit takes it")
                return chain
            if len(steps) > 1:
                chain.error = f"net {net_name(net)} forks to {', '.join(self.step_name(step) for step in steps[:4])}"
                return chain
            kind, position, key, output = steps[0]
            if kind == "port":
                chain.exit = self.scan_out_bits[net]
                return chain
            cell, name = self.cells[position]
            if kind in ("flop", "flop_inverting"):
                chain.flops += 1
                chain.inverting += kind == "flop_inverting"
                chain.members.append(name)
            chain.inverting += kind == "inverter"
            chain.latches += kind == "latch"
            if kind == "block":
                inner = self.blocks[cell].get(key[1])
                if inner is None or inner.error or inner.exit is None:
                    chain.error = f"enters {name} at scan_in[{key[1]}], a chain that its own trace did not pass"
                    return chain
                chain.flops += inner.flops
                chain.inverting += inner.inverting
                chain.latches += inner.latches
                chain.blocks.append((name, key[1], inner.exit))
                output = self.outputs.get((position, ("scan_out", inner.exit)))
            if output is None:
                chain.error = f"{name} ({cell}) on the path has no output net"
                return chain
            net = output
        chain.error = f"loops back to net {net_name(net)}"
        return chain


# Models

ICG_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable_latch;
  always @(*)
    if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def make_models(flow_home, folder):
    """Cell models from Liberty, and the clock gates' model; returns (files, seconds)."""
    folder.mkdir(parents=True, exist_ok=True)
    directory = Path(flow_home) / "platforms" / "asap7" / "lib" / "NLDM"
    libraries = []
    for group in LIBERTY_GROUPS:
        for flavour in LIBERTY_FLAVOURS:
            found = sorted(directory.glob(f"asap7sc7p5t_{group}_{flavour}_{LIBERTY_CORNER}_nldm_*.lib*"))
            if len(found) != 1:
                raise ValueError(f"expected one {group} {flavour} {LIBERTY_CORNER} Liberty file in {directory}, "
                                 f"found {len(found)}")
            libraries.append(found[0])
    cells = folder / "cells.v"
    script = " ".join(f"read_liberty -ignore_miss_func {library};" for library in libraries)
    # Merge each cell's repeated inverters and drop its unread internal flop,
    # which speeds Icarus up by a quarter
    ok, seconds = run_tool(["yosys", "-q", "-p", f"{script} opt -purge; write_verilog -noattr {cells}"],
                           folder / "cells.log")
    if not ok:
        raise RuntimeError(f"yosys read_liberty failed, see {folder / 'cells.log'}\n{tail(folder / 'cells.log')}")

    # Clock gates, which read_liberty leaves out: a latch open while CLK is
    # low holds ENA or SE, as the Liberty's statetable gives
    gates = {}
    for library in libraries:
        cell = None
        with (gzip.open if library.suffix == ".gz" else open)(library, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*(\w+)\s*\)", line)
                cell = match.group(1) if match else cell
                match = re.match(r"\s*clock_gating_integrated_cell\s*:\s*\"?(\w+)", line)
                if match and cell:
                    gates[cell] = match.group(1)
    other = sorted(cell for cell, kind in gates.items() if kind != CLOCK_GATE_KIND)
    if other:
        raise ValueError(f"clock gates not of the kind {CLOCK_GATE_KIND}: {', '.join(other)}")
    gate_file = folder / "clock_gates.v"
    gate_file.write_text("// generated by scripts/scan_flush.py from the kit's Liberty, do not edit\n"
                         + "".join(ICG_MODEL.format(name=name) for name in sorted(gates)))
    return [cells, gate_file], seconds


def model_netlists(flow_home, netlists, folder, sram):
    """Cell models for the netlists of {module: path}: the kit's cells, and the SRAM where sram is set. Parses each
    netlist, checks that every connected cell has a model and writes the cells without a model or a connection as
    empty modules. Returns (model files, {cell: ports}, {module: Module}, empty cells, seconds of the model build);
    raises RuntimeError or ValueError for a model that can't be made, a netlist that can't be parsed or lacks its
    module, and a connected cell without a model."""
    files, seconds = make_models(flow_home, folder)
    models = {}
    for file in files + ([SRAM_MODEL] if sram else []):
        models.update(port_directions(file.read_text()))
    modules = {}
    for name, netlist in netlists.items():
        try:
            found = Parser(tokens_of(netlist.read_text())).modules()
        except (ValueError, IndexError) as error:
            raise ValueError(f"{netlist} could not be parsed: {error}") from error
        if name not in found:
            raise ValueError(f"{netlist} has no module {name}")
        modules[name] = found[name]
        models[name] = found[name].ports
    stubs = set()
    for cell, instance, connections in (entry for module in modules.values() for entry in module.instances):
        if cell not in models and any(bits for _, bits in connections):
            raise ValueError(f"no simulation model for {cell} ({instance})")
        if cell not in models:
            stubs.add(cell)
    stub_file = folder / "physical_cells.v"
    stub_file.write_text("// generated by scripts/scan_flush.py: cells without logic, do not edit\n"
                         + "".join(f"module {cell} ();\nendmodule\n" for cell in sorted(stubs)))
    return files + [stub_file], models, modules, sorted(stubs), seconds


def write_chain_model(path, module, chains):
    """A tile that holds only its traced chains: each a shift register on the tile's clock, enabled by scan_en."""
    lines = [f"  {direction}{f' [{msb}:{lsb}]' if msb is not None else ''} {port};"
             for port, (direction, msb, lsb) in sorted(module.ports.items())]
    for number, chain in sorted(chains.items()):
        lines += [f"  reg [{chain.flops - 1}:0] chain_{number};",
                  "  always @(posedge clk)",
                  f"    if (scan_en) chain_{number} <= {{chain_{number}[{chain.flops - 2}:0], scan_in[{number}]}};",
                  f"  assign scan_out[{chain.exit}] = chain_{number}[{chain.flops - 1}] ^ 1'b{chain.inverting % 2};"]
    driven = {chain.exit for chain in chains.values()}
    for port, (direction, msb, lsb) in sorted(module.ports.items()):
        if direction == "output" and port == "scan_out":
            lines += [f"  assign scan_out[{index}] = 1'b0;"
                      for index in sorted(set(range(min(msb, lsb), max(msb, lsb) + 1)) - driven)]
        elif direction == "output":
            lines.append(f"  assign {port} = '0;")
    path.write_text(f"// generated by scripts/scan_flush.py: the scan chains of {module.name} traced from its "
                    f"netlist, do not edit\n"
                    f"module {module.name} ({', '.join(sorted(module.ports))});\n" + "\n".join(lines) + "\nendmodule\n")


# Bench

def pattern(chain):
    return ([0, 0, 1, 1] * PATTERN_REPEATS + [0] * MARK_GAP + [1] + [0] * MARK_GAP
            + [(chain >> bit) & 1 for bit in reversed(range(CHAIN_NUMBER_BITS))] + [0] * PATTERN_TAIL)


def write_bench(folder, module, chains, cycles, period_ns):
    """Bench that holds scan_en at 1, drives every scan_in bit from stream.mem and logs scan_out."""
    driven = {"clk": "clk", "scan_en": "1'b1", "scan_in": "scan_in", "scan_out": "scan_out", "rst_n": "1'b1"}
    ports = ",\n".join("    .{}({})".format(port, driven.get(port, "'0")) for port, (direction, _, _)
                       in sorted(module.ports.items()) if port in driven or direction == "input")
    (folder / "scan_flush_tb.sv").write_text(f"""// generated by scripts/scan_flush.py, do not edit
`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  localparam real HALF_PERIOD_NS = {period_ns / 2.0};

  logic clk = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stream [CYCLES];
  integer out_file;

  {module.name} dut (
{ports}
  );

  always #(HALF_PERIOD_NS) clk = ~clk;

  // Log scan_out after each edge, then drive the next scan_in bits
  initial begin
    $readmemb("stream.mem", stream);
    out_file = $fopen("scan_out.txt", "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      $fdisplay(out_file, "%b", scan_out);
      scan_in = stream[cycle];
    end
    $fclose(out_file);
    $display("scan_flush_tb: shifted %0d cycles", CYCLES);
    $finish;
  end

endmodule
""")
    patterns = [pattern(chain) for chain in reversed(range(chains))]
    (folder / "stream.mem").write_text("".join("".join(str(bits[cycle]) if cycle < len(bits) else "0"
                                                       for bits in patterns) + "\n" for cycle in range(cycles)))


def where_seen(outputs, bits, inverted):
    """Where the pattern came out, trying the expected inversion first; None if it never did."""
    for flip in (inverted, 1 - inverted):
        wanted = [str(bit ^ flip) for bit in bits]
        for lag in range(len(outputs) - len(bits) + 1):
            if outputs[lag:lag + len(bits)] == wanted:
                return f"the pattern came out after {lag} cycles, {'inverted' if flip else 'not inverted'}"
    return None


def simulate(level, out, sources, result):
    """Build and run the bench in Icarus, whose four states leave a flop that the pattern never reaches
    unknown; returns whether scan_out.txt was written."""
    out = out.resolve()
    binary = out / "scan_flush.vvp"
    (out / "scan_out.txt").unlink(missing_ok=True)
    binary.unlink(missing_ok=True)
    ok, seconds = run_tool(["iverilog", "-g2012", "-o", str(binary), "-s", "scan_flush_tb"] + sources,
                           out / "build.log")
    if not ok or not binary.exists():
        result("FAIL", "simulation", f"icarus build failed, see {out / 'build.log'}\n{tail(out / 'build.log')}")
        return False
    print(f"scan_flush {level}: icarus build in {seconds:.1f} s")
    ok, seconds = run_tool(["vvp", "-n", str(binary)], out / "sim.log", cwd=out)
    if not ok or not (out / "scan_out.txt").exists() or "scan_flush_tb: shifted" not in (out / "sim.log").read_text():
        result("FAIL", "simulation", f"the simulation failed, see {out / 'sim.log'}\n{tail(out / 'sim.log')}")
        return False
    print(f"scan_flush {level}: icarus run in {seconds:.1f} s")
    return True


# Main

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=[TILE, TOP])
    parser.add_argument("--netlist", required=True, help="the level's .v netlist or .odb database")
    parser.add_argument("--tile-netlist", help="the tile's .v netlist or .odb database, for the top")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--period-ns", type=float, required=True, help="shift clock period")
    parser.add_argument("--tile-model", choices=["netlist", "chains"], default="netlist",
                        help="at the top, simulate each tile as its netlist or as its traced chains alone")
    args = parser.parse_args()

    level = args.level
    out = Path(args.out) / level
    out.mkdir(parents=True, exist_ok=True)
    flow_home = os.environ.get("FLOW_HOME")
    start = time.time()
    print(f"scan_flush {level}: {args.netlist}" + (f", tile {args.tile_netlist}" if args.tile_netlist else ""))
    if not flow_home:
        fail_exit(level, "FLOW_HOME is not set, so the kit's Liberty can't be found")
    if level == TOP and not args.tile_netlist:
        fail_exit(level, "the top needs the tile's netlist or database (--tile-netlist)")

    # Write a netlist from each database given
    netlists = {}
    for name, source in ([(TILE, Path(args.tile_netlist))] if level == TOP else []) + [(level, Path(args.netlist))]:
        if not source.exists():
            fail_exit(level, f"{source} does not exist")
        netlists[name] = source
        if source.suffix == ".odb":
            netlists[name] = out / f"{name}.v"
            log = out / f"{name}_netlist.log"
            environment = dict(os.environ, FLUSH_DB=str(source), FLUSH_NETLIST=str(netlists[name]))
            ok, seconds = run_tool(["openroad", "-no_init", "-exit", "-threads", "1",
                                    str(ROOT / "scripts" / "scan_flush.tcl")], log, env=environment)
            if not ok or not netlists[name].exists():
                fail_exit(level, f"no netlist from {source}, see {log}\n{tail(log)}")
            print(f"scan_flush {level}: wrote {netlists[name]} from {source} in {seconds:.1f} s")

    # Model every connected cell of the netlists
    try:
        model_files, models, modules, stubs, seconds = model_netlists(flow_home, netlists, out / "models", level == TOP)
    except (RuntimeError, ValueError) as error:
        fail_exit(level, str(error))
    print(f"scan_flush {level}: cell models from the kit's {LIBERTY_CORNER} Liberty in {seconds:.1f} s")
    parsed = time.time()
    print(f"scan_flush {level}: parsed {sum(len(m.instances) for m in modules.values())} instances "
          f"in {len(modules)} netlists, physical cells without logic: {', '.join(stubs) or 'none'}")

    items = []

    def result(status, item, text):
        items.append(status)
        print(f"{status:<4}  {item:<20} {text}")

    # Trace the chains, the tile's first at the top
    constants = package_constants()
    missing = [name for name in ("TILE_SCAN_CHAINS", "SCAN_PORTS", "TILES")[:1 if level == TILE else 3]
               if name not in constants]
    if missing:
        fail_exit(level, f"no integer constant {', '.join(missing)} in {PACKAGE}")
    tile_chains = constants["TILE_SCAN_CHAINS"]
    blocks = {}
    if level == TOP:
        tracer = Tracer(modules[TILE], models, {})
        blocks[TILE] = {chain: tracer.trace(chain) for chain in range(tile_chains)}
    module = modules[level]
    for port in ("scan_in", "scan_out", "scan_en", "clk"):
        if port not in module.ports:
            fail_exit(level, f"{netlists[level]} has no port {port}")
    tracer = Tracer(module, models, blocks)
    expected_chains = constants["SCAN_PORTS"] if level == TOP else tile_chains
    chain_numbers = tracer.port_indices("scan_in")
    if chain_numbers != list(range(expected_chains)) or tracer.port_indices("scan_out") != chain_numbers:
        result("FAIL", "scan ports", f"scan_in and scan_out must have {expected_chains} bits each, as proj_pkg gives")
        chain_numbers = [number for number in chain_numbers if number is not None]
    chains = {number: tracer.trace(number) for number in chain_numbers}

    # The top's hook-up: chain k runs through tile k / TILE_SCAN_CHAINS at its
    # own chain k mod TILE_SCAN_CHAINS, and the top's own chains through no tile
    def tile_text(passes):
        return ", ".join(f"{name} scan_in[{entry}] to scan_out[{exit}]" for name, entry, exit in passes) or "no tile"

    tile_bits = constants.get("TILES", 0) * tile_chains
    for number, chain in chains.items():
        inner = number % tile_chains
        tile = [(f"u_tile_{number // tile_chains}", inner, inner)] if number < tile_bits else []
        if level == TOP and chain.error is None and chain.blocks != tile:
            chain.error = f"passes {tile_text(chain.blocks)}, not {tile_text(tile)}"
        if chain.error is None and chain.exit != number:
            chain.error = f"reaches scan_out[{chain.exit}]"
        elif chain.error is None and chain.flops == 0:
            chain.error = f"reaches scan_out[{chain.exit}] through no flop"
    own_flops = [name for cell, name in tracer.cells.values() if SCAN_FLOP.match(cell)]
    on_chains = [name for chain in chains.values() for name in chain.members]
    print(f"scan_flush {level}: traced {len(chains)} chains in {time.time() - parsed:.1f} s")

    # Simulate every chain from the unknown state, for the longest chain and the pattern
    cycles = max([chain.flops for chain in chains.values()] + [0]) + len(pattern(0)) + SHIFT_MARGIN
    write_bench(out, module, len(chain_numbers), cycles, args.period_ns)
    sources = [str(file.resolve()) for file in model_files]
    if level == TOP and args.tile_model == "chains":
        if any(chain.error for chain in blocks[TILE].values()):
            fail_exit(level, "the tile's own chains do not trace, so no chain model can stand for it")
        write_chain_model(out / "proj_tile_chains.v", modules[TILE], blocks[TILE])
        sources += [str(SRAM_MODEL), str((out / "proj_tile_chains.v").resolve())]
    elif level == TOP:
        sources += [str(SRAM_MODEL), str(netlists[TILE].resolve())]
    sources += [str(netlists[level].resolve()), str((out / "scan_flush_tb.sv").resolve())]
    simulated = simulate(level, out, sources, result)
    words = []
    if simulated:
        print(f"scan_flush {level}: shifted {cycles} cycles at {args.period_ns:g} ns with scan_en 1 from the unknown state")
        words = (out / "scan_out.txt").read_text().split()
        if len(words) != cycles or any(len(word) != len(chain_numbers) for word in words):
            result("FAIL", "simulation", f"scan_out.txt has {len(words)} words, not {cycles} of {len(chain_numbers)} bits")
            simulated = False

    # Judge each chain: its pattern must come out after as many cycles as it has flops
    for number, chain in sorted(chains.items()):
        bits = pattern(number)
        outputs = [word[len(chain_numbers) - 1 - number] for word in words] if simulated else []
        if chain.error:
            seen = f"; {where_seen(outputs, bits, 0) or 'the pattern never came out'}" if simulated else ""
            result("FAIL", f"chain {number}", f"scan_in[{number}]: {chain.error}{seen}")
            continue
        inverted = chain.inverting % 2
        model = " (chain model)" if args.tile_model == "chains" else ""
        text = (f"scan_in[{number}] -> scan_out[{chain.exit}]"
                + "".join(f"{', ' if index else ' through '}{name} chain {entry}{model}"
                          for index, (name, entry, _) in enumerate(chain.blocks))
                + f", {chain.flops} flops, {chain.inverting} inverting stages"
                + (f", {chain.latches} lock-up latches" if chain.latches else "")
                + f", out {'inverted' if inverted else 'not inverted'} after {chain.flops} cycles")
        window = outputs[chain.flops:chain.flops + len(bits)]
        wanted = [str(bit ^ inverted) for bit in bits]
        if not simulated:
            result("FAIL", f"chain {number}", f"{text}; not simulated")
        elif window == wanted:
            result("PASS", f"chain {number}", text)
        else:
            wrong = next(i for i in range(len(bits)) if i >= len(window) or window[i] != wanted[i])
            got = window[wrong] if wrong < len(window) else "nothing"
            seen = where_seen(outputs, bits, inverted) or (f"the pattern never came out; bit {wrong} at cycle "
                                                           f"{chain.flops + wrong} was {got}, not {wanted[wrong]}")
            result("FAIL", f"chain {number}", f"{text}; {seen}")

    # Every scan flop of the level on exactly one chain
    missing = len(set(own_flops) - set(on_chains))
    twice = len(on_chains) - len(set(on_chains))
    result("PASS" if missing == 0 and twice == 0 else "FAIL", "scan flops",
           f"{len(own_flops)} scan flops in {level}'s own netlist, "
           f"{len(set(on_chains) & set(own_flops))} on a chain, {missing} on none, {twice} on two")

    failures = items.count("FAIL")
    print(f"scan_flush {level}: {'PASS' if failures == 0 else 'FAIL'}, {len(items)} items, {failures} failing, "
          f"{time.time() - start:.0f} s")
    sys.exit(0 if failures == 0 else 1)


if __name__ == "__main__":
    main()
