import argparse
import hashlib
import json
import os
import sys

parser = argparse.ArgumentParser(description="Equivalence result of a sign-off run, for the handoff")
parser.add_argument("report", help="report.json of the revision's sign-off run")
parser.add_argument("revision", help="build folder of the revision, from the repository's root")
parser.add_argument("output")
arguments = parser.parse_args()

with open(arguments.report) as handle:
    report = json.load(handle)
check = report.get("checks", {}).get("equiv")
if check is None:
    sys.exit(f"equivalence: {arguments.report} has no equiv check")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# The run must have read the files that the handoff ships, since a later
# build of the revision would leave an older result in place.
inputs = report.get("inputs", {})
run = os.path.relpath(os.path.dirname(arguments.report))
lines = [f"run        {run} ({report.get('name')}), verdict {report.get('verdict')}"]
for name in ("6_final.odb", "1_synth_ports.v"):
    path = os.path.join(arguments.revision, name)
    key = os.path.normpath(path)
    if key not in inputs:
        sys.exit(f"equivalence: the run did not read {key}")
    if inputs[key] != sha256(path):
        sys.exit(f"equivalence: {key} has changed since the run")
    lines.append(f"{'layout' if name.endswith('.odb') else 'reference':10} {key} sha256 {inputs[key]}")

lines += ["", f"equiv: {check['status']}"]
for item in check.get("items", []):
    lines.append(f"  {item['name']:10} {item['status']:5} {item.get('text', '')}")
lines += [f"  note: {note}" for note in check.get("notes", [])]
text = "\n".join(lines) + "\n"
print(text, end="")

if check["status"] != "pass":
    sys.exit(f"equivalence: the check reads {check['status']}")
with open(arguments.output, "w") as handle:
    handle.write(text)
