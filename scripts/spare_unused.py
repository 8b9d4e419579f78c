#!/usr/bin/env python3
# =============================================================================
# spare_unused.py : idle spare and tie cells of a layout
# =============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import CELL_OUTPUTS, NetlistError, read_netlist  # noqa: E402
from spare_map import SPARE_CELLS, SPARE_NAME, TIE_NAME, TIE_PIN, MapError, read_def, read_used  # noqa: E402


def is_spare_cell(name):
    spare = SPARE_NAME.match(name)
    return spare is not None and spare.group(2) in SPARE_CELLS


# -----------------------------------------------------------------------------
# Connections
# -----------------------------------------------------------------------------

def from_def(path):
    """Instances, and for each spare or tie pin the other ends of its net."""
    layout = read_def(path)
    reach = {}
    for (instance, pin), nets in layout.pin_nets.items():
        reach[(instance, pin)] = {member for net in nets for member in layout.nets[net]
                                  if member != (instance, pin)}
    return set(layout.components), reach


def from_netlist(path):
    ports, cells, loads, drivers = read_netlist(path)
    reach = {}
    for name, (master, pins) in cells.items():
        if not (is_spare_cell(name) or TIE_NAME.match(name)):
            continue
        for pin, net in pins.items():
            members = {member for member in loads.get(net, []) + drivers.get(net, []) if member != (name, pin)}
            if ports.get(net) in ("output", "inout"):
                members.add(("PIN", net))
            reach[(name, pin)] = members
    return set(cells), reach


# -----------------------------------------------------------------------------
# Drop list
# -----------------------------------------------------------------------------

def drop_list(instances, reach, used):
    spares = sorted(name for name in instances if is_spare_cell(name))
    ties = sorted(name for name in instances if TIE_NAME.match(name))
    unused = [name for name in spares if name not in used]

    # An idle spare that drives a net is in use, and dropping it would leave
    # that net without a driver.
    faults = []
    idle = set(unused)
    for (instance, pin), members in sorted(reach.items()):
        if instance in idle and pin in CELL_OUTPUTS and members:
            other = sorted(members)[0]
            faults.append(f"{instance} {pin} drives {' '.join(other)}, but the used list does not name it")

    kept = [tie for tie in ties
            if any(member[0] not in idle for member in reach.get((tie, TIE_PIN), set()))]
    return unused, [tie for tie in ties if tie not in kept], kept, faults


def main():
    parser = argparse.ArgumentParser(description="Spare and tie cells that a metal-only ECO leaves idle")
    parser.add_argument("layout", help="final DEF (.def) or netlist (.v)")
    parser.add_argument("--used", required=True, help="spare cells that the ECO takes, one a line with its function")
    arguments = parser.parse_args()

    try:
        used = read_used(arguments.used)
        if arguments.layout.endswith(".def"):
            instances, reach = from_def(arguments.layout)
        elif arguments.layout.endswith(".v"):
            instances, reach = from_netlist(arguments.layout)
        else:
            raise MapError(f"{arguments.layout} is neither a DEF (.def) nor a netlist (.v)")
    except (OSError, MapError, NetlistError) as error:
        print(f"FAIL spare_unused: {error}", file=sys.stderr)
        return 1

    faults = [f"{name} of the used list is not in {arguments.layout}" for name in used if name not in instances]
    if not any(is_spare_cell(name) for name in instances):
        faults.append(f"{arguments.layout} has no spare cells")
    unused, dropped, kept, drives = drop_list(instances, reach, used)
    faults += drives
    for fault in faults:
        print(f"FAIL {fault}", file=sys.stderr)
    if faults:
        print(f"spare_unused: {len(faults)} finding{'s' if len(faults) > 1 else ''}, no list written", file=sys.stderr)
        return 1

    print("\n".join(unused + dropped))
    summary = (f"spare_unused: {len(used)} used, {len(unused)} idle spare cells and "
               f"{len(dropped)} of {len(dropped) + len(kept)} tie cells to drop")
    if kept:
        summary += f", kept {' '.join(kept)}"
    print(summary, file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
