# =============================================================================
# model_table.py : timing model arcs against flat timing, by port
# =============================================================================

# Run as: python3 scripts/model_table.py [--table FILE]
#             CORNER MODEL_JSON FLAT_JSON [CORNER MODEL_JSON FLAT_JSON ...]
# Both files are written by scripts/port_timing.tcl at the same corner, one
# through the timing model and one flat from the netlist and SPEF.

import json
import os
import sys

# A model arc may be looser than flat timing by 2 ps or 1 %, whichever is
# more: its tables are sampled at slews and loads of their own and
# interpolated in between. Sign-off holds a rebuilt model to 0.5 ps or 1 %.
# The model writer's timer also finds longer setup-side and shorter hold-side
# data delays than the sign-off timer on a few ports (16 ps at most at SS),
# so the model may be stricter than flat timing by up to 2 % of the core
# clock period. That is safe at the chip and spends only that much margin.
least_bound_ps = 2.0
share_bound = 0.01
stricter_bound_ps = 25.0

failed = 0


def judge(item, ok, detail):
    global failed
    print(f"{'pass' if ok else 'FAIL':5s} {item:22s} {detail}")
    if not ok:
        failed += 1


def stop(message):
    print(f"FAIL  model_table: {message}")
    sys.exit(1)


def picoseconds(seconds):
    return seconds * 1e12


def arc_value(record):
    """The arc as a model gives it, from the worst path of a record. Input
    arcs count from the data port and from the capture clock's arrival at
    the register (at the model's clock pin, through the model), output arcs
    from the clock's edge at its port."""
    checks = record["report"].get("checks", [])
    if len(checks) != 1:
        return None
    path = checks[0]
    source = path.get("source_path", [])
    if not source:
        return None
    if record["arc"].startswith(("setup", "hold")):
        target = path.get("target_clock_path", [])
        if not target or path.get("crpr", 0) != 0:
            return None
        data_delay = picoseconds(path["data_arrival_time"] - source[0]["arrival"])
        latency = picoseconds(target[-1]["arrival"] - target[0]["arrival"])
        margin = picoseconds(path["margin"])
        return data_delay + margin - latency if record["arc"].startswith("setup") else latency + margin - data_delay
    return picoseconds(path["data_arrival_time"]) - record["clock_rise"]


def load(path, corner, timing):
    if not os.path.isfile(path):
        stop(f"no port timing at {path}")
    with open(path) as handle:
        try:
            found = json.load(handle)
        except json.JSONDecodeError as error:
            stop(f"{path}: {error}")
    if found.get("corner") != corner or found.get("timing") != timing or not found.get("records"):
        stop(f"{path} is not the {timing} port timing of {corner}")
    return {(record["port"], record["arc"]): record for record in found["records"]}


words = sys.argv[1:]
table_path = None
if "--table" in words:
    at = words.index("--table")
    if at + 1 >= len(words):
        stop("--table needs a file")
    table_path = words[at + 1]
    del words[at:at + 2]
if not words or len(words) % 3:
    stop("usage: model_table.py [--table FILE] CORNER MODEL_JSON FLAT_JSON [...]")

rows = []
for corner, model_path, flat_path in zip(words[0::3], words[1::3], words[2::3]):
    models = load(model_path, corner, "model")
    flats = load(flat_path, corner, "flat")
    faults = []
    strict = []
    worst = None
    if set(models) != set(flats):
        faults.append(f"the two sessions timed different arcs: {sorted(set(models) ^ set(flats))[:3]}")
    for key in [key for key in flats if key in models]:
        flat = arc_value(flats[key])
        model = arc_value(models[key])
        if flat is None or model is None:
            faults.append(f"{key[0]} {key[1]}: no {'flat' if flat is None else 'model'} path")
            continue
        for name, record in (("load", "load"), ("clock slew", "clock_slew")):
            if abs(models[key][record] - flats[key][record]) > 1e-6:
                faults.append(f"{key[0]} {key[1]}: {name} {models[key][record]} through the model, "
                              f"{flats[key][record]} flat")
        difference = model - flat
        rows.append((key[0], key[1], corner, model, flat, difference))
        stricter = difference < 0 if key[1].startswith("clock_to_output_min") else difference > 0
        allowed = stricter_bound_ps if stricter else max(least_bound_ps, share_bound * abs(flat))
        if abs(difference) > allowed:
            faults.append(f"{key[0]} {key[1]}: model {model:.1f}, flat {flat:.1f} ps")
        elif stricter and abs(difference) > max(least_bound_ps, share_bound * abs(flat)):
            strict.append(key)
        if worst is None or abs(difference) > abs(worst[0]):
            worst = (difference, key[0], key[1])
    judge(f"model_{corner}", not faults,
          f"{len(flats)} arcs, {len(faults)} out of bounds (looser than flat by over 2 ps or 1 %, or stricter "
          f"by over {stricter_bound_ps:.0f} ps) or not compared; {len(strict)} stricter by over 2 ps or 1 %"
          + (f", largest difference {worst[0]:+.2f} ps at {worst[1]} {worst[2]}" if worst else "")
          + (f"; {faults[:3]}" if faults else ""))

headings = ("Port", "Arc", "Corner", "Model (ps)", "Flat (ps)", "Difference (ps)")
cells = [headings] + [(port, arc.replace("_", " "), corner, f"{model:.1f}", f"{flat:.1f}", f"{difference:+.2f}")
                      for port, arc, corner, model, flat, difference in rows]
widths = [max(len(row[column]) for row in cells) for column in range(len(headings))]
rule = "  ".join("=" * width for width in widths)
lines = [rule, "  ".join(text.ljust(width) for text, width in zip(headings, widths)).rstrip(), rule]
lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in cells[1:]]
lines.append(rule)
if table_path:
    with open(table_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")

print(f"model_table: {failed} checks failed")
sys.exit(1 if failed else 0)
