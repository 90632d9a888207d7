#!/usr/bin/env python3
"""One row of runs/runs.csv from a level's placement reports."""

import argparse
import json
import os
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("build")
    parser.add_argument("--run", required=True, help="name of the run, as its record in runs/ calls it")
    args = parser.parse_args()

    with open(os.path.join(args.build, "reports", "3_3_dpl_func.json")) as handle:
        report = json.load(handle)
    overflow = ""
    with open(os.path.join(args.build, "logs", "3_1_gpl.log")) as handle:
        for line in handle:
            found = re.search(r"Final overflow:\s*([\d.]+)", line)
            if found:
                overflow = found.group(1)
    row = [args.run, args.level, "detailed placement", f"{report['setup_wns_ps']:.1f}",
           f"{report['setup_tns_ps']:.0f}", "", overflow, "", f"{report['cell_area_um2']:.0f}",
           f"{report['utilization_pct']:.1f}", str(report["cells"])]
    print(",".join(row))


if __name__ == "__main__":
    main()
