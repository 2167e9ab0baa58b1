#!/usr/bin/env python3
# Writes a copy of the transmit link whose port valid holds its unknown start value through the core reset,
# which the four-state check must report.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text, count = re.subn(r"\bphy_tx_valid\s*<=\s*1'b0\s*;", "phy_tx_valid <= phy_tx_valid;", open(source).read())
if count != 1:
    sys.exit(f"{source}: {count} resets of phy_tx_valid, not one")
open(target, "w").write(text)
