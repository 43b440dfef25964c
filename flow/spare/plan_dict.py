"""Prints a spare plan (JSON) as a Tcl dictionary, for the layout scripts."""
import json
import sys


def word(value):
    if isinstance(value, dict):
        inner = " ".join(f"{word(key)} {word(item)}" for key, item in value.items())
    elif isinstance(value, list):
        inner = " ".join(word(item) for item in value)
    else:
        inner = str(value)
        if any(c in inner for c in "{}"):
            raise SystemExit(f"plan_dict: braces in {inner!r}")
    return "{" + inner + "}"


with open(sys.argv[1]) as plan:
    print(word(json.load(plan))[1:-1])
