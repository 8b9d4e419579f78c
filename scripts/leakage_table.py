# =============================================================================
# leakage_table.py : leakage of two layouts side by side
# =============================================================================

# Run as: python3 scripts/leakage_table.py [--labels BEFORE AFTER]
#         [--table FILE] BEFORE.rst AFTER.rst
# Each file is a table written by scripts/leakage.tcl.

import sys

quantities = {"cells": "Cells", "tt": "Leakage at TT (uW)", "ss": "Leakage at SS (uW)"}
flavours = ("RVT", "LVT", "SLVT")
kinds = ("Reg", "Logic")
columns = [f"{kind} {flavour}" for kind in kinds for flavour in flavours]
totals = ["Reg", "Logic", "Total"]
left_out = ("fillers", "taps")


def stop(message):
    print(f"FAIL  leakage_table: {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Reading
# -----------------------------------------------------------------------------

def spans(rule):
    """Column extents of a simple table's rule; the last runs to the line end."""
    found, start = [], None
    for at, mark in enumerate(rule + " "):
        if mark == "=" and start is None:
            start = at
        elif mark != "=" and start is not None:
            found.append([start, at])
            start = None
    found[-1][1] = None
    return found


def read_table(lines, at, where):
    """The simple table whose first rule is at lines[at], as rows of texts."""
    rule = lines[at]
    extents = spans(rule)
    rows, rules = [], 1
    for line in lines[at + 1:]:
        if line == rule:
            rules += 1
            if rules == 3:
                return rows
            continue
        rows.append([line[start:end].strip() for start, end in extents])
    stop(f"{where}: a table is not closed")


def read_report(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")
    report = {}
    for name, heading in quantities.items():
        if heading not in lines:
            stop(f"{path}: no section {heading}")
        at = lines.index(heading)
        while at < len(lines) and not lines[at].startswith("="):
            at += 1
        if at == len(lines):
            stop(f"{path}: no table under {heading}")
        rows = read_table(lines, at, path)
        if not rows or rows[0] != ["Group"] + columns + totals:
            stop(f"{path}: {heading} has the columns {rows[:1]}")
        table = {}
        for row in rows[1:]:
            try:
                table[row[0]] = {column: float(text) for column, text in zip(columns + totals, row[1:])}
            except ValueError:
                stop(f"{path}: {heading}: cannot read the row {row}")
        if "Total" not in table:
            stop(f"{path}: {heading} has no total")
        report[name] = table
    return report


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def simple_table(headings, rows):
    cells = [headings] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join([row[0].ljust(widths[0])] + [text.rjust(width) for text, width in zip(row[1:], widths[1:])])

    return [rule, line(headings), rule] + [line(row) for row in rows] + [rule, ""]


def title(text, mark):
    return [text, mark * len(text), ""]


def change(before, after):
    return f"{100.0 * (after - before) / before:+.1f}" if before else "-"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


def amount(report, quantity, members, names):
    """The sum over the members and the named columns. The table's own totals
    are used where they exist, so that the rounding of its entries does not
    add up."""
    table = report[quantity]
    names = ["Total"] if names == columns else names
    if members is None:
        return (sum(table["Total"][name] for name in names) -
                sum(table.get(group, {}).get(name, 0.0) for group in left_out for name in names))
    return sum(table.get(group, {}).get(name, 0.0) for group in members for name in names)


def compare(name, members, names, part):
    """Cells, the share of the part's cells among all cells of the members
    (every group but fillers and taps when None), and leakage at both corners."""
    row = [name]
    row += [f"{amount(report, 'cells', members, names):.0f}" for report in reports]
    row += [share(amount(report, "cells", members, part), amount(report, "cells", members, columns))
            for report in reports]
    for quantity in ("tt", "ss"):
        values = [amount(report, quantity, members, names) for report in reports]
        row += [f"{value:.3f}" for value in values] + [change(*values)]
    return row


def comparison_headings(first, share_name):
    return ([first] + [f"Cells {label}" for label in labels] + [f"{share_name} {label}" for label in labels] +
            [f"TT {label}" for label in labels] + ["TT change"] + [f"SS {label}" for label in labels] + ["SS change"])


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

words = sys.argv[1:]
labels, table_path = ["before", "after"], None
for option, count in (("--labels", 2), ("--table", 1)):
    if option in words:
        at = words.index(option)
        values = words[at + 1:at + 1 + count]
        if len(values) != count:
            stop(f"{option} needs {count} values")
        if option == "--labels":
            labels = values
        else:
            table_path = values[0]
        del words[at:at + 1 + count]
if len(words) != 2:
    stop("usage: leakage_table.py [--labels BEFORE AFTER] [--table FILE] BEFORE.rst AFTER.rst")
reports = [read_report(path) for path in words]

# Groups in the order of the first report, then any new ones
groups = []
for report in reports:
    groups += [group for group in report["cells"] if group not in groups and group != "Total" and group not in left_out]

before, after = labels
slvt = [f"{kind} SLVT" for kind in kinds]

lines = title(f"Leakage of {before} and {after}", "=")
lines += [f"The tables compare the standard cells of {words[0]} ({before})",
          f"with those of {words[1]} ({after}). Leakage is in uW, shares and changes",
          "are in %. Fillers and taps, which do not leak, are left out.", ""]

lines += title("By group", "-") + ["The table below compares each unit and kind of top cell.", ""]
rows = [compare(group, [group], columns, slvt) for group in groups] + [compare("Total", None, columns, slvt)]
lines += simple_table(comparison_headings("Group", "SLVT"), rows)

lines += title("By flavour", "-") + ["The table below compares registers and logic of each flavour.", ""]
rows = []
for flavour in flavours:
    both = [f"{kind} {flavour}" for kind in kinds]
    rows += [compare(f"{flavour} {kind.lower()}", None, [name], [name]) for kind, name in zip(kinds, both)]
    rows.append(compare(flavour, None, both, both))
rows.append(compare("Total", None, columns, columns))
lines += simple_table(comparison_headings("Flavour", "Share"), rows)

text = "\n".join(lines).rstrip() + "\n"
if table_path:
    with open(table_path, "w") as handle:
        handle.write(text)
print(text, end="")
