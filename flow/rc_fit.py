#!/usr/bin/env python3
"""Per-layer wire R and C fitted to OpenRCX extraction, from the table of flow/rc_fit.tcl."""

import argparse
import sys

import numpy as np

# A layer with less of the length than this keeps its platform value.
MIN_SHARE = 0.005

# The correlation counts nets longer than this (um of detailed-route length) one by one.
LONG_NET = 20.0


def read_table(path):
    units = {}
    present = {}
    via_resistance = {}
    header = None
    rows = []
    database = None
    with open(path) as table:
        for line in table:
            words = line.split()
            if line.startswith("# database "):
                database = words[2]
            elif line.startswith("# units "):
                units = {words[2]: float(words[3]), words[4]: float(words[5])}
            elif line.startswith("# layer "):
                present[words[2]] = (float(words[3]), float(words[4]))
            elif line.startswith("# via "):
                via_resistance[words[2]] = float(words[3])
            elif line.startswith("#"):
                continue
            elif header is None:
                header = line.strip().split(",")
            else:
                # Net names come first and may hold commas.
                fields = line.strip().rsplit(",", len(header) - 1)
                if len(fields) != len(header):
                    raise ValueError(f"{path}: cannot read '{line.strip()}'")
                rows.append(fields)
    if header is None or not rows:
        raise ValueError(f"{path}: no nets")
    if not present or not via_resistance or set(units) != {"resistance", "capacitance"}:
        raise ValueError(f"{path}: layer values or units are missing")
    column = {name: index for index, name in enumerate(header)}
    layers = [name for name in header if name in present]
    vias = [name for name in header if name in via_resistance]
    return {
        "database": database,
        "units": units,
        "present": present,
        "layers": layers,
        "type": np.array([row[column["type"]] for row in rows]),
        "resistance": np.array([float(row[column["resistance"]]) for row in rows]),
        "capacitance": np.array([float(row[column["capacitance"]]) for row in rows]),
        "lengths": {
            "detailed": np.array([[float(row[column[name]]) for name in layers] for row in rows]),
            "global": np.array([[float(row[column["global_" + name]]) for name in layers] for row in rows]),
        },
        "via_resistance": np.array(
            [sum(float(row[column[name]]) * via_resistance[name] for name in vias) for row in rows]
        ),
    }


def fit_layers(lengths, target, present):
    """Least squares per layer, without intercept, keeping every coefficient positive.

    A layer with little length or a negative fit is held at its present value, its part is taken
    off the target, and the other layers are fitted again."""
    share = lengths.sum(axis=0) / lengths.sum()
    fixed = share < MIN_SHARE
    while True:
        free = ~fixed
        remainder = target - lengths[:, fixed] @ present[fixed]
        solution, *_ = np.linalg.lstsq(lengths[:, free], remainder, rcond=None)
        if (solution > 0).all():
            break
        fixed[np.flatnonzero(free)[solution <= 0]] = True
    coefficients = present.copy()
    coefficients[free] = solution
    residual = target - lengths @ coefficients
    spread = target - target.mean()
    determination = 1.0 - (residual @ residual) / (spread @ spread)
    return coefficients, fixed, determination


def fit_layers_relative(lengths, target, present, long_nets):
    """Capacitance per layer for the correlation's two capacitance figures at once.

    The correlation asks that the total be within 5% and that nine in ten nets longer than
    20 um be within 15% each. A plain least-squares fit is ruled by the largest nets and
    leaves the long nets' ratios off centre. This fit minimizes the sum of the squared
    relative errors of the long nets, under the condition that the estimate's total over
    every net equals the extracted total. Layers held as in fit_layers."""
    share = lengths.sum(axis=0) / lengths.sum()
    fixed = share < MIN_SHARE
    weights = 1.0 / target[long_nets]
    while True:
        free = ~fixed
        remainder = target - lengths[:, fixed] @ present[fixed]
        weighted = lengths[long_nets][:, free] * weights[:, None]
        goal = remainder[long_nets] * weights
        totals = lengths[:, free].sum(axis=0)
        count = int(free.sum())
        system = np.zeros((count + 1, count + 1))
        system[:count, :count] = 2.0 * weighted.T @ weighted
        system[:count, count] = totals
        system[count, :count] = totals
        right = np.concatenate([2.0 * weighted.T @ goal, [remainder.sum()]])
        solution = np.linalg.solve(system, right)[:count]
        if (solution > 0).all():
            break
        fixed[np.flatnonzero(free)[solution <= 0]] = True
    coefficients = present.copy()
    coefficients[free] = solution
    estimate = lengths @ coefficients
    ratio = estimate[long_nets] / target[long_nets]
    within = float(np.mean(np.abs(ratio - 1.0) <= 0.15))
    return coefficients, fixed, within, float(estimate.sum() / target.sum() - 1.0)


def fit_wire(length, target):
    return float(length @ target / (length @ length))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="net table written by flow/rc_fit.tcl")
    parser.add_argument("output", help="Tcl file of set_layer_rc and set_wire_rc")
    parser.add_argument("--lengths", choices=["detailed", "global"], default="global",
                        help="fit the layer values to the detailed-route or the global-route length")
    parser.add_argument("--target", default="rc-fit", help="make target named in the output's first line")
    parser.add_argument("--run", help="run and commit of the database, for the header")
    args = parser.parse_args()

    data = read_table(args.table)
    layers = data["layers"]
    lengths = data["lengths"][args.lengths]
    resistance_unit = data["units"]["resistance"]
    capacitance_unit = data["units"]["capacitance"]
    present_resistance = np.array([data["present"][name][0] for name in layers])
    present_capacitance = np.array([data["present"][name][1] for name in layers])

    # Via resistance is set apart, because the estimate counts vias itself.
    resistive = data["resistance"] > 0
    resistance, resistance_fixed, resistance_fit = fit_layers(
        lengths[resistive], data["resistance"][resistive] - data["via_resistance"][resistive], present_resistance
    )
    routed_length = data["lengths"]["detailed"].sum(axis=1)
    long_nets = routed_length > LONG_NET
    if not long_nets.any():
        raise ValueError(f"{args.table}: no nets longer than {LONG_NET} um")
    capacitance, capacitance_fixed, long_within, total_error = fit_layers_relative(
        lengths, data["capacitance"], present_capacitance, long_nets
    )
    _, _, capacitance_fit = fit_layers(lengths, data["capacitance"], present_capacitance)

    # The placement estimate follows Steiner trees, which come close to the detailed-route
    # length, and has no vias, so the wire values take that length and the whole resistance.
    wire = {}
    for kind in ("signal", "clock"):
        chosen = data["type"] == kind
        if not chosen.any():
            raise ValueError(f"{args.table}: no {kind} nets")
        wire[kind] = (
            fit_wire(routed_length[chosen], data["resistance"][chosen]),
            fit_wire(routed_length[chosen], data["capacitance"][chosen]),
        )

    share = lengths.sum(axis=0) / lengths.sum()
    print(f"{len(routed_length)} nets, {routed_length.sum():.1f} um routed, {lengths.sum():.1f} um of {args.lengths} route")
    print(f"coefficient of determination: resistance {resistance_fit:.4f}, capacitance of a plain fit {capacitance_fit:.4f}")
    print(f"capacitance on this table: total {100 * total_error:+.2f}%, {100 * long_within:.1f}% of"
          f" {int(long_nets.sum())} nets over {LONG_NET:g} um within 15%")
    print(f"{'layer':6} {'share':>7} {'ohm/um':>9} {'fF/um':>8}")
    for index, name in enumerate(layers):
        print(f"{name:6} {100 * share[index]:6.2f}% {resistance[index]:9.3f} {capacitance[index]:8.4f}")
    for kind in ("signal", "clock"):
        print(f"{kind:6} {'':7} {wire[kind][0]:9.3f} {wire[kind][1]:8.4f}")

    with open(args.output, "w") as output:
        output.write(f"# Generated by flow/rc_fit.tcl and flow/rc_fit.py (make {args.target}), do not edit\n")
        output.write(f"# Fitted to OpenRCX on {data['database']}, {len(routed_length)} nets\n")
        if args.run:
            output.write(f"# Database of {args.run}\n")
        output.write(f"# Layer values per um of {args.lengths}-route length, wire values per um of detailed-route length\n")
        output.write(f"# Resistance by least squares (coefficient of determination {resistance_fit:.4f})\n")
        output.write("# Capacitance by least relative error on the nets over"
                     f" {LONG_NET:g} um, with the total held equal\n")
        output.write(f"# On the fitted table: total {100 * total_error:+.2f}%, {100 * long_within:.1f}% of"
                     f" {int(long_nets.sum())} nets over {LONG_NET:g} um within 15%\n")
        for label, fixed in (("resistance", resistance_fixed), ("capacitance", capacitance_fixed)):
            kept = [name for index, name in enumerate(layers) if fixed[index]]
            if kept:
                output.write(f"# Platform {label} kept on {' '.join(kept)}, under {100 * MIN_SHARE:g}% of the length"
                             " or without a positive fit\n")
        for index, name in enumerate(layers):
            output.write(
                f"set_layer_rc -layer {name} -resistance {resistance[index] / resistance_unit:.5E}"
                f" -capacitance {capacitance[index] * 1e-15 / capacitance_unit:.5E}\n"
            )
        for kind in ("signal", "clock"):
            wire_resistance, wire_capacitance = wire[kind]
            output.write(
                f"set_wire_rc -{kind} -resistance {wire_resistance / resistance_unit:.5E}"
                f" -capacitance {wire_capacitance * 1e-15 / capacitance_unit:.5E}\n"
            )
    print(f"wrote {args.output}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, np.linalg.LinAlgError) as error:
        print(f"rc_fit: {error}", file=sys.stderr)
        sys.exit(1)
