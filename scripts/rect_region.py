# =============================================================================
# rect_region.py : unions and differences of upright rectangles
# =============================================================================

# Rectangles are tuples (x0, y0, x1, y1) in database units with x0 < x1 and
# y0 < y1. Results are disjoint, cut into horizontal bands and merged upward
# where a band repeats the one below it.

def merge_intervals(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return [tuple(pair) for pair in merged]


def cut_intervals(keep, cuts):
    """The parts of merged intervals keep that no merged interval of cuts covers."""
    left = []
    index = 0
    for low, high in keep:
        while index < len(cuts) and cuts[index][1] <= low:
            index += 1
        start = low
        probe = index
        while probe < len(cuts) and cuts[probe][0] < high:
            if cuts[probe][0] > start:
                left.append((start, cuts[probe][0]))
            start = max(start, cuts[probe][1])
            probe += 1
        if start < high:
            left.append((start, high))
    return left


def difference(base, cuts=()):
    """The area of base not covered by cuts, as disjoint rectangles."""
    base = [rect for rect in base if rect[0] < rect[2] and rect[1] < rect[3]]
    cuts = [rect for rect in cuts if rect[0] < rect[2] and rect[1] < rect[3]]
    if not base:
        return []
    edges = sorted({y for rect in base for y in (rect[1], rect[3])} |
                   {y for rect in cuts for y in (rect[1], rect[3])})
    starts = {}
    ends = {}
    for kind, rects in (("base", base), ("cut", cuts)):
        for number, rect in enumerate(rects):
            starts.setdefault(rect[1], []).append((kind, number, rect))
            ends.setdefault(rect[3], []).append((kind, number))
    active = {"base": {}, "cut": {}}
    result = []
    open_rects = {}
    for low, high in zip(edges, edges[1:]):
        for kind, number in ends.get(low, ()):
            del active[kind][number]
        for kind, number, rect in starts.get(low, ()):
            active[kind][number] = rect
        keep = merge_intervals((rect[0], rect[2]) for rect in active["base"].values())
        drop = merge_intervals((rect[0], rect[2]) for rect in active["cut"].values())
        pieces = set(cut_intervals(keep, drop))
        for span in [span for span in open_rects if span not in pieces]:
            result.append((span[0], open_rects.pop(span), span[1], low))
        for span in pieces:
            open_rects.setdefault(span, low)
    last = edges[-1]
    for span, start in open_rects.items():
        result.append((span[0], start, span[1], last))
    return sorted(result, key=lambda rect: (rect[1], rect[0], rect[3], rect[2]))


def union(rects):
    return difference(rects)


def bloat(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


def clip(rect, box):
    clipped = (max(rect[0], box[0]), max(rect[1], box[1]), min(rect[2], box[2]), min(rect[3], box[3]))
    return clipped if clipped[0] < clipped[2] and clipped[1] < clipped[3] else None


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


class RectIndex:
    """Rectangles binned by a square grid, for overlap queries."""

    def __init__(self, rects, step=5000):
        self.step = step
        self.rects = list(rects)
        self.bins = {}
        for number, rect in enumerate(self.rects):
            for key in self._keys(rect):
                self.bins.setdefault(key, []).append(number)

    def _keys(self, rect):
        for column in range(rect[0] // self.step, (rect[2] - 1) // self.step + 1):
            for row in range(rect[1] // self.step, (rect[3] - 1) // self.step + 1):
                yield column, row

    def near(self, rect):
        """Every indexed rectangle that overlaps rect."""
        seen = set()
        for key in self._keys(rect):
            for number in self.bins.get(key, ()):
                if number not in seen:
                    seen.add(number)
                    if overlaps(self.rects[number], rect):
                        yield self.rects[number]

    def uncovered(self, rect):
        """The parts of rect that no indexed rectangle covers."""
        return difference([rect], list(self.near(rect)))


def stripes(centres, half, length, horizontal):
    """Bands of half-width half around each centre, over the whole length."""
    if horizontal:
        return [(0, centre - half, length, centre + half) for centre in centres]
    return [(centre - half, 0, centre + half, length) for centre in centres]
