#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# peak_memory.py : run a command and report its wall time and peak memory
# ----------------------------------------------------------------------------
"""Run a command, sample the resident memory of it and all its descendants
every two seconds, and print the wall time and the peak when it ends. The
command's exit status is returned."""

import os
import signal
import subprocess
import sys
import time
from pathlib import Path


def tree_rss(root):
    """Resident memory of a process and all its descendants, in bytes."""
    parents, rss = {}, {}
    for entry in Path("/proc").iterdir():
        if not entry.name.isdigit():
            continue
        try:
            fields = (entry / "stat").read_text().rsplit(")", 1)[1].split()
            parents[int(entry.name)] = int(fields[1])
            rss[int(entry.name)] = int(fields[21]) * os.sysconf("SC_PAGE_SIZE")
        except (OSError, IndexError, ValueError):
            continue
    children = {}
    for pid, parent in parents.items():
        children.setdefault(parent, []).append(pid)
    total, stack = 0, [root]
    while stack:
        pid = stack.pop()
        total += rss.get(pid, 0)
        stack += children.get(pid, [])
    return total


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: peak_memory.py REPORT COMMAND...")
    report, command = sys.argv[1], sys.argv[2:]
    start = time.time()
    child = subprocess.Popen(command, start_new_session=True)
    peak = 0
    while child.poll() is None:
        peak = max(peak, tree_rss(child.pid))
        time.sleep(2)
    wall = time.time() - start
    line = f"{' '.join(command)}: exit {child.returncode}, {wall:.0f} s, peak {peak / 2**30:.1f} GB\n"
    with open(report, "a") as handle:
        handle.write(line)
    print(line, end="")
    sys.exit(child.returncode)


if __name__ == "__main__":
    main()
