#!/usr/bin/env python3
"""Judge the flow's stages by the content of their inputs, not their dates.

  restamp.py stamp BUILD    note each committed file's hash and modification time in BUILD
  restamp.py restore BUILD  give every committed file whose content is unchanged since the
                            stamp its stamped time back

A new checkout gives every file the time of the checkout, and make would then redo every stage
of a kept build. After 'restore', only files whose content changed are newer than the stages
built from them.
"""
import hashlib
import json
import os
import subprocess
import sys


def tracked():
    names = subprocess.run(["git", "ls-files", "-z"], check=True, capture_output=True).stdout
    return [n for n in names.decode().split("\0") if n and os.path.isfile(n)]


def digest(path):
    h = hashlib.sha256()
    with open(path, "rb") as f:
        for block in iter(lambda: f.read(1 << 20), b""):
            h.update(block)
    return h.hexdigest()


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("stamp", "restore"):
        sys.exit(__doc__)
    action, build = sys.argv[1:]
    stamp_file = os.path.join(build, "sources.stamp")
    if action == "stamp":
        os.makedirs(build, exist_ok=True)
        table = {p: [digest(p), os.stat(p).st_mtime_ns] for p in tracked()}
        with open(stamp_file, "w") as f:
            json.dump(table, f, indent=0, sort_keys=True)
        print(f"restamp: {len(table)} files stamped in {stamp_file}")
        return
    if not os.path.exists(stamp_file):
        print(f"restamp: no {stamp_file}; make judges every stage by dates")
        return
    with open(stamp_file) as f:
        table = json.load(f)
    restored, changed = 0, []
    for path in tracked():
        if path in table and table[path][0] == digest(path):
            os.utime(path, ns=(table[path][1], table[path][1]))
            restored += 1
        else:
            changed.append(path)
    print(f"restamp: {restored} unchanged files given their stamped times; {len(changed)} changed or new")
    for path in changed:
        print(f"restamp: changed {path}")


if __name__ == "__main__":
    main()
