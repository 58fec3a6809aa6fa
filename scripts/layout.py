# -----------------------------------------------------------------------------
# layout.py  Layout facts from a database through OpenROAD
# -----------------------------------------------------------------------------
import os

import check
from check import CheckError

FACTS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "layout_facts.tcl")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


class Facts:
    def __init__(self):
        self.die = None
        self.core = None
        self.masters = {}      # name: (type, count, area)
        self.blocks = []       # (instance, master, x0, y0, x1, y1)


def read(odb, log, timeout=1800):
    check.require_file(odb, "database")
    os.environ["FACTS_ODB"] = os.path.abspath(odb)
    text = check.run(["openroad", "-no_init", "-no_splash", "-exit", FACTS], log, timeout)
    facts = Facts()
    done = False
    for line in text.splitlines():
        fields = line.split()
        if not fields or fields[0] not in ("DIE", "CORE", "MASTER", "BLOCK", "FACTS"):
            continue
        if fields[0] == "DIE":
            facts.die = [float(value) for value in fields[1:5]]
        elif fields[0] == "CORE":
            facts.core = [float(value) for value in fields[1:5]]
        elif fields[0] == "MASTER":
            facts.masters[fields[1]] = (fields[2], int(fields[3]), float(fields[4]))
        elif fields[0] == "BLOCK":
            facts.blocks.append((fields[1].replace("\\", ""), fields[2], *[float(value) for value in fields[3:7]]))
        elif fields[1] == "DONE":
            done = True
        else:
            raise CheckError(f"layout facts of {odb}: {line}")
    if not done or facts.die is None or facts.core is None or not facts.masters:
        raise CheckError(f"layout facts of {odb} incomplete (log {log})")
    return facts


def standard_cell(name, kind):
    """A logic cell of the library: no macro, tap, filler or decap."""
    return kind.startswith("CORE") and kind != "CORE_WELLTAP" and not name.startswith(PHYSICAL)
