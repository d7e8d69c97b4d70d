#!/usr/bin/env python3
"""Copy of one RTL file with one mutant of the top's draw: mutant_copy.py NUMBER SOURCE COPY"""

import sys

# number: (file, text of the RTL, text of the mutant), from sign-off's draw on release 1.2's RTL
MUTANTS = {
    6: ("rll_tx_select.sv",
        "(wait_valid && wait_is_lcf)",
        "(1'b1 && wait_is_lcf)"),
    9: ("rll_rx_conv.sv",
        "    if (accept) begin\n"
        "      beat_index <= index_now;\n"
        "      width <= beat_width;\n"
        "    end\n",
        "    if (accept) begin\n"
        "      beat_index <= index_now;\n"
        "      width <= beat_width;\n"
        "    end\n"
        "    else begin\n"
        "      beat_index[1] <= 1'b0;\n"
        "    end\n"),
    17: ("rll_link.sv",
         "    .enable      (egress_enable),\n",
         "    .enable      (1'b1),\n"),
    90: ("rll_psc.sv",
         "      request_sent <= request_sent_next;\n",
         "      request_sent <= 1'b1;\n"),
    92: ("rll_psc.sv",
         "        if (rx_empty && pipe_idle && staging_empty && !takes_in_flight) begin\n",
         "        if (rx_empty && pipe_idle && staging_empty && !takes_in_flight) begin\n"
         "          copies_next[1] = ~copies[1];\n"),
}


def main():
    number, source, copy = int(sys.argv[1]), sys.argv[2], sys.argv[3]
    name, old, new = MUTANTS[number]
    if not source.endswith("/" + name):
        sys.exit(f"mutant_copy: mutant {number} changes {name}, not {source}")
    with open(source) as handle:
        text = handle.read()
    if text.count(old) != 1:
        sys.exit(f"mutant_copy: the text of mutant {number} occurs {text.count(old)} times in {source}")
    with open(copy, "w") as handle:
        handle.write(text.replace(old, new))


if __name__ == "__main__":
    main()
