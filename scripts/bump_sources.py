#!/usr/bin/env python3
"""Write the [power] section of signoff/sdm_slice.toml: the drop run's source points.

The chip's bumps over the block are 16 um pads, each rail's on a 50 um grid centred on the die,
with the VSS grid set off by 25 um in x and y from the VDD grid (9 x 6 VDD and 8 x 5 VSS bumps
over the frozen outline of 444.852 x 318.060 um). A bump feeds every M9 strap of its net whose
centre line lies under its pad, at the bump's centre row and 6 um above and below it. The M9
straps are those of flow/sdm_slice/settings.tcl (m9_strap): VSS first at the offset, then VDD
one width and spacing further, repeated at the pitch.

    scripts/bump_sources.py            prints the section
    scripts/bump_sources.py --check F  fails unless F holds the section as printed
"""
import re
import sys

DIE = (444.852, 318.060)
PITCH = 50.0
PAD = 16.0
ROWS_UM = (-6.0, 0.0, 6.0)
SETTINGS = "flow/sdm_slice/settings.tcl"
BEGIN = "# POWER (written by scripts/bump_sources.py)"
END = "# END POWER"


def strap():
    text = open(SETTINGS).read()
    found = re.search(r"^set m9_strap \{([^}]*)\}", text, re.M)
    if not found:
        sys.exit(f"no m9_strap in {SETTINGS}")
    words = found.group(1).split()
    values = dict(zip(words[::2], map(float, words[1::2])))
    for key in ("width", "spacing", "pitch", "offset"):
        if key not in values:
            sys.exit(f"m9_strap in {SETTINGS} has no {key}")
    return values


def straps(net, m9):
    first = m9["offset"] + (0.0 if net == "VSS" else m9["width"] + m9["spacing"])
    count = int((DIE[0] - first) // m9["pitch"]) + 1
    return [round(first + m9["pitch"] * i, 3) for i in range(count) if first + m9["pitch"] * i + m9["width"] / 2 <= DIE[0]]


def bumps(net):
    # The VDD array of 9 x 6 bumps is centred on the die; the VSS array lies between its bumps.
    columns, rows = (9, 6) if net == "VDD" else (8, 5)
    x0 = (DIE[0] - PITCH * 8) / 2 + (0 if net == "VDD" else PITCH / 2)
    y0 = (DIE[1] - PITCH * 5) / 2 + (0 if net == "VDD" else PITCH / 2)
    return [(x0 + PITCH * i, y0 + PITCH * j) for j in range(rows) for i in range(columns)]


def section():
    m9 = strap()
    lines = [BEGIN,
             "# Bumps of 16 um on a 50 um grid per rail, centred on the die, VSS set off by 25 um in x and y",
             "# (9 x 6 VDD, 8 x 5 VSS). Each feeds the M9 straps of its net under its pad, at its centre row",
             "# and 6 um above and below.",
             "[power]"]
    for net in ("VDD", "VSS"):
        points = []
        for bx, by in bumps(net):
            for x in straps(net, m9):
                if abs(x - bx) <= PAD / 2:
                    points += [(x, round(by + dy, 3)) for dy in ROWS_UM]
        lines.append(f"# {net}: {len(bumps(net))} bumps, {len(points)} points")
        lines.append(f"sources.{net} = [")
        for at in range(0, len(points), 6):
            lines.append("  " + " ".join(f'["M9", {x:g}, {y:g}],' for x, y in points[at:at + 6]))
        lines.append("]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    text = section()
    if len(sys.argv) == 3 and sys.argv[1] == "--check":
        config = open(sys.argv[2]).read()
        if text not in config:
            sys.exit(f"{sys.argv[2]} does not hold the [power] section that scripts/bump_sources.py writes")
        print(f"{sys.argv[2]}: [power] section as written by scripts/bump_sources.py")
    elif len(sys.argv) == 1:
        sys.stdout.write(text)
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
