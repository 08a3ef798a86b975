#!/usr/bin/env python3
# ==============================================================================
# netlist_cells.py : cell models for a functional netlist simulation
# ==============================================================================
import argparse
import re
import sys
from pathlib import Path

from scan_shift import PHYSICAL, read_netlist, write_cell_models

# Output of the register with asynchronous set and reset, one module a threshold
ASYNC_OUTPUT = re.compile(r"(module DFFASRHQNx1_ASAP7_75t_(?:L|SL) \((?:(?!endmodule).)*?)"
                          r"^(\s*)buf #\(0\.01\) \(QN, int_fwire_IQN\);", re.M | re.S)


def fail(message):
    sys.exit(f"netlist_cells.py: {message}")


def immediate_clear(text):
    """Set and reset act at once, and only clocked changes keep the 10 ps delay.

    The reset synchronizers close the ports as soon as their pin falls, and
    the testbench looks at the ports 1 ps later."""
    def replace(match):
        head, indent = match.group(1), match.group(2)
        return (f"{head}{indent}wire int_clocked_QN;\n"
                f"{indent}buf #(0.01) (int_clocked_QN, int_fwire_IQN);\n"
                f"{indent}assign QN = !SETN ? 1'b0 : !RESETN ? 1'b1 : int_clocked_QN;")
    text, count = ASYNC_OUTPUT.subn(replace, text)
    if count != 2:
        fail(f"{count} register models with set and reset changed, 2 expected")
    return text


def main():
    parser = argparse.ArgumentParser(description="Kit cell models for a routed netlist")
    parser.add_argument("--netlist", required=True, help="routed netlist without fill, decap or tap cells")
    parser.add_argument("--kit-models", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--out", required=True, help="cell model file to write")
    arguments = parser.parse_args()

    top, ports, cells = read_netlist(arguments.netlist)
    physical = sorted(cell for cell in cells if PHYSICAL.match(cell))
    if physical:
        fail(f"{arguments.netlist} still holds {', '.join(physical)}")
    out = Path(arguments.out)
    write_cell_models(arguments.kit_models, cells, out)
    out.write_text(immediate_clear(out.read_text()))
    print(f"netlist_cells.py: {top}, {len(ports)} ports, {len(cells)} cell types")


if __name__ == "__main__":
    main()
