import argparse

from gen_reliability_rom import reliability_order

SUBBLOCK_PATTERN = (0, 1, 2, 4, 3, 5, 6, 7, 8, 16, 9, 17, 10, 18, 11, 19, 12, 20, 13, 21,
                    14, 22, 15, 23, 24, 25, 26, 28, 27, 29, 30, 31)

# Cycles from a pair step's issue to the next op's earliest issue, and to the end of its last decision write
PAIR_RELEASE = {(False, False): 10, (False, True): 6, (True, False): 7}
PAIR_END = {(False, False): 13, (False, True): 9, (True, False): 10}


def information_set(K, E, N):
    block = N // 32
    J = [SUBBLOCK_PATTERN[(32 * n) // N] * block + n % block for n in range(N)]
    if E >= N:
        excluded = set()
    elif 16 * K <= 7 * E:
        T = -((2 * E - 3 * N) // 4) if 4 * E >= 3 * N else -((4 * E - 9 * N) // 16)
        excluded = {J[n] for n in range(N - E)} | set(range(T))
    else:
        excluded = {J[n] for n in range(E, N)}
    chosen = [p for p in reliability_order() if p < N and p not in excluded][:K]
    return set(chosen)


def tree_ops(info, N):
    """Op sequence of the sequencer: (kind, output level, leaf kinds of a pair)."""
    n = N.bit_length() - 1
    ops = []

    def rate0(level, start):
        return not any(p in info for p in range(start, start + (1 << level)))

    def arrive(level, start):
        if level == 1:
            ops.append(("pair", 0, (start not in info, start + 1 not in info)))
            return
        half = 1 << (level - 1)
        if rate0(level - 1, start):
            ops.append(("fg", level - 1, None))
            arrive(level - 1, start + half)
            return
        ops.append(("f", level - 1, None))
        arrive(level - 1, start)
        if rate0(level - 1, start + half):
            ops.append(("g0", level - 1, None))
        else:
            ops.append(("g", level - 1, None))
            arrive(level - 1, start + half)

    arrive(n, 0)
    return ops


def schedule(info, N, P=8):
    n = N.bit_length() - 1
    flop_top = P.bit_length()          # levels of 2P LLRs or fewer are in flops
    ram_partials = P <= 8              # B_m above the flop levels kept in the rows
    cycle = 0                          # next cycle in which a step may issue
    release = 0
    write_steps = set()                # issue cycles of steps that end a row
    first = None
    drain = 0
    bottom = 0
    counts = {"steps": 0, "fetches": 0, "port stalls": 0, "pair waits": 0}

    def issue_read(issue):
        while (issue - 4) in write_steps:
            issue += 1
            counts["port stalls"] += 1
        return issue

    for kind, level, leaves in tree_ops(info, N):
        start = max(cycle, release)
        counts["pair waits"] += start - cycle
        if kind == "pair":
            first = start if first is None else first
            release = start + PAIR_RELEASE[leaves]
            drain = max(drain, start + PAIR_END[leaves])
            counts["steps"] += 1
            cycle = start + 1
            bottom = 0
            continue
        steps = max(1, (1 << level) // P)
        source = "channel" if level + 1 == n else ("sram" if level + 1 > flop_top else "flops")
        to_sram = level > flop_top and (kind != "g0" or (ram_partials and level < 8))
        fetch_levels = []
        if ram_partials and kind in ("g", "g0"):
            fetch_levels = list(range(max(flop_top + 1, bottom), level))
        issue = start
        for step in range(steps):
            if step % 2 == 0:
                for _ in fetch_levels:
                    issue = issue_read(issue)
                    if first is None:
                        first = issue
                    issue += 1
                    counts["fetches"] += 1
            while True:
                busy = source == "sram" and (issue - 4) in write_steps
                if step == 0 and kind in ("f", "fg") and source == "sram":
                    busy = busy or any(issue - d in write_steps for d in range(1, 5))
                if not busy:
                    break
                issue += 1
                counts["port stalls"] += 1
            if first is None:
                first = issue
            if to_sram and step % 2 == 1:
                write_steps.add(issue)
            issue += 1
            counts["steps"] += 1
        cycle = issue
        if kind in ("fg", "g0"):
            drain = max(drain, issue - 1 + 6)
        if kind == "g0":
            release = issue + 1
            bottom = level
    verdict = max(drain, cycle) + 1
    counts["total"] = verdict - first + 1
    return counts


def decode_cycles(K, E, N, P=8):
    return schedule(information_set(K, E, N), N, P)["total"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--k", type=int, default=152)
    parser.add_argument("--e", type=int, default=864)
    parser.add_argument("--n", type=int, default=512)
    parser.add_argument("--pe", type=int, default=8)
    args = parser.parse_args()
    counts = schedule(information_set(args.k, args.e, args.n), args.n, args.pe)
    for name in ("steps", "fetches", "port stalls", "pair waits", "total"):
        print("%-12s %5d" % (name, counts[name]))


if __name__ == "__main__":
    main()
