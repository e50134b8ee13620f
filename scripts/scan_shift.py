#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

KIT_LIBRARIES = ["AO_{vt}_TT_nldm_211120.lib.gz", "INVBUF_{vt}_TT_nldm_220122.lib.gz",
                 "OA_{vt}_TT_nldm_211120.lib.gz", "SIMPLE_{vt}_TT_nldm_211120.lib.gz",
                 "SEQ_{vt}_TT_nldm_220123.lib"]
CHECK_BITS = 128
MODULES = {}
TOKEN = re.compile(r"\\\S+|\[\s*\d+\s*:\s*\d+\s*\]|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[(){},.;=]")


def fail(message):
    print(f"scan_shift: {message}")
    sys.exit(1)


def net_name(token):
    if token.startswith("\\"):
        return token[1:]
    return re.sub(r"\s+", "", token)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.loads = {}
        self.aliases = {}


def parse_netlist(path, modules):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = TOKEN.findall(text)
    position = 0
    module = None
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(net_name(tokens[position + 1]))
            modules[module.name] = module
            position = tokens.index(";", position) + 1
            continue
        if token == "endmodule":
            module = None
            position += 1
            continue
        end = tokens.index(";", position)
        statement = tokens[position:end]
        position = end + 1
        if module is None or not statement:
            continue
        keyword = statement[0]
        if keyword in ("input", "output", "inout"):
            width = 1
            low = 0
            names = statement[1:]
            joined = " ".join(names)
            match = re.match(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)", joined)
            rest = joined
            if match:
                high, low = int(match.group(1)), int(match.group(2))
                width = high - low + 1
                rest = match.group(3)
            for name in re.split(r"[ ,]+", rest.strip()):
                if name:
                    module.ports[net_name(name)] = (keyword, width, low)
            continue
        if keyword == "wire":
            continue
        if keyword == "assign":
            # both names of one net
            left = net_name(statement[1])
            right = net_name(statement[3])
            module.aliases.setdefault(right, set()).add(left)
            module.aliases.setdefault(left, set()).add(right)
            continue
        master = net_name(keyword)
        instance = net_name(statement[1])
        connections = {}
        index = 3
        while index < len(statement):
            if statement[index] == ".":
                pin = statement[index + 1]
                depth = 0
                nets = []
                cursor = index + 2
                while True:
                    item = statement[cursor]
                    if item == "(":
                        depth += 1
                    elif item == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    elif item not in ("{", "}", ","):
                        nets.append(net_name(item))
                    cursor += 1
                connections[pin] = nets
                index = cursor + 1
            else:
                index += 1
        module.instances[instance] = (master, connections)
    return modules


# a concatenation lists the high bit first
def bit_pins(pin, nets):
    if len(nets) == 1:
        return [(pin, nets[0])]
    return [(f"{pin}[{len(nets) - 1 - offset}]", net) for offset, net in enumerate(nets)]


def index_loads(module):
    for instance, (master, connections) in module.instances.items():
        for pin, nets in connections.items():
            for bit, net in bit_pins(pin, nets):
                module.loads.setdefault(net, []).append((instance, master, bit))


def names_of(module, net):
    seen = {net}
    pending = [net]
    while pending:
        name = pending.pop()
        for other in module.aliases.get(name, ()):
            if other not in seen:
                seen.add(other)
                pending.append(other)
    return seen


# scan inputs, block scan inputs and scan_out ports that a net reaches through buffers and inverters
def next_stops(module, net, inversion, visited):
    stops = []
    for name in names_of(module, net):
        if name in visited:
            continue
        visited.add(name)
        match = re.fullmatch(r"scan_out\[(\d+)\]", name)
        if match and "scan_out" in module.ports:
            stops.append(("out", int(match.group(1)), inversion, None))
        for instance, master, pin in module.loads.get(name, []):
            connections = module.instances[instance][1]
            if master.startswith("SDFH") and pin == "SI":
                stops.append(("flop", instance, inversion, connections["QN"][0]))
            elif re.match(r"(BUF|HB\d)", master) and pin == "A":
                stops += next_stops(module, connections["Y"][0], inversion, visited)
            elif master.startswith("INV") and pin == "A":
                stops += next_stops(module, connections["Y"][0], inversion ^ 1, visited)
            elif re.fullmatch(r"scan_in\[\d+\]", pin) and master in MODULES:
                stops.append(("block", (instance, master, int(pin[8:-1])), inversion, None))
    return stops


# flops, net inversion and scan_out port of the chain that starts on a net
def trace(module, start):
    flops = 0
    inversion = 0
    net = start
    while True:
        stops = next_stops(module, net, inversion, set())
        if len(stops) != 1:
            where = ", ".join(str(stop[1]) for stop in stops) or "nothing"
            fail(f"{module.name}: the chain from {start} forks or ends at net {net}: reaches {where}")
        kind, what, inversion, following = stops[0]
        if kind == "out":
            return flops, inversion, what
        # SDFH has only QN, so every flop inverts
        if kind == "flop":
            flops += 1
            inversion ^= 1
            net = following
            continue
        instance, master, chain = what
        inner_flops, inner_inversion, inner_out = trace(MODULES[master], f"scan_in[{chain}]")
        flops += inner_flops
        inversion ^= inner_inversion
        connections = MODULES[module.name].instances[instance][1]
        outputs = dict(bit_pins("scan_out", connections["scan_out"]))
        net = outputs[f"scan_out[{inner_out}]"]


def write_cell_models(work, masters):
    if not os.environ.get("FLOW_HOME"):
        fail("FLOW_HOME is not set")
    libraries = []
    for vt in ("RVT", "LVT", "SLVT"):
        for pattern in KIT_LIBRARIES:
            path = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM" / f"asap7sc7p5t_{pattern.format(vt=vt)}"
            if not path.exists():
                fail(f"missing kit library {path}")
            libraries.append(str(path))
    cells = work / "cells.v"
    result = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {' '.join(libraries)}; write_verilog -noattr {cells}"],
                            capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not cells.exists():
        fail(f"yosys could not write the cell models: {result.stderr[-2000:]}")

    # every clock gate gets the latch-and-AND model, which read_liberty leaves out
    gate_model = Path("tests/cases/ICGx1_ASAP7_75t_L.v").read_text()
    gates = work / "clock_gates.v"
    with gates.open("w") as out:
        for master in sorted(masters):
            if master.startswith("ICG"):
                out.write(gate_model.replace("ICGx1_ASAP7_75t_L", master))
    known = set(re.findall(r"^module\s+(\S+?)\s*\(", cells.read_text() + gates.read_text(), flags=re.M))
    return [cells, gates], known


def write_bench(work, top, chains, cycles):
    ports = MODULES[top].ports
    lines = ["`timescale 1ns/1ps", "module scan_shift_bench;", "  reg clock = 1'b0;", "  always #5 clock = ~clock;"]
    connections = []
    for name, (direction, width, low) in sorted(ports.items()):
        if direction == "input":
            if name in ("clk", "ahb_hclk"):
                value = "clock"
            elif name in ("scan_en", "test_mode", "rst_n", "ahb_hresetn"):
                value = "1'b1"
            elif name == "scan_in":
                value = "scan_in"
            else:
                value = f"{width}'d0"
            connections.append(f".{name}({value})")
        elif name == "scan_out":
            connections.append(".scan_out(scan_out)")
    count = ports["scan_in"][1]
    longest = max(length for length, _, _ in chains.values())
    lines += [f"  reg [{count - 1}:0] scan_in = '0;", f"  wire [{count - 1}:0] scan_out;",
              f"  {top} dut ({', '.join(connections)});",
              f"  reg history [0:{count - 1}][0:{cycles}];",
              f"  integer lengths [0:{count - 1}];", f"  integer inversions [0:{count - 1}];",
              f"  integer outputs [0:{count - 1}];",
              f"  integer errors [0:{count - 1}];", f"  integer unknown [0:{count - 1}];",
              "  integer cycle, chain, expected;", "  initial begin"]
    for chain, (length, inversion, output) in sorted(chains.items()):
        lines.append(f"    lengths[{chain}] = {length}; inversions[{chain}] = {inversion}; outputs[{chain}] = {output};")
    lines += [f"    for (chain = 0; chain < {count}; chain = chain + 1) begin errors[chain] = 0; unknown[chain] = 0; end",
              f"    for (cycle = 0; cycle <= {cycles}; cycle = cycle + 1) begin",
              "      @(negedge clock);",
              f"      for (chain = 0; chain < {count}; chain = chain + 1) begin",
              f"        if (cycle >= lengths[chain] && cycle < lengths[chain] + {CHECK_BITS}) begin",
              "          expected = history[chain][cycle - lengths[chain]] ^ inversions[chain];",
              "          if (scan_out[outputs[chain]] === 1'bx || scan_out[outputs[chain]] === 1'bz) unknown[chain] = unknown[chain] + 1;",
              "          else if (scan_out[outputs[chain]] !== expected[0]) errors[chain] = errors[chain] + 1;",
              "        end",
              "        history[chain][cycle] = $random;",
              "        scan_in[chain] = history[chain][cycle];",
              "      end",
              "    end",
              f"    for (chain = 0; chain < {count}; chain = chain + 1)",
              "      $display(\"CHAIN %0d length %0d out %0d mismatches %0d unknown %0d\", chain, lengths[chain], outputs[chain], errors[chain], unknown[chain]);",
              "    $display(\"SHIFT DONE\");",
              "    $finish;",
              "  end",
              "endmodule"]
    bench = work / "scan_shift_bench.v"
    bench.write_text("\n".join(lines) + "\n")
    return bench, longest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--netlist", action="append", required=True, help="netlists, the top's and its blocks'")
    parser.add_argument("--model", action="append", default=[], help="macro models")
    parser.add_argument("--chains", type=int, required=True, help="number of chains at the top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in arguments.netlist + arguments.model:
        if not Path(path).exists():
            fail(f"missing input {path}")
    for path in arguments.netlist:
        try:
            parse_netlist(path, MODULES)
        except (ValueError, IndexError):
            fail(f"cannot parse {path}")
    if arguments.top not in MODULES:
        fail(f"no module {arguments.top} in the netlists")
    for module in MODULES.values():
        index_loads(module)

    # chain structure
    top = MODULES[arguments.top]
    if top.ports.get("scan_in", (None, 0))[1] != arguments.chains:
        fail(f"{arguments.top} has {top.ports.get('scan_in', (None, 0))[1]} scan inputs, expected {arguments.chains}")
    chains = {}
    for chain in range(arguments.chains):
        try:
            chains[chain] = trace(top, f"scan_in[{chain}]")
        except KeyError as error:
            fail(f"chain {chain} passes a cell without the pin {error}")
    outputs = [output for _, _, output in chains.values()]
    if sorted(outputs) != list(range(arguments.chains)):
        fail(f"chains do not reach every scan output once: {outputs}")

    # simulation in shift mode
    masters = {master for module in MODULES.values() for master, _ in module.instances.values()}
    models, known = write_cell_models(work, masters)

    # taps and fill have no signal pins, so an empty module stands for each
    wired = {master for module in MODULES.values() for master, connections in module.instances.values() if connections}
    physical = sorted(masters - wired - known - set(MODULES))
    stubs = work / "physical_cells.v"
    stubs.write_text("".join(f"module {master} ();\nendmodule\n" for master in physical))
    models.append(stubs)
    known |= set(physical)
    missing = sorted(master for master in masters if master not in known and master not in MODULES
                     and not any(re.search(rf"module\s+{re.escape(master)}\b", Path(model).read_text()) for model in arguments.model))
    if missing:
        fail(f"no simulation model for {', '.join(missing)}")
    longest = max(length for length, _, _ in chains.values())
    bench, _ = write_bench(work, arguments.top, chains, longest + CHECK_BITS)
    image = work / "scan_shift.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_bench", str(bench)] + [str(model) for model in models] \
        + arguments.model + arguments.netlist
    result = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
    (work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"iverilog failed, see {work / 'compile.log'}: {result.stderr[-1500:]}")
    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {arguments.timeout} s")
    (work / "shift.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "SHIFT DONE" not in result.stdout:
        fail(f"simulation did not finish, see {work / 'shift.log'}")

    # verdict per chain
    failed = 0
    seen = 0
    for line in result.stdout.splitlines():
        match = re.match(r"CHAIN (\d+) length (\d+) out (\d+) mismatches (\d+) unknown (\d+)", line)
        if not match:
            continue
        chain, length, output, mismatches, unknown = map(int, match.groups())
        seen += 1
        verdict = "pass" if mismatches == 0 and unknown == 0 else "FAIL"
        failed += verdict == "FAIL"
        print(f"chain {chain:2d} to scan_out[{output}]: {length:5d} flops, {chains[chain][1]} net inversion, "
              f"{mismatches} mismatches, {unknown} unknown of {CHECK_BITS} bits: {verdict}")
        print(f"FIGURE scan_chain_{chain}_length {length}")
    if seen != arguments.chains:
        fail(f"the simulation reported {seen} chains of {arguments.chains}")
    print(f"FIGURE scan_chains {arguments.chains}")
    print(f"FIGURE scan_flops {sum(length for length, _, _ in chains.values())}")
    print(f"FIGURE scan_longest_chain {longest}")
    print(f"FIGURE scan_failed_chains {failed}")
    if failed:
        fail(f"{failed} chains did not shift their pattern")
    print("scan_shift: every chain shifts its pattern after exactly its length")


if __name__ == "__main__":
    main()
