#!/usr/bin/env python3
# ============================================================================
# grade_design.py : design description of a speed grade
# ============================================================================

# grade_design.py SOURCE PERIOD_NS SDC_DIR writes the design description
# SOURCE with core_clk at PERIOD_NS, the bench run at that period, and the
# functional constraints taken from SDC_DIR. The sources stay those that
# SOURCE names.

import json
import sys

source, period, sdc_dir = sys.argv[1], float(sys.argv[2]), sys.argv[3].rstrip("/")
design = json.load(open(source))

clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
if len(clocks) != 1:
    sys.exit("grade_design.py: %s has %d core_clk entries" % (source, len(clocks)))
clocks[0]["period_ns"] = period
clocks[0]["target_ns"] = period

runs = design["bench"]["plusargs"]
if any("+period_ns=" in run for run in runs):
    sys.exit("grade_design.py: %s already sets the bench period" % source)
design["bench"]["plusargs"] = ["%s +period_ns=%g" % (run, period) for run in runs]
design["flow"]["sdc"] = [sdc_dir + "/func.sdc"]

json.dump(design, sys.stdout, indent=2)
print()
