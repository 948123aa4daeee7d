#!/bin/sh
set -e
name=$1
output=$2
inputs=$3
shift 3

stamp="$BUILD_DIR/$name.stamp"
log="$BUILD_DIR/$name.log"
mkdir -p "$BUILD_DIR"

for file in $inputs; do
    if [ ! -f "$file" ]; then
        echo "$name: missing input $file" >&2
        exit 1
    fi
done

# The stamp hashes contents, not dates, so a fresh checkout alone reruns nothing.
# Files in the build folder are named without it, so a stage's identity does not depend on where it is built.
hash=$( { for file in $inputs; do printf '%s ' "${file#"$BUILD_DIR"/}"; sha256sum < "$file"; done
          printf 'key %s\n' "${STAGE_KEY:-}"; } | sha256sum | cut -d' ' -f1 )
if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    echo "$name: up to date"
    exit 0
fi

rm -f "$stamp"
echo "$name: running, log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
    tail -20 "$log"
    echo "$name: FAILED after $(( $(date +%s) - start )) s"
    exit 1
fi
echo "$hash" > "$stamp"
echo "$name: done in $(( $(date +%s) - start )) s"
