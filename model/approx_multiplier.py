#!/usr/bin/env python3
import os
import pathlib
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import bfr_double
import bfr_model
from channel import CASES, case_report

COLUMN_CHOICES = (4, 6, 8, 10, 12)


def partial_product_bits(columns):
    return columns * (columns + 1) // 2


def main(argv):
    columns_list = [int(value) for value in argv[1:]] or list(COLUMN_CHOICES)
    names = [case[0] for case in CASES]
    exact = {}
    reference = {}
    for name in names:
        case = case_report(name)
        result = bfr_model.process_report(case["beats"], case["n0"])
        exact[name] = (case, bfr_double.fixed_outputs(result["outputs"]))
        reference[name] = bfr_double.reference_outputs(result["indices"], case["n0"])

    print(f"{'columns':>7s} {'OR bits':>7s} " + " ".join(f"{name:>7s}" for name in names) + f" {'worst':>7s} {'vs double':>9s}")
    for columns in columns_list:
        multiply = bfr_model.approximate_multiplier(columns)
        against_exact = []
        against_double = []
        for name in names:
            case, exact_outputs = exact[name]
            result = bfr_model.process_report(case["beats"], case["n0"], multiply)
            outputs = bfr_double.fixed_outputs(result["outputs"])
            against_exact.append(bfr_double.error_vector_db(outputs, exact_outputs))
            against_double.append(bfr_double.error_vector_db(outputs, reference[name]))
        figures = " ".join(f"{value:7.1f}" for value in against_exact)
        print(f"{columns:7d} {partial_product_bits(columns):7d} {figures} {max(against_exact):7.1f} {max(against_double):9.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
