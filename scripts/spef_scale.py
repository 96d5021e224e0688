#!/usr/bin/env python3
# ============================================================================
# spef_scale.py : SPEF with every capacitance scaled for a corner
# ============================================================================
"""Write a copy of a SPEF file with its capacitances multiplied by FACTOR.

    python3 scripts/spef_scale.py IN.spef OUT.spef FACTOR

Net totals (*D_NET) and every *CAP entry, ground and coupling, are scaled.
Resistances and connections are copied as they are.
"""

import sys


def main():
    source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
    in_caps = False
    scaled = 0
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            words = line.split()
            if words and words[0] == "*D_NET":
                words[2] = f"{float(words[2]) * factor:.6g}"
                line = " ".join(words) + "\n"
            elif words and words[0].startswith("*"):
                in_caps = words[0] == "*CAP"
            elif in_caps and len(words) in (3, 4):
                words[-1] = f"{float(words[-1]) * factor:.6g}"
                line = " ".join(words) + "\n"
                scaled += 1
            out.write(line)
    if scaled == 0:
        sys.exit(f"spef_scale: no capacitance in {source}")


if __name__ == "__main__":
    main()
