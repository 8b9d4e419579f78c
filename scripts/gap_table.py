# =============================================================================
# gap_table.py : failing endpoints by unit and path class
# =============================================================================

# Run as: python3 scripts/gap_table.py --table FILE ROWS [ROWS ...]
# Each ROWS file is written by scripts/gap_paths.tcl for one mode.

import json
import statistics
import sys

modes = ("func", "shift")
corners = ("ss", "ff")
checks = ("setup", "hold")
classes = ("reg2reg", "in2reg", "reg2out", "in2out", "bounded")
path_fields = {"endpoint": str, "startpoint": str, "slack_ps": float, "class": str,
               "depth": int, "buffers": int, "inverters": int, "unit": str}
checked_fields = {"endpoints": int, "failing": int, "worst_ps": float, "period_ps": float}
port_fields = {"port": str, "endpoint": str, "slack_ps": float, "path_ps": float, "allowed_ps": float,
               "depth": int, "unit": str}


def stop(message):
    print(f"FAIL  gap_table: {message}")
    sys.exit(1)


def field(record, name, kind, where):
    value = record.get(name)
    if kind is float and isinstance(value, int) and not isinstance(value, bool):
        value = float(value)
    if not isinstance(value, kind) or isinstance(value, bool):
        stop(f"{where}: field {name} is missing or not {kind.__name__}")
    return value


# -----------------------------------------------------------------------------
# Rows
# -----------------------------------------------------------------------------

def load(path, paths, summaries, ports):
    try:
        handle = open(path)
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            where = f"{path}:{number}"
            try:
                record = json.loads(line)
            except json.JSONDecodeError as error:
                stop(f"{where}: {error}")
            if not isinstance(record, dict):
                stop(f"{where}: not a record")
            key = (record.get("mode"), record.get("corner"), record.get("check"))
            if key[0] not in modes or key[1] not in corners or key[2] not in checks:
                stop(f"{where}: unknown mode, corner or check {key}")
            if record.get("record") == "path":
                row = {name: field(record, name, kind, where) for name, kind in path_fields.items()}
                if row["slack_ps"] >= 0 or row["class"] not in classes or row["depth"] < 0:
                    stop(f"{where}: slack {row['slack_ps']}, class {row['class']}, depth {row['depth']}")
                if row["endpoint"] in paths.setdefault(key, {}):
                    stop(f"{where}: {row['endpoint']} is listed twice")
                paths[key][row["endpoint"]] = row
            elif record.get("record") == "checked":
                if key in summaries:
                    stop(f"{where}: {key} is summarised twice")
                summaries[key] = {name: field(record, name, kind, where) for name, kind in checked_fields.items()}
                if summaries[key]["endpoints"] <= 0:
                    stop(f"{where}: no endpoints timed")
            elif record.get("record") == "port":
                row = {name: field(record, name, kind, where) for name, kind in port_fields.items()}
                if (row["port"], key) in ports:
                    stop(f"{where}: port {row['port']} at {key} is listed twice")
                ports[(row["port"], key)] = row
            else:
                stop(f"{where}: unknown record {record.get('record')!r}")


words = sys.argv[1:]
if len(words) < 3 or words[0] != "--table":
    stop("usage: gap_table.py --table FILE ROWS [ROWS ...]")
table_path = words[1]

paths = {}
summaries = {}
ports = {}
for path in words[2:]:
    load(path, paths, summaries, ports)

# A watched port has both of its checks
for name in {port for port, key in ports}:
    for key in (("func", "ss", "setup"), ("func", "ff", "hold")):
        if (name, key) not in ports:
            stop(f"port {name} has no {' '.join(key)} record")

# Every corner and check of both modes, and exactly the rows each run counted
for key in [(mode, corner, check) for mode in modes for corner in corners for check in checks]:
    if key not in summaries:
        stop(f"no {' '.join(key)} run in {words[2:]}")
    found = len(paths.get(key, {}))
    if found != summaries[key]["failing"]:
        stop(f"{' '.join(key)}: {found} rows, but the run counted {summaries[key]['failing']}")

# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def simple_table(headings, rows):
    cells = [headings] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(headings, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def title(text, mark):
    return [text, mark * len(text), ""]


def literal(name):
    return f"``{name}``"


def unit_order(unit):
    return (unit in ("top", "port"), unit)


lines = title("Timing gap", "=")

summary = []
for key in sorted(summaries, key=lambda key: (modes.index(key[0]), corners.index(key[1]), checks.index(key[2]))):
    rows = paths.get(key, {}).values()
    tns = sum(row["slack_ps"] for row in rows)
    summary.append([*key, f"{summaries[key]['period_ps']:.0f}", str(summaries[key]["endpoints"]),
                    str(len(rows)), f"{summaries[key]['worst_ps']:.1f}", f"{tns:.1f}"])
lines += simple_table(["Mode", "Corner", "Check", "core_clk (ps)", "Endpoints", "Failing", "WNS (ps)", "TNS (ps)"],
                      summary)

for mode in modes:
    lines += title(f"Mode {mode}", "-")
    for corner in corners:
        for check in checks:
            key = (mode, corner, check)
            rows = list(paths.get(key, {}).values())
            lines += title(f"{mode} {corner.upper()} {check}", "~")
            if not rows:
                lines += ["No endpoint fails.", ""]
                continue
            groups = {}
            for row in rows:
                groups.setdefault((row["unit"], row["class"]), []).append(row)
            table = []
            for unit, kind in sorted(groups, key=lambda group: (unit_order(group[0]), classes.index(group[1]))):
                group = groups[(unit, kind)]
                depths = [row["depth"] for row in group]
                table.append([unit, kind, str(len(group)), f"{min(row['slack_ps'] for row in group):.1f}",
                              f"{sum(row['slack_ps'] for row in group):.1f}", str(max(depths)),
                              f"{statistics.median(depths):g}"])
            lines += simple_table(["Unit", "Class", "Failing", "Worst (ps)", "TNS (ps)", "Depth max", "Depth median"],
                                  table)

# Watched ports, passing or not
if ports:
    lines += title("Watched ports, func", "-")
    table = []
    for (name, key), row in sorted(ports.items(), key=lambda item: (item[0][0], corners.index(item[0][1][1]))):
        table.append([literal(name), f"{key[1].upper()} {key[2]}", literal(row["endpoint"]), f"{row['path_ps']:.1f}",
                      f"{row['allowed_ps']:.1f}", f"{row['slack_ps']:.1f}", str(row["depth"])])
    lines += simple_table(["Port", "Check", "Endpoint", "Path (ps)", "Allowed (ps)", "Slack (ps)", "Depth"], table)

# Worst port and bounded endpoints of func at SS setup, apart from the
# register paths
for heading, kinds in (("Worst port paths, func SS setup", ("in2reg", "reg2out", "in2out")),
                       ("Worst bounded paths, func SS setup", ("bounded",))):
    rows = sorted((row for row in paths.get(("func", "ss", "setup"), {}).values() if row["class"] in kinds),
                  key=lambda row: row["slack_ps"])[:20]
    lines += title(heading, "-")
    if rows:
        lines += simple_table(["Slack (ps)", "Depth", "Startpoint", "Endpoint"],
                              [[f"{row['slack_ps']:.1f}", str(row["depth"]), literal(row["startpoint"]),
                                literal(row["endpoint"])] for row in rows])
    else:
        lines += ["No such path fails.", ""]

# Worst register-to-register endpoints of func at SS setup
worst = sorted((row for row in paths.get(("func", "ss", "setup"), {}).values() if row["class"] == "reg2reg"),
               key=lambda row: row["slack_ps"])[:20]
lines += title("Worst register paths, func SS setup", "-")
if worst:
    lines += simple_table(["Slack (ps)", "Depth", "Startpoint", "Endpoint"],
                          [[f"{row['slack_ps']:.1f}", str(row["depth"]), literal(row["startpoint"]),
                            literal(row["endpoint"])] for row in worst])
else:
    lines += ["No register path fails.", ""]

with open(table_path, "w") as handle:
    handle.write("\n".join(lines).rstrip() + "\n")

for row in worst:
    print(f"{row['slack_ps']:8.1f} ps  depth {row['depth']:3d}  {row['startpoint']}  ->  {row['endpoint']}")
for (name, key), row in sorted(ports.items()):
    print(f"gap_table: port {name:14s} {key[1]} {key[2]:5s} path {row['path_ps']:7.1f} ps, allowed {row['allowed_ps']:7.1f}, "
          f"slack {row['slack_ps']:7.1f}, depth {row['depth']}")
for item in summary:
    print("gap_table: {:5s} {:2s} {:5s} {:>6s} endpoints {:>5s} failing  WNS {:>8s}  TNS {:>9s} ps".format(
        *item[:3], *item[4:]))
