#!/usr/bin/env python3
import sys
import tomllib


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_frozen_list.py CONFIG.toml eco_cells.rpt")
    config_path, report_path = sys.argv[1:]
    with open(config_path, "rb") as handle:
        listed = set(tomllib.load(handle).get("frozen", {}).get("except", []))

    changed = set()
    with open(report_path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) == 5:
                changed.add(fields[1])
            elif len(fields) == 3 and fields[0] == "removed":
                changed.add(fields[1])
            else:
                sys.exit(f"FAIL {report_path}:{number}: unparsed line: {line.rstrip()}")
    if not changed:
        sys.exit(f"FAIL {report_path}: no changed cell")

    missing = sorted(changed - listed)
    extra = sorted(listed - changed)
    for name in missing:
        print(f"FAIL not listed in [frozen] except: {name}")
    for name in extra:
        print(f"FAIL listed in [frozen] except but not changed by the ECO: {name}")
    if missing or extra:
        sys.exit(1)
    print(f"PASS frozen list: {len(changed)} cells, as the ECO's cell report gives them")


if __name__ == "__main__":
    main()
