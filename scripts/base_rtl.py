#!/usr/bin/env python3
"""Write the RTL files of a release that later RTL changed, and the file list of its base."""

import json
import os
import subprocess
import sys


def main():
    release, folder, names = sys.argv[1], sys.argv[2], sys.argv[3:]
    os.makedirs(os.path.join(folder, "rtl"), exist_ok=True)
    for name in names:
        text = subprocess.run(["git", "show", f"{release}:rtl/{name}"], capture_output=True, text=True, check=True).stdout
        with open(os.path.join(folder, "rtl", name), "w") as handle:
            handle.write(f"// Written by scripts/base_rtl.py from rtl/{name} of commit {release}; do not edit.\n")
            handle.write(text)

    # FILE LIST
    design = json.loads(subprocess.run(["git", "show", f"{release}:design.json"], capture_output=True, text=True,
                                       check=True).stdout)
    files = [f"base/rtl/{os.path.basename(path)}" if os.path.basename(path) in names else path for path in design["files"]]
    for path in files:
        if not path.startswith("base/") and subprocess.run(["git", "diff", "--quiet", release, "--", path]).returncode:
            sys.exit(f"{path} differs from {release}, so the base would not be that release's")
    base = {"generated_by": f"scripts/base_rtl.py from design.json of commit {release}", "top": design["top"],
            "files": files, "inc": design.get("inc", [])}
    with open(os.path.join(folder, "design_base.json"), "w") as handle:
        json.dump(base, handle, indent=2)
        handle.write("\n")
    print(f"{len(names)} files of {release} in {folder}/rtl, {len(files)} in {folder}/design_base.json")


if __name__ == "__main__":
    main()
