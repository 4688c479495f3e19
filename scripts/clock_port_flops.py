#!/usr/bin/env python3
"""Flop bits of a synthesized level clocked straight from a clock port, by bank."""

import re
import sys
from collections import Counter

# usage: clock_port_flops.py NETLIST CLOCK_PORT [CLOCK_PORT ...]
if len(sys.argv) < 3:
    sys.exit("usage: clock_port_flops.py NETLIST CLOCK_PORT [CLOCK_PORT ...]")
netlist = sys.argv[1]
clocks = set(sys.argv[2:])
text = open(netlist).read()

modules = re.findall(r"^module\s+(\S+?)\s*\(", text, re.M)
if len(modules) != 1:
    sys.exit(f"{netlist}: {len(modules)} modules, a flat netlist has one")
for clock in clocks:
    if not re.search(rf"^\s*input\s+{re.escape(clock)}\s*;", text, re.M):
        sys.exit(f"{netlist}: no input port {clock}")

# Nets that are a clock port by another name
aliases = set(clocks)
for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
    if right in aliases:
        aliases.add(left)

# Registers and the net on their clock pin
register = re.compile(r"^\s*((?:DFF|SDF)\S*_ASAP7_75t_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
total = 0
straight = Counter()
for master, name, pins in register.findall(text):
    clock_pin = re.search(r"\.CLK\(\s*(\S+?)\s*\)", pins)
    if clock_pin is None:
        sys.exit(f"{netlist}: register {name} has no CLK pin")
    total += 1
    if clock_pin.group(1) in aliases:
        bank = re.sub(r"\[\d+\](?=[^\[]*$)", "", name.lstrip("\\").split("$")[0])
        straight[bank] += 1
if total == 0:
    sys.exit(f"{netlist}: no register found")

print(f"{netlist}: {sum(straight.values())} of {total} flop bits clocked straight from {', '.join(sorted(clocks))}")
for bank, bits in sorted(straight.items(), key=lambda item: (-item[1], item[0])):
    print(f"  {bits:4d}  {bank}")
