# ----------------------------------------------------------------------------
# rom_gen.py : writes the schedule table as SystemVerilog
# ----------------------------------------------------------------------------
"""Writes rtl/riftia_schedule_rom.sv from the schedule program for LANES 2..6."""

import argparse
import importlib
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import engine  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_OUTPUT = os.path.join(ROOT, "rtl", "riftia_schedule_rom.sv")


def build(program, lanes):
    """The program object of the named schedule ('esprit' or 'example')."""
    if program == "example":
        return engine.example_program(lanes)
    module = importlib.import_module("esprit_program")
    return module.build_program(lanes)


def render(tables, program):
    """The ROM module for {lanes: words}; LANES selects one table at elaboration."""
    rule = "// " + "-" * 76
    counts = ", ".join("%d: %d" % (lanes, len(words)) for lanes, words in sorted(tables.items()))
    lines = [
        rule,
        "// riftia_schedule_rom.sv : schedule table (generated, do not edit)",
        rule,
        "// Written by model/rom_gen.py from the %s program; words per LANES value: %s."
        % (program, counts),
        "module riftia_schedule_rom #(",
        "  parameter int LANES = %d" % min(tables),
        ") (",
        "  input  logic        clk,",
        "  input  logic        enable,",
        "  input  logic [9:0]  address,",
        "  output logic [63:0] word",
        ");",
        "",
        "  logic [63:0] table_word;",
        "",
    ]
    for index, (lanes, words) in enumerate(sorted(tables.items())):
        keyword = "if" if index == 0 else "end else if"
        lines += [
            "  %s (LANES == %d) begin : g_lanes_%d" % (keyword, lanes, lanes),
            "    always_comb begin",
            "      case (address)",
        ]
        for address, value in enumerate(words):
            if value:
                lines.append("        10'd%-4d: table_word = 64'h%016x;" % (address, value))
        lines += [
            "        default: table_word = 64'h0000000000000000;",
            "      endcase",
            "    end",
        ]
    lines += [
        "  end else begin : g_no_table",
        "    // The table exists for the lane counts above only.",
        "    always_comb begin",
        "      table_word = 64'h0000000000000000;",
        "      assert (LANES == 0);",
        "    end",
        "  end",
        "",
        "  always_ff @(posedge clk) begin",
        "    if (enable) begin",
        "      word <= table_word;",
        "    end",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="write the schedule table")
    parser.add_argument("--lanes", type=int, nargs="*", default=[2, 3, 4, 5, 6])
    parser.add_argument("--program", choices=("esprit", "example"), default="esprit")
    parser.add_argument("--output", default=DEFAULT_OUTPUT)
    arguments = parser.parse_args()
    tables = {}
    for lanes in arguments.lanes:
        words = build(arguments.program, lanes).words()
        if len(words) > engine.TABLE_WORDS:
            raise SystemExit("schedule table has %d words, more than %d" % (len(words), engine.TABLE_WORDS))
        tables[lanes] = words
    with open(arguments.output, "w") as handle:
        handle.write(render(tables, arguments.program))
    print("%s: %s" % (arguments.output, ", ".join("LANES %d %d words" % (lanes, len(words))
                                                   for lanes, words in sorted(tables.items()))))


if __name__ == "__main__":
    main()
