import hashlib
import os
import sys

folder = sys.argv[1]
manifest = os.path.join(folder, "manifest.tsv")

rows = []
for directory, _, names in os.walk(folder):
    for name in names:
        path = os.path.join(directory, name)
        if path == manifest:
            continue
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        rows.append((os.path.relpath(path, folder), os.path.getsize(path), digest.hexdigest()))

if not rows:
    sys.exit(f"manifest: {folder} holds no files")

with open(manifest, "w") as handle:
    handle.write("file\tsize\tsha256\n")
    for row in sorted(rows):
        handle.write("%s\t%d\t%s\n" % row)
print(f"manifest: {len(rows)} files in {manifest}")
