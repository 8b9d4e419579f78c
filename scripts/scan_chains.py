#!/usr/bin/env python3
# =============================================================================
# scan_chains.py : scan chains and their rules from a netlist
# =============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_map import MapError, read_used  # noqa: E402

CHAINS = 8
APB_CHAIN = 7
SCAN_ENABLE = "scan_en"
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"}
SYNCHRONIZERS = ("u_core_rst_sync", "u_apb_rst_sync", "u_apb.u_ack_sync", "u_apb.u_ready_sync",
                 "u_apb.u_irq_sync", "u_regs.u_req_sync")
BALANCE_LIMIT = 0.01


class NetlistError(Exception):
    pass


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

def identifier(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    body = re.search(r"\bmodule\s+cfu\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        raise NetlistError(f"{path}: no module cfu")

    ports = {}
    cells = {}
    loads = defaultdict(list)
    drivers = defaultdict(list)
    statements = body.group(1).split(";")
    for statement in statements[1:]:
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
        if declaration:
            kind = declaration.group(1)
            if kind == "wire":
                continue
            for name in declaration.group(5).split(","):
                name = identifier(name)
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = kind
                else:
                    ports[name] = kind
            continue
        # A plain assign joins two nets, so it is read as a buffer.
        if statement.startswith("assign"):
            joined = re.match(r"assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]']+)\s*$", statement)
            if not joined or ":" in statement:
                raise NetlistError(f"{path}: unread assign: {statement[:60]}")
            target, source = identifier(joined.group(1)), identifier(joined.group(2))
            cells[f"assign {target}"] = ("BUF_assign", {"A": source, "Y": target})
            loads[source].append((f"assign {target}", "A"))
            drivers[target].append((f"assign {target}", "Y"))
            continue
        instance = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            raise NetlistError(f"{path}: unread statement: {statement[:60]}")
        master, name, connections = instance.group(1), identifier(instance.group(2)), instance.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", connections):
            net = net.strip()
            if not net or net.startswith("{"):
                continue
            pins[pin] = identifier(net)
        cells[name] = (master, pins)
        if master.startswith("fakeram"):
            continue
        for pin, net in pins.items():
            if pin in CELL_OUTPUTS:
                drivers[net].append((name, pin))
            else:
                loads[net].append((name, pin))
    return ports, cells, loads, drivers


def is_buffer(master):
    return re.match(r"(BUF|HB\d)", master) is not None


def is_inverter(master):
    return master.startswith("INV")


# scan_out is gated by scan_mode, which is 1 in shift mode
MODE_NETS = {"scan_mode"}


def find_mode_nets(loads, cells):
    found = set()
    pending = [("scan_mode", 0)]
    while pending:
        net, inverted = pending.pop()
        if (net, inverted) in found:
            continue
        found.add((net, inverted))
        for name, _ in loads.get(net, []):
            master, pins = cells[name]
            if is_buffer(master) or is_inverter(master):
                pending.append((pins.get("Y"), inverted ^ is_inverter(master)))
    return {net for net, inverted in found if not inverted}


def is_mode_gate(master, pin, pins):
    if not master.startswith("AND2"):
        return False
    other = "B" if pin == "A" else "A"
    return pins.get(other) in MODE_NETS


# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

def clock_root(net, ports, cells, drivers):
    seen = set()
    while net not in seen:
        seen.add(net)
        if ports.get(net) == "input":
            return net
        sources = drivers.get(net, [])
        if len(sources) != 1:
            return None
        master, pins = cells[sources[0][0]]
        if is_buffer(master) or is_inverter(master):
            net = pins.get("A")
        elif master.startswith("ICG"):
            net = pins.get("CLK")
        else:
            return None
    return None


# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

def follow(net, loads, cells, ports, chain):
    """Scan inputs and the scan_out port reached from net through buffers."""
    found = []
    pending = [(net, 0)]
    visited = set()
    while pending:
        current, inverted = pending.pop()
        if current in visited:
            continue
        visited.add(current)
        if current == f"scan_out[{chain}]":
            found.append(("port", inverted))
        for name, pin in loads.get(current, []):
            master, pins = cells[name]
            if master.startswith("SDFH") and pin == "SI":
                found.append((name, inverted))
            elif is_buffer(master) or is_inverter(master):
                pending.append((pins.get("Y"), inverted ^ is_inverter(master)))
            elif is_mode_gate(master, pin, pins):
                pending.append((pins.get("Y"), inverted))
    return found


def trace_chain(chain, ports, cells, loads):
    net = f"scan_in[{chain}]"
    if ports.get(net) != "input":
        raise NetlistError(f"no port scan_in[{chain}]")
    flops = []
    inversions = 0
    visited = set()
    while True:
        reached = follow(net, loads, cells, ports, chain)
        targets = [entry for entry in reached if entry[0] != "port"]
        ends = [entry for entry in reached if entry[0] == "port"]
        if len(targets) > 1:
            raise NetlistError(f"chain {chain}: {net} feeds {len(targets)} scan inputs")
        if not targets:
            if len(ends) != 1:
                raise NetlistError(f"chain {chain}: {net} reaches neither a scan input nor scan_out[{chain}]")
            if not flops:
                raise NetlistError(f"chain {chain}: scan_in[{chain}] reaches scan_out[{chain}] through no flop")
            inversions += ends[0][1]
            return flops, inversions % 2
        if ends:
            raise NetlistError(f"chain {chain}: {net} feeds both a scan input and scan_out[{chain}]")
        name, inverted = targets[0]
        if name in visited:
            raise NetlistError(f"chain {chain}: loop at {name}")
        visited.add(name)
        flops.append(name)
        inversions += inverted + 1
        net = cells[name][1].get("QN")
        if net is None:
            raise NetlistError(f"chain {chain}: {name} has no QN net")


# -----------------------------------------------------------------------------
# Rules
# -----------------------------------------------------------------------------

def is_spare(name):
    return name.startswith("spare_")


def tied_low(net, cells, drivers):
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        if re.fullmatch(r"1'[bh]0", net):
            return True
        sources = drivers.get(net, [])
        if len(sources) != 1:
            return False
        name, pin = sources[0]
        master, pins = cells[name]
        if master.startswith("TIELO") and pin == "L":
            return True
        if master != "BUF_assign":
            return False
        net = pins.get("A")
    return False


def spare_faults(name, cells, ports, loads, drivers, chained):
    pins = cells[name][1]
    faults = []
    for pin in ("SE", "SI"):
        if pins.get(pin) is None:
            faults.append(f"{pin} open")
        elif not tied_low(pins[pin], cells, drivers):
            faults.append(f"{pin} on live net {pins[pin]}")
    output = pins.get("QN")
    if output is not None:
        count = len(loads.get(output, [])) + (ports.get(output) in ("output", "inout"))
        if count:
            faults.append(f"QN drives {count} load" + ("s" if count > 1 else ""))
    if name in chained:
        faults.append(f"in chain {chained[name]}")
    return faults


def scan_enabled(net, ports, cells, drivers):
    """Whether net is the scan-enable port's, through buffers and an even count of inverters."""
    inverted = 0
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        if net == SCAN_ENABLE and ports.get(net) == "input":
            return not inverted
        sources = drivers.get(net, [])
        if len(sources) != 1:
            return False
        master, pins = cells[sources[0][0]]
        if not (is_buffer(master) or is_inverter(master)):
            return False
        inverted ^= is_inverter(master)
        net = pins.get("A")
    return False


def used_faults(name, cells, ports, drivers, chained):
    pins = cells[name][1]
    faults = []
    if name not in chained:
        faults.append("not in a chain")
    if pins.get("SE") is None:
        faults.append("SE open")
    elif not scan_enabled(pins["SE"], ports, cells, drivers):
        faults.append(f"SE on {pins['SE']}, not on {SCAN_ENABLE}")
    return faults


def first_stage(name):
    return any(name.startswith(f"{unit}.stage1") for unit in SYNCHRONIZERS)


def judge_rules(chains, domains):
    findings = []
    for index, (flops, _) in enumerate(chains):
        expected = "apb_clk" if index == APB_CHAIN else "core_clk"
        strangers = [flop for flop in flops if domains.get(flop) != expected]
        if strangers:
            count = f"{len(strangers)} flop" + ("s" if len(strangers) > 1 else "")
            findings.append(("domain", f"chain {index} holds {count} not on {expected}, "
                             f"such as {strangers[0]} ({domains.get(strangers[0])})"))
        if flops and first_stage(flops[-1]):
            findings.append(("sync_end", f"chain {index} ends on the synchronizer stage {flops[-1]}"))
    core = [len(flops) for flops, _ in chains[:APB_CHAIN]]
    mean = sum(core) / len(core)
    if mean == 0 or (max(core) - min(core)) > max(1, BALANCE_LIMIT * mean):
        findings.append(("balance", f"core chains range from {min(core)} to {max(core)} flops"))
    return findings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--include", help="SystemVerilog include with each chain's length and polarity")
    parser.add_argument("--report", required=True)
    parser.add_argument("--rules", action="store_true", help="fail when a chain breaks a rule")
    parser.add_argument("--used", help="spare cells that a metal-only ECO takes, one a line with its function")
    arguments = parser.parse_args()

    try:
        used = read_used(arguments.used) if arguments.used else {}
        ports, cells, loads, drivers = read_netlist(arguments.netlist)
        absent = [name for name in used if name not in cells]
        if absent:
            raise NetlistError(f"{len(absent)} cells of the used list are not in the netlist, such as {absent[0]}")
        flops = [name for name, (master, _) in cells.items() if master.startswith("SDFH")]
        plain = [name for name, (master, _) in cells.items() if master.startswith("DFF")]
        if not flops:
            raise NetlistError("no scan flops")
        domains = {name: clock_root(cells[name][1].get("CLK"), ports, cells, drivers) for name in flops}
        MODE_NETS.update(find_mode_nets(loads, cells))
        chains = [trace_chain(index, ports, cells, loads) for index in range(CHAINS)]
    except (OSError, NetlistError, MapError) as error:
        print(f"scan_chains: FAIL {error}")
        return 1

    # Spare cells added by an ECO are left out of coverage only while their
    # scan inputs are tied low and their output drives nothing. A spare flop
    # that a later ECO takes is scanned like any other.
    chained = {flop: index for index, (chain, _) in enumerate(chains) for flop in chain}
    spare_flops = [name for name in flops if is_spare(name)]
    taken = {name: used_faults(name, cells, ports, drivers, chained) for name in spare_flops if name in used}
    spares = {name: spare_faults(name, cells, ports, loads, drivers, chained)
              for name in spare_flops if name not in used}
    idle = [name for name, faults in spares.items() if not faults]
    broken = [name for name, faults in spares.items() if faults]
    unscanned = [name for name, faults in taken.items() if faults]
    spare_line = f"spare flops {len(spare_flops)}"
    if arguments.used:
        spare_line += f", {len(taken)} used"
        if idle:
            spare_line += f", {len(idle)} tied off and unloaded"
        if broken:
            spare_line += f", {len(broken)} not" + ("" if idle else " tied off and unloaded")
    elif idle and broken:
        spare_line += f", {len(idle)} tied off and unloaded, {len(broken)} not"
    elif idle:
        spare_line += ", tied off and unloaded"
    elif broken:
        spare_line += ", none tied off and unloaded"

    # Coverage of the functional flops
    functional = [name for name in flops if not is_spare(name) or name in used]
    counted = set(functional)
    stitched = sum(flop in counted for chain, _ in chains for flop in chain)
    per_clock = defaultdict(int)
    for name in functional:
        per_clock[domains[name]] += 1
    findings = judge_rules(chains, domains)
    if plain:
        findings.append(("plain", f"{len(plain)} flops without scan"))
    if stitched != len(functional):
        findings.append(("coverage", f"the chains hold {stitched} of {len(functional)} scan flops"))
    if broken:
        count = f"{len(broken)} spare flop" + ("s are" if len(broken) > 1 else " is")
        findings.append(("spare", f"{count} not tied off and unloaded, such as {broken[0]} "
                         f"({', '.join(spares[broken[0]])})"))
    if unscanned:
        count = f"{len(unscanned)} used flop" + ("s are" if len(unscanned) > 1 else " is")
        findings.append(("used", f"{count} not scanned like the others, such as {unscanned[0]} "
                         f"({', '.join(taken[unscanned[0]])})"))

    lines = [f"netlist {arguments.netlist}",
             f"scan flops {len(functional)}, " + ", ".join(f"{count} on {root}" for root, count in sorted(per_clock.items(), key=str)),
             spare_line]
    if arguments.used:
        gates = len(used) - len(taken)
        lines.append(f"used spares {len(used)}, {len(taken)} flop{'s' if len(taken) != 1 else ''} and "
                     f"{gates} gate{'s' if gates != 1 else ''}, from {arguments.used}")
    lines += ["", f"{'chain':<6} {'length':>7} {'inverts':>8} {'core_clk':>9} {'apb_clk':>8}  last flop"]
    for index, (chain, inverts) in enumerate(chains):
        core = sum(domains[flop] == "core_clk" for flop in chain)
        apb = sum(domains[flop] == "apb_clk" for flop in chain)
        last = chain[-1] if chain else "-"
        lines.append(f"{index:<6} {len(chain):>7} {'yes' if inverts else 'no':>8} {core:>9} {apb:>8}  {last}")
    lines.append("")
    for rule, text in findings:
        lines.append(f"rule {rule:<9} broken: {text}")
    if not findings:
        lines.append("rules     every chain holds one clock, ends off a synchronizer's first stage and is balanced")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if arguments.include:
        lengths = ", ".join(str(len(chain)) for chain, _ in chains)
        inverts = ", ".join(str(inverts) for _, inverts in chains)
        with open(arguments.include, "w") as handle:
            handle.write(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{lengths}}};\n")
            handle.write(f"localparam bit CHAIN_INVERTS [{CHAINS}] = '{{{inverts}}};\n")

    if arguments.rules and findings:
        print(f"scan_chains: FAIL, rules broken: {', '.join(rule for rule, _ in findings)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
