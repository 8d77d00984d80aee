#!/usr/bin/env python3
"""Setup slack by path class"""
import argparse
import re
import sys

# Classes in the order they are tried, each a test on the path's startpoint and endpoint
CLASSES = [
    ("crossings", None),
    ("asynchronous resets", lambda start, end: re.search(r"/(RESET_B|SET_B)$", end)),
    ("bank read data", lambda start, end: re.match(r"u_bank\d\.u_sram\d\.u_macro/A_DOUT", start)),
    ("marker read data", lambda start, end: re.match(r"u_markers\.u_macro/A_DOUT", start)),
    ("maxima read data", lambda start, end: re.match(r"u_maxima\.u_macro/A_DOUT", start)),
    ("SRAM inputs", lambda start, end: re.search(r"\.u_macro/A_", end)),
    ("clock-gate enables", lambda start, end: re.search(r"/GATE$", end)),
    ("port paths", lambda start, end: "/" not in start or "/" not in end),
    ("bank address select crossing", lambda start, end: re.match(r"u_bank\d\.(addr|wdata|wmask)_q", end)),
    ("lifting engine", lambda start, end: end.startswith("u_lifting.")),
    ("coder", lambda start, end: end.startswith("u_coder.")),
    ("maxima pass", lambda start, end: end.startswith("u_dmax.")),
    ("other core logic", lambda start, end: True),
]
LINE = re.compile(r"^(\S+)(?:\s+\([^)]*\))?\s+(\S+)(?:\s+\([^)]*\))?\s+(-?\d+\.\d+)$")


def read_summary(path):
    """Startpoint, endpoint and slack of each line of a summary report."""
    paths = []
    # The router writes its own messages into a redirected report too
    with open(path) as stream:
        lines = [line for line in stream.read().splitlines() if not re.match(r"\[(INFO|WARNING) [A-Z]+-\d+\]", line)]
    if len(lines) < 2 or not lines[0].startswith("Startpoint"):
        sys.exit(f"slack classes: {path} is not a summary report")
    for number, line in enumerate(lines[2:], start=3):
        if not line.strip():
            continue
        match = LINE.match(line)
        if not match:
            sys.exit(f"slack classes: {path}:{number} can't be read: {line}")
        paths.append((match.group(1), match.group(2), float(match.group(3))))
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--all", required=True, help="summary of every endpoint")
    parser.add_argument("--crossing", action="append", default=[], help="summary of one direction of crossings")
    parser.add_argument("--near", type=float, default=0.3, help="slack counted as near the limit, in ns")
    parser.add_argument("--title", default="slow corner")
    args = parser.parse_args()

    crossing = set()
    for path in args.crossing:
        crossing.update((start, end) for start, end, _ in read_summary(path))
    paths = read_summary(args.all)
    if not paths:
        sys.exit(f"slack classes: {args.all} lists no path")

    table = {name: [] for name, _ in CLASSES}
    worst = {name: None for name, _ in CLASSES}
    for start, end, slack in paths:
        for name, test in CLASSES:
            if (test is None and (start, end) in crossing) or (test is not None and test(start, end)):
                table[name].append(slack)
                if worst[name] is None or slack < worst[name][0]:
                    worst[name] = (slack, start, end)
                break

    print(f"Setup slack by class, {args.title}, {len(paths)} endpoints")
    print()
    rows = [("class", "endpoints", "worst slack (ns)", "under 0", f"under {args.near}", "worst endpoint")]
    for name, _ in CLASSES:
        slacks = table[name]
        if not slacks:
            rows.append((name, "0", "-", "-", "-", "-"))
            continue
        slack, start, end = worst[name]
        rows.append((name, str(len(slacks)), f"{slack:+.3f}", str(sum(s < 0 for s in slacks)),
                     str(sum(s < args.near for s in slacks)), end))
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for index, row in enumerate(rows):
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            print(rule)
    print(rule)


if __name__ == "__main__":
    main()
