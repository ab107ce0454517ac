#!/usr/bin/env python3
"""Compare the routed wiring of every net in two DEF files of one design, layer by layer."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

ROUTE_START = re.compile(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD|SHIELD\s+\S+)\s|\bNEW\s")
TOKEN = re.compile(r"\(([^)]*)\)|(\S+)")


class Unreadable(Exception):
    pass


def via_layers_from_lef(text):
    vias = {}
    for name, body in re.findall(r"^\s*VIA\s+(\S+).*?$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        vias[name] = sorted(set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M)))
    return vias


def via_layers_from_def(text):
    vias = {}
    section = re.search(r"^VIAS \d+ ;$(.*?)^END VIAS$", text, re.M | re.S)
    if section:
        for statement in section[1].split(";"):
            head = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
            if not head:
                continue
            layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", head[2])
            found = list(layers.groups()) if layers else re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", head[2])
            vias[head[1]] = sorted(set(found))
    return vias


def metals(layers):
    return [layer for layer in layers if layer.startswith("M")]


def path_shapes(net, path, vias):
    """The shapes of one routing path as (layer, shape) pairs."""
    tokens = TOKEN.findall(path)
    if not tokens or not tokens[0][1]:
        raise Unreadable(f"{net}: a path without a layer: {path.strip()[:80]}")
    layer, point, mark, skip = tokens[0][1], None, None, 0
    shapes = []
    for coordinates, word in tokens[1:]:
        if skip:
            skip -= 1
            continue
        if coordinates:
            values = coordinates.split()
            if mark == "RECT":
                if point is None or len(values) != 4:
                    raise Unreadable(f"{net}: a patch not read: {path.strip()[:80]}")
                box = [int(value) + point[index % 2] for index, value in enumerate(values)]
                shapes.append((layer, ("patch", *box)))
            else:
                if len(values) < 2:
                    raise Unreadable(f"{net}: a point not read: {path.strip()[:80]}")
                last = point
                point = tuple(last[index] if value == "*" else int(value) for index, value in enumerate(values[:2]))
                if last is not None and mark != "VIRTUAL" and last != point:
                    shapes.append((layer, ("wire", *min(last, point), *max(last, point))))
            mark = None
        elif word in ("RECT", "VIRTUAL"):
            mark = word
        elif word in ("MASK", "TAPERRULE", "STYLE", "SHAPE"):
            skip = 1
        elif word in ("TAPER", "+"):
            continue
        elif word in vias:
            if point is None:
                raise Unreadable(f"{net}: a via before any point: {path.strip()[:80]}")
            for via_layer in vias[word]:
                shapes.append((via_layer, ("via", word, *point)))
            ends = metals(vias[word])
            if layer in ends and len(ends) == 2:
                layer = ends[1] if layer == ends[0] else ends[0]
        elif re.fullmatch(r"-?\d+", word) and point is None:
            continue
        else:
            raise Unreadable(f"{net}: '{word}' not read: {path.strip()[:80]}")
    return shapes


def joined(shapes):
    """Touching wires of one track as one wire, so that a split does not count as a change."""
    tracks, whole = defaultdict(list), set()
    for shape in shapes:
        kind, x1, y1, x2, y2 = shape if shape[0] != "via" else (None,) * 5
        if kind == "wire" and y1 == y2:
            tracks[("row", y1)].append((x1, x2))
        elif kind == "wire" and x1 == x2:
            tracks[("column", x1)].append((y1, y2))
        else:
            whole.add(shape)
    for (direction, at), spans in tracks.items():
        merged = []
        for low, high in sorted(spans):
            if merged and low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        for low, high in merged:
            whole.add(("wire", low, at, high, at) if direction == "row" else ("wire", at, low, at, high))
    return frozenset(whole)


def wiring(path, lef_vias):
    text = Path(path).read_text()
    vias = dict(lef_vias)
    vias.update(via_layers_from_def(text))
    nets = defaultdict(lambda: defaultdict(set))
    sections = re.findall(r"^(SPECIALNETS|NETS) \d+ ;$(.*?)^END \1$", text, re.M | re.S)
    if not any(kind == "NETS" for kind, _ in sections):
        raise Unreadable(f"{path} has no NETS section")
    for kind, body in sections:
        for statement in re.split(r";\s*$", body, flags=re.M):
            head = re.match(r"\s*-\s+(\S+)", statement)
            if not head:
                if statement.strip():
                    raise Unreadable(f"{path}: a statement not read: {statement.strip()[:80]}")
                continue
            net = head[1]
            starts = list(ROUTE_START.finditer(statement))
            for index, start in enumerate(starts):
                end = starts[index + 1].start() if index + 1 < len(starts) else len(statement)
                for layer, shape in path_shapes(net, statement[start.end():end], vias):
                    nets[net][layer].add(shape)
            nets.setdefault(net, defaultdict(set))
    if not any(shapes for layers in nets.values() for shapes in layers.values()):
        raise Unreadable(f"{path} holds no routed wire")
    return {net: {layer: joined(shapes) for layer, shapes in layers.items()} for net, layers in nets.items()}


def layer_key(name):
    match = re.fullmatch(r"([A-Za-z]+)(\d+)", name)
    return (int(match[2]), match[1] == "V") if match else (99, name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="DEF of the start")
    parser.add_argument("after", help="DEF of the changed layout")
    parser.add_argument("--lef", action="append", default=[], help="LEF that defines the vias (technology LEF)")
    parser.add_argument("--touched", help="nets whose pins the change moved, one a line")
    parser.add_argument("--nets", help="write the changed nets and their layers here")
    args = parser.parse_args()

    lef_vias = {}
    for lef in args.lef:
        lef_vias.update(via_layers_from_lef(Path(lef).read_text()))
    try:
        was, now = wiring(args.before, lef_vias), wiring(args.after, lef_vias)
    except Unreadable as error:
        sys.exit(f"changed_layers: {error}")

    changed = {}
    for net in sorted(was.keys() | now.keys()):
        old, new = was.get(net, {}), now.get(net, {})
        layers = sorted((layer for layer in old.keys() | new.keys() if old.get(layer, frozenset()) != new.get(layer, frozenset())),
                        key=layer_key)
        if layers:
            changed[net] = layers
    by_layer = defaultdict(list)
    for net, layers in changed.items():
        for layer in layers:
            by_layer[layer].append(net)

    touched = set()
    if args.touched:
        touched = {line.strip() for line in Path(args.touched).read_text().splitlines() if line.strip()}
    print(f"nets whose wiring changed: {len(changed)} of {len(now)}")
    if args.touched:
        print(f"  of them touched by the change: {len(touched & changed.keys())} of {len(touched)}")
        print(f"  moved by the router beside them: {len(changed.keys() - touched)}")
        unrouted = touched - changed.keys()
        if unrouted:
            print(f"  touched with the same wiring as before: {' '.join(sorted(unrouted))}")
    print("layers changed: " + (", ".join(sorted(by_layer, key=layer_key)) or "none"))
    for layer in sorted(by_layer, key=layer_key):
        print(f"  {layer:5} {len(by_layer[layer]):6} nets")
    unchanged = sorted({layer for layers in now.values() for layer in layers} - by_layer.keys(), key=layer_key)
    print("layers unchanged: " + (", ".join(unchanged) or "none"))
    if args.nets:
        Path(args.nets).write_text("".join(f"{net} {' '.join(layers)}\n" for net, layers in changed.items()))


if __name__ == "__main__":
    main()
