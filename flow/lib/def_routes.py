# Routed segments of named nets in a DEF's NETS section

def segments(path, nets):
    """Yield (net, (x1, y1), (x2, y2)) in DEF units for each wire segment."""
    net = None
    routing = False
    section = False
    for line in open(path):
        words = line.split()
        if words[:1] == ["NETS"]:
            section = True
            continue
        if words[:2] == ["END", "NETS"]:
            break
        if not section:
            continue
        if words[:1] == ["-"] and len(words) > 1:
            net = words[1].replace("\\", "")
            routing = False
            continue
        routing = routing or "ROUTED" in words
        if net not in nets or not routing:
            continue

        # a patch (RECT) and a virtual point are no wire
        points = []
        x = y = None
        patch = False
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "VIRTUAL"):
                points.append(None)
            elif word == "RECT":
                patch = True
            elif word == "(" and patch:
                patch = False
            elif word == "(":
                px, py = words[index + 1], words[index + 2]
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                points.append((x, y))
        for first, second in zip(points, points[1:]):
            if first and second and first != second:
                yield net, first, second


def units(path):
    for line in open(path):
        words = line.split()
        if words[:2] == ["UNITS", "DISTANCE"]:
            return float(words[3])
    return 1000.0
