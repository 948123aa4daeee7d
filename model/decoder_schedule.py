import argparse

from gossamer_model import INTERLEAVER_PATTERN, INTERLEAVER_SIZE, pre_frozen_set, reliability_order

# Cycles from a pair step's issue to the next op's earliest issue, and to the end of its last decision write
PAIR_RELEASE = {(False, False): 10, (False, True): 6, (True, False): 7}
PAIR_END = {(False, False): 13, (False, True): 9, (True, False): 10}
# Cycles from a pair step's issue to the survivor copy (stage D) of each information leaf
PAIR_COPIES = {(False, False): (8, 12), (False, True): (8,), (True, False): (9,)}

# Frozen-set build: start and clearing, scan pipeline, drain, and per mask word a fetch, its wait and a last find
BUILD_CLEAR = 9
BUILD_SCAN_DEPTH = 3
BUILD_DRAIN = 4
BUILD_WORD = 6
# From the build's last cycle to the first tree step: two list reads, their latency and the entry cycle
BUILD_TO_STEP = 8

WALKER_DEPTH = 9
WALKER_LATENCY = 2


def information_set(K, E, N):
    excluded = pre_frozen_set(K, E, N)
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
    copies = []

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
            copies.extend(start + offset for offset in PAIR_COPIES[leaves])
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
    counts["copies"] = [copy - first for copy in copies]
    return counts


def decode_cycles(K, E, N, P=8):
    return schedule(information_set(K, E, N), N, P)["total"]


def build_cycles(K, E, N):
    """Cycles of the frozen-set build, from the cycle that starts it to the cycle that signals done."""
    excluded = pre_frozen_set(K, E, N)
    found = 0
    for rank, position in enumerate(reliability_order()):
        if position < N and position not in excluded:
            found += 1
            if found == K:
                break
    scan = min(rank + BUILD_SCAN_DEPTH, 511) + 1
    return BUILD_CLEAR + scan + BUILD_DRAIN + BUILD_WORD * max(1, N // 64) + 2 * K + 1


# CRC WALKER

def walker_entries(K):
    return [j for j, p in enumerate(INTERLEAVER_PATTERN) if INTERLEAVER_SIZE - 1 - p < K]


def walker_slack(K, copies, depth=WALKER_DEPTH):
    """Least number of spare cycles between a leaf's column and that leaf's survivor copy.

    copies holds the cycle of each information leaf's copy stage, counted from the build's first cycle. The
    walker reads entry j in cycle j + 1 and pushes it a cycle later, and holds a kept entry while the queue is
    full. A column pushed in cycle c can be used by a copy in cycle c + WALKER_LATENCY.
    """
    entries = walker_entries(K)
    pushes = []
    for k, entry in enumerate(entries):
        push = entry + 2 if k == 0 else pushes[-1] + entry - entries[k - 1]
        if k >= depth:
            push = max(push, copies[k - depth])
        pushes.append(push)
    return min(copy - push - WALKER_LATENCY for copy, push in zip(copies, pushes))


def walker_bound(K, E, N, depth=WALKER_DEPTH):
    """Slack when the first copy comes in the build's last cycle and every later one four cycles after the last."""
    last = build_cycles(K, E, N) - 1
    return walker_slack(K, [last + 4 * k for k in range(K)], depth)


def walker_schedule(K, E, N, P=8, depth=WALKER_DEPTH):
    """Slack with the copy cycles of the decoder schedule."""
    first_step = build_cycles(K, E, N) - 1 + BUILD_TO_STEP
    copies = schedule(information_set(K, E, N), N, P)["copies"]
    return walker_slack(K, [first_step + copy for copy in copies], depth)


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
    print("%-12s %5d" % ("build", build_cycles(args.k, args.e, args.n)))
    print("%-12s %5d" % ("walker slack", walker_schedule(args.k, args.e, args.n, args.pe)))


if __name__ == "__main__":
    main()
