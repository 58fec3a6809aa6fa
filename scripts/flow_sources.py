#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# flow_sources.py  The part of a design description that the flow reads
# -----------------------------------------------------------------------------
# The build stages hash this part alone, so that a change to the bench's own
# lists in the description does not rebuild the layout.
import json
import sys

KEYS = ("top", "files", "inc")


def main(source, target):
    with open(source) as handle:
        design = json.load(handle)
    missing = [key for key in ("top", "files") if key not in design]
    if missing:
        sys.exit(f"flow_sources: {source} has no {', '.join(missing)}")
    part = {key: design[key] for key in KEYS if key in design}
    text = json.dumps(part, indent=1, sort_keys=True) + "\n"
    try:
        with open(target) as handle:
            if handle.read() == text:
                return
    except FileNotFoundError:
        pass
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: flow_sources.py DESIGN.json OUT.json")
    main(*sys.argv[1:])
