"""Manifest of a hand-off folder: size, SHA-256 and the build file behind each file."""
import hashlib
import os
import subprocess
import sys

folder = sys.argv[1]
sources = [argument.split("=", 1) for argument in sys.argv[2:]]


def origin(relative):
    if relative.endswith((".sdc", ".log", "budgets.toml")):
        return "written by make handoff"
    matches = [(prefix, source) for prefix, source in sources if relative.startswith(prefix)]
    if not matches:
        sys.exit(f"manifest: no build file is known for {relative}")
    prefix, source = max(matches, key=lambda match: len(match[0]))
    rest = relative[len(prefix):]
    if not rest:
        return source
    if prefix.endswith("_"):
        return os.path.join(source, os.path.basename(prefix) + rest)
    return source.rstrip("/") + rest


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True).stdout.strip()


commit = git("rev-parse", "HEAD") or "unknown"
changed = " with local changes" if git("status", "--porcelain", "--untracked-files=no") else ""
print(f"# hand-off set {os.path.basename(folder.rstrip('/'))}, made by make handoff at commit {commit}{changed}")
print("# size in bytes, SHA-256, file, build file it was copied from")
for root, directories, files in os.walk(folder):
    directories.sort()
    for name in sorted(files):
        path = os.path.join(root, name)
        relative = os.path.relpath(path, folder)
        if relative in ("stamp", "manifest.txt"):
            continue
        digest = hashlib.sha256()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        print(f"{os.path.getsize(path)}  {digest.hexdigest()}  {relative}  {origin(relative)}")
