#!/usr/bin/env python3
"""Traces the scan chains of a gate-level bipred_search netlist and prepares it for simulation.

Reads the netlist that OpenROAD's write_verilog wrote, follows each chain from scan_in[i]
through SI and QN pins, and through any buffers and inverters between them, to scan_out[i].
Writes:
  chains.txt       one line a chain: length, inverters and buffers on the path, parity
  chain_order.txt  the flops of each chain, from scan_in to scan_out
  chains.svh       the same figures for the shift testbench, and the inversions from each
                   flop to scan_out for the capture check
  netlist_sim.v    the netlist with its cells renamed to the models that the simulation uses,
                   each scan flop with its chain and place as parameters
Exits non-zero, with a line starting FAIL, when a chain cannot be traced: a cut, a fork, a
loop, a flop reached twice, a chain that ends on another scan_out, a scan flop on no chain,
or an SE pin that is not driven from scan_enable.
"""

import argparse
import re
import sys
from pathlib import Path

CHAINS = 8
FLAVOUR = re.compile(r"^(\w+?)_ASAP7_75t_(L|R|SL)$")
# Cells that only pass a signal on, and whether they invert it
PASS_CELLS = re.compile(r"^(BUF|HB\dx|INV|CKINV)")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_kit_directions(kit_files):
    """Module name -> {pin: 'input' | 'output'} from the kit's Verilog cell models."""
    directions = {}
    for path in kit_files:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(\(.*?\))?\s*;(.*?)^\s*endmodule", text, re.M | re.S):
            name, body = match.group(1), match.group(3)
            pins = {}
            for decl in re.finditer(r"^\s*(input|output)\s+([^;]*);", body, re.M):
                for pin in decl.group(2).replace("reg", " ").split(","):
                    pins[pin.strip()] = decl.group(1)
            directions[name] = pins
    return directions


def parse_netlist(text, top):
    """Instances and port directions of the top module of a write_verilog netlist."""
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        fail(f"netlist: no module {top}")
    end = text.find("\nendmodule", start.start())
    if end < 0:
        fail(f"netlist: module {top} has no endmodule")
    body = text[start.start():end]

    # Escaped identifiers end at white space; put them aside so that the rest splits plainly.
    escaped = []

    def hide(match):
        escaped.append(match.group(1))
        return f" @E{len(escaped) - 1}@ "

    body = re.sub(r"\\(\S+)", hide, body)

    # A bit of a bus with an escaped name is written '\\name [3]', and keeps that form here.
    def net_name(expression):
        expression = expression.strip()
        match = re.fullmatch(r"@E(\d+)@\s*(\[\d+\])?", expression)
        if match:
            bit = f" {match.group(2)}" if match.group(2) else ""
            return "\\" + escaped[int(match.group(1))] + bit
        if re.fullmatch(r"[A-Za-z_][\w$]*(\s*\[\d+\])?", expression):
            return re.sub(r"\s+", "", expression)
        return None

    ports = {}
    instances = []
    statements = body.split(";")
    header, statements = statements[0], statements[1:]
    for statement in statements:
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.match(r"^(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\w+)$", statement)
        if match:
            direction, width, msb, lsb, name = match.groups()
            if width:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
            continue
        if re.match(r"^wire\b", statement):
            continue
        match = re.match(r"^(\w+)\s+(@E\d+@|\w+)\s*\((.*)\)$", statement)
        if not match:
            fail(f"netlist: cannot read the statement '{statement[:120]}'")
        master, name, connections = match.groups()
        inst_name = net_name(name) or name
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", connections):
            expression = pin.group(2).strip()
            if expression.startswith("{") or not expression:
                pins[pin.group(1)] = None  # a bus or nothing: never on a scan path
                continue
            net = net_name(expression)
            if net is None:
                fail(f"netlist: cannot read the connection .{pin.group(1)}({expression}) of {inst_name}")
            pins[pin.group(1)] = net
        instances.append((inst_name, master, pins))
    return ports, instances


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="bipred_search")
    parser.add_argument("--kit", nargs="+", required=True, help="the kit's Verilog cell models")
    parser.add_argument("--icg-model", default="ICGx1_ASAP7_75t_L", help="module name of the clock-gate model")
    parser.add_argument("--out", required=True, help="folder for chains.txt, chains.svh, netlist_sim.v")
    args = parser.parse_args()

    kit = read_kit_directions(args.kit)
    text = Path(args.netlist).read_text()
    ports, instances = parse_netlist(text, args.top)
    for c in range(CHAINS):
        for port, direction in ((f"scan_in[{c}]", "input"), (f"scan_out[{c}]", "output")):
            if ports.get(port) != direction:
                fail(f"netlist: no {direction} port {port}")
    if ports.get("scan_enable") != "input":
        fail("netlist: no input port scan_enable")

    # Model of each master, and the direction of each of its pins
    models = {}
    renames = {}
    icg_renamed = 0
    missing = set()
    for _, master, _ in instances:
        if master in models:
            continue
        match = FLAVOUR.match(master)
        if master.startswith("fakeram"):
            models[master] = master
            continue
        if not match:
            missing.add(master)
            continue
        stem = match.group(1)
        if stem.startswith("ICG"):
            models[master] = args.icg_model
        elif stem.startswith("SDF"):
            # tests/sim/scan_flop_cells.v has the rising-edge scan flops only
            if not re.fullmatch(r"SDFHx[1-4]", stem):
                missing.add(master)
            models[master] = f"scan_flop_{stem}"
        else:
            models[master] = f"{stem}_ASAP7_75t_R"
            if models[master] not in kit:
                missing.add(master)
    if missing:
        fail(f"no cell model for {len(missing)} master(s): {' '.join(sorted(missing))}")

    def direction(master, pin):
        if master.startswith("fakeram"):
            return "output" if pin == "rd_out" else "input"
        stem = FLAVOUR.match(master).group(1)
        if stem.startswith("ICG"):
            return "output" if pin == "GCLK" else "input"
        value = kit[f"{stem}_ASAP7_75t_R"].get(pin)
        if value is None:
            fail(f"{master} has no pin {pin} in the kit's model")
        return value

    # Net -> driver and loads
    drivers = {}
    loads = {}
    for port, port_direction in ports.items():
        if port_direction == "input":
            drivers[port] = ("port", port)
        else:
            loads.setdefault(port, []).append(("port", port))
    by_name = {}
    for name, master, pins in instances:
        by_name[name] = (master, pins)
        for pin, net in pins.items():
            if net is None:
                continue
            if direction(master, pin) == "output":
                if net in drivers:
                    fail(f"net {net} has two drivers: {drivers[net]} and ({name}, {pin})")
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    def stem_of(master):
        match = FLAVOUR.match(master)
        return match.group(1) if match else master

    def is_spare(name):
        return name.startswith("spare_g")

    def is_scan_flop(master):
        return stem_of(master).startswith("SDF")

    def passes(master):
        """None if the cell does not simply pass a signal, else True when it inverts."""
        stem = stem_of(master)
        if not PASS_CELLS.match(stem):
            return None
        return "INV" in stem

    def forward(net):
        """Scan endpoints reached from a net through buffers and inverters only:
        a list of (kind, name, inverters, buffers), kind 'SI' or 'port'."""
        found = []
        stack = [(net, 0, 0, 0)]
        seen = set()
        while stack:
            current, inverters, buffers, depth = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if depth > 64:
                fail(f"more than 64 buffers and inverters in a row after net {net}")
            for inst, pin in loads.get(current, []):
                if inst == "port":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, inverters, buffers))
                    continue
                master, pins = by_name[inst]
                if is_scan_flop(master) and pin == "SI":
                    found.append(("SI", inst, inverters, buffers))
                    continue
                inverts = passes(master)
                if inverts is None:
                    continue
                outputs = [n for p, n in pins.items() if n is not None and direction(master, p) == "output"]
                for out in outputs:
                    stack.append((out, inverters + int(inverts), buffers + int(not inverts), depth + 1))
        return found

    chains = []
    on_chain = {}
    for c in range(CHAINS):
        net = f"scan_in[{c}]"
        flops = []
        hops = []
        inverters = 0
        buffers = 0
        while True:
            found = forward(net)
            where = f"after flop {len(flops)} ({flops[-1]})" if flops else "at scan_in"
            if not found:
                fail(f"chain {c}: cut {where}: net {net} reaches no SI pin and no scan_out port")
            if len(found) > 1:
                names = ", ".join(f"{kind} {name}" for kind, name, _, _ in found[:4])
                fail(f"chain {c}: fork at net {net} {where}: it reaches {len(found)} scan endpoints ({names})")
            kind, name, hop_inverters, hop_buffers = found[0]
            hops.append(hop_inverters)
            inverters += hop_inverters
            buffers += hop_buffers
            if kind == "port":
                if name != f"scan_out[{c}]":
                    fail(f"chain {c}: ends on {name}, not on scan_out[{c}]")
                break
            if name in on_chain:
                fail(f"chain {c}: reaches {name} a second time (it is already flop "
                     f"{on_chain[name][1] + 1} of chain {on_chain[name][0]})")
            on_chain[name] = (c, len(flops))
            flops.append(name)
            master, pins = by_name[name]
            net = pins.get("QN")
            if net is None:
                fail(f"chain {c}: {name} ({master}) has no net on QN")
        parity = (len(flops) + inverters) % 2
        # A flop's stored bit reaches scan_out through its own QN and those after it,
        # and through the inverters of every hop after it
        to_out = [(len(flops) - k + sum(hops[k + 1:])) % 2 for k in range(len(flops))]
        chains.append({"flops": flops, "inverters": inverters, "buffers": buffers, "parity": parity,
                       "to_out": to_out})

    # Every scan flop on a chain, except the spare flops of the spare-cell plan (flow/spares.tcl),
    # which must be on none: they are counted and named here, never skipped silently.
    spares = [name for name, master, _ in instances if is_scan_flop(master) and is_spare(name)]
    chained_spares = [name for name in spares if name in on_chain]
    if chained_spares:
        fail(f"{len(chained_spares)} spare flop(s) on a chain, e.g. {' '.join(chained_spares[:4])}")
    loose = [name for name, master, _ in instances
             if is_scan_flop(master) and not is_spare(name) and name not in on_chain]
    if loose:
        fail(f"{len(loose)} scan flop(s) on no chain, e.g. {' '.join(loose[:4])}")
    print(f"{len(spares)} spare scan flop(s) left off the chains by the spare-cell plan"
          + (f", e.g. {' '.join(spares[:2])}" if spares else ""))

    # Every SE from scan_enable, through buffers and an even number of inverters
    se_cache = {}

    def se_source(net):
        path = []
        inverters = 0
        while True:
            if net in se_cache:
                source, more = se_cache[net]
                result = (source, inverters + more)
                break
            path.append((net, inverters))
            driver = drivers.get(net)
            if driver is None:
                result = (f"nothing (net {net} has no driver)", inverters)
                break
            inst, pin = driver
            if inst == "port":
                result = (pin, inverters)
                break
            master, pins = by_name[inst]
            inverts = passes(master)
            if inverts is None:
                result = (f"{inst} ({master})", inverters)
                break
            inputs = [n for p, n in pins.items() if n is not None and direction(master, p) == "input"]
            if len(inputs) != 1:
                result = (f"{inst} ({master})", inverters)
                break
            inverters += int(inverts)
            net = inputs[0]
        source, total = result
        for seen_net, at in path:
            se_cache[seen_net] = (source, total - at)
        return result

    bad_se = []
    for name, master, pins in instances:
        if not is_scan_flop(master) or is_spare(name):
            continue
        source, inverters = se_source(pins.get("SE"))
        if source != "scan_enable" or inverters % 2:
            bad_se.append(f"{name} SE from {source}{' inverted' if inverters % 2 else ''}")
    if bad_se:
        fail(f"{len(bad_se)} scan flop(s) whose SE is not scan_enable: {'; '.join(bad_se[:4])}")

    # Reports
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    total = sum(len(chain["flops"]) for chain in chains)
    with open(out / "chains.txt", "w") as report:
        report.write(f"netlist {args.netlist}: {total} scan flops on {CHAINS} chains, every SE from scan_enable; "
                     f"{len(spares)} spare scan flops on none\n")
        for c, chain in enumerate(chains):
            report.write(f"chain {c}: {len(chain['flops'])} flops, {chain['inverters']} inverters, "
                         f"{chain['buffers']} buffers, parity {'inverting' if chain['parity'] else 'true'}, "
                         f"first {chain['flops'][0]}, last {chain['flops'][-1]}\n")
    with open(out / "chains.svh", "w") as header:
        header.write("// Written by tests/sim/scan_trace.py from the netlist's SI connections\n")
        header.write(f"localparam int LONGEST_CHAIN = {max(len(ch['flops']) for ch in chains)};\n")
        header.write("localparam logic [8*32-1:0] CHAIN_LENGTHS = {%s};\n"
                     % ", ".join(f"32'd{len(ch['flops'])}" for ch in reversed(chains)))
        header.write("localparam logic [7:0] CHAIN_PARITIES = 8'b%s;\n"
                     % "".join(str(ch["parity"]) for ch in reversed(chains)))
        # Bit LONGEST_CHAIN * c + k: inversions from flop k of chain c to scan_out, modulo 2
        longest = max(len(ch["flops"]) for ch in chains)
        bits = "".join("".join(str(b) for b in reversed(ch["to_out"] + [0] * (longest - len(ch["flops"]))))
                       for ch in reversed(chains))
        header.write(f"localparam logic [{CHAINS * longest - 1}:0] TO_SCAN_OUT = {CHAINS * longest}'b{bits};\n")
    with open(out / "chain_order.txt", "w") as order:
        for c, chain in enumerate(chains):
            order.write(f"chain {c} {len(chain['flops'])}\n")
            for name in chain["flops"]:
                order.write(f"  {name}\n")
    print((out / "chains.txt").read_text(), end="")

    # Simulation netlist: each instance's master replaced by the model that stands for it
    renamed = {master: model for master, model in models.items() if model != master}

    def rename(match):
        model = renamed.get(match.group(2), match.group(2))
        name = match.group(3).strip().rstrip("(").strip()
        place = on_chain.get(name)
        if place and model.startswith("scan_flop_"):
            model += f" #(.CHAIN({place[0]}), .PLACE({place[1]}))"
        elif model.startswith("scan_flop_") and is_spare(name.lstrip("\\")):
            # A spare flop is clocked but on no chain: the kit's own model, without the probe
            model = stem_of(match.group(2)) + "_ASAP7_75t_R"
        return match.group(1) + model + match.group(3)

    sim = re.sub(r"^(\s+)(\w+)(\s+(?:\\\S+\s|\w+)\s*\()", rename, text, flags=re.M)
    (out / "netlist_sim.v").write_text(sim)
    counts = {}
    for _, master, _ in instances:
        counts[models[master]] = counts.get(models[master], 0) + 1
    print(f"simulation netlist: {len(instances)} instances of {len(counts)} models, "
          f"{sum(n for m, n in counts.items() if m.startswith('scan_flop_'))} scan flops, "
          f"{counts.get(args.icg_model, 0)} clock gates")


if __name__ == "__main__":
    main()
