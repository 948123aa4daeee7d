#!/bin/sh
# usage: scripts/python_packages.sh
# Installs the two PyPI packages that the model and its table check import, at the versions
# that the model was verified with, when python3 does not have them already. py3gpp brings
# NumPy and SciPy; sionna-no-rt is installed without its dependencies, since the table check
# reads two of its files and never imports it.
set -e
have() {
    python3 - "$1" "$2" <<'PYTHON'
import sys
from importlib import metadata
try:
    sys.exit(0 if metadata.version(sys.argv[1]) == sys.argv[2] else 1)
except metadata.PackageNotFoundError:
    sys.exit(1)
PYTHON
}
if ! have py3gpp 0.6.0; then
    python3 -m pip install -q py3gpp==0.6.0
fi
if ! have sionna-no-rt 2.2.0; then
    python3 -m pip install -q --no-deps sionna-no-rt==2.2.0
fi
have py3gpp 0.6.0 || { echo "python packages: py3gpp 0.6.0 is not installed" >&2; exit 1; }
have sionna-no-rt 2.2.0 || { echo "python packages: sionna-no-rt 2.2.0 is not installed" >&2; exit 1; }
echo "python packages: py3gpp 0.6.0 and sionna-no-rt 2.2.0"
