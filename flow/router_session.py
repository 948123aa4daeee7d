#!/usr/bin/env python3
import os
import signal
import subprocess
import sys
import time

# The router holds every worker of a batch until the batch ends, and a batch covers a
# quarter of the die. glibc kept the freed memory (41 GB resident between passes on this
# design) and jemalloc returns it, which takes about 2 GB off the first pass's peak.
JEMALLOC = "/usr/lib/x86_64-linux-gnu/libjemalloc.so.2"
POLL_SECONDS = 2
RESERVE = 512 * 1024


def fail(message):
    print(f"router session: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def kilobytes(field, pid):
    with open(f"/proc/{pid}/status") as status:
        for line in status:
            if line.startswith(field + ":"):
                return int(line.split()[1])
    raise RuntimeError(f"no {field} in /proc/{pid}/status")


def meminfo_kilobytes(field):
    with open("/proc/meminfo") as meminfo:
        for line in meminfo:
            if line.startswith(field + ":"):
                return int(line.split()[1])
    fail(f"cannot read {field} from /proc/meminfo")


def main():
    if len(sys.argv) < 4:
        fail("usage: router_session.py NAME NEED_GB COMMAND...")
    name = sys.argv[1]
    need = int(float(sys.argv[2]) * 1048576)
    command = sys.argv[3:]
    build_dir = os.environ.get("BUILD_DIR")
    if not build_dir:
        fail("BUILD_DIR is not set")
    if not os.path.isfile(JEMALLOC):
        fail(f"{JEMALLOC} is missing (Debian package libjemalloc2)")

    # MEMORY BEFORE THE START
    # The session may grow to the memory and swap that were free at its start, less a
    # reserve, which is where the kernel would kill it. ROUTER_SESSION_LIMIT_GB lowers that.
    available = meminfo_kilobytes("MemAvailable")
    if available < need:
        fail(f"{available / 1048576:.1f} GB available, the {name} session needs {need / 1048576:.1f} GB")
    bound = available + meminfo_kilobytes("SwapFree") - RESERVE
    if os.environ.get("ROUTER_SESSION_LIMIT_GB"):
        bound = min(bound, int(float(os.environ["ROUTER_SESSION_LIMIT_GB"]) * 1048576))
    print(f"router session: {name}, {available / 1048576:.1f} GB available, {need / 1048576:.1f} GB needed, "
          f"stopped past {bound / 1048576:.1f} GB", flush=True)

    # SESSION UNDER WATCH
    # Past its bound the session is stopped here, so that the kernel never has to kill it.
    environment = dict(os.environ, LD_PRELOAD=JEMALLOC)
    start = time.time()
    process = subprocess.Popen(command, env=environment, start_new_session=True)
    stopped_at = None
    swapped = 0
    while True:
        finished, status, usage = os.wait4(process.pid, os.WNOHANG)
        if finished:
            break
        try:
            resident = kilobytes("VmRSS", process.pid)
            swapped = max(swapped, kilobytes("VmSwap", process.pid))
        except (OSError, RuntimeError):
            resident = 0
        if resident + swapped > bound and stopped_at is None:
            stopped_at = resident
            print(f"router session: {name} holds {(resident + swapped) / 1048576:.1f} GB, over its "
                  f"{bound / 1048576:.1f} GB bound, and is stopped", file=sys.stderr, flush=True)
            os.killpg(process.pid, signal.SIGKILL)
        time.sleep(POLL_SECONDS)

    # PEAK AS THE KERNEL COUNTED IT
    peak = usage.ru_maxrss
    elapsed = time.time() - start
    os.makedirs(os.path.join(build_dir, "reports"), exist_ok=True)
    with open(os.path.join(build_dir, "reports", f"router_memory_{name}.txt"), "w") as record:
        record.write(f"{name} peak_rss_kb {peak} peak_swap_kb {swapped} elapsed_s {elapsed:.0f} "
                     f"exit {os.waitstatus_to_exitcode(status)}\n")
    print(f"router session: {name} peak resident {peak / 1048576:.1f} GB, swapped out at most "
          f"{swapped / 1048576:.1f} GB, in {elapsed:.0f} s", flush=True)
    if stopped_at is not None:
        sys.exit(1)
    code = os.waitstatus_to_exitcode(status)
    if code != 0:
        fail(f"{name} exited with {code}")


if __name__ == "__main__":
    main()
