#!/usr/bin/env python3
# =============================================================================
# net_signatures.py : nets of a flat netlist that compute given terms
# =============================================================================
"""Simulates the logic between the registers of a flat gate netlist on random
words and lists, for each term of a terms file, the nets whose values equal
the term or its complement. A term is a Python expression over register
values (reg), register buses (bus), ports (port) and other terms."""

import argparse
import gzip
import json
import random
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("terms")
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--top", default="cfu")
parser.add_argument("--words", type=int, default=1024, help="random vectors")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--json", help="matches written as JSON")
parser.add_argument("--tcl", help="the first match of each named term as a Tcl array")
parser.add_argument("--need", nargs="*", default=[], help="terms that must match a net")
arguments = parser.parse_args()

WIDTH = arguments.words
MASK = (1 << WIDTH) - 1
generator = random.Random(arguments.seed)

# -----------------------------------------------------------------------------
# Cell functions from Liberty
# -----------------------------------------------------------------------------

def group_end(text, start):
    depth = 1
    index = start
    while depth:
        index = re.compile(r"[{}]").search(text, index).start()
        depth += 1 if text[index] == "{" else -1
        index += 1
    return index


functions = {}
sequential = set()
for path in arguments.liberty:
    text = gzip.open(path, "rt").read() if path.endswith(".gz") else open(path).read()
    for cell in re.finditer(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text):
        name = cell.group(1)
        body = text[cell.end():group_end(text, cell.end())]
        if re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\s*[\(:]", body):
            sequential.add(name)
            continue
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_body = body[pin.end():group_end(body, pin.end())]
            top = re.sub(r"\{[^{}]*\}", "", pin_body)
            while re.search(r"\{[^{}]*\}", top):
                top = re.sub(r"\{[^{}]*\}", "", top)
            found = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", top)
            if found and re.search(r"direction\s*:\s*\"?output", top):
                expression = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                pins[pin.group(1)] = compile(expression, name, "eval")
        if pins:
            functions[name] = pins

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

text = open(arguments.netlist).read()
module = re.search(r"\bmodule\s+" + re.escape(arguments.top) + r"\b(.*?)\bendmodule", text, re.S).group(1)
ports = {}
for direction, vector, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", module):
    for name in re.split(r"\s*,\s*", names.strip()):
        if vector:
            high, low = map(int, vector[1:-1].split(":"))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction


def clean(net):
    net = net.strip()
    return net[1:] if net.startswith("\\") else net


instances = []
for master, name, body in re.findall(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", module, re.S):
    if master in ("input", "output", "wire", "assign"):
        continue
    connections = {pin: clean(net) for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", body)}
    instances.append((master, clean(name), connections))

assigns = [(clean(left), clean(right)) for left, right in re.findall(r"\bassign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", module)]

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

# A bias line draws a register bus from listed values (any: uniform), so
# that rare values such as valid opcodes come up often enough.
biases = {}
for line in open(arguments.terms):
    fields = line.split("#", 1)[0].split()
    if fields[:1] == ["bias"]:
        name, width, choices = fields[1], int(fields[2]), fields[3:]
        words = [0] * width
        for vector in range(WIDTH):
            choice = generator.choice(choices)
            value = generator.getrandbits(width) if choice == "any" else int(choice, 0)
            for bit in range(width):
                if (value >> bit) & 1:
                    words[bit] |= 1 << vector
        for bit in range(width):
            biases[f"{name}[{bit}]"] = words[bit]

values = {}
registers = {}
drivers = {}
for name, direction in ports.items():
    if direction == "input":
        values[name] = generator.getrandbits(WIDTH)

for master, name, connections in instances:
    if master in functions:
        for pin, code in functions[master].items():
            if pin in connections:
                drivers[connections[pin]] = (master, name, pin, code, connections)
    elif master in sequential or master.startswith("fakeram"):
        register = name.split("$")[0]
        word = biases.get(register, generator.getrandbits(WIDTH))
        if master in sequential and ("Q" in connections or "QN" in connections):
            registers[register] = word
        for pin, net in connections.items():
            if pin == "Q":
                values[net] = word
            elif pin == "QN":
                values[net] = ~word & MASK
            elif pin in ("GCLK",) or pin.startswith("rd_out"):
                values[net] = generator.getrandbits(WIDTH)
for left, right in assigns:
    if right in ("1'b0", "1'h0"):
        values[left] = 0
    elif right in ("1'b1", "1'h1"):
        values[left] = MASK


def evaluate(net):
    stack = [net]
    while stack:
        current = stack[-1]
        if current in values:
            stack.pop()
            continue
        if current not in drivers:
            values[current] = 0
            stack.pop()
            continue
        master, name, pin, code, connections = drivers[current]
        inputs = [connections.get(symbol) for symbol in code.co_names]
        pending = [item for item in inputs if item is not None and item not in values]
        if pending:
            stack.extend(pending)
            continue
        scope = {symbol: values.get(connections.get(symbol), 0) for symbol in code.co_names}
        values[current] = eval(code, {}, scope) & MASK
        stack.pop()
    return values[net]


for net in list(drivers):
    evaluate(net)

# -----------------------------------------------------------------------------
# Terms
# -----------------------------------------------------------------------------


def reg(name):
    if name not in registers:
        sys.exit(f"net_signatures: no register {name}")
    return registers[name]


def bus(name, width):
    return [reg(f"{name}[{bit}]") for bit in range(width)]


def port(name):
    return values[name]


def equal(words, constant):
    result = MASK
    for bit, word in enumerate(words):
        result &= word if (constant >> bit) & 1 else ~word & MASK
    return result


def greater(left, right):
    # left > right, both lists of words from bit 0 up
    result = 0
    for bit in range(len(left)):
        higher = left[bit] & ~right[bit] & MASK
        same = ~(left[bit] ^ right[bit]) & MASK
        result = higher | (same & result)
    return result


def same(left, right):
    result = MASK
    for bit in range(len(left)):
        result &= ~(left[bit] ^ right[bit]) & MASK
    return result


scope = {"reg": reg, "bus": bus, "port": port, "equal": equal, "greater": greater, "same": same,
         "MASK": MASK, "ZERO": 0}
terms = {}
for line in open(arguments.terms):
    line = line.split("#", 1)[0].strip()
    if not line or line.startswith("bias "):
        continue
    name, expression = [part.strip() for part in line.split("=", 1)]
    value = eval(expression, scope)
    scope[name] = value if isinstance(value, list) else value & MASK
    if not isinstance(value, list):
        terms[name] = scope[name]

fanout = {}
for master, name, connections in instances:
    for pin, net in connections.items():
        driver = drivers.get(net)
        if driver is None or (driver[1], driver[2]) != (name, pin):
            fanout[net] = fanout.get(net, 0) + 1

matches = {}
for name, word in terms.items():
    if word in (0, MASK):
        print(f"net_signatures: term {name} is constant on {WIDTH} vectors")
    found = []
    for net, value in values.items():
        if value == word or value == ~word & MASK:
            driver = drivers.get(net)
            found.append({"net": net, "inverted": value != word,
                          "driver": f"{driver[1]}/{driver[2]}" if driver else "register or port",
                          "master": driver[0] if driver else "", "fanout": fanout.get(net, 0)})
    found.sort(key=lambda item: (item["inverted"], item["master"].startswith(("BUF", "INV")), -item["fanout"]))
    matches[name] = found
    print(f"term {name}: {len(found)} nets")
    for item in found[:12]:
        print(f"    {'~' if item['inverted'] else ' '} {item['net']:40s} {item['driver']:45s} fanout {item['fanout']}")

if arguments.json:
    json.dump(matches, open(arguments.json, "w"), indent=1)

missing = [name for name in arguments.need if not matches.get(name)]
if arguments.tcl:
    with open(arguments.tcl, "w") as handle:
        handle.write(f"# Written by scripts/net_signatures.py from {arguments.netlist}. Do not edit.\n")
        for name in arguments.need:
            if matches.get(name):
                first = matches[name][0]
                handle.write(f"set found_net({name}) {{{{{first['net']}}} {int(first['inverted'])}}}\n")
if missing:
    sys.exit(f"net_signatures: no net computes {', '.join(missing)}")
