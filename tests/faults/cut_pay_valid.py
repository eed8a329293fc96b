#!/usr/bin/env python3
"""Deliberate test bug: leaves the D input of pay_valid's flip-flop unconnected in the final netlist."""

import re
import sys

PATH = "build/kosrae_fec/final/kosrae_fec.v"

with open(PATH) as handle:
    text = handle.read()
text, count = re.subn(r"(\\u_drain\.u_output\.pay_valid\S*\s+\([^;]*?\.D\()[^)]*\)", r"\1fault_undriven)", text,
                      count=1)
if count != 1:
    sys.exit(f"cut_pay_valid: no pay_valid flip-flop in {PATH}")
with open(PATH, "w") as handle:
    handle.write(text)
