#!/usr/bin/env python3
"""Runs one build stage unless its inputs' content is unchanged.

A stage's key is a SHA-256 over the stage's name and command, the thread
count, the versions of the tools, the content of every file under the
stage's input paths, and the key of the stage before it. After a stage
passes, its key is written to STAMPS/NAME.json with the commit, the time it
took and when it ended. The next time, a stage whose key equals the stamp's
is reused and its command is not run; any other stage runs, and its stamp is
removed first, so that a stage that fails or is stopped is never reused.

The keys chain, so a changed input reruns its own stage and every stage
after it. File dates play no part: a fresh checkout reuses a build folder
whose stages were made from the same content.

    stage.py --stamps DIR --name NAME --after PREV --inputs PATH... -- COMMAND...
    stage.py --stamps DIR --key NAME --after PREV --inputs PATH... -- COMMAND...   (prints the key)

Under make -n the stage's command runs as make runs it (it only prints),
and no stamp is written or removed.

Exit status: the command's, 0 when reused, 1 on an input error (a missing
input path or a previous stage without a stamp).
"""
import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys
import time

TOOLS = (["openroad", "-version"], ["yosys", "-V"], ["klayout", "-v"])


def tool_versions():
    text = []
    for command in TOOLS:
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=60)
            text.append(" ".join(command) + ": " + result.stdout.strip())
        except (OSError, subprocess.TimeoutExpired) as error:
            sys.exit(f"stage: cannot read the version of {command[0]}: {error}")
    return "\n".join(text)


def files_under(path):
    if os.path.isfile(path):
        return [path]
    if not os.path.isdir(path):
        sys.exit(f"stage: input path {path} does not exist")
    found = []
    for root, dirs, names in os.walk(path):
        dirs[:] = sorted(d for d in dirs if d not in (".git", "__pycache__"))
        found.extend(os.path.join(root, name) for name in sorted(names))
    return found


def stage_key(args):
    digest = hashlib.sha256()

    def add(label, data):
        if isinstance(data, str):
            data = data.encode()
        digest.update(f"{label} {len(data)}\n".encode())
        digest.update(data)

    add("name", args.name)
    add("command", "\0".join(args.command))
    add("threads", os.environ.get("NUM_CORES", ""))
    add("tools", tool_versions())
    if args.after:
        stamp = os.path.join(args.stamps, args.after + ".json")
        if not os.path.exists(stamp):
            if dry_run():
                return "none: the stage before has no stamp"
            sys.exit(f"stage: the stage before {args.name}, {args.after}, has no stamp")
        with open(stamp) as handle:
            add("after", json.load(handle)["key"])
    for path in sorted(set(args.inputs)):
        for name in files_under(path):
            with open(name, "rb") as handle:
                add("file " + name, handle.read())
    return digest.hexdigest()


def dry_run():
    """True under make -n, which still runs the lines that call make."""
    flags = os.environ.get("MAKEFLAGS", "")
    first = ("-" + flags).split()[0] if flags.strip() else "-"
    return "n" in first and "=" not in first


def commit(inputs):
    """The commit, marked where the stage's own inputs differ from it."""
    result = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    local = [path for path in inputs if not os.path.isabs(path)]
    dirty = subprocess.run(["git", "status", "--porcelain", "--"] + local, capture_output=True, text=True)
    name = result.stdout.strip() or "unknown"
    return name + ("+changes" if dirty.stdout.strip() else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--stamps", required=True)
    parser.add_argument("--name")
    parser.add_argument("--key", metavar="NAME")
    parser.add_argument("--after", default="")
    parser.add_argument("--inputs", nargs="+", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    if args.command and args.command[0] == "--":
        args.command = args.command[1:]
    if args.key:
        args.name = args.key
    if not args.name or not args.command:
        parser.print_usage()
        return 2

    key = stage_key(args)
    if args.key:
        print(key)
        return 0

    stamp = os.path.join(args.stamps, args.name + ".json")
    if dry_run():
        # make -n: show the stage's commands, and neither write nor remove a
        # stamp, since nothing was built.
        state = "reused" if os.path.exists(stamp) and json.load(open(stamp)).get("key") == key else "run"
        print(f"stage {args.name}: would be {state} (key {key[:12]}); dry run, no stamp written", flush=True)
        return subprocess.run(args.command).returncode if state == "run" else 0
    os.makedirs(args.stamps, exist_ok=True)
    if os.path.exists(stamp):
        with open(stamp) as handle:
            old = json.load(handle)
        if old.get("key") == key:
            print(f"stage {args.name}: reused, inputs unchanged (key {key[:12]}, built on {old['commit']}, "
                  f"{old['seconds']} s, ended {old['ended']})", flush=True)
            return 0
        os.remove(stamp)

    print(f"stage {args.name}: running (key {key[:12]})", flush=True)
    start = time.time()
    status = subprocess.run(args.command).returncode
    if status != 0:
        print(f"stage {args.name}: failed with status {status}", flush=True)
        return status
    record = {
        "name": args.name,
        "key": key,
        "commit": commit(args.inputs),
        "threads": os.environ.get("NUM_CORES", ""),
        "seconds": int(time.time() - start),
        "ended": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ"),
    }
    with open(stamp + ".part", "w") as handle:
        json.dump(record, handle, indent=1)
    os.replace(stamp + ".part", stamp)
    return 0


if __name__ == "__main__":
    sys.exit(main())
