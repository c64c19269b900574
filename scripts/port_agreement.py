#!/usr/bin/env python3
"""Compare each top port's worst slack in flat timing with the hierarchical reading.

usage: port_agreement.py FLAT_PORTS HIER_PORTS LIMIT_PS [SIDES]

Both files are the ports.tsv that scripts/flat_timing.tcl writes (VIEW=flat and VIEW=hier) for
one mode and corner: port, direction, setup and hold slack in ns, '-' where no path is timed.
The two readings must time the same ports. Each side in SIDES (setup,hold unless given) must
agree within LIMIT_PS on every port; the others are compared and printed only. The largest
differences are printed. Exit 0 when they agree, 1 when a port differs by more than the limit,
2 when a file can't be read or the two don't list the same ports.

The tile's Liberty view carries the late path in each clocked output arc, which the timer uses
for hold too, and its largest hold margin at each input, so hold read through the view differs
from flat timing by the spread between the late and the early path (runs/top_23_eco.rst); make
port-agreement therefore bounds setup, and prints hold.
"""

import sys

HEADER = ["port", "direction", "setup_ns", "hold_ns"]


def read(path):
    rows = {}
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise SystemExit(f"port-agreement: cannot read {path}: {error.strerror}") from None
    if not lines or lines[0].split("\t") != HEADER:
        raise SystemExit(f"port-agreement: {path} has no header {' '.join(HEADER)}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] not in ("input", "output", "bidirect"):
            raise SystemExit(f"port-agreement: {path}:{number}: cannot read '{line}'")
        values = []
        for field in fields[2:]:
            if field == "-":
                values.append(None)
                continue
            try:
                values.append(float(field))
            except ValueError:
                raise SystemExit(f"port-agreement: {path}:{number}: '{field}' is no slack") from None
        if fields[0] in rows:
            raise SystemExit(f"port-agreement: {path}:{number}: {fields[0]} listed twice")
        rows[fields[0]] = values
    if not rows:
        raise SystemExit(f"port-agreement: {path} lists no port")
    return rows


def main():
    if len(sys.argv) not in (4, 5):
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    bounded = sys.argv[4].split(",") if len(sys.argv) == 5 else ["setup", "hold"]
    if not bounded or any(side not in ("setup", "hold") for side in bounded):
        print(f"port-agreement: sides '{sys.argv[4]}' are not setup and hold", file=sys.stderr)
        return 2
    flat_path, hier_path = sys.argv[1], sys.argv[2]
    try:
        limit = float(sys.argv[3])
    except ValueError:
        print(f"port-agreement: limit '{sys.argv[3]}' is no number", file=sys.stderr)
        return 2
    try:
        flat = read(flat_path)
        hier = read(hier_path)
    except SystemExit as error:
        print(error, file=sys.stderr)
        return 2
    if set(flat) != set(hier):
        only = sorted(set(flat) ^ set(hier))
        print(f"port-agreement: {len(only)} ports are in one reading only, such as {only[0]}", file=sys.stderr)
        return 2

    status = 0
    for index, side in enumerate(("setup", "hold")):
        pairs = []
        for port in sorted(flat):
            a, b = flat[port][index], hier[port][index]
            if (a is None) != (b is None):
                print(f"port-agreement: {side} of {port} is timed in one reading only "
                      f"(flat {a}, hier {b})", file=sys.stderr)
                return 2
            if a is not None:
                pairs.append((1000.0 * (a - b), port, 1000.0 * a, 1000.0 * b))
        if not pairs:
            print(f"port-agreement: no port has a {side} slack", file=sys.stderr)
            return 2
        pairs.sort(key=lambda pair: -abs(pair[0]))
        over = [pair for pair in pairs if abs(pair[0]) > limit]
        kind = "bounded" if side in bounded else "printed only"
        print(f"{side} ({kind}): {len(pairs)} ports, {len(over)} differ by more than {limit:g} ps; largest:")
        for difference, port, a, b in pairs[:5]:
            print(f"  {port:24s} flat {a:+9.1f} ps  hierarchical {b:+9.1f} ps  difference {difference:+7.1f} ps")
        if over and side in bounded:
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
