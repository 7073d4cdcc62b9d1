#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# throughput.py   Exact cycles per region-reference of the workload run
# ----------------------------------------------------------------------------
"""Usage: throughput.py WORKLOAD.log [LIMIT]

The bench's figure is rounded to whole cycles. This reads the workload
run's record count and cycle span and holds the exact ratio, span over the
records after the first, to LIMIT (192.23 by default). Exits 1 above it and
2 when the log has no passing workload line.
"""
import re
import sys

# 17 channels of 2160p60 at 1.6 GHz: 1.6e9 / 8,323,200 = 192.23 cycles
DEFAULT_LIMIT = 192.23

LINE = re.compile(r"^workload: (\d+) records in (\d+) cycles from the first to the last$")


def main(argv):
    if len(argv) not in (2, 3):
        print(__doc__.strip())
        return 2
    limit = float(argv[2]) if len(argv) == 3 else DEFAULT_LIMIT
    try:
        lines = open(argv[1]).read().splitlines()
    except OSError as error:
        print(f"throughput: FAIL cannot read {argv[1]}: {error}")
        return 2

    found = [LINE.match(line.strip()) for line in lines]
    found = [match for match in found if match]
    if len(found) != 1:
        print(f"throughput: FAIL {argv[1]} holds {len(found)} workload lines, expected one")
        return 2
    if "BENCH PASS" not in (line.strip() for line in lines):
        print(f"throughput: FAIL {argv[1]} has no BENCH PASS")
        return 2

    records = int(found[0].group(1))
    span = int(found[0].group(2))
    if records < 2:
        print(f"throughput: FAIL {records} records give no ratio")
        return 2
    ratio = span / (records - 1)
    verdict = "PASS" if ratio <= limit else "FAIL"
    print(f"throughput: {verdict} {span} cycles over {records - 1} region-references after the first, "
          f"{ratio:.3f} cycles each (limit {limit})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
