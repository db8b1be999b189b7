#!/usr/bin/env python3
"""Manifest of the hand-off folder"""

import hashlib
import os
import subprocess
import sys

SKIPPED = {"work", ".origin"}


def git(root, *words):
    return subprocess.run(["git", "-C", root, *words], check=True, capture_output=True, text=True).stdout


def digest(path):
    value = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            value.update(chunk)
    return value.hexdigest()


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: manifest.py HANDOFF_FOLDER CHECKOUT RUN_LABEL")
    folder, root, label = sys.argv[1:]
    commit = git(root, "rev-parse", "HEAD").strip()
    status = git(root, "status", "--short").splitlines()

    files = []
    for here, folders, names in os.walk(folder):
        folders[:] = sorted(name for name in folders if name not in SKIPPED)
        for name in sorted(names):
            path = os.path.join(here, name)
            relative = os.path.relpath(path, folder)
            if relative == "MANIFEST":
                continue
            origin_path = os.path.join(folder, ".origin", relative)
            if not os.path.isfile(origin_path):
                sys.exit(f"manifest: {relative} has no recorded origin")
            with open(origin_path) as stream:
                origin = stream.read().strip()
            files.append((relative, os.path.getsize(path), digest(path), origin))
    if not files:
        sys.exit(f"manifest: {folder} holds no file")

    lines = ["# Elbaite-TQ hand-off", f"# run: {label or 'no label given'}", f"# checkout: {commit}"]
    if status:
        lines.append("# uncommitted work in the checkout (git status --short):")
        lines += [f"#   {line}" for line in status]
    else:
        lines.append("# the checkout holds no uncommitted work")
    lines.append("path\tbytes\tsha256\tfrom")
    lines += [f"{relative}\t{size}\t{value}\t{origin}" for relative, size, value, origin in files]
    with open(os.path.join(folder, "MANIFEST"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    total = sum(size for _, size, _, _ in files)
    print(f"handoff: wrote {os.path.join(folder, 'MANIFEST')}, {len(files)} files, {total / 1e6:.1f} MB, checkout {commit[:7]}"
          f"{', with uncommitted work' if status else ''}")


main()
