# ==============================================================================
# manifest.py     Size and SHA-256 of each hand-off file
# ==============================================================================
import argparse
import hashlib
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--name", default="MANIFEST.tsv")
parser.add_argument("--expect", nargs="*", default=[], help="files that must be present and not empty")
arguments = parser.parse_args()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


names = sorted(name for name in os.listdir(arguments.folder)
               if name != arguments.name and os.path.isfile(os.path.join(arguments.folder, name)))

missing = [name for name in arguments.expect if name not in names
           or os.path.getsize(os.path.join(arguments.folder, name)) == 0]
if missing:
    print(f"manifest: FAIL, missing or empty: {' '.join(missing)}")
    sys.exit(1)

rows = []
for name in names:
    path = os.path.join(arguments.folder, name)
    rows.append((name, os.path.getsize(path), sha256(path)))

with open(os.path.join(arguments.folder, arguments.name), "w") as manifest:
    manifest.write("file\tbytes\tsha256\n")
    for name, size, digest in rows:
        manifest.write(f"{name}\t{size}\t{digest}\n")

total = sum(size for _, size, _ in rows)
print(f"manifest: {len(rows)} files, {total / 1e6:.1f} MB in {arguments.folder}/{arguments.name}")
