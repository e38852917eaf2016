#!/usr/bin/env python3
"""Tables of the core's cycles by cause from a bench run beside tb/rxe_cycle_causes.sv.

The run's log holds the bench's own lines ("vectors FILE: ...", "window N tag T: C cycles") and the
count module's CAUSES and THREADS lines. For each vector file named with --file, the windows of that
file are tied to their rules by the file's "# tag T rule R" comments, and the script prints, per
window and per rule, the cycles of each cause, the steps' cycles against the cost formula, and the
threads read. The THREADS lines give each rule's threads by closure segments and successors.

The script fails when the log has no verdict, a CAUSES line does not parse, a file named has no
windows in the log, or a window of the file has no rule.
"""

import argparse
import re
import sys
from collections import OrderedDict

CAUSES = ["advance", "ep_walker", "ep_queue", "ep_banks", "ep_other", "vector", "walk_entries",
          "walk_segments", "restart", "ex_other", "idle_list", "idle_byte", "idle_other"]
EXTRA = ["dp_held", "steps", "step_cycles", "step_cost", "floor_steps", "floor_excess", "above_excess",
         "threads", "max_threads"]
HOLDS = ["ep_walker", "ep_queue", "ep_banks", "ep_other", "vector", "walk_entries", "walk_segments",
         "restart", "ex_other"]


class Failure(Exception):
    pass


def parse_log(path):
    sections = OrderedDict()
    current = None
    threads = []
    verdict = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = re.match(r"vectors (\S+): ", line)
            if match:
                current = match.group(1)
                sections[current] = []
                continue
            if line.startswith("CAUSES "):
                fields = line.split()
                if len(fields) < 5 or fields[1] != "tag" or fields[3] != "cycles":
                    raise Failure(f"unparsed line: {line}")
                record = {"tag": fields[2], "cycles": int(fields[4])}
                rest = fields[5:]
                if len(rest) != 2 * (len(CAUSES) + len(EXTRA)):
                    raise Failure(f"unparsed line: {line}")
                for name, value in zip(rest[0::2], rest[1::2]):
                    if name not in CAUSES + EXTRA:
                        raise Failure(f"unknown cause {name}: {line}")
                    record[name] = int(value)
                if current is None:
                    raise Failure(f"CAUSES line before any vector file: {line}")
                sections[current].append(record)
                continue
            if line.startswith("THREADS "):
                match = re.fullmatch(r"THREADS tag ([0-9a-f]{6}) closures (\d+) successors (\d+) threads (\d+) "
                                     r"cycles (\d+)", line)
                if not match:
                    raise Failure(f"unparsed line: {line}")
                if current is None:
                    raise Failure(f"THREADS line before any vector file: {line}")
                threads.append((current, match.group(1)) + tuple(int(group) for group in match.groups()[1:]))
                continue
            if line in ("BENCH PASS", "BENCH FAIL"):
                verdict = line
    if verdict is None:
        raise Failure(f"no bench verdict in {path}")
    return sections, threads, verdict


def rules_of(vec_path):
    rules = {}
    names = {}
    tags = {}
    with open(vec_path) as handle:
        for line in handle:
            match = re.match(r"#\s+rule (\d+): (.*)$", line)
            if match and int(match.group(1)) not in names:
                names[int(match.group(1))] = match.group(2).strip()
            match = re.match(r"# tag ([0-9a-f]{6}) rule (\d+)", line)
            if match:
                tags[match.group(1)] = int(match.group(2))
    for tag, rule in tags.items():
        rules[tag] = (rule, names.get(rule, f"rule {rule}"))
    return rules


def table(headers, rows):
    widths = [max(len(str(row[index])) for row in [headers] + rows) for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(header).ljust(width) for header, width in zip(headers, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines)


def summary(records, key_of, vec_rules):
    groups = OrderedDict()
    for record in records:
        key = key_of(record)
        group = groups.setdefault(key, {name: 0 for name in CAUSES + EXTRA + ["cycles", "windows"]})
        for name in CAUSES + EXTRA + ["cycles"]:
            if name == "max_threads":
                group[name] = max(group[name], record[name])
            else:
                group[name] += record[name]
        group["windows"] += 1
    return groups


def report(log, files, out):
    sections, threads, verdict = parse_log(log)
    text = [f"Cycle causes from {log} ({verdict})", ""]
    for vec in files:
        name = next((section for section in sections if section == vec or section.endswith("/" + vec)), None)
        if name is None or not sections[name]:
            raise Failure(f"no windows of {vec} in {log}")
        vec_rules = rules_of(name)
        records = sections[name]
        for record in records:
            if record["tag"] not in vec_rules:
                raise Failure(f"window {record['tag']} of {vec} has no rule in the file")
        groups = summary(records, lambda record: vec_rules[record["tag"]][1], vec_rules)
        headers = ["Rule", "Windows", "Cycles", "Cost", "Advance"] + [name for name in HOLDS if any(
            group[name] for group in groups.values())] + ["Idle, list", "Idle, byte", "Idle, other", "DP held",
                                                        "Threads/read", "Max"]
        rows = []
        total = {name: 0 for name in CAUSES + EXTRA + ["cycles", "windows"]}
        for rule, group in list(groups.items()) + [("whole file", None)]:
            if group is None:
                group = total
            else:
                for field in total:
                    total[field] = max(total[field], group[field]) if field == "max_threads" else total[field] + group[field]
            reads = group["steps"]
            row = [f"``{rule}``" if rule != "whole file" else rule, group["windows"], group["cycles"],
                   group["step_cost"], group["advance"]]
            row += [group[name] for name in headers[5:-6]]
            row += [group["idle_list"], group["idle_byte"], group["idle_other"], group["dp_held"],
                    f"{group['threads'] / reads:.1f}" if reads else "-", group["max_threads"]]
            rows.append(row)
        text += [f"{name}: cycles in which the sequencer runs a window, by cause", "", table(headers, rows), ""]
        by_rule = OrderedDict()
        for section, tag, closures, successors, count, cycles in threads:
            if section != name:
                continue
            key = (vec_rules[tag][1], closures, successors)
            have = by_rule.setdefault(key, [0, 0])
            have[0] += count
            have[1] += cycles
        rows = [[f"``{rule}``", closures, successors, count, cycles, f"{cycles / count:.2f}"]
                for (rule, closures, successors), (count, cycles) in by_rule.items()]
        text += [f"{name}: threads that lanes passed in EX, by closure segments and successors", "",
                 table(["Rule", "Closure segments", "Successors", "Threads", "EX cycles", "Cycles/thread"], rows), ""]
    output = "\n".join(text)
    if out:
        with open(out, "w") as handle:
            handle.write(output)
    print(output)
    if verdict != "BENCH PASS":
        raise Failure("the bench run failed")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log")
    parser.add_argument("--file", action="append", required=True, help="vector file to tabulate")
    parser.add_argument("--out")
    args = parser.parse_args()
    try:
        report(args.log, args.file, args.out)
    except (Failure, OSError) as error:
        print(f"cycle causes: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
