import glob
import json
import sys

with open(sys.argv[1]) as handle:
    design = json.load(handle)
if sys.argv[2:] == ["macros"]:
    for name in design["macros"]:
        print(name)
else:
    for pattern in design["files"]:
        paths = sorted(glob.glob(pattern)) or [pattern]
        for path in paths:
            print(path)
