#!/usr/bin/env python3
"""Deliberate test bug: gives the fast Liberty view the slow view's minimum period.

This is what a fast view written with both corners loaded looked like on the release run S13's
layout: every delay arc of the fast corner, but the slow corner's minimum period.
"""

import re
import sys

SLOW = "build/kosrae_fec/views/kosrae_fec_ss.lib"
FAST = "build/kosrae_fec/views/kosrae_fec_ff.lib"
PERIOD = re.compile(r"(timing_type\s*:\s*minimum_period\s*;.*?\})(\s*\})", re.S)


def period_group(text, path):
    found = PERIOD.findall(text)
    if len(found) != 1:
        sys.exit(f"slow_period_view: {len(found)} minimum_period groups in {path}")
    return found[0][0]


with open(SLOW) as handle:
    slow = handle.read()
with open(FAST) as handle:
    fast = handle.read()
slow_group = period_group(slow, SLOW)
fast_group = period_group(fast, FAST)
if slow_group == fast_group:
    sys.exit("slow_period_view: the two views already share the minimum period")
with open(FAST, "w") as handle:
    handle.write(fast.replace(fast_group, slow_group, 1))
