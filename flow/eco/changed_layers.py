#!/usr/bin/env python3
# ============================================================================
# changed_layers.py : layers and nets that a metal change redraws
# ============================================================================
"""changed_layers.py START.def ECO.def TECH.lef [--out FILE]

Compares the routed wiring of two DEF files of one layout and lists the
nets whose wires differ and the metal and cut layers on which any shape was
added or removed, with the cells' own layers left out. Vias count on their
cut layer and on the two metal layers that they join. Cell placement and
fill are compared too: a moved, added, removed or resized cell is reported
as a base-layer change and ends the script with status 1.
"""

import argparse
import re
import sys


def read_tech_vias(lef_files):
    """Layers of each fixed via of the technology LEF."""
    vias = {}
    for lef in lef_files:
        name = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "VIA" and len(words) >= 2:
                    name = words[1]
                    vias[name] = []
                elif words[0] == "LAYER" and name is not None and len(words) >= 2:
                    vias[name].append(words[1])
                elif words[0] == "END" and name is not None and len(words) >= 2 and words[1] == name:
                    name = None
    return vias


def read_def(path):
    """Components, generated vias and the routing of every regular net."""
    components = {}
    vias = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "VIAS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if not line.rstrip().endswith(";"):
                continue
            text = statement
            statement = []
            if text[0] != "-":
                continue
            if section == "COMPONENTS":
                place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", " ".join(text))
                components[text[1]] = (text[2], place.groups() if place else None)
            elif section == "VIAS":
                vias[text[1]] = re.findall(r"\+ RECT (\S+)", " ".join(text))
            else:
                nets[text[1]] = routing_shapes(text)
    return components, vias, nets


def routing_shapes(words):
    """Wire segments and vias of a net: (layer, points, via) tuples."""
    text = " ".join(words)
    start = text.find("+ ROUTED")
    if start < 0:
        return frozenset()
    text = text[start + len("+ ROUTED"):]
    text = re.split(r" \+ (?!ROUTED)", text)[0]
    shapes = set()
    for segment in re.split(r"\bNEW\b", text):
        tokens = segment.replace(";", " ").split()
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        via = None
        previous = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                x, y = tokens[index + 1], tokens[index + 2]
                extension = None
                index += 3
                if tokens[index] != ")":
                    extension = tokens[index]
                    index += 1
                index += 1
                if previous is not None:
                    x = previous[0] if x == "*" else x
                    y = previous[1] if y == "*" else y
                previous = (x, y)
                points.append((x, y, extension))
            elif token in ("RECT", "VIRTUAL", "MASK", "STYLE", "TAPER", "TAPERRULE"):
                if token == "RECT":
                    points.append(tuple(tokens[index + 2:index + 6]))
                    index += 7
                else:
                    index += 2
            else:
                via = token
                index += 1
        shapes.add((layer, tuple(points), via))
    return frozenset(shapes)


def shape_layers(shape, def_vias, tech_vias):
    layer, points, via = shape
    layers = set()
    if len(points) > 1 or (points and len(points[0]) == 4):
        layers.add(layer)
    if via is not None:
        if via in def_vias:
            layers.update(def_vias[via])
        elif via in tech_vias:
            layers.update(tech_vias[via])
        else:
            raise SystemExit(f"changed_layers: via {via} is defined neither in the DEF nor in the LEF")
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("eco")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--out")
    args = parser.parse_args()

    tech_vias = read_tech_vias(args.lefs)
    start_components, start_vias, start_nets = read_def(args.start)
    eco_components, eco_vias, eco_nets = read_def(args.eco)
    if not start_nets or not eco_nets:
        raise SystemExit("changed_layers: a DEF without routed nets")

    lines = []
    failed = False

    # base layers: every cell in its place, fill too
    added = sorted(set(eco_components) - set(start_components))
    removed = sorted(set(start_components) - set(eco_components))
    resized = sorted(name for name in set(start_components) & set(eco_components)
                     if start_components[name][0] != eco_components[name][0])
    moved = sorted(name for name in set(start_components) & set(eco_components)
                   if start_components[name][1] != eco_components[name][1])
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        lines.append(f"cells {label:8s} {len(names)}" + ("" if not names else "  " + " ".join(names[:20])))
        if names:
            failed = True

    # wiring
    changed = {}
    layers = {}
    for name in sorted(set(start_nets) | set(eco_nets)):
        before = start_nets.get(name, frozenset())
        after = eco_nets.get(name, frozenset())
        if before == after:
            continue
        difference = (before - after) | (after - before)
        net_layers = set()
        for shape in before - after:
            net_layers |= shape_layers(shape, start_vias, tech_vias)
        for shape in after - before:
            net_layers |= shape_layers(shape, eco_vias, tech_vias)
        changed[name] = (len(before - after), len(after - before), net_layers)
        for layer in net_layers:
            layers.setdefault(layer, []).append(name)

    order = {}
    for index, layer in enumerate(["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5",
                                   "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]):
        order[layer] = index
    lines.append(f"nets rerouted {len(changed)}")
    for name, (removed_shapes, added_shapes, net_layers) in changed.items():
        listed = " ".join(sorted(net_layers, key=lambda layer: order.get(layer, 99)))
        lines.append(f"  {name:40s} -{removed_shapes:<4d} +{added_shapes:<4d} {listed}")
    listed = sorted(layers, key=lambda layer: order.get(layer, 99))
    lines.append(f"layers changed {len(listed)}: {' '.join(listed)}")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
