import json
import sys

source, patched_src, bench_run, target = sys.argv[1:]

with open(source) as file:
    design = json.load(file)


def moved(path):
    for folder in ("rtl/", "tb/"):
        if folder in path:
            return f"{patched_src}/{folder}{path.split(folder, 1)[1]}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
if bench_run and bench_run not in design["bench"]["plusargs"]:
    design["bench"]["plusargs"].append(bench_run)

with open(target, "w") as file:
    file.write(json.dumps(design, indent=2) + "\n")
