# ==========================================================================
# eco_held_route.py : held wiring around the nets an ECO changes
# ==========================================================================
"""Run inside 'openroad -python'. Arguments come from the environment.

ECO_PHASE=prepare  in round 1 (ECO_ROUND), reads ECO_PLACED_ODB and takes
                   the nets of ECO_NETS and the signal nets with wires
                   beside the cells of ECO_NEW_CELLS; in a later round,
                   reads the last round's ECO_ROUTED_ODB and takes the nets
                   of ECO_FIX_NETS, which the router's checker named. It
                   lists the round's nets in ECO_ROUND_NETS and adds them
                   to ECO_ROUTED_NETS, removes their wires, writes
                   ECO_PREPARED_ODB, and writes ECO_SCRATCH_DEF, in which
                   every other routed net is a special net with its routed
                   shapes as special wires, and each marker box of
                   ECO_EXTRA_BOXES (if that file exists) as a routing
                   blockage.
ECO_PHASE=splice   reads ECO_PREPARED_ODB, copies the wiring of the nets in
                   ECO_ROUND_NETS from ECO_ROUTED_DEF, and writes
                   ECO_ROUTED_ODB.
"""

import os
import re
import sys

import odb


def setting(name):
    value = os.environ.get(name, "")
    if not value:
        sys.exit(f"eco_held_route: {name} is not set")
    return value


def read_nets(path):
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        sys.exit(f"eco_held_route: {path} lists no nets")
    return names


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    return db, block


def section(text, name):
    """Start and end offsets of a DEF section, and its body."""
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not match:
        sys.exit(f"eco_held_route: no {name} section")
    return match


def entries(body):
    """Net entries of a DEF section, each from '- name' to its ';'."""
    result = []
    current = []
    for line in body.splitlines(keepends=True):
        if not current and line.strip().startswith("- "):
            current = [line]
        elif current:
            current.append(line)
        if current and line.rstrip().endswith(";"):
            result.append("".join(current))
            current = []
    if current:
        sys.exit("eco_held_route: a net entry has no end")
    return result


def net_name(entry):
    return entry.split()[1]


TOKEN = re.compile(r"\(|\)|[^\s()]+")


def statements(entry):
    """Routing statements of a regular net: (layer, tokens) for each path."""
    match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) (.*?)(?=\+ (?!ROUTED|FIXED|COVER)[A-Z]|;\s*$)", entry, re.S)
    if not match:
        return None, None
    paths = re.split(r"\bNEW\b", match.group(2))
    result = []
    for path in paths:
        tokens = TOKEN.findall(path)
        if tokens:
            result.append((tokens[0], tokens[1:]))
    return match.group(1), result


def convert(entry, widths, rule_widths):
    """A routed regular net as a special net with the same shapes."""
    name = net_name(entry)
    kind, paths = statements(entry)
    if paths is None:
        return None
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", entry)
    header = entry.split("+", 1)[0].rstrip()
    use = re.search(r"\+ USE (\S+)", entry)
    wires = []
    rects = []
    for layer, tokens in paths:
        width = rule_widths.get((rule.group(1), layer)) if rule else None
        width = width or widths.get(layer)
        if width is None:
            sys.exit(f"eco_held_route: no width for layer {layer} of {name}")
        points = []
        x = y = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                ext = int(values[2]) if len(values) > 2 else width // 2
                points.append(f"( {x} {y} {ext} )")
                index = close + 1
            elif token == "RECT":
                close = tokens.index(")", index)
                dx1, dy1, dx2, dy2 = (int(v) for v in tokens[index + 2:close])
                rects.append(f"+ RECT {layer} ( {x + dx1} {y + dy1} ) ( {x + dx2} {y + dy2} )")
                index = close + 1
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif token in ("TAPER",):
                index += 1
            elif token == "VIRTUAL":
                sys.exit(f"eco_held_route: virtual wire in {name}")
            else:
                # A via at the last point
                points.append(token)
                index += 1
        if len(points) > 1 or (points and not points[0].startswith("(")):
            wires.append(f"{layer} {width} " + " ".join(points))
        elif len(points) == 1 and not any(r.startswith(f"+ RECT {layer}") for r in rects):
            # A lone point is no shape
            pass
    if not wires and not rects:
        return None
    text = f"    {header}"
    if use:
        text += f" + USE {use.group(1)}"
    if wires:
        text += "\n      + ROUTED " + "\n      NEW ".join(wires)
    for rect in rects:
        text += f"\n      {rect}"
    return text + " ;\n"


# Held wires on the pin layers this close to a new cell's pin are routed
# again, so that the router can reach the pin. A wider reach freed 71 nets,
# and a long one among them then kept minimum-cut markers far from the new
# cells (run 033), so the reach is one M2 pitch.
PIN_LAYERS = ("M1", "M2", "M3")
CLEARANCE = 36


def shape_boxes(entry, widths):
    """Rough boxes of a routed net's segments and vias on the pin layers."""
    kind, paths = statements(entry)
    boxes = []
    for layer, tokens in paths or []:
        width = widths.get(layer, 0)
        x = y = None
        points = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                points.append((x, y))
                index = close + 1
            elif token == "RECT":
                index = tokens.index(")", index) + 1
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            else:
                # A via's pads, on this layer and the one above
                boxes.append((layer, x - 40, y - 40, x + 40, y + 40))
                index += 1
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            half = width // 2
            boxes.append((layer, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
    return [b for b in boxes if b[0] in PIN_LAYERS or any(b[0] == layer for layer in ("V1", "V2"))]


# A marker of an earlier round above M2 becomes a routing blockage on its
# layer in the scratch DEF, as wide again as the corner spacing on each
# side, so that the rerouted nets keep away from the held wire there.
# Freeing the held nets that every marker named left as many markers again
# on their own held neighbours (53, 40 and 43 in run 034's first three
# rounds), and blockages on M2 took pins' access away.
MARKER_MARGIN = 20


def near_boxes(entry, widths, boxes, reach):
    for layer, x0, y0, x1, y1 in shape_boxes(entry, widths):
        for cx0, cy0, cx1, cy1 in boxes:
            if x0 < cx1 + reach and cx0 - reach < x1 and y0 < cy1 + reach and cy0 - reach < y1:
                return True
    return False


def prepare():
    round_number = int(os.environ.get("ECO_ROUND", "1"))
    if round_number == 1:
        names = read_nets(setting("ECO_NETS"))
        db, block = load(setting("ECO_PLACED_ODB"))
    else:
        # A later round routes again only the nets that the checker named,
        # on the last round's database. Routing every net again in each
        # round gave each round new markers elsewhere (53, 20, 9 and 8 in
        # run 034).
        names = read_nets(setting("ECO_FIX_NETS"))
        db, block = load(setting("ECO_ROUTED_ODB"))
    tech = db.getTech()
    pin_boxes = []
    for name in read_nets(setting("ECO_NEW_CELLS")) if round_number == 1 else []:
        inst = block.findInst(name)
        if inst is None:
            sys.exit(f"eco_held_route: no new cell {name}")
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            box = iterm.getBBox()
            pin_boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    widths = {layer.getName(): layer.getWidth() for layer in tech.getLayers()
              if layer.getType() == "ROUTING"}
    rule_widths = {}
    for rule in block.getNonDefaultRules():
        for layer in tech.getLayers():
            layer_rule = rule.getLayerRule(layer)
            if layer_rule is not None:
                rule_widths[(rule.getName(), layer.getName())] = layer_rule.getWidth()

    # Signal wires beside the new cells join the nets to route
    full = setting("ECO_SCRATCH_DEF") + ".full"
    odb.write_def(block, full)
    with open(full) as handle:
        text = handle.read()
    changed = set(names)

    # Markers of earlier rounds' checks
    marker_boxes = []
    boxes_path = os.environ.get("ECO_EXTRA_BOXES", "")
    if boxes_path and os.path.exists(boxes_path):
        with open(boxes_path) as handle:
            for line in handle:
                if line.strip():
                    layer, *corners = line.split()
                    marker_boxes.append((layer, *(int(v) for v in corners)))
        print(f"eco_held_route: {len(marker_boxes)} markers of earlier rounds kept clear as blockages")
    beside = []
    for entry in entries(section(text, "NETS").group(2)):
        name = net_name(entry)
        if name in changed or "+ USE CLOCK" in entry:
            continue
        if near_boxes(entry, widths, pin_boxes, CLEARANCE):
            beside.append(name)
    changed.update(beside)
    routed_before = set(read_nets(setting("ECO_ROUTED_NETS"))) if round_number > 1 else set()
    with open(setting("ECO_ROUTED_NETS"), "w") as handle:
        for name in sorted(changed | routed_before):
            handle.write(name + "\n")
    with open(setting("ECO_ROUND_NETS"), "w") as handle:
        for name in sorted(changed):
            handle.write(name + "\n")
    if round_number == 1:
        print(f"eco_held_route: {len(beside)} signal nets with wires beside the new cells' pins routed again: "
              f"{' '.join(beside)}")
    else:
        print(f"eco_held_route: round {round_number} routes again {len(changed)} nets that the checker named, "
              f"{len(changed - routed_before)} of them held until now: {' '.join(sorted(changed))}")

    for name in sorted(changed):
        net = block.findNet(name)
        if net is None:
            sys.exit(f"eco_held_route: no net {name}")
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
    odb.write_db(db, setting("ECO_PREPARED_ODB"))

    # The DEF again, now without the wires of the nets to route
    odb.write_def(block, full)
    with open(full) as handle:
        text = handle.read()
    nets = section(text, "NETS")
    kept = []
    held = []
    for entry in entries(nets.group(2)):
        if net_name(entry) in changed:
            kept.append(entry)
            continue
        special = convert(entry, widths, rule_widths)
        if special is None:
            kept.append(entry)
        else:
            held.append(special)
    special = section(text, "SPECIALNETS")
    special_entries = entries(special.group(2))
    blockages = "".join(f"- LAYER {layer} RECT ( {x0 - MARKER_MARGIN} {y0 - MARKER_MARGIN} ) "
                        f"( {x1 + MARKER_MARGIN} {y1 + MARKER_MARGIN} ) ;\n"
                        for layer, x0, y0, x1, y1 in marker_boxes)
    new_nets = f"NETS {len(kept)} ;\n" + "".join(kept) + "END NETS\n"
    new_special = (f"SPECIALNETS {len(special_entries) + len(held)} ;\n" + "".join(special_entries)
                   + "".join(held) + "END SPECIALNETS\n")
    # SPECIALNETS comes before NETS in the writer's order
    if special.start() > nets.start():
        sys.exit("eco_held_route: SPECIALNETS after NETS")
    if re.search(r"^BLOCKAGES ", text, re.M):
        sys.exit("eco_held_route: the DEF has blockages of its own")
    new_blockages = f"BLOCKAGES {len(marker_boxes)} ;\n{blockages}END BLOCKAGES\n\n" if marker_boxes else ""
    text = (text[:special.start()] + new_blockages + new_special + text[special.end():nets.start()] + new_nets
            + text[nets.end():])
    with open(setting("ECO_SCRATCH_DEF"), "w") as handle:
        handle.write(text)
    print(f"eco_held_route: {len(held)} routed nets held as special nets, "
          f"{len(kept)} regular nets, {len(changed)} of them to route")


def splice():
    names = read_nets(setting("ECO_ROUND_NETS"))
    db, block = load(setting("ECO_PREPARED_ODB"))
    tech = db.getTech()
    with open(setting("ECO_ROUTED_DEF")) as handle:
        text = handle.read()
    routed = {net_name(e): e for e in entries(section(text, "NETS").group(2))}
    total = 0
    for name in names:
        if name not in routed:
            sys.exit(f"eco_held_route: {name} is not in the routed DEF")
        kind, paths = statements(routed[name])
        if not paths:
            sys.exit(f"eco_held_route: {name} was not routed")
        net = block.findNet(name)
        if net.getWire() is not None:
            sys.exit(f"eco_held_route: {name} already has wires")
        wire = odb.dbWire.create(net)
        encoder = odb.dbWireEncoder()
        encoder.begin(wire)
        for layer_name, tokens in paths:
            layer = tech.findLayer(layer_name)
            encoder.newPath(layer, kind)
            x = y = None
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    x = x if values[0] == "*" else int(values[0])
                    y = y if values[1] == "*" else int(values[1])
                    if len(values) > 2:
                        encoder.addPoint(x, y, int(values[2]))
                    else:
                        encoder.addPoint(x, y)
                    index = close + 1
                elif token == "RECT":
                    close = tokens.index(")", index)
                    encoder.addRect(*(int(v) for v in tokens[index + 2:close]))
                    index = close + 1
                elif token in ("MASK", "STYLE", "TAPERRULE", "TAPER", "VIRTUAL"):
                    sys.exit(f"eco_held_route: {token} in the routing of {name}")
                else:
                    via = tech.findVia(token)
                    if via is not None:
                        encoder.addTechVia(via)
                    else:
                        block_via = block.findVia(token)
                        if block_via is None:
                            sys.exit(f"eco_held_route: no via {token} for {name}")
                        encoder.addVia(block_via)
                    index += 1
        encoder.end()
        total += 1
    odb.write_db(db, setting("ECO_ROUTED_ODB"))
    print(f"eco_held_route: wiring of {total} nets copied")


phase = setting("ECO_PHASE")
if phase == "prepare":
    prepare()
elif phase == "splice":
    splice()
else:
    sys.exit(f"eco_held_route: ECO_PHASE is {phase}, not prepare or splice")
