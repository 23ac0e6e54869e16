"""Manifest of a hand-off folder: each file with its size and SHA-256, and the commit."""

import hashlib
import pathlib
import subprocess
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: manifest.py FOLDER REVISION", file=sys.stderr)
        return 2
    folder = pathlib.Path(sys.argv[1])
    revision = sys.argv[2]
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                           capture_output=True, text=True, check=True).stdout.strip()
    files = sorted(path for path in folder.iterdir() if path.is_file() and path.name != "MANIFEST.txt")
    if not files:
        print(f"manifest: no files in {folder}", file=sys.stderr)
        return 1
    lines = [f"# srv6_encap hand-off, revision {revision}",
             f"# commit {commit}{' with uncommitted changes' if dirty else ''}",
             "# file, bytes, sha256"]
    for path in files:
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        lines.append(f"{path.name} {path.stat().st_size} {digest}")
    (folder / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(files)} files in {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
