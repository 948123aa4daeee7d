#!/bin/sh
# Runs a command only where the machine has the memory that it needs, in GB, free of swap.
set -e
need=$1
shift
available=$(awk '/^MemAvailable:/ { printf "%d", $2 / 1048576 }' /proc/meminfo)
if [ -z "$available" ]; then
    echo "memory check: cannot read MemAvailable from /proc/meminfo" >&2
    exit 1
fi
if [ "$available" -lt "$need" ]; then
    echo "memory check: $available GB available, the detailed router needs $need GB" >&2
    exit 1
fi
echo "memory check: $available GB available, $need GB needed"
exec "$@"
