#!/usr/bin/env python3
"""Count the hold repair's buffers in a placed DEF against a limit."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=int, required=True)
    args = parser.parse_args()

    try:
        text = Path(args.def_file).read_text(errors="replace")
    except OSError as error:
        print(f"hold buffers: cannot run: {error}")
        return 1
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        print(f"hold buffers: cannot run: no COMPONENTS section in {args.def_file}")
        return 1
    names = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(names) != int(section.group(1)):
        print(f"hold buffers: cannot run: {len(names)} components read of {section.group(1)}")
        return 1

    # the repair names its buffers hold<N>
    held = [master for name, master in names if re.fullmatch(r"hold\d+", name)]
    verdict = "pass" if len(held) <= args.limit else "FAIL"
    masters = {}
    for master in held:
        masters[master] = masters.get(master, 0) + 1
    listed = ", ".join(f"{count} {master}" for master, count in sorted(masters.items(), key=lambda item: -item[1]))
    print(f"hold buffers: {verdict}, {len(held)} (at most {args.limit}) of {len(names)} components; {listed}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
