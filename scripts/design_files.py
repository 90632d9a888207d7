#!/usr/bin/env python3
"""Print the RTL files of a design description, one a line."""

import json
import sys

with open(sys.argv[1]) as handle:
    design = json.load(handle)
for path in design["files"]:
    print(path)
