"""Logic functions of the kit's combinational cells, from their Liberty views, as Python
expressions on bit-parallel words (flow/eco/cone_patch.py)."""

import gzip
import re


def cell_functions(paths):
    """{cell: {output pin: compiled expression}}; the expression's names are the input pins,
    and ONES is a word of ones."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"\s*;', line)
                if match and cell and pin:
                    text = match.group(1).strip()
                    if re.search(r"[^!*+^()\sA-Za-z0-9_]", text):
                        raise ValueError(f"{path}: function of {cell}/{pin} not read: {text}")
                    if text == "1":
                        expression = "ONES"
                    elif text == "0":
                        expression = "(ONES ^ ONES)"
                    else:
                        expression = text.replace("!", "ONES ^ ").replace("*", "&").replace("+", "|")
                        # '!' binds tighter than '*' and '+': each negated name or group stays one operand.
                        expression = re.sub(r"ONES \^ (\w+)", r"(ONES ^ \1)", expression)
                        if "ONES ^ (" in expression:
                            raise ValueError(f"{path}: negated group in {cell}/{pin}: {text}")
                    functions.setdefault(cell, {})[pin] = (text, compile(expression, f"{cell}/{pin}", "eval"))
    return functions
