#!/usr/bin/env python3
# ------------------------------------------------------------------
# log_excerpts.py  Excerpts of the layout logs for tools/logs
# ------------------------------------------------------------------
"""Usage: log_excerpts.py LOG_DIR RUN_NAME > tools/logs/layout.txt"""

import pathlib
import re
import sys

STAGES = ["2_1_floorplan", "2_2_floorplan_macro", "3_1_place_gp_skip_io", "3_3_place_gp",
          "3_4_place_resized", "3_5_place_dp", "4_1_cts", "5_1_grt", "5_2_route", "5_4_eco",
          "6_report"]

KEPT = re.compile(
    r"^(Floorplan:|Pins:|Power regions:|Scan swap:|Scan stitch:|Instances |Trees |Macros:|Macro fences:"
    r"|Ties:|Scan enable tree:|SW reset tree:|AHB reset tree:|Checks:|SRAM clock advance"
    r"|Instance count|worst slack|tns max|Global route:|Worstcase IR drop|Percentage drop"
    r"|Cells (added|removed|resized|moved)|Nets rerouted|Antenna repair rounds"
    r"|\[INFO (RSZ-00(26|27|28|32|38|39|40|46)|GPL-10(14|19)|CTS-00(10|18)|CTS-0901|GRT-90(10|11)"
    r"|GRT-0018|GRT-0015|GRT-0302|DRT-0199|LPN-0001\] detailed_route))")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    log_dir = pathlib.Path(sys.argv[1])
    print(f"Excerpts of the layout logs of run {sys.argv[2]}, from")
    print("build/logs/ihp-sg13g2/sorata_fft/base/, one block for each stage,")
    print("written by tools/log_excerpts.py.")
    for stage in STAGES:
        log = log_dir / f"{stage}.log"
        if not log.exists():
            sys.exit(f"log_excerpts.py: {log} is missing")
        lines = [line.rstrip() for line in log.read_text(errors="replace").splitlines() if KEPT.match(line.strip())]
        if not lines:
            sys.exit(f"log_excerpts.py: nothing kept from {log}")
        print()
        print(f"== {stage}")
        for line in lines:
            print(line.strip())


if __name__ == "__main__":
    main()
