#!/usr/bin/env python3
"""Crosstalk margin of one routed level (specification, section "Crosstalk margin").

Reads sign-off's slack of every endpoint in func (setup at SS, hold at FF, from the sta.tsv that
each of sign-off's timing runs leaves), and the two timings of scripts/crosstalk_margin.tcl on
sign-off's own parasitics, without and with the layout tool's delay for switching neighbours.
The delta of an endpoint is its slack without the term less its slack with it; the margin is
sign-off's slack less the delta. The figure stands only where the session without the term
agrees with sign-off on the worst paths (CORRELATION_ENDS ends, within CORRELATION_PS).

Each end under the target is put in a net class by its end and start, and the stage of its path
that loses the most time to the term names the net whose wire length, layers, driver and share
of coupling capacitance the class table gives (from the routed DEF and sign-off's SPEF).

Exit 0: every target met. Exit 1: a target missed (the report is complete). Exit 2: the check
could not run: a missing report or section, an unparsed line, an end without a delta, or a
session that does not agree with sign-off.
"""
import argparse
import collections
import os
import re
import sys

TARGET_PS = 0.0
CORRELATION_ENDS = 20
CORRELATION_PS = 5.0

# Net classes, the first rule that matches an end (and its start) wins. Names with bus indices
# taken out, so that each rule reads as the RTL's names.
CLASSES = {
    "top": [
        ("register port to point ports", r"^g_point_port\[\]\.u_point_port\.", r"^u_axi_slave\.|^u_config\."),
        ("cfg into tiles", r"^g_tile\[\]\.u_tile/cfg_", r""),
        ("table bus into tiles", r"^g_tile\[\]\.u_tile/tbl_", r""),
        ("tile results into merges", r"", r"^g_tile\[\]\.u_tile/res_"),
        ("tile read data to point ports", r"", r"^g_tile\[\]\.u_tile/cfg_rdata"),
        ("pass-through", r"dfb", r"dfb"),
        ("spine stage buses", r"^(u_reduce_|g_pair_|u_llr_stage)", r"^(u_reduce_|g_pair_)"),
        ("reset", r"", r"^(core_rst_n|axi_rst_n)$"),
        ("register port into table macros", r"^u_table\[\]\.u_macro/", r"^(u_axi_slave|u_config)\."),
        ("register port inputs", r"^u_axi_slave\.", r"^axi_"),
        ("table macros", r"^u_table\[\]\.u_macro/", r""),
        ("centre stages", r"^u_(input|transport|quant|table|control|output|llr|table_write)_?", r""),
        ("register port and configuration", r"^(u_axi_slave|u_config)\.", r""),
    ],
    "tile": [
        ("result ports", r"^res_data", r""),
        ("table bus from ports", r"", r"^tbl_"),
        ("configuration", r"^u_points\.|^cfg_", r"^cfg_|^u_points\."),
        ("lanes", r"^g_lane\[\]\.", r""),
        ("scan", r"/SI$", r""),
    ],
}


class CheckError(Exception):
    """The check cannot run."""


def plain(name):
    return re.sub(r"\[\d+\]", "[]", name.replace("\\", ""))


def read_signoff(path, side):
    if not os.path.isfile(path):
        raise CheckError(f"no sign-off report {path}")
    ends = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                raise CheckError(f"{path}:{number}: unparsed slack line")
            if fields[1] != side:
                continue
            try:
                ends[fields[5]] = (float(fields[4]) * 1000.0, fields[6], fields[2])
            except ValueError as error:
                raise CheckError(f"{path}:{number}: unparsed slack {fields[4]!r}") from error
    if not ends:
        raise CheckError(f"{path}: no {side} slack lines")
    return ends


def read_session(path):
    if not os.path.isfile(path):
        raise CheckError(f"no session report {path}")
    ends = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["end", "role", "slack_off_ps", "slack_on_ps"]:
            raise CheckError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise CheckError(f"{path}:{number}: unparsed line")
            if "none" in fields[2:]:
                ends[fields[0]] = None
                continue
            try:
                ends[fields[0]] = (float(fields[2]), float(fields[3]))
            except ValueError as error:
                raise CheckError(f"{path}:{number}: unparsed slack") from error
    return ends


LINE = re.compile(r"^\s*(?:(-?[\d.]+)\s+)?(?:(-?[\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
NET = re.compile(r"^\s*(?:[\d.]+\s+)?(\S+) \(net\)\s*$")
CLOCK = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock network delay")


def read_paths(path):
    """{term: {end: [[pin, driver cell, delay, net]]}}: each line of a path with the net that it
    drives (an output pin, whose delay grows with that net's load and coupling) or, for the end's
    input pin, the net that reaches it (whose delay is that net's wire). The launch clock is the
    stage 'clock'."""
    if not os.path.isfile(path):
        raise CheckError(f"no path report {path}")
    paths = {"0": {}, "1": {}}
    term = None
    stages = None
    clock_seen = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("TERM "):
                term = line.split()[1]
                if term not in paths:
                    raise CheckError(f"{path}: unparsed line {line.strip()!r}")
                continue
            if line.startswith("END "):
                end = line.split(None, 1)[1].strip()
                stages = []
                paths[term][end] = stages
                clock_seen = False
                continue
            if stages is None:
                continue
            match = CLOCK.match(line)
            if match and not clock_seen:
                stages.append(["clock", "", float(match.group(1)), "clock"])
                clock_seen = True
                continue
            if "data arrival time" in line:
                if stages and stages[-1][3] is None and len(stages) > 1:
                    stages[-1][3] = stages[-2][3]
                    stages[-1][1] = stages[-2][1]
                stages = None
                continue
            match = NET.match(line)
            if match:
                if stages and stages[-1][3] is None:
                    stages[-1][3] = match.group(1)
                continue
            match = LINE.match(line)
            if match:
                stages.append([match.group(6), match.group(7), float(match.group(3)), None])
    return paths


def worst_stage(paths, end, side):
    """The stage whose delay the term changes most (up for setup, down for hold): the change,
    the net, the delays without and with the term, and the driver cell."""
    off = {stage[0]: stage for stage in paths["0"].get(end, [])}
    on = paths["1"].get(end)
    if not on or not off:
        return None
    best = None
    for pin, cell, delay, net in on:
        if pin not in off or net is None:
            continue
        change = delay - off[pin][2]
        if side == "min":
            change = -change
        if best is None or change > best[0]:
            best = (change, net, off[pin][2], delay, cell)
    return best


def read_def_nets(path, names):
    """Wire length per layer (um) and driver of each named net, from the routed DEF."""
    if not os.path.isfile(path):
        raise CheckError(f"no DEF {path}")
    wanted = set(names)
    found = {}
    units = 1000.0
    with open(path) as handle:
        in_nets = False
        current = None
        layer = None
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                current = name if name in wanted else None
                if current:
                    found[current] = {"layers": collections.Counter()}
                continue
            if current is None:
                continue
            for part in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*?)(?=(?:NEW|;|$))", stripped):
                layer = part.group(1)
                points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part.group(2))
                last = None
                for x, y in points:
                    if last is not None:
                        x = last[0] if x == "*" else float(x)
                        y = last[1] if y == "*" else float(y)
                        found[current]["layers"][layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                    else:
                        x, y = float(x), float(y)
                    last = (x, y)
    return found


def read_spef_coupling(path, names):
    """Total and coupling capacitance (fF) of each named net, from sign-off's SPEF."""
    if not os.path.isfile(path):
        raise CheckError(f"no SPEF {path}")
    wanted = set(names)
    index = {}
    caps = {}
    with open(path) as handle:
        section = None
        current = None
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and " " in line and not line.startswith("*D_NET") and \
                        not line.startswith("*PORTS"):
                    key, name = line.split(None, 1)
                    name = name.strip().replace("\\", "")
                    if name in wanted:
                        index[key] = name
                    continue
                if line.strip() == "":
                    continue
                section = None
            if line.startswith("*D_NET"):
                key, total = line.split()[1:3]
                current = index.get(key)
                if current:
                    caps[current] = [float(total) * 1000.0, 0.0]
                continue
            if current is None:
                continue
            if line.startswith("*CAP"):
                section = "cap"
                continue
            if line.startswith("*RES") or line.startswith("*END"):
                section = None
                if line.startswith("*END"):
                    current = None
                continue
            if section == "cap":
                fields = line.split()
                if len(fields) == 4:
                    caps[current][1] += float(fields[3]) * 1000.0
    return caps


def margins(signoff, session, side, label):
    missing = [end for end in signoff if end not in session or session[end] is None]
    if missing:
        raise CheckError(f"{label}: {len(missing)} sign-off ends without a delta, such as {missing[0]}")
    result = {}
    for end, (slack, start, role) in signoff.items():
        off, on = session[end]
        delta = off - on
        result[end] = (slack - delta, slack, delta, off, on, start, role)
    return result


def correlation(result, lines, label):
    worst = sorted(result, key=lambda end: result[end][1])[:CORRELATION_ENDS]
    lines.append(f"correlation {label}: sign-off slack and the session's slack without the term, worst "
                 f"{len(worst)} ends by sign-off")
    lines.append(f"  {'sign-off':>9} {'session':>9} {'diff':>6}  end")
    spread = 0.0
    for end in worst:
        margin, slack, delta, off, on, start, role = result[end]
        spread = max(spread, abs(off - slack))
        lines.append(f"  {slack:9.1f} {off:9.1f} {off - slack:6.1f}  {end}")
    verdict = "PASS" if spread <= CORRELATION_PS else "FAIL"
    lines.append(f"CORRELATION {label}: {verdict} largest difference {spread:.1f} ps over the worst {len(worst)} "
                 f"(at most {CORRELATION_PS:.0f} ps)")
    return verdict == "PASS"


def classify(kind, end, start):
    for name, end_rule, start_rule in CLASSES[kind]:
        end_ok = not end_rule or re.search(end_rule, plain(end))
        start_ok = not start_rule or re.search(start_rule, plain(start))
        if end_rule and start_rule:
            if end_ok and start_ok:
                return name
        elif (end_rule and end_ok) or (start_rule and start_ok):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--kind", required=True, choices=sorted(CLASSES))
    parser.add_argument("--signoff", required=True, help="the level's sign-off folder")
    parser.add_argument("--session", required=True, help="the folder of scripts/crosstalk_margin.tcl")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = [f"crosstalk margin of {args.level}: sign-off slack in func less the layout tool's delta for "
             f"switching neighbours, on sign-off's parasitics; target at least {TARGET_PS:.0f} ps"]
    verdicts = []
    failing = {}
    corners = {"max": ("SS", "setup"), "min": ("FF", "hold")}
    for side, (corner, check) in corners.items():
        signoff = read_signoff(os.path.join(args.signoff, "timing", "func", corner, "sta.tsv"), side)
        session = read_session(os.path.join(args.session, f"ends_{side}.tsv"))
        result = margins(signoff, session, side, f"{check} at {corner}")
        if not correlation(result, lines, f"{check} at {corner}"):
            print("\n".join(lines))
            raise CheckError(f"the session without the term does not agree with sign-off ({check} at {corner})")
        ordered = sorted(result, key=lambda end: result[end][0])
        worst = ordered[0]
        under = [end for end in ordered if result[end][0] < TARGET_PS]
        deltas = [value[2] for value in result.values()]
        margin, slack, delta, off, on, start, role = result[worst]
        verdict = "PASS" if margin >= TARGET_PS else "FAIL"
        verdicts.append(verdict)
        lines.append(f"MARGIN {check} {corner}: {verdict} worst {margin:.1f} ps at {worst} (sign-off {slack:.1f}, "
                     f"delta {delta:.1f}), {len(under)} of {len(result)} ends under {TARGET_PS:.0f} ps, "
                     f"largest delta {max(deltas):.1f} ps")
        paths = read_paths(os.path.join(args.session, f"paths_{side}.rpt"))
        failing[side] = (under, result, paths)
        for end in under:
            if end not in paths["1"] or end not in paths["0"]:
                raise CheckError(f"{check} at {corner}: no path of failing end {end} in the session's report")

    # CLASSES
    stages = {}
    nets = set()
    for side, (under, result, paths) in failing.items():
        for end in under:
            stage = worst_stage(paths, end, side)
            if stage is None:
                raise CheckError(f"no stage of failing end {end}")
            stages[(side, end)] = stage
            if stage[1] not in (None, "clock"):
                nets.add(stage[1].replace("\\", ""))
    wires = read_def_nets(args.def_file, nets) if nets else {}
    spef = os.path.join(args.signoff, "parasitics", "SS.spef")
    caps = read_spef_coupling(spef, nets) if nets else {}

    for side, (under, result, paths) in failing.items():
        corner, check = corners[side]
        groups = collections.defaultdict(list)
        for end in under:
            groups[classify(args.kind, end, result[end][5])].append(end)
        lines.append("")
        lines.append(f"classes of the {len(under)} ends under the target, {check} at {corner}; the stage is the "
                     f"net of each path that the term changes most")
        lines.append(f"  {'class':34} {'ends':>5} {'worst':>7} {'delta':>6} {'stage':>6} {'off':>6} {'on':>6} "
                     f"{'wire um':>8} {'coupl':>6}  layers / drivers / example")
        for name, ends in sorted(groups.items(), key=lambda item: min(result[e][0] for e in item[1])):
            worst = min(ends, key=lambda e: result[e][0])
            lengths, shares, layer_use, drivers = [], [], collections.Counter(), collections.Counter()
            stage_changes, offs, ons = [], [], []
            for end in ends:
                change, net, off_delay, on_delay, driver = stages[(side, end)]
                stage_changes.append(change)
                offs.append(off_delay)
                ons.append(on_delay)
                if net and net != "clock":
                    key = net.replace("\\", "")
                    wire = wires.get(key)
                    if wire:
                        lengths.append(sum(wire["layers"].values()))
                        for layer, length in wire["layers"].items():
                            layer_use[layer] += length
                    if key in caps and caps[key][0] > 0:
                        shares.append(caps[key][1] / caps[key][0])
                drivers["clock" if net == "clock" else (driver or "?")] += 1
            mean = lambda values: sum(values) / len(values) if values else float("nan")
            layers = ",".join(f"{layer} {100 * length / sum(layer_use.values()):.0f}%"
                              for layer, length in layer_use.most_common(3)) if layer_use else "-"
            cells = ",".join(f"{cell} {count}" for cell, count in drivers.most_common(2))
            lines.append(f"  {name:34} {len(ends):5d} {result[worst][0]:7.1f} {mean([result[e][2] for e in ends]):6.1f} "
                         f"{mean(stage_changes):6.1f} {mean(offs):6.1f} {mean(ons):6.1f} {mean(lengths):8.1f} "
                         f"{100 * mean(shares):5.0f}%  {layers} / {cells} / {worst}")
        lines.append(f"  delta: the end's mean delta; stage, off, on: the mean change and delay (ps) of its worst "
                     f"stage; wire um and coupl: that stage's net length and coupling share of its capacitance")

    report_lines(args.out, lines)
    print("\n".join(lines))
    return 0 if all(verdict == "PASS" for verdict in verdicts) else 1


def report_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL check: {error}")
        sys.exit(2)
