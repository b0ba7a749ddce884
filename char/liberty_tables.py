#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# liberty_tables.py : read the SRAM's arcs from a Liberty view
# ----------------------------------------------------------------------------
"""Arcs of sky130_sram_1kbyte_1rw1r_32x256_8 from a Liberty file, and their
value at any index point by bilinear interpolation (clamped at the edges)."""

import re
import sys
from pathlib import Path


def _groups(text):
    """(header, body) of every brace group, outermost first, with nesting kept in the body."""
    found, stack = [], []
    for match in re.finditer(r"[{}]", text):
        if match.group() == "{":
            stack.append(match.start())
        else:
            start = stack.pop()
            head = text[text.rfind("\n", 0, start) + 1:start].strip()
            head = head.rsplit(";", 1)[-1].strip()
            found.append((head, text[start + 1:match.start()], start))
    return sorted(found, key=lambda item: item[2])


def _numbers(text):
    return [float(x) for x in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", text)]


class View:
    def __init__(self, path):
        self.path = Path(path)
        self.text = re.sub(r"/\*.*?\*/", "", self.path.read_text(), flags=re.S)
        self.groups = _groups(self.text)
        self.templates = {}
        for head, body, _ in self.groups:
            named = re.match(r"lu_table_template\s*\(\s*(\w+)\s*\)", head)
            if named:
                first = re.search(r'index_1\s*\(\s*"([^"]*)"', body)
                second = re.search(r'index_2\s*\(\s*"([^"]*)"', body)
                self.templates[named[1]] = (_numbers(first[1]) if first else [], _numbers(second[1]) if second else [])

    def pin_group(self, pin):
        """Body of the bus or pin group that holds pin."""
        for head, body, _ in self.groups:
            if re.match(rf"(bus|pin)\s*\(\s*{re.escape(pin)}\s*\)", head):
                return body
        sys.exit(f"{self.path} has no pin or bus {pin}")

    def table(self, pin, related, timing_type, name):
        """(index_1, index_2, rows) of one table of one arc."""
        body = self.pin_group(pin)
        for head, inner, _ in _groups(body):
            if not head.startswith("timing"):
                continue
            kind = re.search(r"timing_type\s*:\s*\"?(\w+)", inner)
            rel = re.search(r'related_pin\s*:\s*"?(\w+)', inner)
            if not kind or kind[1] != timing_type or not rel or rel[1] != related:
                continue
            for sub_head, sub_body, _ in _groups(inner):
                table = re.match(rf"{name}\s*\(\s*(\w+)\s*\)", sub_head)
                if table:
                    first, second = self.templates.get(table[1], ([], []))
                    first = _numbers(re.search(r'index_1\s*\(\s*"([^"]*)"', sub_body)[1]) if "index_1" in sub_body else first
                    second = _numbers(re.search(r'index_2\s*\(\s*"([^"]*)"', sub_body)[1]) if "index_2" in sub_body else second
                    values = re.search(r"values\s*\((.*)\)", sub_body, re.S)[1]
                    rows = [_numbers(row) for row in re.findall(r'"([^"]*)"', values)]
                    return first, second, rows
        sys.exit(f"{self.path}: no {name} of {timing_type} from {related} on {pin}")

    def value(self, pin, related, timing_type, name, first, second):
        index_1, index_2, rows = self.table(pin, related, timing_type, name)
        return interpolate(index_1, index_2, rows, first, second)

    def attribute(self, pin, name):
        found = re.search(rf"\b{name}\s*:\s*([-\d.eE+]+)", self.pin_group(pin))
        if not found:
            sys.exit(f"{self.path}: {pin} has no {name}")
        return float(found[1])


def _locate(index, x):
    if len(index) == 1:
        return 0, 0, 0.0
    x = min(max(x, index[0]), index[-1])
    for k in range(len(index) - 1):
        if x <= index[k + 1]:
            return k, k + 1, (x - index[k]) / (index[k + 1] - index[k])
    return len(index) - 2, len(index) - 1, 1.0


def interpolate(index_1, index_2, rows, first, second):
    if len(rows) == 1 and len(rows[0]) == 1:
        return rows[0][0]
    if len(rows) == 1:
        rows = [rows[0]]
        index_1 = index_1[:1] or [0.0]
    a0, a1, fa = _locate(index_1, first)
    b0, b1, fb = _locate(index_2, second)
    low = rows[a0][b0] + (rows[a0][b1] - rows[a0][b0]) * fb
    high = rows[a1][b0] + (rows[a1][b1] - rows[a1][b0]) * fb
    return low + (high - low) * fa
