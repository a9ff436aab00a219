#!/usr/bin/env python3
"""Deliberate errors in the butterfly unit, each of which the testbench must catch."""

import argparse
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))

# (name, text in bfr_bfly_unit.sv, replacement)
MUTANTS = [
    ("load word not bit-reversed",
     "assign load_word = bitrev5(load_index);",
     "assign load_word = load_index;"),
    ("k1 without the unit offset",
     "k1_s1            <= k1_base + UNIT_OFFSET;",
     "k1_s1            <= k1_base;"),
    ("twiddle rounding constant off by one",
     "assign twiddled_re = 17'((product_common - product_re + 31'd8192) >> 14);",
     "assign twiddled_re = 17'((product_common - product_re + 31'd8191) >> 14);"),
    ("load rounding constant off by one",
     "assign load_rounded_im = 16'((load_product_common + load_product_im + 30'd8192) >> 14);",
     "assign load_rounded_im = 16'((load_product_common + load_product_im + 30'd8191) >> 14);"),
    ("low twiddle byte taken as signed",
     "assign twiddle_im_low    = {1'b0, twiddle_im_s2[7:0]};",
     "assign twiddle_im_low    = {twiddle_im_s2[7], twiddle_im_s2[7:0]};"),
    ("load operand difference reversed",
     "load_data_difference_s3 <= 17'(signed'(load_data_s2[31:16])) - 17'(signed'(load_data_s2[15:0]));",
     "load_data_difference_s3 <= 17'(signed'(load_data_s2[15:0])) - 17'(signed'(load_data_s2[31:16]));"),
    ("positive saturation one below full scale",
     "sat16 = 16'h7fff;",
     "sat16 = 16'h7ffe;"),
    ("negative saturation missing",
     "end else if (value < -19'sd32768) begin",
     "end else if (value < -19'sd65536) begin"),
    ("combine without its halving",
     "scale_s2              <= bf_scale_s1 | cb_valid_s1;",
     "scale_s2              <= bf_scale_s1;"),
    ("combine output one cycle early",
     "assign cb_out_valid = cb_valid_s5;",
     "assign cb_out_valid = cb_valid_s4;"),
    ("butterfly written back one cycle early",
     "assign half_butterfly_write[0] = bf_valid_s6 & ~half_s6;",
     "assign half_butterfly_write[0] = bf_valid_s5 & ~half_s5;"),
    ("butterfly results swapped between banks",
     "bank0_result_s6 <= low_bank_s5 ? result_b_s5 : result_a_s5;",
     "bank0_result_s6 <= low_bank_s5 ? result_a_s5 : result_b_s5;"),
    ("bank of the low word from bit 0",
     "assign pair_low_bank    = ^bf_index_s1;",
     "assign pair_low_bank    = bf_index_s1[0];"),
    ("drain takes the butterfly's bank entry",
     "assign half1_read_entry[0] = half1_butterfly_read ? pair_bank0_entry : other_read_entry;",
     "assign half1_read_entry[0] = pair_bank0_entry;"),
    ("inverse flag ignored",
     "assign request_inverse       = cb_valid | bf_inverse;",
     "assign request_inverse       = cb_valid;"),
    ("word gate open for every entry of its bank",
     ".enable (half_write[half][bank] && half_write_entry[half][bank] == 4'(entry)),",
     ".enable (half_write[half][bank]),"),
    ("word gate open for a write to either bank",
     ".enable (half_write[half][bank] && half_write_entry[half][bank] == 4'(entry)),",
     ".enable ((half_write[half][0] | half_write[half][1]) && half_write_entry[half][bank] == 4'(entry)),"),
    ("word gates open during reset",
     "          .rst_n  (1'b1),",
     "          .rst_n  (rst_n),"),
    ("valid pipeline without reset",
     "      bf_valid_s2 <= 1'b0;\n      cb_valid_s2 <= 1'b0;",
     "      bf_valid_s2 <= bf_valid_s1;\n      cb_valid_s2 <= cb_valid_s1;"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--vectors", required=True)
    parser.add_argument("--unit", type=int, default=5)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("sources", nargs="+")
    arguments = parser.parse_args()

    unit_source = next(path for path in arguments.sources if path.endswith("bfr_bfly_unit.sv"))
    with open(unit_source) as stream:
        original = stream.read()

    survivors = 0
    for number, (name, text, replacement) in enumerate(MUTANTS):
        folder = os.path.join(arguments.build, f"mutant{number}")
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        if original.count(text) != 1:
            print(f"FAIL {name}: the text to change is not found exactly once")
            survivors += 1
            continue
        mutated = os.path.join(folder, "bfr_bfly_unit.sv")
        with open(mutated, "w") as stream:
            stream.write(original.replace(text, replacement))
        sources = [mutated if path == unit_source else path for path in arguments.sources]
        build = subprocess.run(
            arguments.verilator.split() + [
                "--binary", "--timing", "-Wno-fatal", "--threads", "1", "-j", str(arguments.jobs),
                f"-GUNIT={arguments.unit}", "--top-module", "bfly_tb", "--Mdir",
                os.path.join(folder, "obj")] + sources + [os.path.join(HERE, "bfly_tb.sv")],
            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        if build.returncode != 0:
            print(f"FAIL {name}: the mutant does not build")
            survivors += 1
            continue
        run = subprocess.run(
            [os.path.join(folder, "obj", "Vbfly_tb"), f"+vectors={arguments.vectors}",
             "+verilator+rand+reset+2", "+verilator+seed+1"],
            capture_output=True, text=True, timeout=120)
        summary = [line for line in run.stdout.splitlines() if "mismatches" in line and
                   not line.endswith(" 0 mismatches")]
        if run.returncode == 0:
            print(f"FAIL {name}: the testbench passes")
            survivors += 1
        else:
            print(f"caught {name}: " + "; ".join(summary))

    print(f"{len(MUTANTS) - survivors} passed, {survivors} failed")
    return 1 if survivors else 0


if __name__ == "__main__":
    sys.exit(main())
