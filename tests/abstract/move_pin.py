import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# The first RECT of the first pin moves one 1 nm step east.
pin = text.index("\n  PIN ")
match = re.compile(r"RECT\s+([-0-9.]+) ").search(text, pin)
if match is None:
    sys.exit("move_pin: no pin rectangle in " + source)
moved = "RECT  %.3f " % (float(match.group(1)) + 0.001)
open(target, "w").write(text[:match.start()] + moved + text[match.end():])
