#!/usr/bin/env python3
"""Worst slack at the top's ports by interface, from the timing facts of a sign-off run."""
import fnmatch
import sys
from pathlib import Path

GROUPS = {
    "traversal": ["tu*"],
    "fill and miss": ["fill_*", "miss_*"],
    "apb": ["apb_*"],
}


def group_of(port):
    for group, patterns in GROUPS.items():
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return group
    return None


def read(path):
    worst = {}
    reference = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "reference":
            reference[fields[1]] = (fields[2], float(fields[3]) * 1000)
            continue
        if fields[0] != "slack":
            continue
        side, check, _, value, endpoint, startpoint = fields[1:7]
        slack = float(value) * 1000
        if check in ("output setup", "output hold"):
            port = endpoint
            kind = check
        elif check in ("setup", "hold") and "/" not in startpoint:
            port = startpoint
            kind = "input " + check
        else:
            continue
        group = group_of(port)
        if group is None:
            continue
        key = (group, kind)
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, port)
    return worst, reference


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: port_slack.py SIGNOFF_RUN_DIR")
    run = Path(sys.argv[1])
    for corner in ("SS", "TT", "FF"):
        path = run / "timing" / "func" / corner / "sta.tsv"
        if not path.exists():
            sys.exit(f"port_slack: {path} is missing")
        worst, reference = read(path)
        if not reference:
            sys.exit(f"port_slack: {path} names no reference register")
        for clock, (pin, arrival) in sorted(reference.items()):
            print(f"{corner} reference {clock} {pin} {arrival:.1f}")
        for group in GROUPS:
            for kind in ("input setup", "input hold", "output setup", "output hold"):
                if (group, kind) not in worst:
                    sys.exit(f"port_slack: {path} has no {kind} path at the {group} ports")
                slack, port = worst[(group, kind)]
                print(f"{corner} {group} {kind} {slack:.1f} {port}")


if __name__ == "__main__":
    main()
