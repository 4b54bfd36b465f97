#!/usr/bin/env python3
import re
import sys

# The first flop of chain 3 loses scan_in[3] and shifts its own output
# instead, so the chain is cut at its head.
netlist, out = sys.argv[1:3]
text = open(netlist).read()
buffer = re.search(r" scan_in_buffer_3 \(.*?\.Y\(([^()]+)\)", text, re.S)
if not buffer:
    sys.exit("no scan_in_buffer_3 in " + netlist)
head_net = re.escape(buffer.group(1).strip())
head = re.search(r"^ SDF\w+ [^(]*\((?:(?!\);).)*?\.SI\(" + head_net + r"\)", text, re.M | re.S)
if not head:
    sys.exit("no flop on " + buffer.group(1))
cell = head.group(0)
own_qn = re.search(r"\.QN\(([^()]+)\)", cell).group(1)
cell = cell.replace(".SI(" + buffer.group(1).strip() + ")", ".SI(" + own_qn + ")")
text = text[:head.start()] + cell + text[head.end():]
open(out, "w").write(text)
