#!/usr/bin/env python3
# ============================================================================
# revision_rewire.py : a metal revision of one IDCODE version bit, on a netlist
# ============================================================================
# Wires the bit's net from the tie cell that drives it to the other tie cell
# of its pair, as a metal-only change would, and leaves every other cell and
# net as it is.
#
# revision_rewire.py NETLIST_IN NETLIST_OUT BIT
import re
import sys


def main():
    source, target, bit = sys.argv[1], sys.argv[2], int(sys.argv[3])
    text = open(source).read()
    pins = {}
    for cell, pin in (("u_tie_high", "H"), ("u_tie_low", "L")):
        pattern = re.compile(
            r"(\\u_tap\.u_revision\.g_bit\[%d\]\.%s\s+\(\s*\.%s\()([^)]*)(\))" % (bit, cell, pin))
        found = pattern.findall(text)
        if len(found) != 1:
            sys.exit("revision_rewire: %d instances of bit %d's %s" % (len(found), bit, cell))
        pins[cell] = (pattern, found[0][1].strip())
    high_net = pins["u_tie_high"][1]
    low_net = pins["u_tie_low"][1]
    text = pins["u_tie_high"][0].sub(lambda m: m.group(1) + low_net + " " + m.group(3), text)
    text = pins["u_tie_low"][0].sub(lambda m: m.group(1) + high_net + " " + m.group(3), text)
    open(target, "w").write(text)
    print("revision_rewire: bit %d, tie-high now on %s, tie-low on %s" % (bit, low_net, high_net))


if __name__ == "__main__":
    main()
