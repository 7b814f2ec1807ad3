#!/usr/bin/env python3
import argparse
import glob
import gzip
import json
import os
import re
import subprocess
import sys

KIT_LIBERTY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
VT_FLAVORS = ("LVT", "SLVT", "RVT")
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE")

# Cells with their own simulation models
OWN_MODELS = {"ICGx1_ASAP7_75t_R", "fakeram_256x128"}
# Timing repair may swap the clock gate to another threshold voltage; those share the R model.
ICG_VARIANTS = {"ICGx1_ASAP7_75t_L", "ICGx1_ASAP7_75t_SL"}

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
REPORT_LINE = re.compile(r"^chain\s+(\d+)\s+clock\s+(\S+)\s+(\d+)\s+flops\s+(?:\d+\s+leaf\s+nets\s+)?from\s+(\S+)\s+to\s+(\S+)\s*$")


class NetlistError(Exception):
    pass


# NETLIST READER

class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.spans = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


class Tokens:
    def __init__(self, text):
        self.items = []
        for match in TOKEN.finditer(text):
            escaped, word, constant, number, symbol = match.groups()
            if escaped is not None:
                self.items.append(("name", escaped, match.start(), match.end()))
            elif word is not None:
                self.items.append(("name", word, match.start(), match.end()))
            elif constant is not None:
                self.items.append(("constant", constant, match.start(), match.end()))
            elif number is not None:
                self.items.append(("number", number, match.start(), match.end()))
            else:
                self.items.append(("symbol", symbol, match.start(), match.end()))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else ("end", "", 0, 0)

    def take(self, expected=None):
        item = self.peek()
        if item[0] == "end":
            raise NetlistError("unexpected end of netlist")
        if expected is not None and item[1] != expected:
            raise NetlistError(f"expected '{expected}', found '{item[1]}' at offset {item[2]}")
        self.position += 1
        return item


def constant_bits(text):
    width, value = text.split("'")
    base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        return [f"1'b{digits[-1].lower()}"] * int(width)
    number = int(digits, base)
    return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(width)))]


def parse_range(tokens):
    tokens.take("[")
    msb = int(tokens.take()[1])
    lsb = msb
    if tokens.peek()[1] == ":":
        tokens.take(":")
        lsb = int(tokens.take()[1])
    tokens.take("]")
    return msb, lsb


def parse_expression(tokens, module):
    kind, value, _, _ = tokens.peek()
    if value == "{" and kind == "symbol":
        tokens.take("{")
        bits = []
        while True:
            bits += parse_expression(tokens, module)
            if tokens.peek()[1] == ",":
                tokens.take(",")
                continue
            tokens.take("}")
            return bits
    if kind == "constant":
        tokens.take()
        return constant_bits(value)
    if kind == "name":
        tokens.take()
        if tokens.peek()[1] == "[" and tokens.peek()[0] == "symbol":
            msb, lsb = parse_range(tokens)
            step = -1 if msb >= lsb else 1
            return [f"{value}[{i}]" for i in range(msb, lsb + step, step)]
        return module.bits(value)
    raise NetlistError(f"unexpected '{value}' in a connection at offset {tokens.peek()[2]}")


def read_netlist(path):
    with open(path) as handle:
        tokens = Tokens(handle.read())
    modules = {}
    while tokens.peek()[0] != "end":
        if tokens.take()[1] != "module":
            continue
        module = Module(tokens.take()[1])
        if tokens.peek()[1] == "(":
            tokens.take("(")
            while tokens.peek()[1] != ")":
                item = tokens.take()
                if item[0] == "name":
                    module.ports.append(item[1])
            tokens.take(")")
        tokens.take(";")
        while tokens.peek()[1] != "endmodule":
            read_statement(tokens, module)
        tokens.take("endmodule")
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module found")
    return modules


def read_statement(tokens, module):
    keyword = tokens.take()[1]
    if keyword in ("input", "output", "inout", "wire"):
        declared = None
        if tokens.peek()[1] == "[":
            declared = parse_range(tokens)
        while True:
            name = tokens.take()[1]
            if declared is not None:
                module.ranges[name] = declared
            if keyword != "wire":
                module.directions[name] = keyword
            if tokens.peek()[1] == ",":
                tokens.take(",")
                continue
            tokens.take(";")
            return
    if keyword == "assign":
        left = parse_expression(tokens, module)
        tokens.take("=")
        right = parse_expression(tokens, module)
        tokens.take(";")
        if len(left) != len(right):
            raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
        module.assigns += list(zip(left, right))
        return
    instance = Instance(keyword, tokens.take()[1])
    tokens.take("(")
    while tokens.peek()[1] != ")":
        tokens.take(".")
        pin = tokens.take()[1]
        tokens.take("(")
        start = tokens.peek()[2]
        bits = [] if tokens.peek()[1] == ")" else parse_expression(tokens, module)
        instance.spans[pin] = (start, tokens.peek()[2])
        tokens.take(")")
        instance.pins[pin] = bits
        if tokens.peek()[1] == ",":
            tokens.take(",")
    tokens.take(")")
    tokens.take(";")
    module.instances.append(instance)


# CELL LIBRARY

def kit_liberty_files():
    files = []
    for flavor in VT_FLAVORS:
        for group in LIBERTY_GROUPS:
            files += sorted(glob.glob(f"{KIT_LIBERTY}/asap7sc7p5t_{group}_{flavor}_SS_nldm_*.lib.gz"))
        files += sorted(glob.glob(f"{KIT_LIBERTY}/asap7sc7p5t_SEQ_{flavor}_SS_nldm_*.lib"))
    if len(files) != len(VT_FLAVORS) * (len(LIBERTY_GROUPS) + 1):
        raise NetlistError(f"expected {len(VT_FLAVORS) * (len(LIBERTY_GROUPS) + 1)} SS Liberty files under {KIT_LIBERTY}, found {len(files)}")
    return files


def cell_block(text, start):
    depth = 0
    position = text.index("{", start)
    while True:
        brace = re.compile(r"[{}]").search(text, position)
        if brace is None:
            raise NetlistError("unbalanced braces in Liberty")
        depth += 1 if brace.group() == "{" else -1
        position = brace.end()
        if depth == 0:
            return text[start:position]


def output_pins(block):
    pins = []
    for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", block):
        body = block[match.end():match.end() + 400]
        if re.search(r"direction\s*:\s*\"?output", body):
            pins.append(match.group(1))
    return pins


def build_cells(netlists, out_dir):
    used = {}
    defined = set()
    for path in netlists:
        for module in read_netlist(path).values():
            defined.add(module.name)
            for instance in module.instances:
                used.setdefault(instance.cell, set()).update(instance.pins)
    wanted = set(used) - defined - OWN_MODELS - ICG_VARIANTS

    # Only the cells in use are copied out, which also leaves out the clock gate groups
    # (statetable based) that read_liberty rejects.
    os.makedirs(out_dir, exist_ok=True)
    found = {}
    reduced = []
    for path in kit_liberty_files():
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = list(re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text))
        blocks = []
        for match in starts:
            name = match.group(1)
            if name in wanted and name not in found:
                block = cell_block(text, match.start())
                found[name] = output_pins(block)
                blocks.append(block)
        if not blocks:
            continue
        target = os.path.join(out_dir, os.path.basename(path).replace(".gz", ""))
        with open(target, "w") as handle:
            handle.write(text[:starts[0].start()])
            handle.writelines(blocks)
            handle.write("\n}\n")
        reduced.append(target)

    # Physical-only cells
    empty = sorted(name for name in wanted - set(found) if not used[name])
    missing = sorted(name for name in wanted - set(found) if used[name])
    if missing:
        raise NetlistError(f"no Liberty model for {', '.join(missing)}")

    script = os.path.join(out_dir, "cells.ys")
    with open(script, "w") as handle:
        for path in reduced:
            handle.write(f"read_liberty {path}\n")
        handle.write(f"write_verilog -noattr {os.path.join(out_dir, 'cells.v')}\n")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(out_dir, "yosys.log"), "-s", script],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise NetlistError(f"yosys failed on the reduced Liberty, see {out_dir}/yosys.log")
    with open(os.path.join(out_dir, "cells.v"), "a") as handle:
        for name in empty:
            handle.write(f"\nmodule {name} ();\nendmodule\n")
        for name in sorted(ICG_VARIANTS & set(used)):
            handle.write(f"\nmodule {name} (input CLK, input ENA, input SE, output GCLK);\n"
                         f"  ICGx1_ASAP7_75t_R gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
                         f"endmodule\n")

    outputs = {name: pins for name, pins in found.items()}
    outputs["ICGx1_ASAP7_75t_R"] = ["GCLK"]
    for name in ICG_VARIANTS & set(used):
        outputs[name] = ["GCLK"]
    outputs["fakeram_256x128"] = ["rd_out"]
    with open(os.path.join(out_dir, "outputs.json"), "w") as handle:
        json.dump(outputs, handle, indent=1, sort_keys=True)
    print(f"cells: {len(found)} from Liberty, {len(empty)} empty ({', '.join(empty) or 'none'}), "
          f"{len((OWN_MODELS | ICG_VARIANTS) & set(used))} own models")


# CHAIN TRACE

class Tracer:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs
        self.drivers = {}
        self.cache = {}

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for left, right in module.assigns:
            drivers[left] = ("assign", right)
        for instance in module.instances:
            if instance.cell in self.modules:
                child = self.modules[instance.cell]
                for pin, bits in instance.pins.items():
                    if child.directions.get(pin) == "output":
                        for bit, child_bit in zip(bits, child.bits(pin)):
                            drivers[bit] = ("child", instance, child_bit)
            else:
                for pin in self.outputs.get(instance.cell, []):
                    for bit in instance.pins.get(pin, []):
                        drivers[bit] = ("cell", instance, pin)
        self.drivers[module.name] = drivers
        return drivers

    def input_bit(self, module, net):
        name = net.split("[")[0]
        return module.directions.get(name) == "input" and net in module.bits(name)

    # Walks back from an output port bit to an input port bit through scan flops, buffers,
    # inverters and child modules. Returns (input bit, flops from input side, inversions).
    def trace(self, module, port_bit):
        key = (module.name, port_bit)
        if key in self.cache:
            return self.cache[key]
        drivers = self.driver_map(module)
        net = port_bit
        flops = []
        inversions = 0
        for _ in range(1_000_000):
            if self.input_bit(module, net):
                result = (net, flops[::-1], inversions)
                self.cache[key] = result
                return result
            if net.startswith("1'b"):
                raise NetlistError(f"{module.name}: {port_bit} traces back to the constant {net}")
            if net not in drivers:
                raise NetlistError(f"{module.name}: {port_bit} traces back to {net}, which has no driver")
            driver = drivers[net]
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance = driver[1]
            if driver[0] == "child":
                child = self.modules[instance.cell]
                child_input, child_flops, child_inversions = self.trace(child, driver[2])
                flops += [f"{instance.name}/{flop}" for flop in child_flops[::-1]]
                inversions += child_inversions
                name = child_input.split("[")[0]
                net = instance.pins[name][child.bits(name).index(child_input)]
                continue
            cell = instance.cell
            if cell.startswith("SDFH"):
                flops.append(instance.name)
                net = self.pin_net(instance, "SI", module)
            elif re.match(r"(BUF|HB)", cell):
                net = self.pin_net(instance, "A", module)
            elif re.match(r"(INV|CKINV)", cell):
                inversions += 1
                net = self.pin_net(instance, "A", module)
            else:
                raise NetlistError(f"{module.name}: {port_bit} traces back to {cell} {instance.name} pin {driver[2]}")
        raise NetlistError(f"{module.name}: {port_bit} does not reach an input")

    def pin_net(self, instance, pin, module):
        bits = instance.pins.get(pin, [])
        if len(bits) != 1:
            raise NetlistError(f"{module.name}: {instance.cell} {instance.name} has no net on {pin}")
        return bits[0]


def read_report(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            match = REPORT_LINE.match(line)
            if not match:
                raise NetlistError(f"{path}: unreadable line: {line.rstrip()}")
            index, clock, count, first, last = match.groups()
            chains[int(index)] = (int(count), first.replace("\\", ""), last.replace("\\", ""), clock)
    return chains


# FAULTS

def insert_fault(path, module, tracer, kind, out_path):
    plan = []
    for chain, fraction in ((0, 3), (1, 2)):
        _, flops, _ = tracer.trace(module, f"scan_out[{chain}]")
        plan.append(flops[len(flops) // fraction])
    instances = {instance.name: instance for instance in module.instances}
    with open(path) as handle:
        text = handle.read()
    first, second = instances[plan[0]], instances[plan[1]]
    if kind == "swap":
        edits = [(first.spans["SI"], text[slice(*second.spans["SI"])]),
                 (second.spans["SI"], text[slice(*first.spans["SI"])])]
        summary = f"SI of {first.name} (chain 0) and {second.name} (chain 1) swapped"
    else:
        edits = [(first.spans["SI"], "1'b0")]
        summary = f"SI of {first.name} (chain 0) tied low"
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(out_path, "w") as handle:
        handle.write(text)
    return summary


# TESTBENCH

def write_bench(module, lengths, labels, out_path, extra_cycles):
    chains = len(lengths)
    cycles = max(lengths) + extra_cycles
    ties = []
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        width = len(module.bits(port))
        declared = f"[{width - 1}:0] " if port in module.ranges else ""
        if port in ("scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
            continue
        if direction == "input":
            if port in ("clk", "ctrl_clk"):
                value = None
            elif port in ("scan_en", "test_mode") or port.endswith("rst_n"):
                value = "'1"
            else:
                value = "'0"
            if value is not None:
                ties.append(f"  logic {declared}{port};\n  assign {port} = {value};")
            connections.append(f"    .{port}({port})")
        else:
            connections.append(f"    .{port}()")
    length_list = ", ".join(str(length) for length in lengths)
    label_lines = "\n".join(f"    labels[{i}] = \"{label}\";" for i, label in enumerate(labels))
    clocks = "\n".join(f"  logic {name} = 1'b0;" for name in ("clk", "ctrl_clk") if name in module.ports)
    toggles = "\n".join(f"  always #5 {name} = ~{name};" for name in ("clk", "ctrl_clk") if name in module.ports)
    ties_text = "\n".join(ties)
    connections_text = ",\n".join(connections)
    bench = f"""`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{length_list}}};

  // Both clocks run at the 100 MHz shift rate, in phase
{clocks}
{toggles}

{ties_text}
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  {module.name} dut (
{connections_text}
  );

  // PATTERN
  logic [31:0] state [CHAINS];
  bit sent [CHAINS][CYCLES+1];
  int cycle;
  int checked [CHAINS];
  int errors [CHAINS];
  string labels [CHAINS];

  function automatic logic [31:0] advance(logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  task automatic present(int index);
    for (int c = 0; c < CHAINS; c++) begin
      state[c] = advance(state[c]);
      sent[c][index] = state[c][0];
      scan_in[c] = state[c][0];
    end
  endtask

  initial begin
{label_lines}
    for (int c = 0; c < CHAINS; c++) begin
      state[c] = 32'h2545_f491 + 32'h9e37_79b9 * (c + 1);
      checked[c] = 0;
      errors[c] = 0;
    end
    cycle = 0;
    present(0);
  end

  // CHECK
  // Sampled and driven on the falling edge, so after rising edge n the chain output holds the
  // bit presented for rising edge n - L, inverted once per flop.
  always @(negedge clk) begin
    cycle = cycle + 1;
    for (int c = 0; c < CHAINS; c++) begin
      if (cycle >= LENGTH[c]) begin
        logic expected;
        expected = sent[c][cycle - LENGTH[c]] ^ LENGTH[c][0];
        checked[c] = checked[c] + 1;
        if (scan_out[c] !== expected) begin
          errors[c] = errors[c] + 1;
          if (errors[c] <= 3) begin
            $display("chain %0d (%s): cycle %0d scan_out %b, expected %b", c, labels[c], cycle, scan_out[c], expected);
          end
        end
      end
    end
    if (cycle == CYCLES) begin
      int failed;
      failed = 0;
      for (int c = 0; c < CHAINS; c++) begin
        $display("chain %0d (%s): %0d flops, %0d bits checked, %0d mismatches", c, labels[c], LENGTH[c], checked[c], errors[c]);
        if (errors[c] != 0 || checked[c] < {extra_cycles}) failed++;
      end
      if (failed != 0) begin
        $display("SCAN SHIFT FAIL: %0d of %0d chains wrong after %0d shift cycles", failed, CHAINS, CYCLES);
      end else begin
        $display("SCAN SHIFT DONE: %0d chains, %0d shift cycles", CHAINS, CYCLES);
      end
      $finish;
    end
    present(cycle);
  end

endmodule
"""
    with open(out_path, "w") as handle:
        handle.write(bench)


def prepare(args):
    os.makedirs(args.out, exist_ok=True)
    outputs_path = os.path.join(args.cells, "outputs.json")
    with open(outputs_path) as handle:
        outputs = json.load(handle)
    level = "erc_slice" if args.level == "slice" else "erc_top"
    planned = 4 if args.level == "slice" else 35
    problems = []

    modules = read_netlist(args.netlist)
    if args.slice_netlist:
        slice_modules = read_netlist(args.slice_netlist)
        if "erc_slice" not in slice_modules:
            raise NetlistError(f"{args.slice_netlist} defines no erc_slice")
        modules["erc_slice"] = slice_modules["erc_slice"]
    if level not in modules:
        raise NetlistError(f"{args.netlist} defines no {level}")
    top = modules[level]
    for port in ("scan_in", "scan_out", "scan_en", "test_mode", "clk"):
        if port not in top.directions:
            raise NetlistError(f"{level} has no port {port}")
    count = len(top.bits("scan_out"))
    if count != planned or len(top.bits("scan_in")) != planned:
        raise NetlistError(f"{level} has {count} scan outputs and {len(top.bits('scan_in'))} scan inputs, plan is {planned}")

    # Planned lengths from the chain reports
    own = read_report(args.report)
    if args.level == "slice":
        plan = dict(own)
        labels = [f"clock {plan[k][3]}" for k in sorted(plan)]
    else:
        slice_chains = read_report(args.slice_report)
        if sorted(slice_chains) != [0, 1, 2, 3]:
            raise NetlistError(f"{args.slice_report} lists chains {sorted(slice_chains)}, plan is 0 to 3")
        if sorted(own) != [0, 1, 2]:
            raise NetlistError(f"{args.report} lists chains {sorted(own)}, plan is 0 to 2")
        plan = dict(own)
        labels = [f"top, clock {plan[k][3]}" for k in range(3)]
        for s in range(8):
            for k in range(4):
                planned_flops, first, last, clock = slice_chains[k]
                plan[3 + 4 * s + k] = (planned_flops, f"u_slice{s}/{first}", f"u_slice{s}/{last}", clock)
                labels.append(f"u_slice{s} chain {k}, clock {clock}")
    if sorted(plan) != list(range(planned)):
        raise NetlistError(f"the chain reports give chains {sorted(plan)}, plan is 0 to {planned - 1}")
    lengths = [plan[index][0] for index in range(planned)]

    netlist = args.netlist
    tracer = Tracer(modules, outputs)
    if args.fault:
        faulty = os.path.join(args.out, os.path.basename(args.netlist).replace(".v", "_fault.v"))
        target = modules["erc_slice"] if args.level == "slice" else top
        print("fault: " + insert_fault(args.netlist, target, tracer, args.fault, faulty))
        netlist = faulty
        modules = read_netlist(faulty) | ({"erc_slice": modules["erc_slice"]} if args.slice_netlist else {})
        top = modules[level]
        tracer = Tracer(modules, outputs)

    # Structural trace of the netlist against the plan
    for index in range(planned):
        try:
            start, flops, inversions = tracer.trace(top, f"scan_out[{index}]")
        except NetlistError as error:
            problems.append(f"chain {index}: {error}")
            continue
        planned_flops, first, last, _ = plan[index]
        if start != f"scan_in[{index}]":
            problems.append(f"chain {index}: scan_out[{index}] traces back to {start}")
        if len(flops) != planned_flops:
            problems.append(f"chain {index}: netlist has {len(flops)} flops, report {planned_flops}")
        elif flops[0] != first or flops[-1] != last:
            problems.append(f"chain {index}: netlist runs from {flops[0]} to {flops[-1]}, report from {first} to {last}")
        if inversions:
            problems.append(f"chain {index}: {inversions} inverters on the chain")

    write_bench(top, lengths, labels, os.path.join(args.out, "scan_shift_tb.sv"), args.extra_cycles)
    with open(os.path.join(args.out, "sources.txt"), "w") as handle:
        if args.slice_netlist:
            handle.write(args.slice_netlist + "\n")
        handle.write(netlist + "\n")
    with open(os.path.join(args.out, "trace.txt"), "w") as handle:
        for problem in problems:
            handle.write(problem + "\n")
    for problem in problems:
        print(f"trace: {problem}")
    print(f"trace: {planned} chains, {len(problems)} {'problem' if len(problems) == 1 else 'problems'}; "
          f"planned lengths {' '.join(map(str, lengths))}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    cells = commands.add_parser("cells")
    cells.add_argument("--out", required=True)
    cells.add_argument("netlists", nargs="+")
    bench = commands.add_parser("bench")
    bench.add_argument("--level", choices=("slice", "top"), required=True)
    bench.add_argument("--netlist", required=True)
    bench.add_argument("--slice-netlist")
    bench.add_argument("--report", required=True)
    bench.add_argument("--slice-report")
    bench.add_argument("--fault", choices=("swap", "tie"))
    bench.add_argument("--extra-cycles", type=int, default=200)
    bench.add_argument("--cells", required=True)
    bench.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.command == "cells":
            build_cells(args.netlists, args.out)
        else:
            prepare(args)
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"SCAN SHIFT FAIL: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
