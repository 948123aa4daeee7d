import argparse
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import decoder_schedule
import gen_reliability_rom
import gossamer_model as gm

HARNESS = ROOT / "tb" / "builder_harness.sv"
BUILDER = ROOT / "rtl" / "polar_frozen_builder.sv"
TIME_LIMIT = 900


def supported_codes():
    for al_code in range(4):
        for A in range(1, 129):
            params = gm.code_params(A, al_code)
            if params["fits"]:
                yield params


def write_codes(folder, codes):
    rows = ", ".join("'{%d, %d, %d, %d, %d}" % (p["n"], p["K"], p["E"], int(p["mode"] == "puncturing"),
                                                 int(p["mode"] == "shortening")) for p in codes)
    (folder / "codes.svh").write_text("localparam int CODES = %d;\nint CODE_LIST [%d][5] = '{%s};\n"
                                      % (len(codes), len(codes), rows))


def simulate(folder, order, codes):
    """Builds and runs the harness; returns the BUILD lines or raises RuntimeError."""
    if shutil.which("verilator") is None:
        raise RuntimeError("verilator is not installed")
    (folder / "polar_reliability_rom.sv").write_text(gen_reliability_rom.rom_text(order))
    write_codes(folder, codes)
    command = ["verilator", "--binary", "-j", "1", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "builder_harness", "-I%s" % folder, "-Mdir", str(folder / "build"),
               "-o", "harness", str(HARNESS), str(BUILDER), str(folder / "polar_reliability_rom.sv")]
    built = subprocess.run(command, capture_output=True, text=True, timeout=TIME_LIMIT)
    if built.returncode != 0:
        raise RuntimeError("verilator failed: %s" % built.stderr.strip().splitlines()[-1:])
    ran = subprocess.run([str(folder / "build" / "harness")], capture_output=True, text=True, timeout=TIME_LIMIT)
    if ran.returncode != 0:
        raise RuntimeError("the harness stopped with code %d" % ran.returncode)
    return [line for line in ran.stdout.splitlines() if line.startswith("BUILD ")]


def compare(lines, codes):
    problems = []
    if len(lines) != len(codes):
        problems.append("%d builds reported for %d codes" % (len(lines), len(codes)))
    for line, params in zip(lines, codes):
        head, positions = line[len("BUILD "):].split(":")
        n, K, E, cycles = (int(field) for field in head.split())
        if (n, K, E) != (params["n"], params["K"], params["E"]):
            problems.append("unparsed line: %s" % line[:60])
            continue
        if [int(p) for p in positions.split()] != gm.information_set(K, E, params["N"]):
            problems.append("N %d K %d E %d: information set differs from the model" % (params["N"], K, E))
        expected = decoder_schedule.build_cycles(K, E, params["N"])
        if cycles != expected:
            problems.append("N %d K %d E %d: %d cycles against %d" % (params["N"], K, E, cycles, expected))
    return problems


def run(order):
    codes = list(supported_codes())
    folder = Path(tempfile.mkdtemp(prefix="check_builder_"))
    try:
        return compare(simulate(folder, order, codes), codes), len(codes)
    except (RuntimeError, OSError, ValueError, subprocess.TimeoutExpired) as error:
        return ["%s: %s" % (type(error).__name__, error)], len(codes)
    finally:
        shutil.rmtree(folder, ignore_errors=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bad", action="store_true", help="swap two ranks of the ROM, which must fail the check")
    arguments = parser.parse_args()
    order = gm.reliability_order()
    if arguments.bad:
        order[100], order[101] = order[101], order[100]
    problems, count = run(order)
    for problem in problems[:10]:
        print("FAIL  %s" % problem)
    if len(problems) > 10:
        print("FAIL  and %d more" % (len(problems) - 10))
    if arguments.bad:
        if problems:
            print("check_builder --bad: the check failed on a ROM with ranks 100 and 101 swapped, as it must")
            print("1 passed, 0 failed")
            return 0
        print("check_builder --bad: the check passed a ROM with ranks 100 and 101 swapped")
        print("0 passed, 1 failed")
        return 1
    if not problems:
        print("PASS  %d codes: the released builder with the generated ROM gives the model's information set "
              "and build cycles" % count)
    print("%d passed, %d failed" % (0 if problems else 1, 1 if problems else 0))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
