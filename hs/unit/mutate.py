#!/usr/bin/env python3
"""Write one surviving sign-off mutant of the 1.4 RTL as a copy of its file."""

import argparse
import sys
from pathlib import Path

# number: (file, original text, mutated text)
# The sign-off names flatten a node array with level 0 in its top WIDTH
# bits, so flat index f is level LEVELS - f / WIDTH, bit f % WIDTH. A bit
# below a level's span passes up unchanged and keeps one net under several
# names. The prefix adder's generate loops serve every node and every
# instance, so a node is selected by width, level and bit, and the change
# reaches every adder of that width.
MUTANTS = {
    # g_tap[4] generate_bits[5], one net from level 3 up, as read by the
    # node at level 4, bit 21
    2: ("brp_prefix_adder.sv",
        "& generate_bits[level][bit_index-SPAN]);",
        "& ((WIDTH == 26 && level == 4 && bit_index == 21) ? 1'b1 : generate_bits[level][bit_index-SPAN]));"),
    # g_square[13] term[46], the sign of a b, as bit 23 of term[1] in the
    # first product of the carry
    9: ("brp_square_sum.sv",
        "(term[0] & term[1])",
        "(term[0] & (term[1] | 25'h0800000))"),
    # g_square[6] group_propagate[72], level 3, bit 22, at every reader
    24: ("brp_prefix_adder.sv",
         "assign group_propagate[level+1][bit_index] = group_propagate[level][bit_index]\n",
         "assign group_propagate[level+1][bit_index] = (WIDTH == 25 && level == 2 && bit_index == 22) ? 1'b1 :\n"
         "            group_propagate[level][bit_index]\n"),
    # g_tap[7] generate_bits[93], level 2, bit 15, as read by the node at
    # level 2, bit 19
    28: ("brp_prefix_adder.sv",
         "& generate_bits[level][bit_index-SPAN]);",
         "& ((WIDTH == 26 && level == 2 && bit_index == 19) ? 1'b0 : generate_bits[level][bit_index-SPAN]));"),
    # The reset term of peak_step
    94: ("brp_chain_datapath.sv",
         "      peak_step <= 1'b0;\n",
         "      peak_step <= sort_load;\n"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("number", type=int, help="mutant number of the sign-off run")
    parser.add_argument("--rtl", required=True, help="folder of the 1.4 RTL")
    parser.add_argument("--out", required=True, help="folder that receives the mutated file")
    args = parser.parse_args()

    if args.number not in MUTANTS:
        parser.error("mutant %d is not one of %s" % (args.number, sorted(MUTANTS)))

    name, original, mutated = MUTANTS[args.number]
    text = (Path(args.rtl) / name).read_text()

    # The text must match exactly once, so that a change of the RTL stops
    # the run instead of leaving the mutant out
    count = text.count(original)
    if count != 1:
        print("mutant %d: %r found %d times in %s" % (args.number, original, count, name), file=sys.stderr)
        return 1
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / name).write_text(text.replace(original, mutated))
    return 0


if __name__ == "__main__":
    sys.exit(main())
