"""Hand-off manifest."""
import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys


def fail(message):
    print(f"handoff manifest: {message}")
    sys.exit(1)


def describe(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty file {path}")
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    modified = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return {"file": path, "bytes": os.path.getsize(path), "sha256": digest.hexdigest(),
            "modified": modified.isoformat(timespec="seconds")}


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode:
        fail(f"git {' '.join(args)} failed: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--view", nargs="+", action="append", default=[], metavar="KIND FILE HOW SOURCE")
    parser.add_argument("--tool", nargs=2, action="append", default=[], metavar=("NAME", "VERSION"))
    parser.add_argument("--readback", action="append", default=[])
    args = parser.parse_args()

    # Record the source tree
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    manifest = {
        "level": args.level,
        "commit": git("rev-parse", "HEAD").strip(),
        "dirty": bool(changed),
        "changed_files": [line[3:] for line in changed],
        "date": datetime.datetime.now(datetime.timezone.utc).isoformat(timespec="seconds"),
        "tools": {name: version for name, version in args.tool},
        "views": {},
    }

    # Describe each view and its sources
    for entry in args.view:
        if len(entry) < 4:
            fail(f"--view needs a kind, a file, how it was written and a source, not {entry}")
        kind, path, how, *sources = entry
        view = describe(os.path.join(args.dir, path))
        view["file"] = path
        view["written"] = how
        view["sources"] = [describe(source) for source in sources]
        manifest["views"][kind] = view
        print(f"handoff manifest: {kind:16s} {path:32s} {view['bytes']:>11,d} bytes")

    # Keep the readback's own lines
    lines = []
    for log in args.readback:
        if not os.path.isfile(log):
            fail(f"missing readback log {log}")
        with open(log) as handle:
            lines += [line.rstrip() for line in handle if line.startswith(("handoff readback:", "handoff gds:"))]
    if not any(line.endswith("passed") for line in lines):
        fail("no readback step passed")
    manifest["readback"] = lines

    path = os.path.join(args.dir, "manifest.json")
    with open(path, "w") as handle:
        json.dump(manifest, handle, indent=2)
        handle.write("\n")
    state = "dirty" if manifest["dirty"] else "clean"
    print(f"handoff manifest: wrote {path}, commit {manifest['commit'][:7]} ({state}), {len(manifest['views'])} views")


if __name__ == "__main__":
    main()
