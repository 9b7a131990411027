#!/usr/bin/env python3
"""Register list of an RTL tree from its Yosys elaboration, and the lockstep checker built on that list."""

import argparse
import glob
import os
import re
import subprocess
import sys

TOP = "beam_searcher"
CLOCKS = ["core_clk", "lane0_clk", "lane1_clk", "ctrl_clk"]
CLOCK_GATE = "sg13g2_slgcp_1"
SRAM_MACROS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"]
SRAM_MODEL = "i_SRAM_1P_behavioral_bm_bist"
SRAM_WORDS = 256
FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce"}
DESIGN = "beam_searcher_tb.dut"
REFERENCE_PREFIX = "release11_"

# The comparison starts once these synchronized resets are released in both designs
START_RESETS = ["core_reset_n", "lane0_reset_n", "lane1_reset_n", "ctrl_reset_n"]

# Verilator sees no edge on a reset net whose random start value is already 0, and a flop behind a closed
# clock gate then keeps its random value through the bench's first reset. These synchronizer stages start
# released in both designs, so that the first reset is a falling edge everywhere.
RESET_STAGES = ["u_core_reset.stage", "u_lane0_reset.stage", "u_lane1_reset.stage", "u_ctrl_reset.stage"]

HEADER = "register\tbits\tclock\treset"


class Failure(Exception):
    pass


# Elaboration

def elaborate(rtl_dir, work):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise Failure("PDK_ROOT is not set")
    sram_dir = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    srams = [os.path.join(sram_dir, name + ".v") for name in SRAM_MACROS]
    for path in srams:
        if not os.path.isfile(path):
            raise Failure(f"{path} not found")
    sources = sorted(glob.glob(os.path.join(rtl_dir, "*.sv")))
    if not sources:
        raise Failure(f"no RTL in {rtl_dir}")
    packages = [path for path in sources if path.endswith("_pkg.sv")]
    sources = packages + [path for path in sources if path not in packages]

    os.makedirs(work, exist_ok=True)
    stub = os.path.join(work, "cells.v")
    with open(stub, "w") as out:
        out.write(f"(* blackbox *) module {CLOCK_GATE} (input GATE, input SCE, input CLK, output GCLK); endmodule\n")
    netlist = os.path.join(work, "flat.il")
    script = (f"read_verilog -lib -DFUNCTIONAL {' '.join(srams)}; read_verilog -lib {stub}; "
              f"read_slang --top {TOP} {' '.join(sources)}; proc; flatten; write_rtlil {netlist}")
    log = os.path.join(work, "yosys.log")
    result = subprocess.run(["yosys", "-m", "slang", "-q", "-l", log, "-p", script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        raise Failure(f"Yosys could not elaborate {rtl_dir} (see {log}):\n{result.stdout[-2000:]}")
    return Netlist(netlist)


# RTLIL of the flattened top

TOKEN = re.compile(r"\{|\}|\[[0-9:]+\]|[^\s{}\[]+(?:\[[^\s\]]*\][^\s{}\[]*)*")


def split_signals(text):
    signals = []
    depth = 0
    for token in TOKEN.findall(text):
        if depth == 0 and token.startswith("[") and signals:
            signals[-1] += " " + token
        elif depth == 0 and token != "}":
            signals.append(token)
        else:
            signals[-1] += " " + token
        if token == "{":
            depth += 1
        elif token == "}":
            depth -= 1
    if len(signals) != 2:
        raise Failure(f"cannot read the connection '{text}'")
    return signals[0], signals[1]


class Cell:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.parameters = {}
        self.connections = {}


class Netlist:
    def __init__(self, path):
        self.wires = {}
        self.inputs = []
        self.outputs = []
        self.connects = []
        self.cells = []
        module = None
        cell = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "module":
                    module = words[1]
                    continue
                if module != "\\" + TOP:
                    continue
                if words[0] == "wire":
                    name = words[-1]
                    width = int(words[words.index("width") + 1]) if "width" in words else 1
                    self.wires[name] = width
                    if "input" in words:
                        self.inputs.append(name)
                    if "output" in words:
                        self.outputs.append(name)
                elif words[0] == "cell":
                    cell = Cell(words[1], words[2])
                    self.cells.append(cell)
                elif words[0] == "parameter" and cell is not None:
                    cell.parameters[words[-2]] = words[-1]
                elif words[0] == "connect":
                    text = line.strip()[len("connect "):]
                    if cell is not None:
                        port, signal = text.split(" ", 1)
                        cell.connections[port.lstrip("\\")] = signal
                    else:
                        self.connects.append(split_signals(text))
                elif words[0] == "end":
                    cell = None
        if not self.wires:
            raise Failure(f"{path} holds no module {TOP}")
        self.parent = {}

    # signal text to a list of bits, least significant first
    def bits(self, text):
        tokens = TOKEN.findall(text)
        parts = []
        stack = []
        for token in tokens:
            if token == "{":
                stack.append(parts)
                parts = []
            elif token == "}":
                inner = [bit for part in reversed(parts) for bit in part]
                parts = stack.pop()
                parts.append(inner)
            elif token.startswith("["):
                if not parts:
                    raise Failure(f"unexpected slice in '{text}'")
                low, high = self.slice(token)
                parts[-1] = parts[-1][low:high + 1]
            elif re.match(r"^\d+'", token):
                value = token.split("'", 1)[1]
                parts.append([("const", digit) for digit in reversed(value)])
            elif token[0] in "\\$":
                width = self.wires.get(token)
                if width is None:
                    raise Failure(f"unknown wire {token}")
                parts.append([(token, index) for index in range(width)])
            else:
                raise Failure(f"cannot read '{token}' in '{text}'")
        return [bit for part in reversed(parts) for bit in part]

    @staticmethod
    def slice(token):
        fields = token[1:-1].split(":")
        high = int(fields[0])
        low = int(fields[-1])
        return low, high

    # nets joined by connections and buffers
    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def join(self, left, right):
        for a, b in zip(left, right):
            root_a = self.find(a)
            root_b = self.find(b)
            if root_a != root_b:
                self.parent[root_a] = root_b

    def build_nets(self):
        for left, right in self.connects:
            self.join(self.bits(left), self.bits(right))
        for cell in self.cells:
            if cell.kind in ("$buf", "$pos"):
                self.join(self.bits(cell.connections["A"]), self.bits(cell.connections["Y"]))


def number(value):
    if "'" in value:
        return int(value.split("'", 1)[1], 2)
    return int(value)


def path_of(name):
    return name[1:] if name.startswith("\\") else name


# Registers, clock gates and memories of one elaboration

class Design:
    def __init__(self, netlist):
        self.netlist = netlist
        netlist.build_nets()
        self.clock_roots = {netlist.find(("\\" + clock, 0)): clock for clock in CLOCKS}
        self.gates = {}
        self.gate_outputs = {}
        for cell in netlist.cells:
            if cell.kind == "\\" + CLOCK_GATE:
                name = path_of(cell.name)
                self.gates[name] = cell
                self.gate_outputs[netlist.find(netlist.bits(cell.connections["GCLK"])[0])] = name
        self.registers = {}
        self.whole = {}
        self.order = []
        for cell in netlist.cells:
            if cell.kind in FLOPS:
                self.add_register(cell)
            elif ("dff" in cell.kind and cell.kind.startswith("$")) or cell.kind in ("$dlatch", "$adlatch", "$mem_v2"):
                raise Failure(f"{cell.name} is a {cell.kind}, which the lockstep check does not handle")
        self.memories = [path_of(cell.name) for cell in netlist.cells if cell.kind[1:] in SRAM_MACROS]

    def clock_of(self, signal, seen=()):
        bits = self.netlist.bits(signal)
        if len(bits) != 1:
            raise Failure(f"clock {signal} is not one bit")
        root = self.netlist.find(bits[0])
        if root in self.clock_roots:
            return self.clock_roots[root], None
        gate = self.gate_outputs.get(root)
        if gate is None or gate in seen:
            raise Failure(f"clock {signal} comes from no clock port")
        clock, _ = self.clock_of(self.gates[gate].connections["CLK"], seen + (gate,))
        return clock, gate

    def reset_of(self, cell):
        if cell.kind.startswith("$ald"):
            pin, polarity = "ALOAD", cell.parameters["\\ALOAD_POLARITY"]
        elif cell.kind.startswith("$ad"):
            pin, polarity = "ARST", cell.parameters["\\ARST_POLARITY"]
        else:
            return None
        signal = cell.connections[pin]
        active = str(number(polarity) & 1)
        bits = self.netlist.bits(signal)
        if len(bits) != 1:
            raise Failure(f"reset of {cell.name} is not one bit")
        if bits[0][0] == "const":
            if bits[0][1] == active:
                raise Failure(f"{cell.name} is held in reset")
            return None
        name = signal.split()[0]
        if not name.startswith("\\") or self.netlist.wires[name] != 1:
            raise Failure(f"reset of {cell.name} is no named one-bit net ({signal})")
        return ("!" if active == "0" else "") + path_of(name)

    def add_register(self, cell):
        if not cell.name.startswith("$driver$"):
            raise Failure(f"register cell {cell.name} carries no source name")
        if number(cell.parameters.get("\\CLK_POLARITY", "1")) == 0:
            raise Failure(f"{cell.name} is clocked on the falling edge")
        name = cell.name[len("$driver$"):]
        clock, gate = self.clock_of(cell.connections["CLK"])
        width = number(cell.parameters["\\WIDTH"])
        reset = self.reset_of(cell)
        if name in self.registers:
            entry = self.registers[name]
            if entry["clock"] != clock or entry["reset"] != reset:
                raise Failure(f"{name} is driven from two clocks or resets")
            entry["bits"] += width
            entry["gates"].add(gate)
        else:
            self.registers[name] = {"bits": width, "clock": clock, "reset": reset, "gates": {gate}}
            self.order.append(name)


# Register list (the committed file)

def write_list(design, out):
    print("# Generated by tests/lockstep/registers.py list from the elaboration of the reference RTL (release 1.1's, with the function changes of tests/lockstep/reference_mends.patch). Do not edit.",
          file=out)
    print(HEADER, file=out)
    for name in sorted(design.order):
        entry = design.registers[name]
        print(f"{name}\t{entry['bits']}\t{entry['clock']}\t{entry['reset'] or '-'}", file=out)


def read_list(path):
    rows = []
    with open(path) as text:
        lines = [line.rstrip("\n") for line in text if not line.startswith("#")]
    if not lines or lines[0] != HEADER:
        raise Failure(f"{path} does not start with the header '{HEADER}'")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 4 or not fields[1].isdigit() or fields[2] not in CLOCKS:
            raise Failure(f"{path}: cannot read '{line}'")
        rows.append({"name": fields[0], "bits": int(fields[1]), "clock": fields[2],
                     "reset": None if fields[3] == "-" else fields[3]})
    return rows


def read_unmatched(path):
    reasons = {}
    with open(path) as text:
        for line in text:
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not fields[1].strip():
                raise Failure(f"{path}: '{line.strip()}' needs a register and its reason, separated by a tab")
            reasons[fields[0]] = fields[1]
    return reasons


# Checker

def reset_condition(scope, reset):
    if reset is None:
        return None
    if reset.startswith("!"):
        return f"{scope}.{reset[1:]} == 1'b0"
    return f"{scope}.{reset} == 1'b1"


def write_checker(rows, unmatched, design, out, max_report):
    problems = []
    listed = {row["name"] for row in rows}

    # A 1.2 register written in parts, one per gate, is named by its part selects; the parts of one
    # signal together stand for the 1.1 register of that signal's name
    whole = {}
    for name, entry in design.registers.items():
        base = re.sub(r"\[[0-9:]+\]$", "", name)
        if base == name or base in design.registers:
            continue
        merged = whole.setdefault(base, {"bits": 0, "clocks": set(), "resets": set()})
        merged["bits"] += entry["bits"]
        merged["clocks"].add(entry["clock"])
        merged["resets"].add(entry["reset"])

    for row in rows:
        name = row["name"]
        counterpart = design.registers.get(name)
        if counterpart is None and name in whole and len(whole[name]["clocks"]) == 1 \
                and len(whole[name]["resets"]) == 1:
            counterpart = {"bits": whole[name]["bits"], "clock": next(iter(whole[name]["clocks"])),
                           "reset": next(iter(whole[name]["resets"]))}
            design.whole[name] = counterpart
        if counterpart is None:
            if name not in unmatched:
                problems.append(f"{name} ({row['bits']} bits, {row['clock']}) has no register of that name in 1.2")
            continue
        if name in unmatched:
            problems.append(f"{name} is listed as unmatched but 1.2 has it")
        if counterpart["bits"] != row["bits"]:
            problems.append(f"{name} has {row['bits']} bits in 1.1 and {counterpart['bits']} in 1.2")
        if counterpart["clock"] != row["clock"]:
            problems.append(f"{name} is on {row['clock']} in 1.1 and on {counterpart['clock']} in 1.2")
    for name in unmatched:
        if name not in listed:
            problems.append(f"{name} is listed as unmatched but is no register of 1.1")
    for net in START_RESETS:
        if "\\" + net not in design.netlist.wires:
            problems.append(f"1.2 has no net {net}")
    for stage in RESET_STAGES:
        if stage not in listed or stage not in design.registers:
            problems.append(f"reset synchronizer {stage} is missing in 1.1 or 1.2")
    if problems:
        raise Failure("counterparts:\n  " + "\n  ".join(problems))

    compared = [row for row in rows if row["name"] not in unmatched]
    widest = max(row["bits"] for row in compared)
    reference = "reference"
    w = out.write
    w("// Generated by tests/lockstep/registers.py checker from the register list of release 1.1 and the RTL\n")
    w("// under test. Do not edit.\n")
    w("module lockstep_check;\n  timeunit 1ns;\n  timeprecision 1ps;\n\n")

    # reference copy
    netlist = design.netlist
    for port in netlist.outputs:
        w(f"  wire [{netlist.wires[port] - 1}:0] reference_{path_of(port)};\n")
    w(f"\n  {REFERENCE_PREFIX}{TOP} {reference} (\n")
    ports = []
    for port in netlist.inputs:
        ports.append(f"    .{path_of(port)}({DESIGN}.{path_of(port)})")
    for port in netlist.outputs:
        ports.append(f"    .{path_of(port)}(reference_{path_of(port)})")
    w(",\n".join(ports) + "\n  );\n\n")

    # state
    w("  bit started = 1'b0;\n")
    w("  longint unsigned bits_compared = 0;\n")
    w("  longint unsigned mismatches = 0;\n")
    for clock in CLOCKS:
        w(f"  longint unsigned edges_{clock} = 0;\n")
    gates = sorted(design.gates)
    if gates:
        w(f"  longint unsigned gate_edges [{len(gates)}] = '{{default: 0}};\n")
        w(f"  longint unsigned gate_open [{len(gates)}] = '{{default: 0}};\n")
    w("\n")

    # equal start state
    w("  // Both copies start from the state that the bench's random initialization gave 1.2, SRAMs included\n")
    w("  initial begin\n")
    for row in compared:
        w(f"    {reference}.{row['name']} = type({reference}.{row['name']})'({DESIGN}.{row['name']});\n")
    for memory in design.memories:
        w(f"    {reference}.{memory}.{SRAM_MODEL}.memory = {DESIGN}.{memory}.{SRAM_MODEL}.memory;\n")
    for stage in RESET_STAGES:
        for scope in (reference, DESIGN):
            w(f"    {scope}.{stage} = '1;\n")
    w("  end\n\n")

    # start condition
    released = " && ".join(f"{scope}.{net} == 1'b1" for net in START_RESETS
                           for scope in (reference, DESIGN))
    w("  function automatic void check_start();\n")
    w(f"    if (!started && {released}) begin\n")
    w("      started = 1'b1;\n")
    w("      $display(\"LOCKSTEP start at %0.3f ns\", $realtime);\n")
    w("    end\n  endfunction\n\n")

    w(f"  function automatic void mismatch(string name, int bits, logic [{widest - 1}:0] expected,\n")
    w(f"                                   logic [{widest - 1}:0] actual);\n")
    w("    mismatches++;\n")
    w(f"    if (mismatches <= {max_report})\n")
    w("      $display(\"LOCKSTEP MISMATCH %s (%0d bits) at %0.3f ns: 1.1 %0h, 1.2 %0h\", name, bits, $realtime,\n")
    w("               expected, actual);\n")
    w("  endfunction\n\n")

    # per-domain comparison, grouped by the reset of each register in each design
    for clock in CLOCKS:
        w(f"  always @(posedge {DESIGN}.{clock}) begin\n")
        w("    #1ps;\n")
        w("    check_start();\n")
        w("    if (started) begin\n")
        w(f"      edges_{clock}++;\n")
        groups = {}
        for row in compared:
            if row["clock"] != clock:
                continue
            key = (row["reset"], (design.registers.get(row["name"]) or design.whole[row["name"]])["reset"])
            groups.setdefault(key, []).append(row)
        for (reset11, reset12), members in sorted(groups.items(), key=lambda item: str(item[0])):
            conditions = [condition for condition in (reset_condition(reference, reset11),
                                                      reset_condition(DESIGN, reset12)) if condition]
            indent = "      "
            if conditions:
                w(f"      if (!({' || '.join(conditions)})) begin\n")
                indent = "        "
            w(f"{indent}bits_compared += {sum(row['bits'] for row in members)};\n")
            for row in members:
                name = row["name"]
                w(f"{indent}if ({reference}.{name} !== {DESIGN}.{name})\n")
                w(f"{indent}  mismatch(\"{name}\", {row['bits']}, {reference}.{name}, {DESIGN}.{name});\n")
            if conditions:
                w("      end\n")
        for port in netlist.outputs:
            name = path_of(port)
            w(f"      if (reference_{name} !== {DESIGN}.{name})\n")
            w(f"        mismatch(\"output {name}\", {netlist.wires[port]}, reference_{name}, {DESIGN}.{name});\n")
        w("    end\n  end\n\n")

    # clock gate enables
    if gates:
        w("  // Enable of each clock gate as the latch takes it, at the rising edge of its clock\n")
        for index, gate in enumerate(gates):
            w(f"  always @(posedge {DESIGN}.{gate}.CLK)\n")
            w("    if (started) begin\n")
            w(f"      gate_edges[{index}]++;\n")
            w(f"      if ({DESIGN}.{gate}.GATE === 1'b1)\n")
            w(f"        gate_open[{index}]++;\n")
            w("    end\n\n")

    # summary
    total_bits = sum(row["bits"] for row in compared)
    w("  final begin\n")
    w("    string duty_path;\n")
    w("    int duty_file;\n")
    w(f"    $display(\"LOCKSTEP registers {len(compared)}, register bits {total_bits}, "
      f"unmatched {len(rows) - len(compared)}\");\n")
    w("    $display(\"LOCKSTEP edges core %0d lane0 %0d lane1 %0d ctrl %0d\", edges_core_clk, edges_lane0_clk,\n")
    w("             edges_lane1_clk, edges_ctrl_clk);\n")
    for memory in design.memories:
        w(f"    for (int address = 0; address < {SRAM_WORDS}; address++)\n")
        w(f"      if ({reference}.{memory}.{SRAM_MODEL}.memory[address] !== "
          f"{DESIGN}.{memory}.{SRAM_MODEL}.memory[address])\n")
        w(f"        mismatch($sformatf(\"{memory} word %0d\", address), "
          f"$bits({DESIGN}.{memory}.{SRAM_MODEL}.memory[address]),\n")
        w(f"                 {reference}.{memory}.{SRAM_MODEL}.memory[address], "
          f"{DESIGN}.{memory}.{SRAM_MODEL}.memory[address]);\n")
    w("    $display(\"LOCKSTEP bits compared %0d, mismatches %0d\", bits_compared, mismatches);\n")
    if gates:
        w("    if ($value$plusargs(\"lockstep_duty=%s\", duty_path)) begin\n")
        w("      duty_file = $fopen(duty_path, \"w\");\n")
        w("      $fdisplay(duty_file, \"# Written by the lockstep check on run %s\", beam_searcher_tb.test_name);\n")
        w("      $fdisplay(duty_file, \"gate\\tclock\\tedges\\tenable_duty\\tregisters\\tregister_bits\");\n")
        for index, gate in enumerate(gates):
            clock, parent = design.clock_of(design.gates[gate].connections["CLK"])
            source = parent if parent else clock
            behind = [entry["bits"] for entry in design.registers.values() if gate in entry["gates"]]
            w(f"      $fdisplay(duty_file, \"{gate}\\t{source}\\t%0d\\t%0.4f\\t{len(behind)}\\t{sum(behind)}\",\n")
            w(f"                gate_edges[{index}], gate_edges[{index}] == 0 ? 0.0 : "
              f"real'(gate_open[{index}]) / real'(gate_edges[{index}]));\n")
        w("      $fclose(duty_file);\n    end\n")
    w("    if (!started)\n")
    w("      $display(\"LOCKSTEP FAIL: the designs never left reset\");\n")
    w("    else if (mismatches != 0)\n")
    w("      $display(\"LOCKSTEP FAIL: %0d mismatches\", mismatches);\n")
    w("    else\n")
    w("      $display(\"LOCKSTEP PASS\");\n")
    w("  end\nendmodule\n\n")
    w("bind beam_searcher_tb lockstep_check u_lockstep ();\n")
    return len(compared), total_bits, gates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("list", help="write the register list of an RTL tree")
    listing.add_argument("rtl")
    listing.add_argument("--work", required=True)
    listing.add_argument("--out", required=True)
    checker = commands.add_parser("checker", help="write the lockstep checker for the RTL under test")
    checker.add_argument("rtl")
    checker.add_argument("--list", required=True)
    checker.add_argument("--unmatched", required=True)
    checker.add_argument("--work", required=True)
    checker.add_argument("--out", required=True)
    checker.add_argument("--report", type=int, default=5)
    arguments = parser.parse_args()
    try:
        design = Design(elaborate(arguments.rtl, arguments.work))
        if arguments.command == "list":
            with open(arguments.out, "w") as out:
                write_list(design, out)
            total = sum(entry["bits"] for entry in design.registers.values())
            print(f"registers: {len(design.order)} registers, {total} bits in {arguments.out}")
        else:
            rows = read_list(arguments.list)
            unmatched = read_unmatched(arguments.unmatched)
            with open(arguments.out, "w") as out:
                count, bits, gates = write_checker(rows, unmatched, design, out, arguments.report)
            print(f"checker: {count} registers ({bits} bits) of 1.1 matched in {arguments.rtl}, "
                  f"{len(unmatched)} listed as unmatched, {len(gates)} clock gates in 1.2")
    except Failure as error:
        print(f"registers: FAIL, {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
