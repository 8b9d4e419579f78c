#!/usr/bin/env python3
# =============================================================================
# held_def.py : scratch DEF, splice and check of held routing
# =============================================================================

import argparse
import re
import sys

WIRING = re.compile(r"\s*\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b")
STATEMENT = re.compile(r"^\s*(?:\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)|NEW)\s+(\S+)\s+(.*?)\s*;?\s*$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class DefError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise DefError(f"cannot read {path}: {error}")


def read_names(path):
    names = []
    for line in read_text(path).splitlines():
        name = line.strip()
        if name and not name.startswith("#"):
            names.append(name)
    if not names:
        raise DefError(f"{path} lists no nets")
    return set(names)


# -----------------------------------------------------------------------------
# NETS section
# -----------------------------------------------------------------------------

def nets_section(text, path):
    """The text before the NETS entries, the entries, and the text after."""
    head = re.search(r"^NETS \d+ ;\n", text, re.M)
    if head is None:
        raise DefError(f"{path} has no NETS section")
    end = text.find("\nEND NETS\n", head.end() - 1)
    if end < 0:
        raise DefError(f"{path} has no END NETS")
    entries = []
    current = None
    for line in text[head.end():end + 1].splitlines(keepends=True):
        if current is None:
            match = re.match(r"\s*-\s+(\S+)", line)
            if match is None:
                raise DefError(f"{path}: NETS line outside an entry: {line.strip()[:80]}")
            current = [match.group(1), line]
        else:
            current[1] += line
        if line.rstrip().endswith(";"):
            entries.append(tuple(current))
            current = None
    if current is not None:
        raise DefError(f"{path}: net {current[0]} is not closed")
    return text[:head.end()], entries, text[end + 1:]


def split_entry(entry):
    """An entry's lines as head (name, pins, properties), wiring and tail."""
    body = entry.rstrip("\n")
    if not body.endswith(";"):
        raise DefError(f"entry does not end with ';': {body[:80]}")
    lines = body[:-1].rstrip(" ").split("\n")
    start = next((index for index, line in enumerate(lines) if WIRING.match(line)), None)
    if start is None:
        return lines, [], []
    stop = start + 1
    while stop < len(lines) and lines[stop].lstrip().startswith("NEW "):
        stop += 1
    return lines[:start], lines[start:stop], lines[stop:]


def join_entry(head, wiring, tail):
    return "\n".join(head + wiring + tail) + " ;\n"


def connections(lines):
    return sorted(CONNECTION.findall(" ".join(lines)))


# -----------------------------------------------------------------------------
# Technology
# -----------------------------------------------------------------------------

def layer_widths(tech_lef, units):
    """Default wire width of each routing layer, in DEF units."""
    widths = {}
    layer = None
    routing = False
    for line in read_text(tech_lef).splitlines():
        words = line.split()
        if line.startswith("LAYER ") and len(words) >= 2:
            layer, routing = words[1], False
        elif layer and words[:2] == ["END", layer]:
            layer = None
        elif layer and words[:2] == ["TYPE", "ROUTING"]:
            routing = True
        elif layer and routing and len(words) >= 2 and words[0] == "WIDTH" and layer not in widths:
            widths[layer] = round(float(words[1]) * units)
    return widths


def rule_widths(text):
    """Wire width of each layer under each non-default rule of the DEF."""
    rules = {}
    section = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            head = re.match(r"\s*-\s+(\S+)", entry)
            if head:
                rules[head.group(1)] = {layer: int(width) for layer, width in
                                        re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", entry)}
    return rules


def via_layers(tech_lef, text):
    """Layers of every via that the technology LEF or the DEF defines."""
    layers = {}
    name = None
    for line in read_text(tech_lef).splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "VIA":
            name = words[1]
            layers[name] = set()
        elif name and len(words) >= 2 and words[0] == "LAYER":
            layers[name].add(words[1])
        elif name and words[:2] == ["END", name]:
            name = None
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            head = re.match(r"\s*-\s+(\S+)", entry)
            if head is None:
                continue
            found = set(re.findall(r"\+\s*RECT\s+(\S+)", entry))
            stack = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
            if stack:
                found.update(stack.groups())
            layers[head.group(1)] = found
    return layers


def layer_range(text):
    match = re.fullmatch(r"M(\d+)-M(\d+)", text)
    if match is None:
        raise DefError(f"layer range {text} is not of the form M2-M5")
    bottom, top = int(match.group(1)), int(match.group(2))
    return {f"M{level}" for level in range(bottom, top + 1)}, {f"V{level}" for level in range(1, top)}


def level(layer):
    match = re.fullmatch(r"[MV](\d+)", layer)
    return int(match.group(1)) if match else None


# -----------------------------------------------------------------------------
# Regular wiring as shapes
# -----------------------------------------------------------------------------

def wiring_shapes(name, wiring, widths, rule, vias):
    """Segments (layer, width, x0, y0, ext0, x1, y1, ext1), patches (layer,
    x0, y0, x1, y1) and vias (layer, name, x, y) of a net's regular wiring. A
    segment end is extended by half the width unless its point gives its
    own extension."""
    segments, patches, placed = [], [], []
    for line in wiring:
        match = STATEMENT.match(line)
        if match is None:
            raise DefError(f"{name}: unparsed wiring line: {line.strip()[:80]}")
        layer, rest = match.groups()
        tokens = re.findall(r"\([^)]*\)|\S+", rest)
        width = rule.get(layer, widths.get(layer))
        last = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            index += 1
            if token == "TAPER":
                width = widths.get(layer)
            elif token == "TAPERRULE":
                raise DefError(f"{name}: TAPERRULE is not handled")
            elif token in ("STYLE", "MASK"):
                index += 1
            elif token == "VIRTUAL":
                last = None
            elif token == "RECT":
                values = [int(value) for value in tokens[index].strip("()").split()]
                index += 1
                if last is None or len(values) != 4:
                    raise DefError(f"{name}: patch without a point: {line.strip()[:80]}")
                patches.append((layer, last[0] + values[0], last[1] + values[1], last[0] + values[2], last[1] + values[3]))
            elif token.startswith("("):
                values = token.strip("()").split()
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                ext = int(values[2]) if len(values) > 2 else None
                if width is None:
                    raise DefError(f"{name}: no width for {layer}")
                if last is not None:
                    if (x != last[0]) == (y != last[1]):
                        raise DefError(f"{name}: segment is neither horizontal nor vertical: {line.strip()[:80]}")
                    half = width // 2
                    segments.append((layer, width, last[0], last[1], half if last[2] is None else last[2],
                                     x, y, half if ext is None else ext))
                last = (x, y, ext)
            else:
                if token not in vias or last is None:
                    raise DefError(f"{name}: via {token} is not defined or has no point")
                placed.append((layer, token, last[0], last[1]))
                others = sorted(other for other in vias[token] if other.startswith("M") and other != layer)
                if len(others) != 1:
                    raise DefError(f"{name}: via {token} does not leave {layer}")
                layer = others[0]
                width = rule.get(layer, widths.get(layer))
                last = (last[0], last[1], None)
                if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    raise DefError(f"{name}: turned via {token} is not handled")
    return segments, patches, placed


def special_entry(head, segments, patches, placed):
    """A held net as a special net: its segments as paths with their own
    extensions, its vias at their points and its patches as rectangles."""
    statements = [f"{layer} {width} ( {x0} {y0} {e0} ) ( {x1} {y1} {e1} )"
                  for layer, width, x0, y0, e0, x1, y1, e1 in segments]
    statements += [f"{layer} 0 ( {x} {y} ) {via}" for layer, via, x, y in placed]
    lines = [re.sub(r"\s*\+\s*NONDEFAULTRULE\s+\S+", "", line) for line in head]
    if statements:
        lines.append("      + ROUTED " + statements[0])
        lines += ["      NEW " + statement for statement in statements[1:]]
    if patches:
        rectangles = [f"+ RECT {layer} ( {x0} {y0} ) ( {x1} {y1} )" for layer, x0, y0, x1, y1 in patches]
        lines.append("      + ROUTED " + rectangles[0])
        lines += ["      " + rectangle for rectangle in rectangles[1:]]
    return "\n".join(lines) + " ;\n"


# -----------------------------------------------------------------------------
# Hold
# -----------------------------------------------------------------------------

def hold(arguments):
    listed = read_names(arguments.nets)
    metals, cuts = layer_range(arguments.layers)
    text = read_text(arguments.input)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if units is None:
        raise DefError(f"{arguments.input} gives no units")
    widths = layer_widths(arguments.tech_lef, int(units.group(1)))
    rules = rule_widths(text)
    vias = via_layers(arguments.tech_lef, text)
    before, entries, after = nets_section(text, arguments.input)

    special = re.search(r"^SPECIALNETS (\d+) ;\n", before, re.M)
    end_special = before.find("\nEND SPECIALNETS\n")
    if special is None or end_special < 0:
        raise DefError(f"{arguments.input} has no SPECIALNETS section")
    special_names = set(re.findall(r"^    - (\S+)", before[special.end():end_special], re.M))

    faults = [f"{name} is a special net" for name in sorted(listed & special_names)]
    names = {name for name, _ in entries}
    faults += [f"{name} is not in {arguments.input}" for name in sorted(listed - names - special_names)]
    held, kept = [], []
    high, open_nets = [], []
    shapes = 0
    for name, entry in entries:
        head, wiring, tail = split_entry(entry)
        if name in listed:
            found = set()
            for line in wiring:
                match = STATEMENT.match(line)
                words = re.findall(r"\([^)]*\)|\S+", match.group(2)) if match else []
                found |= {match.group(1)} if match else set()
                for word in words:
                    found |= {layer for layer in vias.get(word, ()) if layer.startswith("M")}
            above = sorted(layer for layer in found if level(layer) and level(layer) > max(map(level, metals)))
            if above:
                high.append(f"{name} ({', '.join(above)})")
            kept.append(join_entry(head, [], tail))
            continue
        if not wiring:
            if len(connections(head)) >= 2:
                open_nets.append(name)
            held.append(special_entry(head, [], [], []))
            continue
        match = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", " ".join(head + tail))
        rule = rules.get(match.group(1), {}) if match else {}
        if match and not rule:
            raise DefError(f"{name}: non-default rule {match.group(1)} is not in the DEF")
        segments, patches, placed = wiring_shapes(name, wiring, widths, rule, vias)
        shapes += len(segments) + len(patches) + len(placed)
        held.append(special_entry(head, segments, patches, placed))
    if high:
        faults.append(f"wired above {max(metals, key=level)}, so a reroute on {arguments.layers} would change those "
                      f"layers: {'; '.join(high)}")
    if open_nets:
        faults.append(f"{len(open_nets)} unlisted nets of two or more pins have no wiring: {', '.join(open_nets[:10])}")
    if faults:
        raise DefError("; ".join(faults))

    count = int(special.group(1)) + len(held)
    scratch = (before[:special.start()] + f"SPECIALNETS {count} ;\n" + before[special.end():end_special + 1] +
               "".join(held) + before[end_special + 1:])
    scratch = re.sub(r"^NETS \d+ ;\n", f"NETS {len(kept)} ;\n", scratch, count=1, flags=re.M)
    with open(arguments.output, "w") as handle:
        handle.write(scratch + "".join(kept) + after)
    print(f"held_def hold: {len(held)} nets held as special wiring, {shapes} shapes, "
          f"{len(kept)} listed nets left unwired in {arguments.output}")


# -----------------------------------------------------------------------------
# Splice
# -----------------------------------------------------------------------------

def splice(arguments):
    listed = read_names(arguments.nets)
    text = read_text(arguments.input)
    before, entries, after = nets_section(text, arguments.input)
    _, routed_entries, _ = nets_section(read_text(arguments.routed), arguments.routed)
    routed = {name: entry for name, entry in routed_entries if name in listed}
    missing = sorted(listed - routed.keys())
    if missing:
        raise DefError(f"{arguments.routed} has no entry for {', '.join(missing)}")

    pieces = []
    seen = set()
    for name, entry in entries:
        if name not in listed:
            pieces.append(entry)
            continue
        seen.add(name)
        head, _, tail = split_entry(entry)
        routed_head, wiring, _ = split_entry(routed[name])
        if connections(head) != connections(routed_head):
            raise DefError(f"net {name} has other pins in {arguments.routed} than in {arguments.input}")
        pieces.append(join_entry(head, wiring, tail))
    missing = sorted(listed - seen)
    if missing:
        raise DefError(f"{arguments.input} has no entry for {', '.join(missing)}")

    with open(arguments.output, "w") as handle:
        handle.write(before + "".join(pieces) + after)
    print(f"held_def splice: {len(seen)} nets rewired in {arguments.output}")


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

def wiring_faults(name, wiring, metals, cuts, vias):
    """Faults of one listed net's wiring: layers outside the range, M1 other
    than under a via, and vias outside the range or undefined."""
    faults = []
    for line in wiring:
        match = STATEMENT.match(line)
        if match is None:
            faults.append(f"{name}: unparsed wiring line: {line.strip()[:80]}")
            continue
        layer, rest = match.groups()
        words = re.sub(r"\([^)]*\)", " ", rest).split()
        via = next((word for word in words if word not in ("RECT", "MASK", "VIRTUAL") and
                    not re.fullmatch(r"-?\d+|N|S|E|W|FN|FS|FE|FW", word)), None)
        if layer == "M1" and (via is None or rest.count("(") != 1 or "RECT" in words):
            faults.append(f"{name}: wire on M1, which is kept for pin access")
        elif via is not None:
            if via not in vias:
                faults.append(f"{name}: via {via} is not defined")
            elif not vias[via] <= metals | cuts | {"M1"}:
                faults.append(f"{name}: via {via} on {', '.join(sorted(vias[via] - metals - cuts))}")
            elif layer not in vias[via]:
                faults.append(f"{name}: via {via} placed from {layer}")
        elif layer not in metals:
            faults.append(f"{name}: wire on {layer}")
    return faults


def check(arguments):
    listed = read_names(arguments.nets)
    metals, cuts = layer_range(arguments.layers)
    text_in = read_text(arguments.input)
    text_out = read_text(arguments.output)
    before_in, entries_in, after_in = nets_section(text_in, arguments.input)
    before_out, entries_out, after_out = nets_section(text_out, arguments.output)
    vias = via_layers(arguments.tech_lef, text_out)

    faults = []
    if before_in != before_out:
        faults.append("the text before the NETS entries differs (header, vias, components, pins, blockages or special nets)")
    if after_in != after_out:
        faults.append("the text after the NETS entries differs")
    names_in = [name for name, _ in entries_in]
    names_out = [name for name, _ in entries_out]
    if names_in != names_out:
        faults.append(f"the nets differ in name or order ({len(names_in)} in, {len(names_out)} out)")

    held = 0
    rewired = 0
    statements = 0
    output = dict(entries_out)
    for name, entry in entries_in:
        if name not in output:
            continue
        if name not in listed:
            if entry != output[name]:
                faults.append(f"held net {name} differs")
            held += 1
            continue
        head_in, _, tail_in = split_entry(entry)
        head_out, wiring, tail_out = split_entry(output[name])
        if head_in != head_out or tail_in != tail_out:
            faults.append(f"{name}: pins or properties differ")
        if not wiring and len(connections(head_out)) >= 2:
            faults.append(f"{name}: no wiring")
        faults += wiring_faults(name, wiring, metals, cuts, vias)
        statements += len(wiring)
        rewired += 1
    absent = sorted(listed - set(names_in))
    if absent:
        faults.append(f"listed nets not in {arguments.input}: {', '.join(absent)}")

    for fault in faults[:20]:
        print(f"held_def check: {fault}")
    if faults:
        raise DefError(f"{len(faults)} fault{'' if len(faults) == 1 else 's'} in {arguments.output}")
    print(f"held_def check: {held} held nets identical, {rewired} listed nets rewired in "
          f"{statements} statements on {arguments.layers} with M1 under vias only, rest of the DEF identical")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    held = commands.add_parser("hold")
    held.add_argument("input")
    held.add_argument("nets")
    held.add_argument("output")
    held.add_argument("--layers", default="M2-M5")
    held.add_argument("--tech-lef", required=True)
    joined = commands.add_parser("splice")
    joined.add_argument("input")
    joined.add_argument("routed")
    joined.add_argument("nets")
    joined.add_argument("output")
    checked = commands.add_parser("check")
    checked.add_argument("input")
    checked.add_argument("output")
    checked.add_argument("nets")
    checked.add_argument("--layers", default="M2-M5")
    checked.add_argument("--tech-lef", required=True)
    arguments = parser.parse_args()
    try:
        {"hold": hold, "splice": splice, "check": check}[arguments.command](arguments)
    except DefError as error:
        print(f"FAIL held_def {arguments.command}: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
