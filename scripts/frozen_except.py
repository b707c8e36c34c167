#!/usr/bin/env python3
"""Write the [frozen] exceptions of an ECO from its records.

usage: frozen_except.py ECO_DIR OUT.toml

ECO_DIR holds removed_cells.txt, clock_pads.txt and cones.log of
flow/functional_eco.tcl and scripts/eco_cones.py. Each removed cell leaves
the placement, each new register joins the clock tree as a sink, and each
clock pad that takes a new master changes the clock tree's cells.
"""

import re
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: frozen_except.py ECO_DIR OUT.toml")
        sys.exit(1)
    eco_dir, out_path = sys.argv[1:]
    removed = [line.strip().replace("\\", "") for line in open(f"{eco_dir}/removed_cells.txt") if line.strip()]
    registers = re.findall(r"^  new register (\S+)$", open(f"{eco_dir}/cones.log").read(), re.M)
    pads = [line.strip() for line in open(f"{eco_dir}/clock_pads.txt") if line.strip()]
    if not removed and not registers:
        print("frozen_except: FAIL no removed cell and no new register in the records")
        sys.exit(1)
    names = registers + pads + sorted(removed)
    with open(out_path, "w") as out:
        out.write("# Written by scripts/frozen_except.py from the records of the ECO; do not edit\n")
        out.write("[frozen]\n")
        out.write("except = [\n")
        for name in names:
            out.write(f'  "{name}",\n')
        out.write("]\n")
    print(f"frozen_except: {len(registers)} new registers, {len(pads)} clock pads and {len(removed)} removed cells in {out_path}")


if __name__ == "__main__":
    main()
