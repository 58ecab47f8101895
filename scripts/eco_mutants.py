#!/usr/bin/env python3
# ===================================================================
# eco_mutants.py  Mutants of the rounding change against the bench
# ===================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Each mutant changes one expression of the new logic: the sticky bit,
# the increment and the ID value
LANE = "rtl/sce_requant_lane.sv"
REGS = "rtl/sce_axil_regs.sv"
MUTANTS = [
    ("sticky_reset_one",     LANE, "sticky = 1'b0;", "sticky = 1'b1;"),
    ("coarse_last_step",     LANE, "step = 1; step < 6;", "step = 1; step < 5;"),
    ("coarse_first_step",    LANE, "step = 1; step < 6;", "step = 2; step < 6;"),
    ("coarse_mask_short",    LANE, "(50'b1 << (8 * step)) - 50'b1", "(50'b1 << (8 * step - 1)) - 50'b1"),
    ("coarse_compare",       LANE, "(50'b1 << (8 * step)) - 50'b1)) != '0", "(50'b1 << (8 * step)) - 50'b1)) == '0"),
    ("coarse_and",           LANE, "sticky = sticky | ((doubled", "sticky = sticky & ((doubled"),
    ("fine_last_step",       LANE, "step = 1; step < 8;", "step = 1; step < 7;"),
    ("fine_mask_short",      LANE, "(8'b1 << step) - 8'b1", "(8'b1 << (step - 1)) - 8'b1"),
    ("fine_compare",         LANE, "(8'b1 << step) - 8'b1)) != '0", "(8'b1 << step) - 8'b1)) == '0"),
    ("fine_and",             LANE, "sticky = sticky | ((coarse_shifted", "sticky = sticky & ((coarse_shifted"),
    ("increment_and",        LANE, "round_bit & (~negative | sticky)", "round_bit & (~negative & sticky)"),
    ("increment_sign",       LANE, "round_bit & (~negative | sticky)", "round_bit & (negative | sticky)"),
    ("increment_no_sticky",  LANE, "round_bit & (~negative | sticky)", "round_bit & ~negative"),
    ("increment_old_rule",   LANE, "round_bit & (~negative | sticky)", "round_bit"),
    ("id_old_value",         REGS, "32'h5CE0_0101", "32'h5CE0_0100"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="patched copy: rtl/, tb/ and tools/ below it")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tests", default="requant,registers")
    parser.add_argument("--only", help="comma-separated mutant names")
    options = parser.parse_args()
    source = os.path.abspath(options.source)
    out = os.path.abspath(options.out)

    chosen = [mutant for mutant in MUTANTS if not options.only or mutant[0] in options.only.split(",")]
    caught = 0
    for name, path, before, after in chosen:
        work = os.path.join(out, name)
        shutil.rmtree(work, ignore_errors=True)
        shutil.copytree(source, work, ignore=shutil.ignore_patterns("build"))
        target = os.path.join(work, path)
        with open(target) as handle:
            text = handle.read()
        if text.count(before) != 1:
            print(f"MUTANT ERROR {name}: '{before}' found {text.count(before)} times in {path}")
            return 2
        with open(target, "w") as handle:
            handle.write(text.replace(before, after))
        log = os.path.join(work, "run.log")
        status = subprocess.call([os.path.join(work, "tools/run_sim.sh"), "tb/bench.f", "rognac_sce_tb", log, "1",
                                  f"+test={options.tests}", "+period_ns=0.709"], cwd=work)
        with open(log, errors="replace") as handle:
            lines = [line.strip() for line in handle if line.strip() and not line.startswith("- ")]
        passed = status == 0 and lines and lines[-1] == "BENCH PASS" and not any("BENCH FAIL" in line for line in lines)
        errors = [line for line in lines if re.search(r"BENCH (ERROR|FAIL)", line)]
        if passed:
            print(f"MUTANT SURVIVED {name}")
        else:
            caught += 1
            print(f"MUTANT CAUGHT {name}: {errors[0][:140] if errors else 'exit %d' % status}")
    print(f"MUTANTS {'PASS' if caught == len(chosen) else 'FAIL'} {caught} of {len(chosen)} caught")
    return 0 if caught == len(chosen) else 1


if __name__ == "__main__":
    sys.exit(main())
