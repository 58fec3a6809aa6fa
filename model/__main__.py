# -----------------------------------------------------------------------------
# __main__.py  Expected result beats of a job scenario
# -----------------------------------------------------------------------------

import argparse
import json
import sys

from model.cases import apply_step
from model.engine import Engine


def main():
    parser = argparse.ArgumentParser(
        prog="python3 -m model",
        description="Print the result beats of a scenario as hex: header, then payload.")
    parser.add_argument("scenario", help="scenario file in the tests/cases/jobs format")
    arguments = parser.parse_args()

    with open(arguments.scenario) as handle:
        steps = json.load(handle)["steps"]

    engine = Engine()
    for step in steps:
        apply_step(engine, step)

    for beat in engine.results:
        sys.stdout.write(f"{beat.header:08x} {beat.payload:0128x}\n")
    sys.stdout.write(f"# dropped {engine.dropped} done {engine.done_register():08x} "
                     f"error {engine.error_register():08x}\n")


if __name__ == "__main__":
    main()
