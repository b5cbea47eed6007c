"""Print design.json's RTL file list (or the bench's) for tools outside signoff."""
import json
import sys

design = json.load(open("design.json"))
if len(sys.argv) > 1 and sys.argv[1] == "bench":
    print(" ".join(design["files"] + design["bench"]["files"]))
else:
    print(" ".join(design["files"]))
