#!/usr/bin/env python3
"""Writes a copy of a placed DEF with the rx0_clk pin moved from the west edge to the east edge."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
die_width = int(die.group(3))

pin = re.search(r"(- rx0_clk \+ NET rx0_clk .*?\+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \) )(\w+)( ;)", text, re.S)
if pin is None:
    sys.exit("rx0_clk has no placed pin in " + source)
moved = pin.group(1) + str(die_width - int(pin.group(2))) + pin.group(3) + "N" + pin.group(5)
open(target, "w").write(text[:pin.start()] + moved + text[pin.end():])
