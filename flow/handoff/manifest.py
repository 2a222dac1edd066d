# ------------------------------------------------------------------
# manifest.py       Sizes, hashes and commit of the hand-off files
# ------------------------------------------------------------------

import argparse
import csv
import hashlib
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("folder", type=Path)
parser.add_argument("--commit", required=True)
parser.add_argument("--expect", nargs="+", required=True, help="paths inside the folder")
parser.add_argument("--note", action="append", default=[], help="PATH=TEXT")
arguments = parser.parse_args()

notes = dict(note.split("=", 1) for note in arguments.note)
manifest = arguments.folder / "manifest.csv"


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Files found beside the expected ones are listed too, so the manifest
# covers the whole folder.
found = {str(path.relative_to(arguments.folder)) for path in arguments.folder.rglob("*")
         if path.is_file() and path != manifest}
names = list(dict.fromkeys(arguments.expect + sorted(found - set(arguments.expect))))

missing = []
with manifest.open("w", newline="") as stream:
    writer = csv.writer(stream)
    writer.writerow(["file", "bytes", "sha256", "commit", "note"])
    for name in names:
        path = arguments.folder / name
        if path.is_file():
            writer.writerow([name, path.stat().st_size, sha256(path), arguments.commit, notes.get(name, "")])
        else:
            missing.append(name)
            writer.writerow([name, "missing", "", arguments.commit, notes.get(name, "")])

print(f"manifest: {len(names) - len(missing)} files, {len(missing)} missing, commit {arguments.commit}")
for name in missing:
    print(f"manifest: missing {name}")
sys.exit(1 if missing else 0)
