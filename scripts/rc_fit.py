#!/usr/bin/env python3
# ============================================================================
# rc_fit.py
# Wire resistance and capacitance per layer, fitted to an extraction
# ============================================================================

# Fits the resistance and capacitance per micron of each routing layer, and
# the resistance of each cut, to a routed layout's extraction, net by net:
#   C(net) = sum over layers of c(layer) * L(net, layer)
#   R(net) = sum over layers of r(layer) * L(net, layer)
#            + sum over cut layers of R(cut) * N(net, cut)
# C(net) is the total capacitance of the net's *D_NET line (ground and
# coupling, without pin loads), R(net) the sum of the resistors of its *RES
# section, L the routed length by layer and N the cuts by layer, counted as
# parallel cuts (scripts/rc_lengths.tcl writes both). Signal and clock nets
# are fitted apart. The cut resistances are fitted as a check, then held at
# the values given with --via (those of the extraction) for the layer fit.
#
# Output: the fitted table, the residual and the spread of each fit, and
# with --tcl the table as set_layer_rc and set_wire_rc lines (resistance in
# kohm/um and kohm a cut, capacitance in pF/um, the units of the libraries).
# Exit status: 0 when the fit was made, 2 when an input cannot be read or
# parsed, or leaves too few nets to fit.

import argparse
import csv
import math
import sys

import numpy as np

METALS = ["li1", "met1", "met2", "met3", "met4", "met5"]
CUTS = ["mcon", "via", "via2", "via3", "via4"]
CLASSES = ["signal", "clock"]
# Least routed length (um) and nets on a layer for the layer to be fitted
MIN_LAYER_LENGTH = 1000.0
MIN_LAYER_NETS = 20
UNITS = {
    "C": {"PF": 1.0, "FF": 1e-3, "NF": 1e3},
    "R": {"OHM": 1.0, "KOHM": 1e3},
}


class InputError(Exception):
    pass


def key(name):
    """A net name as both files give it: without escapes."""
    return name.replace("\\", "")


def read_spef(path):
    """Total capacitance (pF) and summed resistance (ohm) of every net."""
    try:
        stream = open(path, errors="strict")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    names = {}
    nets = {}
    scale = {}
    pin_cap = None
    section = None
    net = None
    number = 0
    try:
        with stream:
            for number, line in enumerate(stream, 1):
                if not line.startswith("*") and section is None:
                    continue
                word = line.split(None, 1)[0] if line.strip() else ""
                if word == "*D_NET":
                    fields = line.split()
                    if len(fields) != 3:
                        raise InputError(f"{path}:{number}: a *D_NET line needs a net and a capacitance")
                    if len(scale) != 2:
                        raise InputError(f"{path}:{number}: *D_NET before *C_UNIT and *R_UNIT")
                    try:
                        cap = float(fields[2]) * scale["C"]
                    except ValueError:
                        raise InputError(f"{path}:{number}: capacitance '{fields[2]}' is not a number")
                    if not math.isfinite(cap) or cap < 0:
                        raise InputError(f"{path}:{number}: capacitance {fields[2]} is out of range")
                    name = names.get(fields[1], fields[1]) if fields[1].startswith("*") else fields[1]
                    if fields[1].startswith("*") and fields[1] not in names:
                        raise InputError(f"{path}:{number}: net {fields[1]} is not in the name map")
                    net = [cap, 0.0, 0]
                    nets[key(name)] = net
                    section = "net"
                elif word == "*RES":
                    if net is None:
                        raise InputError(f"{path}:{number}: *RES outside a *D_NET")
                    section = "res"
                elif word in ("*CONN", "*CAP", "*INDUC"):
                    if net is None:
                        raise InputError(f"{path}:{number}: {word} outside a *D_NET")
                    section = "other"
                elif word == "*END":
                    if net is None:
                        raise InputError(f"{path}:{number}: *END outside a *D_NET")
                    net = None
                    section = None
                elif section == "res":
                    fields = line.split()
                    if not fields:
                        continue
                    if len(fields) != 4:
                        raise InputError(f"{path}:{number}: a resistor needs an index, two nodes and a value")
                    try:
                        ohms = float(fields[3]) * scale["R"]
                    except ValueError:
                        raise InputError(f"{path}:{number}: resistance '{fields[3]}' is not a number")
                    if not math.isfinite(ohms) or ohms < 0:
                        raise InputError(f"{path}:{number}: resistance {fields[3]} is out of range")
                    net[1] += ohms
                    net[2] += 1
                elif section == "other":
                    continue
                elif word in ("*C_UNIT", "*R_UNIT"):
                    fields = line.split()
                    unit = UNITS[word[1]]
                    if len(fields) != 3 or fields[2].upper() not in unit:
                        raise InputError(f"{path}:{number}: unit not understood: {line.strip()}")
                    try:
                        scale[word[1]] = float(fields[1]) * unit[fields[2].upper()]
                    except ValueError:
                        raise InputError(f"{path}:{number}: unit not understood: {line.strip()}")
                elif word == "*DESIGN_FLOW":
                    pin_cap = line.split("PIN_CAP", 1)[1].split('"')[0].strip() if "PIN_CAP" in line else None
                elif word == "*NAME_MAP":
                    section = "names"
                elif section == "names" and word.startswith("*") and word[1:].isdigit():
                    fields = line.split()
                    if len(fields) != 2:
                        raise InputError(f"{path}:{number}: a name map line needs an index and a name")
                    names[fields[0]] = fields[1]
                elif section == "names":
                    section = None
    except UnicodeDecodeError:
        raise InputError(f"{path}:{number + 1}: not a text file")
    if net is not None:
        raise InputError(f"{path}: ends inside a *D_NET")
    if not nets:
        raise InputError(f"{path}: no *D_NET section")
    if pin_cap not in ("NONE", None):
        raise InputError(f"{path}: pin loads are counted in the totals (PIN_CAP {pin_cap}); the fit needs wire capacitance")
    return nets


def read_lengths(path):
    """Routed length by layer and cuts by cut layer of every net."""
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    columns = ["net", "class", "ndr"] + METALS + CUTS
    rows = {}
    with stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or header[: len(columns)] != columns:
            raise InputError(f"{path}:1: header is not that of scripts/rc_lengths.tcl")
        for row in reader:
            if len(row) != len(header):
                raise InputError(f"{path}:{reader.line_num}: {len(row)} fields, the header has {len(header)}")
            if row[1] not in CLASSES:
                raise InputError(f"{path}:{reader.line_num}: class '{row[1]}' is neither signal nor clock")
            try:
                values = [float(value) for value in row[3 : len(columns)]]
            except ValueError:
                raise InputError(f"{path}:{reader.line_num}: a length or cut count is not a number")
            rows[key(row[0])] = (row[1], values)
    if not rows:
        raise InputError(f"{path}: no nets")
    return rows


def read_vias(text):
    vias = {}
    words = text.split()
    if len(words) % 2:
        raise InputError(f"--via needs pairs of cut layer and ohms, not '{text}'")
    for name, value in zip(words[::2], words[1::2]):
        if name not in CUTS:
            raise InputError(f"--via: unknown cut layer {name}")
        try:
            vias[name] = float(value)
        except ValueError:
            raise InputError(f"--via: '{value}' is not a resistance")
    missing = [cut for cut in CUTS[1:] if cut not in vias]
    if missing:
        raise InputError(f"--via lacks {', '.join(missing)}")
    return vias


def solve(matrix, target, names, what):
    """Least squares with every value kept at 0 or more."""
    if matrix.shape[0] < 2 * matrix.shape[1]:
        raise InputError(f"{what}: {matrix.shape[0]} nets for {matrix.shape[1]} values")
    scale = matrix.max(axis=0)
    scale[scale == 0] = 1.0
    values, _, rank, _ = np.linalg.lstsq(matrix / scale, target, rcond=None)
    if rank < matrix.shape[1]:
        raise InputError(f"{what}: the lengths do not set every value apart")
    values = values / scale
    bad = [name for name, value in zip(names, values) if value <= 0]
    if bad:
        raise InputError(f"{what}: the fit gives no positive value for {', '.join(bad)}")
    return values


def spread(measured, fitted):
    """Residual and spread of a fit: RMS of the residual against the RMS of the
    data, the ratio of the sums, and the 5th, 50th and 95th percentiles of
    extracted over fitted, net by net."""
    residual = measured - fitted
    ratio = measured / fitted
    return {
        "rms": math.sqrt(float(np.mean(residual**2))),
        "rel": math.sqrt(float(np.sum(residual**2)) / float(np.sum(measured**2))),
        "r2": 1.0 - float(np.sum(residual**2)) / float(np.sum((measured - measured.mean()) ** 2)),
        "sum": float(measured.sum() / fitted.sum()),
        "p5": float(np.percentile(ratio, 5)),
        "p50": float(np.percentile(ratio, 50)),
        "p95": float(np.percentile(ratio, 95)),
    }


def fit_class(kind, nets, vias, out):
    lengths = np.array([values[: len(METALS)] for values in nets["values"]])
    cuts = np.array([values[len(METALS) :] for values in nets["values"]])
    cap = np.array(nets["cap"])
    res = np.array(nets["res"])
    used = [index for index, _ in enumerate(METALS)
            if lengths[:, index].sum() >= MIN_LAYER_LENGTH and (lengths[:, index] > 0).sum() >= MIN_LAYER_NETS]
    layers = [METALS[index] for index in used]
    cut_used = [index for index, name in enumerate(CUTS) if cuts[:, index].sum() > 0]
    total = lengths[:, used].sum(axis=1)
    keep = total > 0
    matrix = lengths[keep][:, used]
    c_values = solve(matrix, cap[keep], layers, f"{kind} capacitance")
    c_stats = spread(cap[keep], matrix @ c_values)

    # Cuts free, as a check on the extraction's cut values
    free = np.hstack([matrix, cuts[keep][:, cut_used]])
    free_names = layers + [CUTS[index] for index in cut_used]
    free_values = solve(free, res[keep], free_names, f"{kind} resistance with free cuts")
    free_stats = spread(res[keep], free @ free_values)

    # Cuts held at the extraction's values
    fixed = cuts[keep][:, cut_used] @ np.array([vias.get(CUTS[index], 0.0) for index in cut_used])
    r_values = solve(matrix, res[keep] - fixed, layers, f"{kind} resistance")
    r_stats = spread(res[keep], matrix @ r_values + fixed)

    share = matrix.sum(axis=0) / matrix.sum()
    print(f"{kind}: {int(keep.sum())} nets, {matrix.sum() / 1e3:.1f} mm routed", file=out)
    print(f"  {'layer':6} {'share':>6} {'c pF/um':>11} {'r ohm/um':>10} {'r free':>10}", file=out)
    for index, name in enumerate(layers):
        print(f"  {name:6} {share[index]:6.3f} {c_values[index]:11.4e} {r_values[index]:10.4f} {free_values[index]:10.4f}",
              file=out)
    for offset, index in enumerate(cut_used):
        name = CUTS[index]
        print(f"  {name:6} {'':6} {'':11} {vias.get(name, 0.0):10.4f} {free_values[len(layers) + offset]:10.4f}", file=out)
    for label, stats in (("capacitance", c_stats), ("resistance", r_stats), ("resistance, free cuts", free_stats)):
        print(f"  {label}: residual {stats['rel'] * 100:.1f}% of RMS, R2 {stats['r2']:.4f}, sum ratio {stats['sum']:.4f}, "
              f"extracted/fitted by net p5 {stats['p5']:.3f} p50 {stats['p50']:.3f} p95 {stats['p95']:.3f}", file=out)
    mix_c = float(share @ c_values)
    mix_r = float(share @ r_values)
    print(f"  length-weighted mix: c {mix_c:.4e} pF/um, r {mix_r:.4f} ohm/um", file=out)
    return {"layers": layers, "c": c_values, "r": r_values, "share": share, "mix_c": mix_c, "mix_r": mix_r,
            "c_stats": c_stats, "r_stats": r_stats, "nets": int(keep.sum())}


def write_tcl(path, fits, vias, source):
    signal = fits["signal"]
    clock = fits["clock"]
    lines = [
        f"# Generated by scripts/rc_fit.py from {source}",
        "# Layer values of signal nets; resistance in kohm/um, capacitance in pF/um",
        "#        layer  resistance      capacitance     share of signal length",
    ]
    for index, name in enumerate(signal["layers"]):
        lines.append(f"set_layer_rc -layer {name:4} -resistance {signal['r'][index] / 1e3:.4e} "
                     f"-capacitance {signal['c'][index]:.4e} ;# {signal['share'][index]:.3f}")
    lines.append("# Cuts as the extraction takes them; kohm a cut")
    for name in CUTS:
        if name in vias:
            lines.append(f"set_layer_rc -via {name:4} -resistance {vias[name] / 1e3:.4e}")
    lines.append("# Length-weighted mix of the layers that each kind of net uses")
    lines.append(f"set_wire_rc -signal -resistance {signal['mix_r'] / 1e3:.4e} -capacitance {signal['mix_c']:.4e}")
    lines.append(f"set_wire_rc -clock  -resistance {clock['mix_r'] / 1e3:.4e} -capacitance {clock['mix_c']:.4e}")
    try:
        with open(path, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    except OSError as error:
        raise InputError(f"cannot write {path}: {error.strerror}")


def main():
    parser = argparse.ArgumentParser(description="Fits wire resistance and capacitance per layer to an extraction.")
    parser.add_argument("--spef", required=True, help="extraction of the routed layout")
    parser.add_argument("--lengths", required=True, help="CSV of scripts/rc_lengths.tcl for the same layout")
    parser.add_argument("--via", required=True, help="cut resistances of the extraction, 'via 4.5 via2 3.41 ...' (ohm)")
    parser.add_argument("--tcl", help="writes the fitted table here as Tcl")
    parser.add_argument("--source", default="the routed layout given", help="run named in the Tcl's comment")
    args = parser.parse_args()
    try:
        vias = read_vias(args.via)
        spef = read_spef(args.spef)
        lengths = read_lengths(args.lengths)
        nets = {kind: {"values": [], "cap": [], "res": []} for kind in CLASSES}
        unmatched = 0
        for name, (kind, values) in lengths.items():
            if name not in spef:
                unmatched += 1
                continue
            cap, res, resistors = spef[name]
            if resistors == 0:
                continue
            nets[kind]["values"].append(values)
            nets[kind]["cap"].append(cap)
            nets[kind]["res"].append(res)
        matched = sum(len(nets[kind]["cap"]) for kind in CLASSES)
        print(f"{len(lengths)} routed nets, {len(spef)} extracted, {matched} fitted, {unmatched} routed but not extracted")
        if unmatched > 0.01 * len(lengths):
            raise InputError(f"{unmatched} of {len(lengths)} routed nets are not in {args.spef}; not the same layout")
        fits = {kind: fit_class(kind, nets[kind], vias, sys.stdout) for kind in CLASSES}
        if args.tcl:
            write_tcl(args.tcl, fits, vias, args.source)
    except InputError as error:
        print(f"ERROR: rc_fit: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
