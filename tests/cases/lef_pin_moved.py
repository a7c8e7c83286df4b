import re
import sys

# Moves rx0_clk's first pin shape 0.5 um along x in a copy of a LEF.
text = open(sys.argv[1]).read()
found = re.search(r'(PIN rx0_clk\n.*?RECT\s+)([-\d.]+)', text, re.S)
if not found:
    sys.exit("rx0_clk has no pin shape in " + sys.argv[1])
moved = text[:found.start(2)] + str(float(found.group(2)) + 0.5) + text[found.end(2):]
open(sys.argv[2], 'w').write(moved)
