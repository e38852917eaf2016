#!/usr/bin/env python3
"""Read the hand-off views back into a one-instance top and compare its port slacks with the worst
path through the same ports in the sign-off's own netlist and parasitics."""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}

# port groups as the read-back script names them: direction and port pattern
GROUPS = {
    "desc_in": ("input", r"desc_valid|desc_data\[\d+\]"),
    "desc_ready": ("output", r"desc_ready"),
    "res_out": ("output", r"res_valid|res_data\[\d+\]"),
    "res_ready": ("input", r"res_ready"),
    "pay_in": ("input", r"pay_t(valid|last|data\[\d+\]|keep\[\d+\]|user\[\d+\])"),
    "pay_tready": ("output", r"pay_tready"),
}


class ReadBackError(Exception):
    pass


def read_back(corner, views, out, threads):
    """{(group, check): ps} and {clock: figures} from one session of the top at one corner."""
    log = out / f"read_back_{corner}.log"
    env = dict(os.environ, READ_CORNER=corner, READ_VIEWS=str(views), READ_OUT=str(out))
    with log.open("w") as file:
        status = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", str(threads),
                                 str(ROOT / "scripts" / "read_back.tcl")], stdout=file, stderr=subprocess.STDOUT,
                                env=env, cwd=ROOT).returncode
    text = log.read_text(errors="replace")
    if status:
        raise ReadBackError(f"{corner}: the session ended with {status}, see {log}")
    complaints = [line for line in text.splitlines() if re.match(r"\[(WARNING|ERROR)", line) or "Error" in line]
    if complaints:
        raise ReadBackError(f"{corner}: {len(complaints)} lines of the views were not read cleanly, first: {complaints[0]}")
    slacks, clocks = {}, {}
    for line in text.splitlines():
        match = re.match(r"read back: (\w+) (\w+) setup (\S+) hold (\S+)$", line)
        if match and match.group(1) == corner:
            for check, value in (("setup", match.group(3)), ("hold", match.group(4))):
                slacks[(match.group(2), check)] = float(value)
        match = re.match(r"read back: (\w+) clock (\w+) (.*)$", line)
        if match and match.group(1) == corner:
            clocks[match.group(2)] = dict(pair.split("=") for pair in match.group(3).split())
    missing = [f"{group} {check}" for group in GROUPS for check in ("setup", "hold") if (group, check) not in slacks]
    if missing:
        raise ReadBackError(f"{corner}: no slack for {', '.join(missing)} in {log}")
    return slacks, clocks


def listed_slacks(signoff, mode, corner):
    """{(group, check): ps} and {(end point, check): ps} from the sign-off's own path list.

    The list gives each end point its worst path only, so a port group whose paths are nowhere
    the worst at their end points has no entry of its own; its reference is then held against
    the worst slack that the list gives at the reference path's end point."""
    facts = signoff / "timing" / mode / corner / "sta.tsv"
    if not facts.is_file():
        raise ReadBackError(f"no sign-off timing for {mode} {corner} ({facts})")
    worst, ends = {}, {}
    for line in facts.read_text(errors="replace").splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or len(fields) < 7:
            continue
        check = {"max": "setup", "min": "hold"}.get(fields[1])
        if check is None or fields[2] not in (check, f"output {check}"):
            continue
        value = float(fields[4]) * 1000
        ends[(fields[5], check)] = min(value, ends.get((fields[5], check), value))
        for group, (direction, pattern) in GROUPS.items():
            port = fields[6] if direction == "input" else fields[5]
            if re.fullmatch(pattern, port):
                worst[(group, check)] = min(value, worst.get((group, check), value))
    if not ends:
        raise ReadBackError(f"sign-off {mode} {corner}: no paths in {facts}")
    return worst, ends


def port_path_slacks(paths, signoff):
    """{(group, check): (ps, port, start, end)}, the worst path through any port of each group.

    The file holds the worst path through every port, timed by scripts/port_paths.tcl on the
    sign-off's own netlist and parasitics, and must name files of that sign-off folder."""
    if not paths.is_file():
        raise ReadBackError(f"no port paths {paths}")
    sources, ports = {}, {}
    for number, line in enumerate(paths.read_text(errors="replace").splitlines(), 1):
        fields = line.split("\t")
        if line.startswith("# port\t"):
            continue
        if line.startswith("#") and len(fields) == 2:
            sources[fields[0][1:].strip()] = Path(fields[1])
            continue
        if len(fields) != 6 or fields[1] not in ("input", "output") or fields[2] not in ("setup", "hold"):
            raise ReadBackError(f"{paths} line {number} not understood: {line!r}")
        name, direction, check, slack, start, end = fields
        try:
            value = slack if slack in ("none", "unloaded") else float(slack)
        except ValueError:
            raise ReadBackError(f"{paths} line {number}: slack {slack!r}") from None
        ports[(name, check)] = (direction, value, start, end)
    for kind in ("netlist", "parasitics"):
        source = sources.get(kind)
        if source is None:
            raise ReadBackError(f"{paths} names no {kind}")
        if signoff.resolve() not in source.resolve().parents:
            raise ReadBackError(f"{paths} was timed on {source}, which is outside the sign-off folder {signoff}")
    # a port that the netlist leaves unconnected has no path, in the views or at sign-off
    worst = {}
    for group, (direction, pattern) in GROUPS.items():
        members = sorted({name for name, _ in ports if re.fullmatch(pattern, name)})
        if not members:
            raise ReadBackError(f"{paths} has no port of {group}")
        for check in ("setup", "hold"):
            for name in members:
                entry = ports.get((name, check))
                if entry is None or entry[0] != direction or entry[1] == "none":
                    raise ReadBackError(f"{paths}: no {check} path through {direction} {name} of {group}")
                if entry[1] == "unloaded":
                    continue
                if (group, check) not in worst or entry[1] < worst[(group, check)][0]:
                    worst[(group, check)] = (entry[1], name, entry[2], entry[3])
            if (group, check) not in worst:
                raise ReadBackError(f"{paths}: every port of {group} is unloaded")
    return worst


def compare(corner, top, reference, listed, tolerance, pessimism):
    """Rows of the comparison and the faults among them, for one corner.

    listed is the pair that listed_slacks returns: the worst listed slack of each group, and the
    worst listed slack of each end point."""
    groups, ends = listed
    rows, faults = [], []
    for group in GROUPS:
        for check in ("setup", "hold"):
            view = top[(group, check)]
            value, _, start, end = reference[(group, check)]
            # The list holds a subset of the paths through the ports, so a reference above it
            # means that the timer did not time the block as the sign-off did.
            if (group, check) in groups:
                bound = groups[(group, check)]
                if value > bound + 0.01:
                    raise ReadBackError(f"{corner} {group} {check}: port paths give {value:.2f} ps, above the "
                                        f"sign-off's listed {bound:.2f} ps")
                shown = f"{bound:.2f}"
            else:
                # No listed path starts or ends at the group, so its worst path is not the worst at
                # its end point: the list's worst there must be at or below it.
                if (end, check) not in ends:
                    raise ReadBackError(f"{corner} {group} {check}: the sign-off lists no path of the group "
                                        f"and no {check} path at {end}")
                bound = ends[(end, check)]
                if value < bound - 0.01:
                    raise ReadBackError(f"{corner} {group} {check}: port paths give {value:.2f} ps, below the "
                                        f"sign-off's listed worst {bound:.2f} ps at {end}")
                shown = f"{bound:.2f}e"
            difference = view - value
            rows.append((corner, group, check, view, value, difference, shown, start, end))
            if difference > tolerance or -difference > pessimism:
                faults.append(f"{corner} {group} {check}: view {view:.2f} ps, sign-off {value:.2f} ps "
                              f"({start} to {end})")
    return rows, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, default=ROOT / "build" / "handoff")
    parser.add_argument("--signoff", type=Path, required=True, help="output folder of a sign-off run with slack")
    parser.add_argument("--paths", type=Path, required=True,
                        help="folder of port_paths_CORNER.tsv, the worst path through every port as "
                             "scripts/port_paths.tcl times it on the sign-off's netlist and parasitics")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "handoff_check")
    parser.add_argument("--tolerance", type=float, default=2.0,
                        help="largest amount in ps by which a view may promise more slack than the sign-off")
    parser.add_argument("--pessimism", type=float, default=2.0,
                        help="largest amount in ps by which a view may promise less")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    rows, clock_rows, faults = [], [], []
    try:
        report = json.loads((args.signoff / "report.json").read_text())
        for corner, name in CORNERS.items():
            top, clocks = read_back(corner, args.views.resolve(), args.out.resolve(), args.threads)
            reference = port_path_slacks(args.paths / f"port_paths_{corner}.tsv", args.signoff)
            listed = listed_slacks(args.signoff, "func", name)
            corner_rows, corner_faults = compare(corner, top, reference, listed, args.tolerance, args.pessimism)
            rows += corner_rows
            faults += corner_faults
            for clock, figures in sorted(clocks.items()):
                clock_rows.append((corner, clock, figures))
    except (OSError, ValueError, ReadBackError) as error:
        print(f"read back: cannot run: {error}")
        return 1

    # reference: the worst path through each port group, from the port paths; the sign-off's
    # path list (worst path of each end point) is shown beside it
    verdict = report.get("verdict", "?")
    lines = [f"{'corner':8} {'group':11} {'check':6} {'view ps':>9} {'sign-off ps':>11} {'diff ps':>8} "
             f"{'listed ps':>9}  worst path"]
    lines += [f"{corner:8} {group:11} {check:6} {top:9.2f} {value:11.2f} {difference:8.2f} {listed:>9}  "
              f"{start} to {end}"
              for corner, group, check, top, value, difference, listed, start, end in rows]
    if any(row[6].endswith("e") for row in rows):
        lines += ["", "listed ps ending in e: the sign-off's list has no path of the group, and the figure is "
                  "its worst slack at the path's end point"]
    lines += [""] + [f"{corner:8} {clock:9} " + " ".join(f"{key}={value}" for key, value in figures.items())
                     for corner, clock, figures in clock_rows]
    (args.out / "read_back.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    for fault in faults:
        print(f"  {fault}")
    above = max(row[5] for row in rows)
    below = -min(row[5] for row in rows)
    print(f"read back: {'FAIL' if faults else 'pass'}, {len(rows)} slacks at {len(CORNERS)} corners against the "
          f"worst path through each port group, views at most {above:.2f} ps above the sign-off "
          f"(limit {args.tolerance:g}) and {below:.2f} ps below it (limit {args.pessimism:g}); "
          f"sign-off run {verdict}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
