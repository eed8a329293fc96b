#!/usr/bin/env python3
"""Deliberate test bug: turns the first hard-decision SRAM of the placed DEF by 90 degrees."""

import re
import sys

PATH = "build/kosrae_fec/place/kosrae_fec.def"

with open(PATH) as handle:
    text = handle.read()
text, count = re.subn(r"^(\s*- \S+ fakeram7_256x256 \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )(?:N|S|FN|FS) ;",
                      r"\1E ;", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"turn_macro: no hard-decision SRAM in {PATH}")
with open(PATH, "w") as handle:
    handle.write(text)
