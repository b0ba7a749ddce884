#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stream_latency.py : cycles from each row end to the next depth transfer
# ----------------------------------------------------------------------------

import argparse
import bisect
import sys

PORTS = {"clk", "tdc_row_end", "depth_valid", "depth_ready"}


def read_ports(path, top):
    """Cycle numbers of row ends and transfers, sampled at rising clk edges."""
    ids = {}
    scopes = []
    values = {name: "x" for name in PORTS}
    ends = []
    transfers = []
    cycle = 0
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var" and scopes == [top] and words[4] in PORTS:
                ids[words[3]] = words[4]
            elif words[0] == "$enddefinitions":
                break
        missing = PORTS - set(ids.values())
        if missing:
            raise ValueError(f"{path}: no {sorted(missing)} in scope {top}")
        for line in handle:
            if line[0] not in "01xz":
                continue
            name = ids.get(line[1:].strip())
            if name is None:
                continue
            if name == "clk" and line[0] == "1" and values["clk"] == "0":
                cycle += 1
                if values["tdc_row_end"] == "1":
                    ends.append(cycle)
                if values["depth_valid"] == "1" and values["depth_ready"] == "1":
                    transfers.append(cycle)
            values[name] = line[0]
    return ends, transfers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--top", default="dfp_tb")
    args = parser.parse_args()

    try:
        ends, transfers = read_ports(args.vcd, args.top)
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read the dump: {error}")
        return 2
    delays = []
    for end in ends:
        index = bisect.bisect_right(transfers, end)
        if index < len(transfers):
            delays.append(transfers[index] - end)
    if not delays:
        print(f"FAIL no transfer follows any of {len(ends)} row ends")
        return 1
    print(f"latency: least {min(delays)} cycles, most {max(delays)}, "
          f"over {len(delays)} row ends and {len(transfers)} transfers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
