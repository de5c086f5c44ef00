"""Bad input for scripts/reset_xsim.sh: map_valid's flop loses its reset and holds its own state.

python3 tests/bad_inputs/unreset_map_valid.py NETLIST BAD_NETLIST [--keep-input]
then NETLIST=BAD_NETLIST scripts/reset_xsim.sh. The flop's reset pin is tied to the set
pin's net (high) and, unless --keep-input is given, its D pin to its own QN, so that it
stays unknown. On P10a's routed netlist the check failed with the feedback (unknown in 200
of 200 cycles) and passed without it (--keep-input), because the flop's input is known
during the clocked reset cycles.
"""
import re
import sys

netlist, bad = sys.argv[1], sys.argv[2]
keep_input = "--keep-input" in sys.argv
text = open(netlist).read()
match = re.search(r"\\map_valid\$_DFFE_PN0P_\s*\((.*?)\);", text, re.S)
if not match:
    sys.exit("no map_valid flop in " + netlist)
body = match.group(1)
pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
new = body.replace(".RESETN(%s)" % pins["RESETN"], ".RESETN(%s)" % pins["SETN"])
if not keep_input:
    new = new.replace(".D(%s)" % pins["D"], ".D(%s)" % pins["QN"])
open(bad, "w").write(text[:match.start(1)] + new + text[match.end(1):])
