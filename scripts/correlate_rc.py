#!/usr/bin/env python3
"""Fit the flow's unit wire RC to sign-off's extraction, from the tables of scripts/correlate_rc.tcl."""

import argparse
import csv
import hashlib
import math
import sys
from pathlib import Path

import numpy as np

CORNERS = ("tt_025C_1v80", "ss_100C_1v60", "ff_n40C_1v95")
# The flow repairs slew and setup at the slow corner, so its wires are fitted
# to the slow extraction.
FIT_CORNER = "ss_100C_1v60"

# Sample
DOMINANT_SHARE = 0.8
LAYER_NETS = 60
LAYER_MIN_UM = 50.0
LONGEST_NETS = 80
MIN_LAYER_NETS = 20

# Nets below this extracted capacitance are left out of the spread figures,
# because their ratios are dominated by the pin access that no wire length
# carries.
SPREAD_MIN_FF = 10.0


class Miss(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_csv(path):
    if not path.is_file():
        raise Miss(f"no {path}")
    with open(path, newline="") as file:
        rows = list(csv.DictReader(file))
    if not rows:
        raise Miss(f"{path} is empty")
    return rows


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Miss(f"unparsed number {text!r} in {where}") from None
    if not math.isfinite(value):
        raise Miss(f"{text} in {where}")
    return value


# SPEF reader: total capacitance and the sum of resistors per net
def read_spef(path):
    if not path.is_file():
        raise Miss(f"no SPEF {path}")
    units = {"PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}
    cap_scale = res_scale = None
    date = ""
    names = {}
    nets = {}
    net = None
    section = None
    with open(path) as file:
        for number_in_file, line in enumerate(file, 1):
            where = f"{path.name} line {number_in_file}"
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*DATE":
                date = line.strip()[len("*DATE"):].strip().strip('"')
            elif key in ("*C_UNIT", "*R_UNIT"):
                if len(fields) != 3 or fields[2].upper() not in units:
                    raise Miss(f"unparsed unit in {where}: {line.strip()}")
                scale = number(fields[1], where) * units[fields[2].upper()]
                if key == "*C_UNIT":
                    cap_scale = scale
                else:
                    res_scale = scale
            elif key == "*NAME_MAP":
                section = "names"
            elif key == "*D_NET":
                if len(fields) != 3:
                    raise Miss(f"unparsed net header in {where}")
                if cap_scale is None or res_scale is None:
                    raise Miss(f"{path.name} gives no units before its first net")
                name = unescape(names.get(fields[1], fields[1]))
                if name in nets:
                    raise Miss(f"net {name} twice in {path.name}")
                net = {"cap_ff": number(fields[2], where) * cap_scale, "res_ohm": 0.0}
                nets[name] = net
                section = None
            elif key == "*END":
                net = None
                section = None
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif section == "names":
                if len(fields) != 2 or not key.startswith("*"):
                    section = None
                else:
                    names[key] = fields[1]
            elif net is not None and section == "*RES":
                if len(fields) != 4:
                    raise Miss(f"unparsed resistor in {where}: {line.strip()}")
                net["res_ohm"] += number(fields[3], where) * res_scale
    if not nets:
        raise Miss(f"no nets in {path}")
    return nets, date


# Least squares through the origin, refused where it is not determined
def fit(matrix, target, columns, what):
    rank = np.linalg.matrix_rank(matrix)
    if rank < matrix.shape[1]:
        raise Miss(f"{what} fit is undetermined (rank {rank} of {matrix.shape[1]})")
    solution = np.linalg.lstsq(matrix, target, rcond=None)[0]
    for column, value in zip(columns, solution):
        if not math.isfinite(value) or value <= 0.0:
            raise Miss(f"{what} fit gives {value:.4g} for {column}")
    return solution


def repository_path(path):
    """A build path as the checkout names it, through the build folder's link."""
    root = Path.cwd()
    resolved = path.resolve()
    for base, prefix in ((root / "build").resolve(), "build"), (root.resolve(), ""):
        if resolved.is_relative_to(base):
            relative = resolved.relative_to(base).as_posix()
            return f"{prefix}/{relative}" if prefix else relative
    raise Miss(f"{path} lies outside the checkout and its build folder")


def spread(estimate, extracted, selection):
    ratio = estimate[selection] / extracted[selection]
    low, median, high = np.percentile(ratio, [5, 50, 95])
    total = estimate[selection].sum() / extracted[selection].sum()
    return f"{low:5.2f} {median:5.2f} {high:5.2f} {total:6.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rc-dir", type=Path, required=True, help="tables in, results out")
    parser.add_argument("--spef-dir", type=Path, required=True)
    parser.add_argument("--database", type=Path, required=True, help="the routed database, for the header")
    parser.add_argument("--run", required=True, help="the run that built the database, for the header")
    args = parser.parse_args()
    out = args.rc_dir

    # Platform wire model
    platform = {row["layer"]: row for row in read_csv(out / "platform_rc.csv")}
    routing = [name for name, row in platform.items() if row["kind"] == "routing"]
    cuts = [name for name, row in platform.items() if row["kind"] == "cut"]
    unit_ohm = {name: number(platform[name]["ohm"], "platform_rc.csv") for name in platform}
    unit_ff = {name: number(platform[name]["ff"], "platform_rc.csv") for name in platform}
    for wire in ("signal", "clock"):
        if wire not in platform or unit_ff[wire] <= 0.0:
            raise Miss(f"no {wire} wire RC in platform_rc.csv")

    # Routed nets
    rows = read_csv(out / "nets.csv")
    names = [unescape(row["net"]) for row in rows]
    if len(set(names)) != len(names):
        raise Miss("two routed nets share one name once escapes are removed")
    index = {name: position for position, name in enumerate(names)}
    count = len(rows)

    def column(key):
        return np.array([number(row[key], f"nets.csv {key}") for row in rows])

    route = np.column_stack([column(f"route_{layer}") for layer in routing])
    route_cuts = np.column_stack([column(f"route_{cut}") for cut in cuts])
    guide = np.column_stack([column(f"guide_{layer}") for layer in routing])
    guide_cuts = np.column_stack([column(f"guide_{cut}") for cut in cuts])
    placement_ff = column("placement_ff")
    global_ff = column("global_ff")
    steiner_um = column("steiner_um")
    net_type = np.array([row["type"] for row in rows])
    routed_um = route.sum(axis=1)

    # The estimator's own choice of wire class, from the capacitance per um it used
    per_um = np.divide(placement_ff, steiner_um, out=np.zeros(count), where=steiner_um > 0)
    clock_class = np.where(steiner_um > 0,
                           np.abs(per_um - unit_ff["clock"]) < np.abs(per_um - unit_ff["signal"]),
                           net_type == "clock")
    wire_ohm = np.where(clock_class, unit_ohm["clock"], unit_ohm["signal"])
    placement_ohm = steiner_um * wire_ohm

    platform_c = np.array([unit_ff[layer] for layer in routing])
    platform_r = np.array([unit_ohm[layer] for layer in routing])
    platform_v = np.array([unit_ohm[cut] for cut in cuts])
    global_ohm = guide @ platform_r + guide_cuts @ platform_v
    routed_ff = route @ platform_c
    routed_ohm = route @ platform_r + route_cuts @ platform_v

    # Extraction, every corner, every net matched both ways
    extracted = {}
    dates = {}
    for corner in CORNERS:
        nets, dates[corner] = read_spef(args.spef_dir / f"{corner}.spef")
        missing = [name for name in names if name not in nets]
        extra = [name for name in nets if name not in index]
        if missing or extra:
            sample = (missing + extra)[:3]
            raise Miss(f"{corner} does not match the routed nets (not extracted {len(missing)}, "
                       f"not routed {len(extra)}), e.g. {', '.join(sample)}")
        extracted[corner] = (np.array([nets[name]["cap_ff"] for name in names]),
                             np.array([nets[name]["res_ohm"] for name in names]))

    # Named nets
    named = []
    for row in read_csv(out / "named.csv"):
        name = unescape(row["net"])
        if name not in index:
            raise Miss(f"named net {name} ({row['label']}) is not routed")
        named.append((row["label"], name, index[name]))

    # Sample
    # Per layer, nets with most of their length on it, taken at a stride over
    # length, so that short and long nets both count. Then the longest signal
    # and clock nets and the named nets.
    share = np.divide(route, routed_um[:, None], out=np.zeros_like(route), where=routed_um[:, None] > 0)
    used = [position for position, layer in enumerate(routing) if route[:, position].sum() > 0]
    chosen = set()
    layer_groups = {}
    for position in used:
        group = np.flatnonzero((share[:, position] >= DOMINANT_SHARE) & (routed_um >= LAYER_MIN_UM))
        group = group[np.argsort(-routed_um[group], kind="stable")]
        group = group[::max(1, len(group) // LAYER_NETS)][:LAYER_NETS]
        if len(group) < MIN_LAYER_NETS:
            raise Miss(f"fit is undetermined on {routing[position]}: too few nets carry "
                       f"{DOMINANT_SHARE:.0%} of their length there ({len(group)})")
        layer_groups[routing[position]] = len(group)
        chosen.update(group.tolist())
    for kind in ("signal", "clock"):
        group = np.flatnonzero(net_type == kind)
        chosen.update(group[np.argsort(-routed_um[group], kind="stable")][:LONGEST_NETS].tolist())
    chosen.update(position for _, _, position in named)
    sample = np.array(sorted(chosen))

    # Per-layer fits at every corner
    fit_layers = [routing[position] for position in used]
    used_cuts = [position for position, cut in enumerate(cuts) if route_cuts[sample, position].sum() > 0]
    fit_cuts = [cuts[position] for position in used_cuts]
    lengths = route[:, used]
    r_matrix = np.hstack([lengths, route_cuts[:, used_cuts]])
    fits = {}
    for corner in CORNERS:
        cap, res = extracted[corner]
        fits[corner] = (fit(lengths[sample], cap[sample], fit_layers, f"{corner} capacitance"),
                        fit(r_matrix[sample], res[sample], fit_layers + fit_cuts, f"{corner} resistance"))
    layer_c, layer_r = fits[FIT_CORNER]
    cap, res = extracted[FIT_CORNER]
    fitted_ff = lengths @ layer_c
    fitted_ohm = r_matrix @ layer_r

    # Wire RC of the placement estimate, against the Steiner length it uses.
    # The fitted cuts are taken out of the extracted resistance first, because
    # every sink of a net adds its own via stack in parallel and the estimator
    # would put that sum in series along the tree.
    via_ohm = route_cuts[:, used_cuts] @ layer_r[len(fit_layers):]
    wire_fit = {}
    for kind, selection in (("signal", ~clock_class), ("clock", clock_class)):
        group = sample[selection[sample]]
        if len(group) < MIN_LAYER_NETS:
            raise Miss(f"fit is undetermined for {kind} wires: too few nets ({len(group)})")
        steiner = steiner_um[group, None]
        wire_fit[kind] = (fit(steiner, cap[group], [kind], f"{kind} wire capacitance")[0],
                          fit(steiner, res[group] - via_ohm[group], [kind], f"{kind} wire resistance")[0])

    # Report
    lines = []
    say = lines.append
    say(f"Wire model correlation, {args.database}")
    for corner in CORNERS:
        say(f"  extraction {corner}: {args.spef_dir / (corner + '.spef')} ({dates[corner]})")
    say(f"  {count} routed nets, all matched at every corner. Sample of {len(sample)}: "
        + ", ".join(f"{layer} {number_of}" for layer, number_of in layer_groups.items())
        + f" mostly on one layer, the {LONGEST_NETS} longest signal and clock nets, {len(named)} named.")
    say("")
    say(f"Unit RC at {FIT_CORNER}, least squares over the sample (fF/um, ohm/um, ohm per cut)")
    say(f"  {'layer':8s} {'C platform':>10s} {'C fit':>8s} {'factor':>6s} {'R platform':>10s} {'R fit':>8s} {'factor':>6s}")
    for position, layer in enumerate(fit_layers):
        say(f"  {layer:8s} {unit_ff[layer]:10.4f} {layer_c[position]:8.4f} {layer_c[position] / unit_ff[layer]:6.2f}"
            f" {unit_ohm[layer]:10.4f} {layer_r[position]:8.4f} {layer_r[position] / unit_ohm[layer]:6.2f}")
    for position, cut in enumerate(fit_cuts):
        value = layer_r[len(fit_layers) + position]
        say(f"  {cut:8s} {'':10s} {'':8s} {'':6s} {unit_ohm[cut]:10.4f} {value:8.4f} {value / unit_ohm[cut]:6.2f}")
    for kind in ("signal", "clock"):
        c_value, r_value = wire_fit[kind]
        say(f"  {kind + ' wire':8s} {unit_ff[kind]:10.4f} {c_value:8.4f} {c_value / unit_ff[kind]:6.2f}"
            f" {unit_ohm[kind]:10.4f} {r_value:8.4f} {r_value / unit_ohm[kind]:6.2f}   (per Steiner um, R without cuts)")
    say("")
    say("Other corners against the typical fit (per-layer factor of the same fit)")
    for corner in CORNERS:
        if corner == FIT_CORNER:
            continue
        corner_c, corner_r = fits[corner]
        say(f"  {corner}: C " + " ".join(f"{layer} {corner_c[i] / layer_c[i]:.2f}" for i, layer in enumerate(fit_layers))
            + "; R " + " ".join(f"{name} {corner_r[i] / layer_r[i]:.2f}" for i, name in enumerate(fit_layers + fit_cuts))
            + f"; total C {extracted[corner][0].sum() / cap.sum():.2f}, total R {extracted[corner][1].sum() / res.sum():.2f}")
    say("")
    big = cap >= SPREAD_MIN_FF
    in_sample = np.zeros(count, dtype=bool)
    in_sample[sample] = True
    say(f"Estimate over extraction at {FIT_CORNER}: 5%, median and 95% of the per-net ratio, then the ratio of sums,")
    say(f"on the sample and on all {int(big.sum())} nets of at least {SPREAD_MIN_FF:.0f} fF")
    say(f"  {'estimate':36s} {'sample':>24s}   {'all nets':>24s}")
    for label, estimate_c, estimate_r in (
            ("placement (Steiner, set_wire_rc)", placement_ff, placement_ohm),
            ("global routing (guides, platform)", global_ff, global_ohm),
            ("routed wires, platform unit RC", routed_ff, routed_ohm),
            ("routed wires, fitted unit RC", fitted_ff, fitted_ohm)):
        say(f"  C {label:34s} {spread(estimate_c, cap, in_sample & big)}   {spread(estimate_c, cap, big)}")
        has_r = res > 0
        say(f"  R {label:34s} {spread(estimate_r, res, in_sample & has_r & big)}   {spread(estimate_r, res, has_r & big)}")
    residual = cap[sample] - fitted_ff[sample]
    say(f"  fitted C residual on the sample: rms {math.sqrt(float(np.mean(residual ** 2))):.2f} fF,"
        f" largest {residual.min():.1f} and {residual.max():+.1f} fF")
    say("")
    say("Named nets (um, fF, ohm)")
    say(f"  {'net':14s} {'Steiner':>8s} {'routed':>8s} {'C place':>8s} {'C global':>8s} {'C platf':>8s}"
        f" {'C fit':>8s} {'C tt':>8s} {'C ss':>8s} {'R place':>8s} {'R platf':>8s} {'R fit':>8s} {'R tt':>8s}")
    for label, name, position in named:
        say(f"  {label:14s} {steiner_um[position]:8.1f} {routed_um[position]:8.1f} {placement_ff[position]:8.1f}"
            f" {global_ff[position]:8.1f} {routed_ff[position]:8.1f} {fitted_ff[position]:8.1f} {cap[position]:8.1f}"
            f" {extracted['ss_100C_1v60'][0][position]:8.1f} {placement_ohm[position]:8.1f}"
            f" {routed_ohm[position]:8.1f} {fitted_ohm[position]:8.1f} {res[position]:8.1f}")
    report = "\n".join(lines) + "\n"
    (out / "correlation.txt").write_text(report)
    print(report, end="")

    # Per-net figures of the sample
    with open(out / "sample.csv", "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["net", "type", "wire_class", "steiner_um", "routed_um"]
                        + [f"{layer}_um" for layer in fit_layers]
                        + ["placement_ff", "global_ff", "platform_ff", "fitted_ff"]
                        + [f"extracted_ff_{corner}" for corner in CORNERS]
                        + ["placement_ohm", "platform_ohm", "fitted_ohm"]
                        + [f"extracted_ohm_{corner}" for corner in CORNERS])
        for position in sample:
            writer.writerow([names[position], net_type[position], "clock" if clock_class[position] else "signal",
                             f"{steiner_um[position]:.2f}", f"{routed_um[position]:.2f}"]
                            + [f"{value:.2f}" for value in lengths[position]]
                            + [f"{value:.3f}" for value in (placement_ff[position], global_ff[position],
                                                            routed_ff[position], fitted_ff[position])]
                            + [f"{extracted[corner][0][position]:.3f}" for corner in CORNERS]
                            + [f"{value:.2f}" for value in (placement_ohm[position], routed_ohm[position],
                                                            fitted_ohm[position])]
                            + [f"{extracted[corner][1][position]:.2f}" for corner in CORNERS])

    # Layer RC commands, in the units of the platform's setRC.tcl (kohm and pF)
    digest = hashlib.md5()
    with open(args.database, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    spef = args.spef_dir / f"{FIT_CORNER}.spef"
    commands = [
        "# Generated by scripts/correlate_rc.tcl and scripts/correlate_rc.py. Do not edit.",
        f"# Fitted on run {args.run}: routed database {repository_path(args.database)} (md5 {digest.hexdigest()}),",
        f"# extraction {repository_path(spef)} ({dates[FIT_CORNER]}),",
        f"# {len(sample)} sampled nets of {count}. Layers and cuts that carry no signal keep the platform's values.",
    ]
    fitted = dict(zip(fit_layers, zip(layer_c, layer_r[:len(fit_layers)])))
    for layer in routing:
        c_value, r_value = fitted.get(layer, (unit_ff[layer], unit_ohm[layer]))
        commands.append(f"set_layer_rc -layer {layer} -capacitance {c_value / 1e3:.5E} -resistance {r_value / 1e3:.5E}")
    fitted_via = dict(zip(fit_cuts, layer_r[len(fit_layers):]))
    for cut in cuts:
        commands.append(f"set_layer_rc -via {cut} -resistance {fitted_via.get(cut, unit_ohm[cut]) / 1e3:.5E}")
    for kind in ("signal", "clock"):
        c_value, r_value = wire_fit[kind]
        commands.append(f"set_wire_rc -{kind} -capacitance {c_value / 1e3:.5E} -resistance {r_value / 1e3:.5E}")
    (out / "layer_rc.tcl").write_text("\n".join(commands) + "\n")
    print(f"PASS: wire model correlation ({len(sample)} nets; {out / 'layer_rc.tcl'})")


if __name__ == "__main__":
    try:
        main()
    except Miss as miss:
        print(f"FAIL: wire model correlation ({miss})")
        sys.exit(1)
