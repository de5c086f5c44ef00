#!/usr/bin/env python3
"""Put a delay of one time unit on every flip-flop output of a netlist: flop_delay.py IN OUT.

Cell models without delay race behind a clock tree in Icarus, because a flop
whose clock passes more buffers samples its neighbour's new value. A delay on
the flops' outputs alone keeps each chain's shift order."""
import re
import sys

FLOP = re.compile(r"^(\s*)((?:SDF|DFF)\w*_ASAP7_75t_\w+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
OUTPUT = re.compile(r"\.(QN|Q)\(\s*((?:\\\S+)|[^\s()]+)\s*\)")


def main(source, target):
    text = open(source).read()
    added = []

    def delay_outputs(match):
        def rename(port):
            wire = f"flop_q_delayed_{len(added)}"
            added.append((port.group(2), wire))
            return f".{port.group(1)}({wire})"

        ports = OUTPUT.sub(rename, match.group(4))
        return f"{match.group(1)}{match.group(2)} {match.group(3)} ({ports});"

    text, flops = FLOP.subn(delay_outputs, text)
    if not flops or not added:
        sys.exit("flop_delay: no flip-flop outputs found")
    header = re.search(r"^module\s+\S+\s*\(.*?\);\n", text, re.M | re.S)
    end = text.rfind("endmodule")
    if not header or end < header.end():
        sys.exit("flop_delay: one module with a port list expected")
    wires = "".join(f" wire {wire};\n" for net, wire in added)
    assigns = "".join(f" assign #1 {net} = {wire};\n" for net, wire in added)
    text = text[:header.end()] + wires + text[header.end():end] + assigns + text[end:]
    open(target, "w").write(text)
    print(f"flop_delay: {len(added)} outputs of {flops} flops delayed")


if __name__ == "__main__":
    main(*sys.argv[1:])
