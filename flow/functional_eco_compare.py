#!/usr/bin/env python3
"""What a metal-only ECO changed: nets and spares from the two DEFs, shapes by layer from the two GDS."""

import argparse
import re
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as kdb


# DEF

def read_def(path):
    """Components (master, status, place, orient) and nets (pins, routing text)."""
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif stripped.startswith("NETS "):
                    section = "NETS"
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            body = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+)(.*);", body)
                place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
                components[match.group(1)] = (match.group(2),) + (place.groups() if place else ("UNPLACED",))
            else:
                match = re.match(r"- (\S+)(.*);", body)
                rest = match.group(2)
                split = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)", rest)
                head = rest[:split.start()] if split else rest
                routing = rest[split.start():] if split else ""
                pins = frozenset(re.findall(r"\( (\S+) (\S+) \)", head))
                nets[match.group(1)] = (pins, routing)
    return components, nets


def routing_layers(routing):
    layers = Counter(re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (\w+)", routing))
    vias = Counter(re.findall(r"\) (\w*[Vv][Ii][Aa]\w*)", routing))
    return layers, vias


# GDS

def layer_names(lyp):
    names = {}
    if lyp:
        for properties in ElementTree.parse(lyp).getroot().iter("properties"):
            name = properties.findtext("name")
            source = properties.findtext("source")
            if name and source:
                match = re.match(r"(\d+)/(\d+)", source)
                if match:
                    names[(int(match.group(1)), int(match.group(2)))] = " ".join(name.split()[3:]) or name
    return names


def top_contents(path):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes[(info.layer, info.datatype)] = Counter(str(shape) for shape in top.shapes(index).each())
    instances = Counter()
    cell_layers = {}
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        instances[(cell.name, str(instance.cplx_trans), instance.na, instance.nb, str(instance.a), str(instance.b))] += 1
        if cell.name not in cell_layers:
            used = set()
            for index in layout.layer_indexes():
                if not cell.bbox_per_layer(index).empty():
                    info = layout.get_info(index)
                    used.add((info.layer, info.datatype))
            cell_layers[cell.name] = used
    return shapes, instances, cell_layers, layout.dbu


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--base-gds", required=True)
    parser.add_argument("--eco-gds", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lyp")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    # Cells added, removed, resized or moved are the sign-off frozen check's figures, not ours
    base_components, base_nets = read_def(args.base_def)
    eco_components, eco_nets = read_def(args.eco_def)

    # Nets
    new_nets = sorted(set(eco_nets) - set(base_nets))
    gone_nets = sorted(set(base_nets) - set(eco_nets))
    reconnected = sorted(n for n in set(base_nets) & set(eco_nets) if base_nets[n][0] != eco_nets[n][0])
    rerouted = sorted(n for n in set(base_nets) & set(eco_nets) if base_nets[n][1] != eco_nets[n][1])
    say()
    say("## Nets")
    say(f"nets_new {len(new_nets)}: {' '.join(new_nets)}")
    say(f"nets_removed {len(gone_nets)}: {' '.join(gone_nets)}")
    say(f"nets_reconnected {len(reconnected)}: {' '.join(reconnected)}")
    untouched = sorted(set(rerouted) - set(reconnected))
    say(f"nets_rerouted {len(rerouted) + len(new_nets)} (the {len(new_nets)} new ones included), "
        f"{len(untouched)} of them with unchanged pins: {' '.join(untouched)}")
    per_layer = Counter()
    for name in rerouted:
        before, _ = routing_layers(base_nets[name][1])
        after, _ = routing_layers(eco_nets[name][1])
        for layer in set(before) | set(after):
            if before[layer] != after[layer]:
                per_layer[layer] += 1
    for name in new_nets:
        for layer in routing_layers(eco_nets[name][1])[0]:
            per_layer[layer] += 1
    say("routing layers whose segments changed, by nets: " +
        ", ".join(f"{layer} {count}" for layer, count in sorted(per_layer.items())))

    # Spares used, from the plan
    spares = Counter()
    spare_lines = []
    dead_lines = []
    with open(args.plan) as plan:
        for line in plan:
            fields = line.split()
            if line.startswith("# spare "):
                spares[fields[3]] += 1
                spare_lines.append(fields[2:])
            elif line.startswith("# dead "):
                dead_lines.append(fields[2:])
    say()
    say("## Spares")
    say("| Spare | Master | x (um) | y (um) |")
    say("|---|---|---|---|")
    for name, master, x, y in spare_lines:
        say(f"| {name} | {master} | {x} | {y} |")
    say("spares used by master: " + ", ".join(f"{master} {count}" for master, count in sorted(spares.items())))
    if dead_lines:
        say("gates left dead, inputs tied: " + ", ".join(f"{name} ({master})" for name, master, _, _ in dead_lines))

    # Shapes by layer
    names = layer_names(args.lyp)
    base_shapes, base_instances, base_cells, dbu = top_contents(args.base_gds)
    eco_shapes, eco_instances, eco_cells, _ = top_contents(args.eco_gds)
    cell_layers = {**base_cells, **eco_cells}
    changed_layers = defaultdict(lambda: [0, 0, 0])
    for layer in set(base_shapes) | set(eco_shapes):
        before = base_shapes.get(layer, Counter())
        after = eco_shapes.get(layer, Counter())
        changed_layers[layer][0] += sum((before - after).values())
        changed_layers[layer][1] += sum((after - before).values())
    instance_changes = (base_instances - eco_instances) + (eco_instances - base_instances)
    for (cell, *_), count in instance_changes.items():
        for layer in cell_layers.get(cell, ()):
            changed_layers[layer][2] += count
    say()
    say("## Layers")
    say("Top-cell shapes of each layer compared as sets, and via and cell instances by cell and placement;")
    say("a changed instance counts on every layer of its cell.")
    say()
    say("| Layer | Name | Shapes removed | Shapes added | Instances changed |")
    say("|---|---|---|---|---|")
    touched = []
    for layer in sorted(changed_layers):
        removed_count, added_count, instance_count = changed_layers[layer]
        if removed_count or added_count or instance_count:
            label = names.get(layer, "")
            touched.append(label or f"{layer[0]}/{layer[1]}")
            say(f"| {layer[0]}/{layer[1]} | {label} | {removed_count} | {added_count} | {instance_count} |")
    say(f"layers_changed {len(touched)}: {', '.join(touched)}")
    changed_cells = sorted({cell for (cell, *_) in instance_changes})
    say(f"top instances changed: {sum(instance_changes.values())} of cells {' '.join(changed_cells[:20])}")

    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
