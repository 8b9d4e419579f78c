#!/usr/bin/env python3
# =============================================================================
# cut_registers.py : registers of a flat netlist turned into inputs
# =============================================================================
"""Replaces each named register of a flat netlist by an input port that
drives its output net, or adds the ports unread, so that two netlists of
which one lacks the registers can be compared point by point."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--top", default="cfu")
parser.add_argument("--cut", nargs="*", default=[], help="register instances to replace")
parser.add_argument("--add", nargs="*", default=[], help="register instances whose ports are only added")
arguments = parser.parse_args()

text = open(arguments.netlist).read()


def port_name(instance):
    return "cut_" + re.sub(r"\W", "_", instance)


def escaped(name):
    return "\\" + name + " " if re.search(r"[^\w]", name) else name


# -----------------------------------------------------------------------------
# Registers replaced
# -----------------------------------------------------------------------------

assigns = []
for instance in arguments.cut:
    pattern = re.compile(r"\n\s*\w+\s+" + re.escape(escaped(instance)) + r"\s*\((.*?)\);", re.S)
    found = pattern.search(text)
    if not found:
        sys.exit(f"cut_registers: no instance {instance}")
    outputs = re.findall(r"\.(QN|Q)\(\s*(\\\S+\s|[\w\[\]]+)\s*\)", found.group(1))
    if len(outputs) != 1:
        sys.exit(f"cut_registers: {instance} has {len(outputs)} outputs")
    pin, net = outputs[0]
    value = port_name(instance) if pin == "Q" else "~" + port_name(instance)
    assigns.append(f"  assign {net.strip()} = {value};")
    text = text[:found.start()] + text[found.end():]
    print(f"cut_registers: {instance} cut, {pin} net {net.strip()} now from input {port_name(instance)}")

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------

names = [port_name(instance) for instance in arguments.cut + arguments.add]
header = re.compile(r"(module\s+" + re.escape(arguments.top) + r"\s*\()(.*?)\);", re.S)
found = header.search(text)
if not found:
    sys.exit(f"cut_registers: no module {arguments.top}")
ports = found.group(2) + "".join(", " + name for name in names)
declarations = "".join(f"\n  input {name};" for name in names)
text = text[:found.start()] + found.group(1) + ports + ");" + declarations + text[found.end():]
end = text.rfind("endmodule")
text = text[:end] + "\n".join(assigns) + ("\n" if assigns else "") + text[end:]
open(arguments.output, "w").write(text)
