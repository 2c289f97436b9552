# ----------------------------------------------------------------------------
# rom_gen.py : writes the schedule table as SystemVerilog
# ----------------------------------------------------------------------------
"""Writes rtl/riftia_schedule_rom.sv from the schedule program for one LANES."""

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


def render(words, lanes, program):
    rule = "// " + "-" * 76
    lines = [
        rule,
        "// riftia_schedule_rom.sv : schedule table (generated, do not edit)",
        rule,
        "// Written by model/rom_gen.py from the %s program for LANES = %d, %d words."
        % (program, lanes, len(words)),
        "module riftia_schedule_rom #(",
        "  parameter int LANES = %d" % lanes,
        ") (",
        "  input  logic        clk,",
        "  input  logic        enable,",
        "  input  logic [9:0]  address,",
        "  output logic [63:0] word",
        ");",
        "",
        "  localparam int PROGRAM_LANES = %d;" % lanes,
        "",
        "  logic [63:0] table_word;",
        "",
        "  // The table is built for one lane count.",
        "  always_comb begin",
        "    assert (LANES == PROGRAM_LANES);",
        "  end",
        "",
        "  always_comb begin",
        "    case (address)",
    ]
    for address, value in enumerate(words):
        if value:
            lines.append("      10'd%-4d: table_word = 64'h%016x;" % (address, value))
    lines += [
        "      default: table_word = 64'h0000000000000000;",
        "    endcase",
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
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--program", choices=("esprit", "example"), default="esprit")
    parser.add_argument("--output", default=DEFAULT_OUTPUT)
    arguments = parser.parse_args()
    program = build(arguments.program, arguments.lanes)
    words = program.words()
    if len(words) > engine.TABLE_WORDS:
        raise SystemExit("schedule table has %d words, more than %d" % (len(words), engine.TABLE_WORDS))
    with open(arguments.output, "w") as handle:
        handle.write(render(words, arguments.lanes, arguments.program))
    print("%s: %d words for LANES = %d" % (arguments.output, len(words), arguments.lanes))


if __name__ == "__main__":
    main()
