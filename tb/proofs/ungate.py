#!/usr/bin/env python3
# the formal flow steps every register on one global clock, so a register behind a clock gate would load in
# every cycle. cells.sv makes the gate an AND of clk and its enable, and each $dff on such an AND is
# moved to clk with the gate's enable as its own.

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    lines = open(source).read().split("\n")

    # gate outputs and their enables, from the AND cells of the gate model
    gates = {}
    index = 0
    while index < len(lines):
        if re.match(r"\s*cell \$and ", lines[index]) and 'cells.sv' in lines[index - 1]:
            connections = {}
            index += 1
            while lines[index].strip() != "end":
                match = re.match(r"\s*connect \\([ABY]) (.+)$", lines[index])
                if match:
                    connections[match.group(1)] = match.group(2)
                index += 1
            if connections.get("A") == "\\clk":
                gates[connections["Y"]] = connections["B"]
        index += 1

    # registers on a gate output
    output = []
    changed = 0
    index = 0
    while index < len(lines):
        line = lines[index]
        if re.match(r"\s*cell \$dff ", line):
            block = [line]
            index += 1
            while lines[index].strip() != "end":
                block.append(lines[index])
                index += 1
            clock = [entry for entry in block if entry.strip().startswith("connect \\CLK ")]
            net = clock[0].strip()[len("connect \\CLK "):] if clock else None
            if net in gates:
                indent = re.match(r"(\s*)", block[1]).group(1)
                block[0] = block[0].replace("cell $dff ", "cell $dffe ", 1)
                block = [entry.replace("connect \\CLK " + net, "connect \\CLK \\clk") for entry in block]
                block.insert(1, indent + "parameter \\EN_POLARITY 1'1")
                block.append(indent + "connect \\EN " + gates[net])
                changed += 1
            output.extend(block)
            output.append(lines[index])
        else:
            output.append(line)
        index += 1

    open(target, "w").write("\n".join(output))
    print("ungate: %d gates, %d registers moved to an enable" % (len(gates), changed))
    if changed == 0:
        sys.exit(1)


main()
