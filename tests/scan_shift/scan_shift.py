import argparse
import glob
import os
import re
import subprocess
import sys
import time

CHAIN_COUNT = 9
CHAIN_CLOCKS = ["core_clk"] * 8 + ["fab_clk"]
MARGIN_CYCLES = 256
SIM_TIMEOUT_S = 1800

# The netlist has no delays, so flop outputs are delayed instead. A flop whose
# clock passes more tree buffers than its chain neighbour's then still takes
# the neighbour's old value.
CLOCK_TO_Q_PS = 50

# The kit's flop models evaluate some twenty gates at every change of D, which
# makes the run three to four times longer, so these flops are modelled by
# their function. The clock gates and any other flop keep the kit's model.
FLOP_FUNCTIONS = {
    r"^SDFHx\d$": ("QN", "~(SE ? SI : D)"),
    r"^DFFHQNx\d$": ("QN", "~D"),
}

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
CLOCK_GATE = re.compile(r"^ICGx")
SCAN_FLOP = re.compile(r"^SDF")
SYNC_FIRST_STAGE = re.compile(r"(^|\.)first_stage(\[\d+\])?(\$|$)")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")

failures = []


def fail(message):
    failures.append(message)
    print("FAIL: " + message, flush=True)


# NETLIST

def tokens_of(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def statements(tokens):
    current = []
    for token in tokens:
        if token == ";":
            yield current
            current = []
        elif token == "endmodule":
            if current:
                yield current
            yield ["endmodule"]
            current = []
        else:
            current.append(token)


class Netlist:
    def __init__(self, path, top):
        self.ports = []             # (name, direction, msb, lsb)
        self.port_bits = {}         # bit name to direction
        self.insts = []             # (cell, name, {pin: net})
        self.aliases = {}
        modules = 0
        inside = False
        for statement in statements(tokens_of(path)):
            if not statement:
                continue
            head = statement[0]
            if head == "module":
                modules += 1
                inside = plain(statement[1]) == top
            elif head == "endmodule":
                inside = False
            elif not inside:
                continue
            elif head in ("input", "output", "inout"):
                self.declare_ports(head, statement[1:])
            elif head in ("wire", "tri", "supply0", "supply1"):
                continue
            elif head == "assign":
                equals = statement.index("=")
                self.alias(self.net(statement[1:equals]), self.net(statement[equals + 1:]))
            else:
                self.add_instance(statement)
        if modules != 1:
            raise SystemExit(f"FAIL: {path}: expected one flat module, found {modules}")
        if not self.insts:
            raise SystemExit(f"FAIL: {path}: no module {top} or no instances in it")

    def declare_ports(self, direction, rest):
        msb = lsb = None
        if rest and rest[0] == "[":
            close = rest.index("]")
            msb, lsb = int(rest[1]), int(rest[3])
            rest = rest[close + 1:]
        for name in [plain(token) for token in rest if token != ","]:
            self.ports.append((name, direction, msb, lsb))
            if msb is None:
                self.port_bits[name] = direction
            else:
                for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                    self.port_bits[f"{name}[{bit}]"] = direction

    def net(self, expression):
        if not expression:
            return None
        if len(expression) == 4 and expression[1] == "[" and expression[3] == "]":
            return f"{plain(expression[0])}[{expression[2]}]"
        if len(expression) == 1:
            token = expression[0]
            return None if token[0].isdigit() else plain(token)
        return "{" + " ".join(expression) + "}"

    def add_instance(self, statement):
        cell, position = statement[0], 1
        if statement[position] == "#":
            depth, position = 0, position + 1
            while True:
                depth += {"(": 1, ")": -1}.get(statement[position], 0)
                position += 1
                if depth == 0:
                    break
        name = plain(statement[position])
        body = statement[position + 2:-1]
        pins = {}
        index = 0
        while index < len(body):
            if body[index] == ".":
                pin = plain(body[index + 1])
                depth, start = 0, index + 2
                end = start
                while True:
                    depth += {"(": 1, ")": -1}.get(body[end], 0)
                    end += 1
                    if depth == 0:
                        break
                pins[pin] = self.net(body[start + 1:end - 1])
                index = end
            else:
                index += 1
        self.insts.append((cell, name, pins))

    def alias(self, left, right):
        self.aliases.setdefault(left, set()).add(right)
        self.aliases.setdefault(right, set()).add(left)


# CELL MODELS

def kit_modules(cell_dir):
    modules = {}
    for path in sorted(glob.glob(os.path.join(cell_dir, "asap7sc7p5t_*.v"))):
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.S | re.M):
            name, port_list, body = match.groups()
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            ports = [(port.strip(), directions[port.strip()]) for port in port_list.split(",")]
            modules[name] = (ports, "altos_dff" in body)
    return modules


def write_cell_models(netlist, kit, path):
    used = sorted({cell for cell, _, _ in netlist.insts})
    directions = {}
    with open(path, "w") as out:
        out.write("`timescale 1ps/1ps\n")
        for cell in used:
            match = CELL_NAME.match(cell)
            if not match:
                continue
            base = match.group(1)
            if PHYSICAL_ONLY.match(base):
                out.write(f"\nmodule {cell};\nendmodule\n")
                continue
            model = f"{base}_ASAP7_75t_R"
            if model not in kit:
                raise SystemExit(f"FAIL: no kit model {model} for {cell}")
            if cell == model:
                raise SystemExit(f"FAIL: {cell}: the netlist uses the kit's own model name")
            ports, clocked = kit[model]
            directions[cell] = dict(ports)
            names = ", ".join(port for port, _ in ports)
            out.write(f"\nmodule {cell} ({names});\n")
            function = next((value for key, value in FLOP_FUNCTIONS.items() if re.match(key, base)), None)
            if function:
                output, captured = function
                for port, direction in ports:
                    out.write(f"  {'output reg' if port == output else direction} {port};\n")
                out.write(f"  always @(posedge CLK) {output} <= #{CLOCK_TO_Q_PS} {captured};\n")
                out.write("endmodule\n")
                continue
            for port, direction in ports:
                out.write(f"  {direction} {port};\n")
            if clocked:
                outputs = [port for port, direction in ports if direction == "output"]
                for port in outputs:
                    out.write(f"  wire {port}_model;\n")
                connections = ", ".join(
                    f".{port}({port}_model)" if port in outputs else f".{port}({port})" for port, _ in ports)
                out.write(f"  {model} kit_cell ({connections});\n")
                for port in outputs:
                    out.write(f"  assign #{CLOCK_TO_Q_PS} {port} = {port}_model;\n")
            else:
                connections = ", ".join(f".{port}({port})" for port, _ in ports)
                out.write(f"  {model} kit_cell ({connections});\n")
            out.write("endmodule\n")
    return directions


# CHAIN TRACE

class Graph:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.loads = {}
        self.driver = {}
        for index, (cell, _, pins) in enumerate(netlist.insts):
            cell_directions = directions.get(cell, {})
            for pin, net in pins.items():
                if net is None:
                    continue
                if cell_directions.get(pin) == "output":
                    self.driver[net] = (index, pin)
                else:
                    self.loads.setdefault(net, []).append((index, pin))

    def base(self, index):
        match = CELL_NAME.match(self.netlist.insts[index][0])
        return match.group(1) if match else self.netlist.insts[index][0]

    def scan_targets(self, start):
        found = []
        stack = [(start, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net and net.startswith("scan_out[") and self.netlist.port_bits.get(net) == "output":
                found.append(("port", net, inversions))
            for other in self.netlist.aliases.get(net, ()):
                stack.append((other, inversions))
            for index, pin in self.loads.get(net, ()):
                base = self.base(index)
                pins = self.netlist.insts[index][2]
                if pin == "A" and BUFFER.match(base):
                    stack.append((pins.get("Y"), inversions))
                elif pin == "A" and INVERTER.match(base):
                    stack.append((pins.get("Y"), inversions ^ 1))
                elif pin == "SI" and SCAN_FLOP.match(base):
                    found.append(("flop", index, inversions))
        return found

    def clock_source(self, net):
        for _ in range(64):
            if self.netlist.port_bits.get(net) == "input":
                return net
            if net not in self.driver:
                aliases = [other for other in self.netlist.aliases.get(net, ()) if other]
                if not aliases:
                    return None
                net = aliases[0]
                continue
            index, _ = self.driver[net]
            base = self.base(index)
            pins = self.netlist.insts[index][2]
            if BUFFER.match(base) or INVERTER.match(base):
                net = pins.get("A")
            elif CLOCK_GATE.match(base):
                net = pins.get("CLK")
            else:
                return None
        return None


def trace_chain(graph, chain):
    names = graph.netlist
    net = f"scan_in[{chain}]"
    flops = []
    on_chain = set()
    inversions = 0
    if names.port_bits.get(net) != "input":
        fail(f"chain {chain} has no input port {net}")
        return flops, 0, False
    while True:
        targets = graph.scan_targets(net)
        if not targets:
            last = names.insts[flops[-1]][1] if flops else net
            fail(f"chain {chain} is broken after {last}, whose output reaches no scan input or scan_out")
            return flops, 0, False
        if len(targets) > 1:
            fail(f"chain {chain} forks after {len(flops)} flops into {len(targets)} scan inputs")
            return flops, 0, False
        kind, target, inverted = targets[0]
        inversions += inverted
        if kind == "port":
            if target != f"scan_out[{chain}]":
                fail(f"chain {chain} ends at {target}")
                return flops, 0, False
            break
        if target in on_chain:
            fail(f"chain {chain} loops back to {names.insts[target][1]}")
            return flops, 0, False
        flops.append(target)
        on_chain.add(target)
        inversions += 1
        net = names.insts[target][2].get("QN")
        if net is None:
            fail(f"chain {chain} is broken at {names.insts[target][1]}, whose QN is open")
            return flops, 0, False
    return flops, inversions % 2, True


def check_chain(graph, chain, flops):
    insts = graph.netlist.insts
    expected = CHAIN_CLOCKS[chain]
    clocks = [graph.clock_source(insts[index][2].get("CLK")) for index in flops]
    first, last = insts[flops[0]][1], insts[flops[-1]][1]
    if clocks[0] != expected:
        fail(f"chain {chain} starts on {first}, clocked from {clocks[0]}, not {expected}")
    if clocks[-1] != expected:
        fail(f"chain {chain} ends on {last}, clocked from {clocks[-1]}, not {expected}")
    others = [insts[index][1] for index, clock in zip(flops, clocks) if clock != expected]
    if others:
        fail(f"chain {chain} has {len(others)} flops not on {expected}, first {others[0]}")
    if SYNC_FIRST_STAGE.search(last):
        fail(f"chain {chain} ends on the synchronizer first stage {last}")
    stages = [insts[index][1] for index in flops if SYNC_FIRST_STAGE.search(insts[index][1])]
    if stages:
        fail(f"chain {chain} contains the synchronizer first stage {stages[0]}")
    return first, last


# TESTBENCH INCLUDES

TESTBENCH_PORTS = {"core_clk", "fab_clk", "core_rst_n", "fab_rst_n", "scan_en", "scan_mode"}


def testbench_signal(netlist, bit, inputs):
    direction = netlist.port_bits[bit]
    match = re.match(r"^(scan_in|scan_out)\[(\d+)\]$", bit)
    if bit in TESTBENCH_PORTS or match:
        return bit
    if direction == "input":
        inputs.append(bit)
        return f"other_inputs[{len(inputs) - 1}]"
    return ""


def write_includes(netlist, lengths, parities, work):
    inputs = []
    connections = []
    for name, direction, msb, lsb in netlist.ports:
        if msb is None:
            signal = testbench_signal(netlist, name, inputs)
            port = f"\\{name} " if not re.match(r"^[A-Za-z_]\w*$", name) else name
            connections.append(f"    .{port}({signal})")
        else:
            step = -1 if msb >= lsb else 1
            bits = [testbench_signal(netlist, f"{name}[{bit}]", inputs) for bit in range(msb, lsb + step, step)]
            signal = "{" + ", ".join(bits) + "}" if all(bits) else ""
            connections.append(f"    .{name}({signal})")
    for port in sorted(TESTBENCH_PORTS) + [f"scan_in[{chain}]" for chain in range(CHAIN_COUNT)] \
            + [f"scan_out[{chain}]" for chain in range(CHAIN_COUNT)]:
        if port not in netlist.port_bits:
            raise SystemExit(f"FAIL: the netlist has no port {port}")
    with open(os.path.join(work, "dut.svh"), "w") as out:
        out.write("shunde_erm dut (\n" + ",\n".join(connections) + "\n);\n")
    cycles = max(lengths) + MARGIN_CYCLES
    with open(os.path.join(work, "chains.svh"), "w") as out:
        out.write(f"localparam int CHAIN_COUNT = {CHAIN_COUNT};\n")
        out.write(f"localparam int SHIFT_CYCLES = {cycles};\n")
        out.write(f"localparam int OTHER_INPUTS = {max(len(inputs), 1)};\n")
        out.write("\nfunction automatic int traced_length(int chain);\n  case (chain)\n")
        for chain, length in enumerate(lengths):
            out.write(f"    {chain}: return {length};\n")
        out.write("    default: return 0;\n  endcase\nendfunction\n")
        out.write("\nfunction automatic bit traced_parity(int chain);\n  case (chain)\n")
        for chain, parity in enumerate(parities):
            out.write(f"    {chain}: return 1'b{parity};\n")
        out.write("    default: return 1'b0;\n  endcase\nendfunction\n")


# SIMULATION

def run(command, log, timeout):
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise SystemExit(f"FAIL: {command[0]} not found")
    except subprocess.TimeoutExpired:
        raise SystemExit(f"FAIL: {command[0]} timed out after {timeout} s, log {log}")
    elapsed = time.time() - start
    if result.returncode != 0:
        sys.stdout.write(open(log).read()[-4000:])
        raise SystemExit(f"FAIL: {command[0]} exited with {result.returncode}, log {log}")
    return elapsed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=os.environ.get("FINAL_NETLIST", "build/shunde_erm/9_final.v"))
    parser.add_argument("--cells", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--testbench", default=os.path.join(os.path.dirname(__file__), "scan_shift_tb.sv"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", default="shunde_erm")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    for path in [args.netlist, args.testbench] + args.macros:
        if not os.path.isfile(path):
            raise SystemExit(f"FAIL: missing {path}")
    os.makedirs(args.work, exist_ok=True)

    start = time.time()
    netlist = Netlist(args.netlist, args.top)
    kit = kit_modules(args.cells)
    if not kit:
        raise SystemExit(f"FAIL: no cell models in {args.cells}")
    cell_models = os.path.join(args.work, "cells.v")
    directions = write_cell_models(netlist, kit, cell_models)
    graph = Graph(netlist, directions)
    print(f"netlist {args.netlist}: {len(netlist.insts)} instances, read in {time.time() - start:.1f} s")

    lengths, parities = [], []
    chained = set()
    for chain in range(CHAIN_COUNT):
        flops, parity, complete = trace_chain(graph, chain)
        chained.update(flops)
        if not complete:
            lengths.append(0)
            parities.append(0)
            continue
        first, last = check_chain(graph, chain, flops)
        lengths.append(len(flops))
        parities.append(parity)
        print(f"trace chain {chain} {CHAIN_CLOCKS[chain]} length {len(flops)} parity {parity} "
              f"first {first} last {last}")
    scan_flops = [index for index, _ in enumerate(netlist.insts) if SCAN_FLOP.match(graph.base(index))]
    unchained = [netlist.insts[index][1] for index in scan_flops if index not in chained]
    if unchained:
        fail(f"{len(unchained)} of {len(scan_flops)} scan flops lie on no chain, first {unchained[0]}")
    print(f"trace {len(scan_flops)} scan flops, {len(chained)} on chains")

    write_includes(netlist, lengths, parities, args.work)
    image = os.path.join(args.work, "scan_shift.vvp")
    sources = [args.testbench, args.netlist, cell_models] + sorted(glob.glob(os.path.join(args.cells, "asap7sc7p5t_*.v"))) + args.macros
    elapsed = run(["iverilog", "-g2012", "-o", image, "-I", args.work, "-s", "scan_shift_tb"] + sources,
                  os.path.join(args.work, "iverilog.log"), SIM_TIMEOUT_S)
    print(f"compile {elapsed:.0f} s")
    sim_log = os.path.join(args.work, "vvp.log")
    elapsed = run(["vvp", "-n", image, f"+seed={args.seed}"], sim_log, SIM_TIMEOUT_S)
    print(f"simulation {elapsed:.0f} s")

    results = {}
    finished = False
    for line in open(sim_log):
        line = line.rstrip()
        match = re.match(r"^chain (\d+) .* (PASS|FAIL)$", line)
        if match:
            print(line)
            results[int(match.group(1))] = match.group(2)
        elif line.startswith("FAIL") or line.startswith("shift"):
            print(line)
        if line.startswith("shift done"):
            finished = True
    if not finished:
        fail("the simulation stopped before its end")
    for chain in range(CHAIN_COUNT):
        if results.get(chain) != "PASS":
            fail(f"chain {chain} failed the shift test")

    if failures:
        print(f"scan shift FAIL, {len(failures)} failures")
        sys.exit(1)
    print("scan shift PASS")


if __name__ == "__main__":
    main()
