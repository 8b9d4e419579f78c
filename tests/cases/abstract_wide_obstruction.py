# expect: reserved_M6
# The tenth M6 obstruction grows by one pitch at its top, over the reserved
# track above it.
layer = None
count = 0
for at in range(lines.index("  OBS"), len(lines)):
    words = lines[at].split()
    if words[:1] == ["LAYER"]:
        layer = words[1]
    elif words[:1] == ["RECT"] and layer == "M6":
        count += 1
        if count == 10:
            x0, y0, x1, y1 = words[1:5]
            lines[at] = f"      RECT {x0} {y0} {x1} {float(y1) + 0.064:.3f} ;"
            break
