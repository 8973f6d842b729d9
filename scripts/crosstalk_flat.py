#!/usr/bin/env python3
"""Flat crosstalk margin of a top and its tiles, per boundary class of the tile's ports.

Reads the two timings of scripts/crosstalk_flat.tcl (the flat session on both levels' sign-off
parasitics, without and with the layout tool's delay for switching neighbours), the per-level
sessions of scripts/crosstalk_margin.tcl and the project's flat timing logs. For each port
group of the tile it gives, setup at SS and hold at FF:

- the flat margin of each end through the group: its flat slack without the term less its flat
  delta;
- the bound: its flat slack without the term less the top's delta and the tile's delta on the
  two sides of the tile pin that it crosses, as each level's own session reads them;
- the worst flat slack without the term beside the project's flat timing figure of the group,
  and the same session on the flow's parasitics, which must agree with that figure.

It also compares the flat deltas of ends inside a tile with the tile's own session, which shows
whether the term acts on a tile read from its parasitics at an instance path.

Exit 0: every class meets the target in both forms. Exit 1: a target missed (the report is
complete). Exit 2: the check could not run: a missing file or section, an unparsed line, an end
lost by one of the timings, a class without a figure, or a boundary end without a per-level
delta.
"""
import argparse
import os
import re
import statistics
import sys

from crosstalk_margin import CheckError, read_session

TARGET_PS = 0.0
GROUPS = ["tbl_data", "cfg_we", "cfg_addr", "cfg_wdata", "cfg_wstrb", "cfg_rdata", "res_data"]
OUTPUT_GROUPS = {"cfg_rdata", "res_data"}
# Groups whose worst path the project's flat timing check reports.
PROJECT_GROUPS = ["res_data", "tbl_data", "cfg_rdata", "cfg_wdata"]
SIDES = {"max": ("SS", "setup", "ss"), "min": ("FF", "hold", "ff")}
# The term acts on the tile's nets where it moves at least this many ps.
ACTS_PS = 0.5
# The flat session on the flow's parasitics, timed without the term, must agree with the
# project's flat timing check within this many ps, so that the session is the project's flat
# timing with the term added.
CORRELATION_PS = 5.0


def read_flat_ends(path, off_only=False):
    if not os.path.isfile(path):
        raise CheckError(f"no flat session report {path}")
    ends = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["end", "slack_off_ps", "slack_on_ps"]:
            raise CheckError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise CheckError(f"{path}:{number}: unparsed line")
            if "none" in fields[1:2 if off_only else 3]:
                raise CheckError(f"{path}:{number}: end {fields[0]} is timed only one way")
            try:
                ends[fields[0]] = (float(fields[1]), None if off_only else float(fields[2]))
            except ValueError as error:
                raise CheckError(f"{path}:{number}: unparsed slack") from error
    if not ends:
        raise CheckError(f"{path}: no ends")
    return ends


def read_groups(path, off_only=False):
    """{group: {end: (crossing pin, start, slack off, slack on)}}"""
    if not os.path.isfile(path):
        raise CheckError(f"no flat session report {path}")
    groups = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["group", "end", "crossing", "start", "slack_off_ps", "slack_on_ps"]:
            raise CheckError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[0] not in GROUPS:
                raise CheckError(f"{path}:{number}: unparsed line")
            if "none" in fields[4:5 if off_only else 6]:
                raise CheckError(f"{path}:{number}: end {fields[1]} through {fields[0]} is timed only one way")
            try:
                slacks = (float(fields[4]), None if off_only else float(fields[5]))
            except ValueError as error:
                raise CheckError(f"{path}:{number}: unparsed slack") from error
            groups.setdefault(fields[0], {})[fields[1]] = (fields[2], fields[3]) + slacks
    return groups


PROJECT_LINE = re.compile(r"^(PASS|FAIL) (setup|hold|boundary (\w+) (setup|hold)): worst (-?[\d.]+) ps")


def read_project(path, check):
    """The project's flat timing figures of one check: {'all' or group: slack}."""
    if not os.path.isfile(path):
        raise CheckError(f"no flat timing log {path}")
    figures = {}
    finished = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("FLAT TIMING CHECK"):
                finished = True
            if not re.match(r"^(PASS|FAIL) (setup|hold|boundary \S+ (setup|hold)):", line):
                continue
            match = PROJECT_LINE.match(line)
            if not match:
                raise CheckError(f"{path}:{number}: unparsed line")
            if match.group(3):
                if match.group(4) == check:
                    figures[match.group(3)] = float(match.group(5))
            elif match.group(2) == check:
                figures["all"] = float(match.group(5))
    if not finished:
        raise CheckError(f"{path}: the flat timing check did not finish")
    missing = [name for name in ["all"] + PROJECT_GROUPS if name not in figures]
    if missing:
        raise CheckError(f"{path}: no {check} figure of {', '.join(missing)}")
    return figures


def session_delta(session, key, label):
    value = session.get(key)
    if value is None:
        raise CheckError(f"no {label} delta of {key}")
    return value[0] - value[1]


def split_pin(pin):
    instance, _, port = pin.rpartition("/")
    return instance, port


def spread(values):
    return f"min {min(values):.1f}, median {statistics.median(values):.1f}, max {max(values):.1f} ps"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--pair", required=True)
    parser.add_argument("--flat", required=True, help="the folder of scripts/crosstalk_flat.tcl")
    parser.add_argument("--top-session", required=True, help="the top's folder of scripts/crosstalk_margin.tcl")
    parser.add_argument("--tile-session", required=True, help="the tile's folder of scripts/crosstalk_margin.tcl")
    parser.add_argument("--project", required=True, help="the folder of the project's flat timing logs")
    parser.add_argument("--flow-session", required=True,
                        help="the folder of scripts/crosstalk_flat.tcl on the flow's parasitics, without the term")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = [f"flat crosstalk margin of {args.pair}: flat slack in func without the layout tool's delay for "
             f"switching neighbours less its delta, on both levels' sign-off parasitics; target at least "
             f"{TARGET_PS:.0f} ps"]
    verdicts = []
    for side, (corner, check, project_corner) in SIDES.items():
        ends = read_flat_ends(os.path.join(args.flat, f"ends_{side}.tsv"))
        groups = read_groups(os.path.join(args.flat, f"groups_{side}.tsv"))
        top = read_session(os.path.join(args.top_session, f"ends_{side}.tsv"))
        tile = read_session(os.path.join(args.tile_session, f"ends_{side}.tsv"))
        project = read_project(os.path.join(args.project, f"flat_{project_corner}.log"), check)
        empty = [group for group in GROUPS if not groups.get(group)]
        if empty:
            raise CheckError(f"{check} at {corner}: no end through {', '.join(empty)}, so no figure of it")

        # TERM ON THE TILE'S NETS
        instances = {split_pin(value[0])[0] for group in groups.values() for value in group.values()}
        boundary = {end for group in groups.values() for end in group}
        inside, outside = [], []
        for end, (off, on) in ends.items():
            if end in boundary:
                continue
            instance = next((name for name in instances if end.startswith(name + "/")), None)
            if instance is None:
                if end in top and top[end] is not None:
                    outside.append((end, off, on, top[end]))
                continue
            local = end[len(instance) + 1:]
            if local not in tile or tile[local] is None:
                raise CheckError(f"{check} at {corner}: no delta of {local} in the tile's session")
            inside.append((end, off, on, tile[local]))
        if not inside:
            raise CheckError(f"{check} at {corner}: no end inside a tile to compare with the tile's session")
        moved = [item for item in inside if item[3][0] - item[3][1] >= ACTS_PS]
        acting = [item for item in moved if item[1] - item[2] >= ACTS_PS]
        acts = bool(moved) and len(acting) * 2 >= len(moved)
        lines.append("")
        lines.append(f"TERM {check} {corner}: {'acts' if acts else 'does not act'} on the tiles' nets read at "
                     f"instance paths: {len(acting)} of the {len(moved)} ends inside a tile that the tile's own "
                     f"session moves by {ACTS_PS} ps or more move in the flat session too")
        lines.append(f"  ends inside a tile, {len(inside)}, flat less the tile's session: slack without the term "
                     f"{spread([item[1] - item[3][0] for item in inside])}; delta "
                     f"{spread([(item[1] - item[2]) - (item[3][0] - item[3][1]) for item in inside])}")
        if outside:
            lines.append(f"  ends of the top, {len(outside)}, flat less the top's session: slack without the term "
                         f"{spread([item[1] - item[3][0] for item in outside])}; delta "
                         f"{spread([(item[1] - item[2]) - (item[3][0] - item[3][1]) for item in outside])}")
        for name, items in (("inside a tile", inside), ("of the top", outside)):
            if items:
                worst = min(items, key=lambda item: item[2])
                under = sum(1 for item in items if item[2] < TARGET_PS)
                lines.append(f"NOTE {check} {corner}: flat margin of the {len(items)} ends {name} through no tile "
                             f"port, judged at their own level: worst {worst[2]:.1f} ps at {worst[0]}, {under} under "
                             f"{TARGET_PS:.0f} ps")

        # BOUNDARY CLASSES
        lines.append("")
        lines.append(f"boundary classes, {check} at {corner}: margin = flat slack without the term less the flat "
                     f"delta; bound = that slack less the top's and the tile's delta at the tile pin crossed")
        lines.append(f"  {'class':10} {'ends':>5} {'margin':>8} {'under':>6} {'bound':>8} {'under':>6} {'top':>6} "
                     f"{'tile':>6} {'off':>8}  worst margin end")
        for group in GROUPS:
            rows = []
            for end, (crossing, _, off, on) in groups[group].items():
                instance, port = split_pin(crossing)
                if group in OUTPUT_GROUPS:
                    top_delta = session_delta(top, end, "top session")
                    tile_delta = session_delta(tile, port, "tile session")
                else:
                    if not end.startswith(instance + "/"):
                        raise CheckError(f"{end} through {crossing} lies outside that tile")
                    top_delta = session_delta(top, crossing, "top session")
                    tile_delta = session_delta(tile, end[len(instance) + 1:], "tile session")
                rows.append((end, off, off - on, off - top_delta - tile_delta, top_delta, tile_delta))
            worst = min(rows, key=lambda row: row[1] - row[2])
            worst_bound = min(rows, key=lambda row: row[3])
            worst_off = min(row[1] for row in rows)
            margin_under = sum(1 for row in rows if row[1] - row[2] < TARGET_PS)
            bound_under = sum(1 for row in rows if row[3] < TARGET_PS)
            lines.append(f"  {group:10} {len(rows):5d} {worst[1] - worst[2]:8.1f} {margin_under:6d} "
                         f"{worst_bound[3]:8.1f} {bound_under:6d} {worst_bound[4]:6.1f} {worst_bound[5]:6.1f} "
                         f"{worst_off:8.1f}  {worst[0]}")
            for form, value, under, end in (("margin", worst[1] - worst[2], margin_under, worst[0]),
                                            ("bound", worst_bound[3], bound_under, worst_bound[0])):
                verdict = "PASS" if value >= TARGET_PS else "FAIL"
                verdicts.append(verdict)
                lines.append(f"{verdict} {form} {group} {check} {corner}: worst {value:.1f} ps at {end}, {under} of "
                             f"{len(rows)} ends under {TARGET_PS:.0f} ps")
        lines.append("  top, tile: the two levels' deltas at the worst bound; off: worst flat slack without the term")

        # CORRELATION
        flow_ends = read_flat_ends(os.path.join(args.flow_session, f"ends_{side}.tsv"), off_only=True)
        flow_groups = read_groups(os.path.join(args.flow_session, f"groups_{side}.tsv"), off_only=True)
        empty = [group for group in PROJECT_GROUPS if not flow_groups.get(group)]
        if empty:
            raise CheckError(f"{check} at {corner}: no end through {', '.join(empty)} on the flow's parasitics")
        own = {"all": min(off for off, _ in ends.values())}
        flow = {"all": min(off for off, _ in flow_ends.values())}
        for group in PROJECT_GROUPS:
            own[group] = min(value[2] for value in groups[group].values())
            flow[group] = min(value[2] for value in flow_groups[group].values())
        lines.append("")
        lines.append(f"worst flat slack without the term, {check} at {corner} (ps)")
        lines.append(f"  {'class':10} {'project':>8} {'flow':>8} {'sign-off':>9}")
        for name in ["all"] + PROJECT_GROUPS:
            lines.append(f"  {name:10} {project[name]:8.1f} {flow[name]:8.1f} {own[name]:9.1f}")
        lines.append("  project: the project's flat timing check; flow, sign-off: this session on the flow's and on "
                     "sign-off's parasitics")
        largest = max(abs(flow[name] - project[name]) for name in flow)
        verdict = "PASS" if largest <= CORRELATION_PS else "FAIL"
        verdicts.append(verdict)
        lines.append(f"{verdict} correlation {check} {corner}: the session on the flow's parasitics differs from the "
                     f"project's flat timing check by at most {largest:.1f} ps (at most {CORRELATION_PS:.0f} ps); "
                     f"on sign-off's parasitics the worst slack is {own['all'] - project['all']:+.1f} ps off it")

    lines.append("")
    lines.append("FORM: each class is judged by its flat margin, taken in the flat session with the term on, and by "
                 "the bound from the sum of the two levels' deltas; both must meet the target")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if all(verdict == "PASS" for verdict in verdicts) else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL check: {error}")
        sys.exit(2)
