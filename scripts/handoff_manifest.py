#!/usr/bin/env python3
# ---------------------------------------------------------------
# handoff_manifest.py  Size and sha256 of every hand-off file
# ---------------------------------------------------------------

import hashlib
import subprocess
import sys
from pathlib import Path

folder = Path(sys.argv[1])
sources = sys.argv[2:]
manifest = folder / "MANIFEST"


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout.strip()


commit = git("rev-parse", "HEAD")
state = "modified" if git("status", "--porcelain") else "clean"

files = sorted(path for path in folder.iterdir() if path.is_file() and path != manifest)
if not files:
    sys.exit(f"no files in {folder}")
rows = []
for path in files:
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    rows.append((path.name, str(path.stat().st_size), digest.hexdigest()))

width = max(len(name) for name, _, _ in rows)
lines = [
    "# MANIFEST: scripts/handoff_manifest.py, from make handoff",
    f"commit  {commit}" + ("  modified" if state == "modified" else ""),
]
if sources:
    lines.append(f"from    {' '.join(sources)}")
lines += ["", f"{'file':<{width}}  {'bytes':>10}  sha256"]
lines += [f"{name:<{width}}  {size:>10}  {digest}" for name, size, digest in rows]
manifest.write_text("\n".join(lines) + "\n")
print(f"{manifest}: {len(rows)} files, commit {commit[:7]} {state}")
