#!/usr/bin/env python3
"""Rewrite the LUT, mux, carry and flip-flop cells of a synth_ecp5 netlist as plain Verilog."""

import argparse
import os
import re
import sys
from collections import Counter

HEADER = re.compile(r"^  ([A-Za-z_][A-Za-z0-9_$]*) (?:(#\()|(\\\S+ |[A-Za-z_][A-Za-z0-9_$]*) *\()$")
NAME = re.compile(r"^  \) (\\\S+ |[A-Za-z_][A-Za-z0-9_$]*) *\($")
ITEM = re.compile(r"^    \.([A-Za-z_][A-Za-z0-9_]*)\((.*)\),?$")
DECLARATION = re.compile(r"^\s*(?:wire|reg|input|output|inout)\s+(?:signed\s+)?(?:\[[^\]]*\]\s*)?"
                         r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)")
MODULE = re.compile(r"^module\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)")
CONVERTED = ("LUT4", "PFUMX", "L6MUX21", "CCU2C", "TRELLIS_FF")
UNCONNECTED = "1'bz"

FF_PARAMETERS = {
    "GSR": ("ENABLED", {"ENABLED", "DISABLED"}),
    "CEMUX": ("1", {"1", "0", "CE", "INV"}),
    "CLKMUX": ("CLK", {"CLK", "INV"}),
    "LSRMUX": ("LSR", {"LSR", "INV"}),
    "SRMODE": ("LSR_OVER_CE", {"LSR_OVER_CE", "ASYNC"}),
    "REGSET": ("RESET", {"RESET", "SET"}),
    "LSRMODE": ("LSR", {"LSR"}),
}
FF_VARIANT = ("CLKMUX", "LSRMUX", "CEMUX", "SRMODE", "REGSET")


class NetlistError(Exception):
    pass


def plain(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def escaped(name):
    return "\\" + name


def string_value(value):
    if not (value.startswith('"') and value.endswith('"')):
        raise NetlistError(f"parameter value {value} is not a string")
    return value[1:-1]


def bits_value(value, width):
    match = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-F_]+)", value)
    if not match:
        raise NetlistError(f"parameter value {value} is not a constant without x or z bits")
    size, base, digits = match.groups()
    number = int(digits.replace("_", ""), {"b": 2, "h": 16, "d": 10}[base])
    if int(size) != width or number >> width:
        raise NetlistError(f"parameter value {value} is not {width} bits wide")
    return [(number >> index) & 1 for index in range(width)]


def select(condition, high, low):
    # only folds that give the same four-state value as the library's ?: tree,
    # whose leaves are constants, so that equal branches are never z
    if high == low:
        return high
    if condition == "1'h1":
        return high
    if condition == "1'h0":
        return low
    return f"({condition} ? {high} : {low} )"


def lut_expression(init, inputs, level=0, index=0):
    if level == len(inputs):
        return "1'b1" if init[index] else "1'b0"
    high = lut_expression(init, inputs, level + 1, index + (1 << level))
    low = lut_expression(init, inputs, level + 1, index)
    return select(inputs[level], high, low)


def flip_flop_module(name, clock, reset, enable, mode, value):
    # the library model with its generate blocks resolved. The clock stays on a
    # wire of its own, because icarus merges the event controls of every
    # flip-flop on one net in quadratic time.
    level = "1'b1" if value == "SET" else "1'b0"
    events = "posedge muxclk" + (", posedge muxlsr" if mode == "ASYNC" else "")
    return ["",
            f"module {name} (input CLK, LSR, CE, DI, output reg Q);",
            "  wire muxce = " + {"1": "1'b1", "0": "1'b0", "INV": "~CE", "CE": "CE"}[enable] + ";",
            "  wire muxlsr = " + ("~LSR" if reset == "INV" else "LSR") + ";",
            "  wire muxclk = " + ("~CLK" if clock == "INV" else "CLK") + ";",
            f"  initial Q = {level};",
            f"  always @({events})",
            f"    if (muxlsr) Q <= {level};",
            "    else if (muxce) Q <= DI;",
            "endmodule"]


class Converter:
    def __init__(self, lines):
        self.used = set()
        self.modules = set()
        for line in lines:
            match = DECLARATION.match(line) or NAME.match(line)
            if match:
                self.used.add(plain(match.group(1)))
            match = HEADER.match(line)
            if match and match.group(3):
                self.used.add(plain(match.group(3)))
            match = MODULE.match(line)
            if match:
                self.modules.add(plain(match.group(1)))
        self.flip_flops = {}
        self.converted = Counter()
        self.kept = Counter()
        self.unconnected = 0

    def fresh(self, base):
        name = base
        count = 0
        while name in self.used:
            count += 1
            name = f"{base}_{count}"
        self.used.add(name)
        return escaped(name)

    def port(self, ports, name):
        if name in ports:
            return ports[name].strip()
        self.unconnected += 1
        return UNCONNECTED

    def lut4(self, parameters, ports, instance):
        init = bits_value(parameters.get("INIT", "16'h0000"), 16)
        if "Z" not in ports:
            return []
        inputs = [self.port(ports, name) for name in "ABCD"]
        return [f"  assign {ports['Z'].strip()} = {lut_expression(init, inputs)} ;"]

    def pfumx(self, parameters, ports, instance):
        if "Z" not in ports:
            return []
        return [f"  assign {ports['Z'].strip()} = {self.port(ports, 'C0')} ? "
                f"{self.port(ports, 'ALUT')} : {self.port(ports, 'BLUT')} ;"]

    def l6mux21(self, parameters, ports, instance):
        if "Z" not in ports:
            return []
        return [f"  assign {ports['Z'].strip()} = {self.port(ports, 'SD')} ? "
                f"{self.port(ports, 'D1')} : {self.port(ports, 'D0')} ;"]

    def ccu2c(self, parameters, ports, instance):
        base = plain(instance)
        lines = []
        carry_in = self.port(ports, "CIN")
        for half in (0, 1):
            init = bits_value(parameters.get(f"INIT{half}", "16'h0000"), 16)
            inject = string_value(parameters.get(f"INJECT1_{half}", '"YES"'))
            if inject not in ("YES", "NO"):
                raise NetlistError(f"CCU2C {base}: INJECT1_{half} {inject} is not supported")
            inputs = [self.port(ports, f"{name}{half}") for name in "ABCD"]
            lut4 = self.fresh(f"{base}.lut4_{half}")
            lut2 = self.fresh(f"{base}.lut2_{half}")
            lines.append(f"  wire {lut4} = {lut_expression(init, inputs)} ;")
            lines.append(f"  wire {lut2} = {lut_expression(init[:4], inputs[:2])} ;")
            gated_carry = "1'b0" if inject == "YES" else carry_in
            gated_lut2 = "1'b0" if inject == "YES" else lut2
            if f"S{half}" in ports:
                lines.append(f"  assign {ports[f'S{half}'].strip()} = {lut4} ^ {gated_carry} ;")
            carry = f"(~{lut4} & {gated_lut2} ) | ({lut4} & {carry_in} )"
            if half == 0:
                carry_in = self.fresh(f"{base}.cout_0")
                lines.append(f"  wire {carry_in} = {carry} ;")
            elif "COUT" in ports:
                lines.append(f"  assign {ports['COUT'].strip()} = {carry} ;")
        return lines

    def trellis_ff(self, parameters, ports, instance):
        settings = {}
        for name, (default, allowed) in FF_PARAMETERS.items():
            value = string_value(parameters.get(name, f'"{default}"'))
            if value not in allowed:
                raise NetlistError(f"TRELLIS_FF {plain(instance)}: {name} {value} is not supported")
            settings[name] = value
        extra = set(parameters) - set(FF_PARAMETERS)
        if extra:
            raise NetlistError(f"TRELLIS_FF {plain(instance)}: unknown parameter {sorted(extra)[0]}")
        if "Q" not in ports:
            return []

        # flip-flops stay instances, because icarus looks up the signals of a
        # process by a linear search of their scope
        variant = tuple(settings[name] for name in FF_VARIANT)
        if variant not in self.flip_flops:
            name = "trellis_ff_" + "_".join(item.lower() for item in variant)
            if name in self.modules:
                raise NetlistError(f"module {name} already exists in the netlist")
            self.flip_flops[variant] = name
        connections = ", ".join(f".{name}({ports[name].strip()} )"
                                for name in ("CLK", "LSR", "CE", "DI", "Q") if name in ports)
        return [f"  {self.flip_flops[variant]} {instance.strip()} ({connections});"]

    def convert(self, block):
        header = HEADER.match(block[0])
        cell = header.group(1)
        parameters = {}
        position = 1
        if header.group(2):
            while not NAME.match(block[position]):
                match = ITEM.match(block[position])
                if not match:
                    raise NetlistError(f"unexpected parameter line in {cell}: {block[position]}")
                parameters[match.group(1)] = match.group(2)
                position += 1
            instance = NAME.match(block[position]).group(1)
            position += 1
        else:
            instance = header.group(3)
        ports = {}
        for line in block[position:-1]:
            match = ITEM.match(line)
            if not match:
                raise NetlistError(f"unexpected port line in {cell} {plain(instance)}: {line}")
            ports[match.group(1)] = match.group(2)
        writer = {"LUT4": self.lut4, "PFUMX": self.pfumx, "L6MUX21": self.l6mux21,
                  "CCU2C": self.ccu2c, "TRELLIS_FF": self.trellis_ff}[cell]
        self.converted[cell] += 1
        return writer(parameters, ports, instance)

    def run(self, lines, output):
        index = 0
        while index < len(lines):
            header = HEADER.match(lines[index])
            if not header:
                output.write(lines[index])
                index += 1
                continue
            end = index
            while lines[end].rstrip("\n") != "  );":
                end += 1
                if end == len(lines):
                    raise NetlistError(f"instance at line {index + 1} is not closed")
            if header.group(1) in CONVERTED:
                block = [text.rstrip("\n") for text in lines[index:end + 1]]
                output.writelines(text + "\n" for text in self.convert(block))
            else:
                self.kept[header.group(1)] += 1
                output.writelines(lines[index:end + 1])
            index = end + 1
        for variant, name in sorted(self.flip_flops.items()):
            output.writelines(text + "\n" for text in flip_flop_module(name, *variant))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        lines = handle.readlines()
    converter = Converter(lines)
    try:
        with open(arguments.out, "w") as output:
            converter.run(lines, output)
    except NetlistError as error:
        os.remove(arguments.out)
        sys.exit(f"lean_netlist: {error}")

    for cell, count in sorted(converter.converted.items()):
        print(f"lean_netlist: {count:7d} {cell} rewritten")
    for cell, count in sorted(converter.kept.items()):
        print(f"lean_netlist: {count:7d} {cell} kept")
    if converter.unconnected:
        print(f"lean_netlist: {converter.unconnected} unconnected cell inputs left floating")


if __name__ == "__main__":
    main()
