#!/usr/bin/env python3
"""Plant one named fault in a copy of the filter RTL; fail if its pattern is not found exactly once."""
import pathlib
import sys

FAULTS = {
    # rounding constant one bit too low
    "round": ("filter_cell.sv", "<<< (E_SHIFT - 1)", "<<< (E_SHIFT - 2)"),
    # the bank is decided one crossing late
    "swap": ("filter_array.sv", "(xb_xnum == decision)", "(xb_xnum == decision + 1)"),
    # mixed-bank flag ignores the oldest sample of the window
    "mixed": ("filter_array.sv", "(bank_history != {3{bank_next}})", "(bank_history[1:0] != {2{bank_next}})"),
    # the restored bank is ignored
    "restore": ("filter_array.sv", "bank_next_d     = cells_state_bank;", "bank_next_d     = 1'b0;"),
    # the operand is cleared with the ok bit of the previous crossing
    "oklag": ("filter_cell.sv", "(OK_LAG == C_R ? ok_in : ok_q)", "(OK_LAG == C_R ? ok_q : ok_q)"),
    # the register side restores bank 0 whatever it last saw
    "kept": ("filter_regs.sv", ".data_src   (kept_bank),", ".data_src   (1'b0),"),
    # the select adder's carry generate term reads the select input
    "adder": ("filter_cell.sv", "16'b0101_1001_0110_1010", "16'b0101_1001_0110_1110"),
    # the swap command crosses without its valid bit, so an Ethernet reset can pass on the reset word
    "valid": ("filter_regs.sv", "cdc_bus #(.WIDTH(XNUM_W + 1), .VALID_BIT(1'b1)) swap_bus",
              "cdc_bus #(.WIDTH(XNUM_W + 1), .VALID_BIT(1'b0)) swap_bus"),
    # one band's copy of the bank state ignores the swap hit
    "band": ("filter_array.sv", "if (band_swap_hit[g]) band_bank_d[g] = ~band_bank[g];",
             "if (band_swap_hit[g]) band_bank_d[g] = band_bank[g] ^ (g == 1 ? 1'b0 : 1'b1);"),
    # the leading crossing number is too close to cover the command crossing
    "lead": ("filter_unit.sv", "parameter int XNUM_LEAD   = 16", "parameter int XNUM_LEAD   = 1"),
}


def main():
    name, folder = sys.argv[1], pathlib.Path(sys.argv[2])
    file_name, pattern, replacement = FAULTS[name]
    path = folder / file_name
    text = path.read_text()
    if text.count(pattern) != 1:
        sys.exit(f"fault {name}: pattern found {text.count(pattern)} times in {file_name}")
    path.write_text(text.replace(pattern, replacement))
    print(f"fault {name} planted in {file_name}")


if __name__ == "__main__":
    main()
