#!/usr/bin/env python3
"""Joins a block's shift-mode timing view into its functional one, so that one Liberty
serves the level above in both modes.

The shift view's timing groups all relate to scan_clk, which the functional view has no
arc for. Those of the pins named (scan, reset and the shift clock itself) are added to
the same pins of the functional view, with their table templates renamed so that the two
sets of templates do not meet. The other pins reach only scan flops' D inputs, which the
scan enable deselects in shift mode, and their shift arcs stay out."""

import fnmatch
import re
import sys

TEMPLATE = re.compile(r"lu_table_template\((\w+)\)\s*\{")
PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{', re.MULTILINE)
TIMING = re.compile(r"^\s*timing\(\)\s*\{", re.MULTILINE)
RELATED = re.compile(r'related_pin\s*:\s*"([^"]+)"')


def group_end(text, start):
    """Index just past the brace that closes the group whose opening brace is the first
    one at or after start."""
    depth = 0
    index = text.index("{", start)
    while True:
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1


def pins(text):
    """Pin name to (start, end) of its group."""
    found = {}
    for match in PIN.finditer(text):
        found[match.group(1)] = (match.start(), group_end(text, match.start()))
    return found


def main():
    functional_path, shift_path, target, clock = sys.argv[1:5]
    patterns = sys.argv[5:]
    if not patterns:
        sys.exit("merge_views: no pins named for the shift arcs")
    with open(functional_path) as handle:
        functional = handle.read()
    with open(shift_path) as handle:
        shift = handle.read()

    # Templates of the shift view, renamed
    templates = []
    renamed = {}
    for match in TEMPLATE.finditer(shift):
        name = match.group(1)
        renamed[name] = f"shift_{name}"
        templates.append(shift[match.start():group_end(shift, match.start())])
    rename = re.compile(r"\b(" + "|".join(re.escape(name) for name in renamed) + r")\b") if renamed else None

    def retemplate(text):
        return rename.sub(lambda match: renamed[match.group(1)], text) if rename else text

    # Timing groups of each shift-view pin, every one of them on the shift clock
    added = {}
    shift_pins = pins(shift)
    for name, (start, end) in shift_pins.items():
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            continue
        body = shift[start:end]
        for match in TIMING.finditer(body):
            group = body[match.start():group_end(body, match.start())]
            related = RELATED.search(group)
            if related and related.group(1) != clock:
                sys.exit(f"merge_views: {name} has a shift-mode arc on {related.group(1)}, not {clock}")
            added.setdefault(name, []).append(retemplate(group))

    # Insert, last pin first so that earlier offsets stay valid
    functional_pins = pins(functional)
    missing = sorted(set(added) - set(functional_pins))
    if missing:
        sys.exit(f"merge_views: pins of the shift view missing from the functional view: {missing[:5]}")
    merged = functional
    for name in sorted(added, key=lambda pin: functional_pins[pin][0], reverse=True):
        start, end = functional_pins[name]
        closing = merged.rindex("}", start, end)
        block = merged[start:closing].rstrip()
        if name == clock and "clock : true" not in block:
            block = block.replace("direction : input;", "direction : input;\n      clock : true;", 1)
        merged = merged[:start] + block + "\n" + "".join(group.strip("\n") + "\n" for group in added[name]) + "    " + merged[closing:]

    # Templates go ahead of the first type or cell group
    anchor = min(index for index in (merged.find("\n  type ("), merged.find("\n  cell (")) if index >= 0)
    merged = merged[:anchor] + "\n" + "\n".join("  " + retemplate(template) for template in templates) + merged[anchor:]

    with open(target, "w") as handle:
        handle.write(merged)
    print(f"merge_views: {sum(len(groups) for groups in added.values())} shift-mode arcs on {len(added)} pins")


if __name__ == "__main__":
    main()
