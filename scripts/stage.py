#!/usr/bin/env python3
# ============================================================================
# stage.py
# Runs a flow stage unless its inputs' content is that of the stage's last
# run
# ============================================================================
"""Run one flow stage, or keep its result when nothing it reads has changed.

A stage's key is a SHA-256 digest over the content of each input file, the
stage's command line (with the project's root written as '.', so that two
checkouts of one commit give one key), the version line of each named
tool and each note that is not empty (the flow passes the flow settings
given on make's command line or in the environment, which reach the stage
without showing in its command). The key is written beside the stage's result as RESULT.key once the
command has ended well and the result exists. When the result and its key
file exist and the key is unchanged, the command does not run and the
result is touched, so that make's date checks after it see it as new.

File dates play no part: a fresh checkout beside a build folder from an
earlier run keeps every stage whose inputs are the same, and a stage
whose input changed runs again even when its result is newer. The
synthesised netlist names the RTL files by path, so a checkout at another
path keeps the synthesis stages' inputs but gets a new netlist and new keys
from there on.

The kits, the flow scripts in FLOW_HOME and the environment are not read:
the tools' version lines and FLOW_HOME's path stand for them.

Usage:
    stage.py --out RESULT --in FILE... [--tool 'CMD ARGS'...] [--note TEXT...] -- COMMAND...
"""

import argparse
import hashlib
import os
import subprocess
import sys


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def tool_version(command):
    result = subprocess.run(command, shell=True, capture_output=True, text=True)
    text = (result.stdout + result.stderr).strip()
    if result.returncode != 0 or not text:
        raise RuntimeError(f"no version from '{command}' (exit {result.returncode})")
    return text.splitlines()[0]


def stage_key(inputs, tools, command, root, notes=()):
    lines = []
    for path in sorted(set(inputs)):
        if not os.path.isfile(path):
            raise RuntimeError(f"input {path} does not exist")
        lines.append(f"file {os.path.relpath(os.path.abspath(path), root)} {file_digest(path)}")
    for tool in tools:
        lines.append(f"tool {tool}: {tool_version(tool)}")
    lines.append("command " + " ".join(command).replace(root, "."))
    for note in notes:
        if note.strip():
            lines.append("note " + note.strip().replace(root, "."))
    return hashlib.sha256("\n".join(lines).encode()).hexdigest(), lines


def main(argv):
    if "--" not in argv:
        print("stage: no command after --", file=sys.stderr)
        return 2
    split = argv.index("--")
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="the stage's result")
    parser.add_argument("--in", dest="inputs", nargs="+", required=True, help="files the stage reads")
    parser.add_argument("--tool", action="append", default=[], help="a command that prints a tool's version")
    parser.add_argument("--note", action="append", default=[],
                        help="text that enters the key when not empty, such as settings given on make's command line")
    args = parser.parse_args(argv[:split])
    command = argv[split + 1:]
    if not command:
        print("stage: no command after --", file=sys.stderr)
        return 2

    root = os.getcwd()
    name = os.path.basename(args.out)
    key_file = args.out + ".key"
    try:
        key, lines = stage_key(args.inputs, args.tool, command, root, args.note)
    except (OSError, RuntimeError) as error:
        print(f"stage {name}: FAIL: {error}", file=sys.stderr)
        return 1

    if os.path.isfile(args.out) and os.path.isfile(key_file):
        with open(key_file) as handle:
            old = handle.readline().strip()
        if old == key:
            os.utime(args.out)
            print(f"stage {name}: kept, inputs unchanged (key {key[:12]})")
            return 0
        print(f"stage {name}: inputs changed (key {old[:12]} -> {key[:12]}), running")
    else:
        print(f"stage {name}: no earlier result with a key, running")

    if os.path.exists(key_file):
        os.remove(key_file)
    status = subprocess.run(command).returncode
    if status != 0:
        print(f"stage {name}: FAIL: command exited {status}", file=sys.stderr)
        return status
    if not os.path.isfile(args.out):
        print(f"stage {name}: FAIL: command ended well but wrote no {args.out}", file=sys.stderr)
        return 1
    with open(key_file, "w") as handle:
        handle.write(key + "\n")
        handle.write("\n".join(lines) + "\n")
    print(f"stage {name}: done (key {key[:12]})")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
