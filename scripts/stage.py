#!/usr/bin/env python3
import hashlib
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

USAGE = "usage: stage.py OUTPUT [INPUT | NAME=VALUE ...] -- [NAME=VALUE ...] PROGRAM [ARGUMENT ...]"
ASSIGNMENT = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*=")


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# INPUT RECORD
# One line for each input file or value, the program that runs and the whole
# command line, which holds the thread count and the paths of the stage.
def describe(items, command, program):
    lines = []
    for item in items:
        if ASSIGNMENT.match(item):
            lines.append(f"value {item}")
        elif os.path.isfile(item):
            lines.append(f"file {file_hash(item)} {item}")
        else:
            lines.append(f"missing {item}")
    path = shutil.which(program)
    lines.append(f"program {file_hash(path) if path else 'missing'} {program}")
    lines.append("command " + " ".join(command))
    return "\n".join(lines) + "\n"


def main(arguments):
    if "--" not in arguments or arguments.index("--") < 1:
        sys.exit(USAGE)
    split = arguments.index("--")
    output = Path(arguments[0])
    items = arguments[1:split]
    command = arguments[split + 1:]
    assignments = []
    while len(assignments) < len(command) and ASSIGNMENT.match(command[len(assignments)]):
        assignments.append(command[len(assignments)])
    words = command[len(assignments):]
    if not words:
        sys.exit(USAGE)
    record = output.with_name(output.name + ".inputs")
    text = describe(items, command, words[0])

    # ADOPTION
    # An existing output is taken as built from the present inputs.
    if os.environ.get("STAGE_ADOPT") == "1":
        if output.exists():
            record.write_text(text)
            print(f"STAGE {output}: adopted")
        else:
            print(f"STAGE {output}: not built, nothing adopted")
        return 0

    # SKIP
    recorded = record.read_text(errors="replace") if record.is_file() else None
    if output.exists() and recorded == text:
        os.utime(output)
        print(f"STAGE {output}: inputs unchanged, run skipped")
        return 0
    if not output.exists():
        print(f"STAGE {output}: not built yet")
    elif recorded is None:
        print(f"STAGE {output}: no input record")
    else:
        changed = [line for line in text.splitlines() if line not in recorded.splitlines()]
        print(f"STAGE {output}: inputs changed")
        for line in changed[:5]:
            print(f"  {line[:160]}")

    # RUN
    # The record is removed first, so that a failed run is never taken for a
    # finished one.
    record.unlink(missing_ok=True)
    environment = dict(os.environ)
    for assignment in assignments:
        name, value = assignment.split("=", 1)
        environment[name] = value
    status = subprocess.run(words, env=environment).returncode
    if status == 0 and output.exists():
        record.write_text(text)
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
