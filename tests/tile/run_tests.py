#!/usr/bin/env python3
"""Build and run the tile unit benches and tile bench, and print one PASS or FAIL line."""

import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
RTL = ["csi_tile_pkg", "csi_clock_gate", "csi_cmul", "csi_scalar_mul", "csi_cordic", "csi_corr", "csi_rotate",
       "csi_norm", "csi_beam", "csi_chain", "csi_tile_mem", "csi_pass", "csi_tile_ctrl", "csi_tile"]
ICG = os.path.join(ROOT, "tests", "models", "ICGx1_ASAP7_75t_R.sv")
UNITS = {
    "solver": ["csi_tile_pkg", "csi_clock_gate", "csi_corr", "csi_scalar_mul", "csi_cordic"],
    "norm": ["csi_tile_pkg", "csi_clock_gate", "csi_norm"],
    "rotate": ["csi_tile_pkg", "csi_clock_gate", "csi_cmul", "csi_rotate"],
}
VECTORS = {"solver": 4000, "norm": 1000, "rotate": 4000}

# Hex digit of the first vector changed by the bad-input check: the skip flag, the first row rank, the last output
CORRUPT_DIGIT = {"solver": -25, "norm": -80, "rotate": -3}
# Name, seed, matrix kinds, skip fractions and the sweeps that every subband must run in the model (0 for any)
OWN_CASES = [
    ("random_mix", 11, "random,zero,rank1,zero_row,orthogonal,equal_rows", "256,0,65535", 0),
    ("corners", 12, "weak,extreme,two_zero_rows,strong,weak,random", "0,4096,1", 0),
    ("late_pairs", 13, "zero_rows_0_1,zero_rows_0_2", "0", 6),
]

# A COEFF this many cycles after slot 0 is FULL, then a WIDEBAND_FREE at each of these cycles after FULL, in slot 0's
# sweeps, or for -1 after slot 0 is normalized
EARLY_COEFF = 300
REOPEN = [400, 3400, -1]

RTL_DIR = os.path.join(ROOT, "rtl")


def rtl(names):
    return [os.path.join(RTL_DIR, name + ".sv") for name in names]


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    with open(log) as handle:
        return result.returncode, handle.read()


def verilate(top, sources, directory, params=()):
    if shutil.which("verilator") is None:
        raise SystemExit("FAIL tile tests: verilator not found")
    shutil.rmtree(directory, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "3",
               "--top-module", top, "-Mdir", directory, "-o", "tb"] + list(params) + sources
    code, text = run(command, directory + ".log")
    binary = os.path.join(directory, "tb")
    if code != 0 or not os.path.exists(binary):
        print(text[-2000:])
        raise SystemExit("FAIL tile tests: %s did not build" % top)
    return binary


def verdict(text, label, results, run_name=None):
    match = re.search(r"^(PASS|FAIL).*$", text, re.MULTILINE)
    line = match.group(0) if match else "FAIL %s: no verdict (crash or timeout)" % label
    if re.search(r"%Error|Assertion failed", text):
        line = "FAIL %s: assertion or simulator error" % label
    print("  " + line + (" (%s)" % run_name if run_name else ""), flush=True)
    results.append(line.startswith("PASS"))
    return line.startswith("PASS")


def corrupt(source, target, field_digit):
    """Copy a vector file with one expected digit changed in its first line."""
    with open(source) as handle:
        lines = handle.readlines()
    digits = list(lines[0].strip())
    digits[field_digit] = "%x" % (int(digits[field_digit], 16) ^ 1)
    lines[0] = "".join(digits) + "\n"
    with open(target, "w") as handle:
        handle.writelines(lines)


def main():
    global RTL_DIR
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "tile_rtl", "tests"))
    parser.add_argument("--rtl", default=RTL_DIR, help="folder of the RTL sources")
    parser.add_argument("--cmul", default="1,2,3")
    parser.add_argument("--quick", action="store_true", help="CMUL_COUNT 2 only, fewer cases")
    parser.add_argument("--bad-input", action="store_true", help="check that every bench fails on a corrupted expectation")
    args = parser.parse_args()
    RTL_DIR = os.path.abspath(args.rtl)
    print("RTL from %s" % RTL_DIR, flush=True)
    os.makedirs(os.path.join(args.build, "cases"), exist_ok=True)
    cmul_values = [2] if args.quick else [int(c) for c in args.cmul.split(",")]
    results = []

    # Model vectors for the unit benches
    print("generating unit vectors from the model", flush=True)
    vectors = os.path.join(args.build, "vectors")
    code, text = run([sys.executable, os.path.join(HERE, "gen_unit_vectors.py"), "--out", vectors], os.path.join(args.build, "vectors.log"))
    print("  " + text.strip().splitlines()[-1], flush=True)
    if code != 0:
        raise SystemExit("FAIL tile tests: unit vector generation failed")

    for unit, modules in UNITS.items():
        print("unit bench %s" % unit, flush=True)
        binary = verilate("tb_" + unit, rtl(modules) + [ICG, os.path.join(HERE, "tb_%s.sv" % unit)], os.path.join(args.build, "unit_" + unit))
        plusargs = ["+vectors=" + os.path.join(vectors, unit + ".hex"), "+count=%d" % VECTORS[unit]]
        code, text = run([binary] + plusargs, os.path.join(args.build, "unit_%s.run.log" % unit))
        verdict(text, "unit bench " + unit, results)
        if args.bad_input:
            bad = os.path.join(args.build, "bad_%s.hex" % unit)
            corrupt(os.path.join(vectors, unit + ".hex"), bad, CORRUPT_DIGIT[unit])
            code, text = run([binary, "+vectors=" + bad, "+count=%d" % VECTORS[unit]], os.path.join(args.build, "bad_%s.log" % unit))
            failed = "FAIL" in text
            print("  %s unit bench %s on a corrupted expectation" % ("PASS" if failed else "FAIL", unit), flush=True)
            results.append(failed)

    # The same unit benches in Icarus, on the first 500 vectors
    if shutil.which("iverilog") is None:
        raise SystemExit("FAIL tile tests: iverilog not found")
    for unit, modules in UNITS.items():
        print("unit bench %s in Icarus" % unit, flush=True)
        binary = os.path.join(args.build, "icarus_" + unit)
        code, text = run(["iverilog", "-g2012", "-o", binary, "-s", "tb_" + unit] + rtl(modules) + [ICG, os.path.join(HERE, "tb_%s.sv" % unit)],
                         binary + ".build.log")
        if code != 0:
            print(text[-2000:])
            raise SystemExit("FAIL tile tests: Icarus did not build tb_%s" % unit)
        code, text = run(["vvp", "-n", binary, "+vectors=" + os.path.join(vectors, unit + ".hex"), "+count=500"], binary + ".run.log")
        verdict(text, "Icarus unit bench " + unit, results)

    # Tile cases: own random and corner cases, then every generated case in tests/cases
    cases = []
    for name, seed, kinds, fractions, sweeps in OWN_CASES[:1] if args.quick else OWN_CASES:
        out = os.path.join(args.build, "cases", name)
        code, text = run([sys.executable, os.path.join(HERE, "gen_tile_case.py"), "--out", out, "--seed", str(seed), "--reports", "3",
                          "--tile", "3", "--kinds", kinds, "--fractions", fractions, "--sweeps", str(sweeps)], out + ".log")
        if code != 0:
            raise SystemExit("FAIL tile tests: case %s not generated" % name)
        cases.append((name, out, 3, 3))

    # One report of six-sweep subbands for the dropped COEFF
    late_coeff = os.path.join(args.build, "cases", "late_coeff")
    code, text = run([sys.executable, os.path.join(HERE, "gen_tile_case.py"), "--out", late_coeff, "--seed", "14", "--reports", "1",
                      "--tile", "5", "--kinds", "random", "--fractions", "0", "--sweeps", "6"], late_coeff + ".log")
    if code != 0:
        raise SystemExit("FAIL tile tests: case late_coeff not generated")
    generated = sorted(os.listdir(os.path.join(ROOT, "tests", "cases"))) if os.path.isdir(os.path.join(ROOT, "tests", "cases")) else []
    if not generated:
        raise SystemExit("FAIL tile tests: no generated cases in tests/cases")
    for index, name in enumerate(generated[:3] if args.quick else generated):
        tile = index % 8
        out = os.path.join(args.build, "cases", "%s_t%d" % (name, tile))
        code, text = run([sys.executable, os.path.join(HERE, "case_to_tile.py"), "--case", os.path.join(ROOT, "tests", "cases", name),
                          "--tile", str(tile), "--out", out], out + ".log")
        if code != 0:
            raise SystemExit("FAIL tile tests: case %s not converted" % name)
        with open(os.path.join(out, "reports")) as handle:
            cases.append((name, out, int(handle.read()), tile))

    for cmul in cmul_values:
        print("tile bench at CMUL_COUNT %d" % cmul, flush=True)
        binary = verilate("tb_csi_tile", rtl(RTL) + [ICG, os.path.join(HERE, "tb_csi_tile.sv")], os.path.join(args.build, "tile_%d" % cmul),
                          ["-GCMUL_COUNT=%d" % cmul])
        for n, (name, out, reports, tile) in enumerate(cases):
            plusargs = ["+case=" + out, "+reports=%d" % reports, "+tile=%d" % tile, "+seed=%d" % (n + 1)]
            code, text = run([binary] + plusargs, os.path.join(args.build, "tile_%d_%s.log" % (cmul, name)))
            verdict(text, "tile %d case %s" % (tile, name), results, "tile %d, %s" % (tile, name))
        for reopen in REOPEN:
            plusargs = ["+case=" + late_coeff, "+reports=1", "+tile=5", "+seed=%d" % reopen, "+early_coeff=%d" % EARLY_COEFF, "+reopen=%d" % reopen]
            code, text = run([binary] + plusargs, os.path.join(args.build, "tile_%d_late_coeff_%d.log" % (cmul, reopen)))
            when = "FULL + %d" % reopen if reopen >= 0 else "slot 0 normalized + 1000"
            verdict(text, "tile 5 case late_coeff", results, "tile 5, late_coeff, window opened again at " + when)
        if args.bad_input:
            name, out, reports, tile = cases[0]
            bad = os.path.join(args.build, "cases", "bad_" + name)
            shutil.copytree(out, bad, dirs_exist_ok=True)
            corrupt(os.path.join(out, "words.hex"), os.path.join(bad, "words.hex"), -1)
            code, text = run([binary, "+case=" + bad, "+reports=1", "+tile=%d" % tile], os.path.join(args.build, "bad_tile.log"))
            failed = "FAIL" in text
            print("  %s tile bench on a corrupted expectation" % ("PASS" if failed else "FAIL"), flush=True)
            results.append(failed)

    # Four-state reset at the specification's minimum length, from all flops unknown
    for cmul in cmul_values:
        print("reset bench in Icarus at CMUL_COUNT %d" % cmul, flush=True)
        binary = os.path.join(args.build, "icarus_reset_%d" % cmul)
        code, text = run(["iverilog", "-g2012", "-o", binary, "-s", "tb_reset", "-P", "tb_reset.CMUL_COUNT=%d" % cmul] + rtl(RTL)
                         + [ICG, os.path.join(HERE, "tb_reset.sv")], binary + ".build.log")
        if code != 0:
            print(text[-2000:])
            raise SystemExit("FAIL tile tests: Icarus did not build the reset bench")
        code, text = run(["vvp", "-n", binary], binary + ".run.log")
        verdict(text, "reset bench", results)
        if args.bad_input:
            code, text = run(["vvp", "-n", binary, "+reset_cycles=0"], binary + ".bad.log")
            failed = "FAIL" in text
            print("  %s reset bench without a reset" % ("PASS" if failed else "FAIL"), flush=True)
            results.append(failed)

    # One case through Icarus as well
    print("tile bench in Icarus at CMUL_COUNT 2", flush=True)
    icarus = os.path.join(args.build, "icarus_tb")
    code, text = run(["iverilog", "-g2012", "-o", icarus, "-s", "tb_csi_tile", "-P", "tb_csi_tile.CMUL_COUNT=2"] + rtl(RTL)
                     + [ICG, os.path.join(HERE, "tb_csi_tile.sv")], icarus + ".build.log")
    if code != 0:
        print(text[-2000:])
        raise SystemExit("FAIL tile tests: Icarus did not build the bench")
    name, out, reports, tile = cases[0]
    code, text = run(["vvp", "-n", icarus, "+case=" + out, "+reports=1", "+tile=%d" % tile], icarus + ".run.log")
    verdict(text, "Icarus tile %d case %s" % (tile, name), results, "tile %d, %s" % (tile, name))

    passed = sum(results)
    if passed == len(results):
        print("PASS tile tests: %d of %d checks passed" % (passed, len(results)))
    else:
        print("FAIL tile tests: %d of %d checks failed" % (len(results) - passed, len(results)))
        sys.exit(1)


if __name__ == "__main__":
    main()
