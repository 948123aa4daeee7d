import argparse
import ast
import csv
import sys
from importlib import metadata
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

SECOND_SOURCE = "sionna-no-rt"
SECOND_SEQUENCE = "sionna/phy/fec/polar/codes/polar_5G.csv"
SECOND_PATTERN = "sionna/phy/fec/polar/encoding.py"
SECOND_PATTERN_NAME = "p_il_max_table"

# CRC-24C as the specification writes it, for a column check that shares no code with the model
CRC_TERMS = (24, 23, 21, 20, 17, 15, 13, 12, 8, 4, 2, 1, 0)


# SOURCES

def first_source():
    import gossamer_model
    return list(gossamer_model.POLAR_SEQUENCE), list(gossamer_model.INTERLEAVER_PATTERN)


def second_source():
    # The package needs a deep-learning framework to import, so its two files are read, never run.
    distribution = metadata.distribution(SECOND_SOURCE)
    with open(distribution.locate_file(SECOND_SEQUENCE)) as handle:
        rows = [row for row in csv.reader(handle, delimiter=";") if row]
    if [int(row[0]) for row in rows] != list(range(len(rows))):
        raise ValueError("%s: reliability column out of order" % SECOND_SEQUENCE)
    sequence = [int(row[1]) for row in rows]
    tree = ast.parse(Path(distribution.locate_file(SECOND_PATTERN)).read_text())
    found = [node.value for node in ast.walk(tree) if isinstance(node, ast.Assign)
             and any(isinstance(target, ast.Name) and target.id == SECOND_PATTERN_NAME for target in node.targets)]
    if len(found) != 1:
        raise ValueError("%s: %d assignments to %s" % (SECOND_PATTERN, len(found), SECOND_PATTERN_NAME))
    return sequence, list(ast.literal_eval(found[0]))


def versions():
    parts = []
    for name in ("py3gpp", SECOND_SOURCE):
        try:
            parts.append("%s %s" % (name, metadata.version(name)))
        except metadata.PackageNotFoundError:
            parts.append("%s missing" % name)
    return ", ".join(parts)


# GENERATED ROMS

def rom_values(text, name):
    body = text[text.index(name + " ["):]
    body = body[body.index("'{") + 2:body.index("};")]
    return [int(item.split("'")[1][1:], 16 if "'h" in item else 10) for item in body.replace("\n", " ").split(",")]


def power_by_division(degree):
    poly = sum(1 << t for t in CRC_TERMS)
    value = 1 << degree
    while value.bit_length() > 24:
        value ^= poly << (value.bit_length() - 25)
    return value


# CHECKS

def permutation(values, size):
    if sorted(values) != list(range(size)):
        missing = sorted(set(range(size)) - set(values))
        return "not a permutation of 0..%d (missing %s)" % (size - 1, missing[:5])
    return None


def same(name, mine, other):
    if len(mine) != len(other):
        return "%d entries against %d in %s" % (len(mine), len(other), name)
    differ = [i for i, (a, b) in enumerate(zip(mine, other)) if a != b]
    if differ:
        return "%d entries differ from %s, first at %d (%d against %d)" % (
            len(differ), name, differ[0], mine[differ[0]], other[differ[0]])
    return None


def nested(sequence):
    import gen_reliability_rom
    from py3gpp.helper import generate_5g_ranking
    rom = rom_values(gen_reliability_rom.rom_text([q for q in reversed(sequence) if q < 512]), "ORDER")
    for size in (32, 64, 128, 256, 512):
        below = [q for q in sequence if q < size]
        if sorted(below) != list(range(size)):
            return "entries below %d are not 0..%d" % (size, size - 1)
        if [p for p in reversed(rom) if p < size] != below:
            return "the ROM's entries below %d differ from the sequence's" % size
        frozen, _ = generate_5g_ranking(0, size, sort=False)
        if [int(p) for p in frozen] != below:
            return "py3gpp's order for N = %d differs from the entries below %d" % (size, size)
    return None


def subset_order(sequence):
    # Setting a bit of a position's index never makes it less reliable in the standard's sequence.
    rank = {q: r for r, q in enumerate(sequence)}
    for index in range(len(sequence)):
        for bit in range(10):
            larger = index | (1 << bit)
            if larger != index and larger in rank and rank[larger] < rank[index]:
                return "position %d is less reliable than %d" % (larger, index)
    return None


def parity_after_payload(pattern):
    # With K = 164, each parity bit 140 + t follows every payload bit that it checks.
    where = {value: j for j, value in enumerate(pattern)}
    for t in range(24):
        checked = [i for i in range(140) if (power_by_division(163 - i) >> (23 - t)) & 1]
        if any(where.get(i, -1) > where.get(140 + t, -1) for i in checked):
            return "parity bit %d comes before a payload bit that it checks" % t
    return None


def crc_roms(pattern):
    import gen_crc_rom
    degrees = rom_values(gen_crc_rom.interleaver_text(pattern), "DEGREE")
    if degrees != [163 - p for p in pattern]:
        return "the interleaver ROM is not 163 - P(j)"
    # K is at most 152, so the column ROM holds degrees 0 to 151.
    columns = rom_values(gen_crc_rom.column_text(), "COLUMN")
    if columns != [power_by_division(degree) for degree in range(152)]:
        return "a column differs from x^degree mod g(x) by long division"
    return None


def guarded(check, *tables):
    # A check that stops on an exception fails with the exception's text.
    try:
        return check(*tables)
    except Exception as error:
        return "%s: %s" % (type(error).__name__, error or "raised")


def run_checks(sequence, pattern):
    try:
        other_sequence, other_pattern = second_source()
        problem = None
    except (metadata.PackageNotFoundError, OSError, ValueError) as error:
        other_sequence = other_pattern = None
        problem = "%s: %s (python3 -m pip install --no-deps %s==2.2.0)" % (SECOND_SOURCE, error, SECOND_SOURCE)

    return [
        ("sequence permutation", guarded(permutation, sequence, 1024)),
        ("pattern permutation", guarded(permutation, pattern, 164)),
        ("sequence second source", problem or guarded(same, SECOND_SOURCE, sequence, other_sequence)),
        ("pattern second source", problem or guarded(same, SECOND_SOURCE, pattern, other_pattern)),
        ("sequence nested", guarded(nested, sequence)),
        ("sequence subset order", guarded(subset_order, sequence)),
        ("pattern parity order", guarded(parity_after_payload, pattern)),
        ("crc roms", guarded(crc_roms, pattern)),
    ]


# ALTERED TABLES

def altered(sequence, pattern):
    swapped_sequence = list(sequence)
    first = swapped_sequence.index(300)
    swapped_sequence[first], swapped_sequence[first + 1] = swapped_sequence[first + 1], swapped_sequence[first]
    changed_pattern = list(pattern)
    changed_pattern[100] = 99
    swapped_pattern = list(pattern)
    swapped_pattern[40], swapped_pattern[41] = swapped_pattern[41], swapped_pattern[40]
    return [
        ("sequence with position 300 and its neighbour swapped", swapped_sequence, pattern),
        ("pattern entry 100 changed to 99", sequence, changed_pattern),
        ("pattern entries 40 and 41 swapped", sequence, swapped_pattern),
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bad", action="store_true",
                        help="run the checks on altered tables, each of which must fail")
    arguments = parser.parse_args()
    print("sources: %s" % versions())
    try:
        sequence, pattern = first_source()
    except ImportError as error:
        print("FAIL  tables: %s" % error)
        print("0 passed, 1 failed")
        return 1

    if arguments.bad:
        caught = 0
        cases = altered(sequence, pattern)
        for title, bad_sequence, bad_pattern in cases:
            failing = [name for name, problem in run_checks(bad_sequence, bad_pattern) if problem]
            print("%s: %s" % (title, ", ".join(failing) if failing else "not caught"))
            caught += bool(failing)
        if caught == len(cases):
            print("check_tables --bad: every altered table failed a check, as it must")
        print("%d passed, %d failed" % (caught, len(cases) - caught))
        return 0 if caught == len(cases) else 1

    results = run_checks(sequence, pattern)
    for name, problem in results:
        print("%s  %s%s" % ("FAIL" if problem else "PASS", name, ": " + problem if problem else ""))
    failed = sum(1 for _, problem in results if problem)
    print("%d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
