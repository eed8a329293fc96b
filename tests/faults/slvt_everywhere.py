#!/usr/bin/env python3
"""Deliberate test bug: makes every RVT logic cell of the final DEF an SLVT cell."""

import re
import sys

PATH = "build/kosrae_fec/final/kosrae_fec.def"

with open(PATH) as handle:
    text = handle.read()
text, count = re.subn(r"^(\s*- \S+ \w+)_ASAP7_75t_R\b", r"\1_ASAP7_75t_SL", text, flags=re.M)
if count == 0:
    sys.exit(f"slvt_everywhere: no RVT cell in {PATH}")
with open(PATH, "w") as handle:
    handle.write(text)
