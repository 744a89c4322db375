#!/usr/bin/env python3
"""ECO source copy"""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["rtl", "tb", "design.json"]


def main():
    parser = argparse.ArgumentParser(description="Copy the released sources and apply an ECO's patches")
    parser.add_argument("--out", required=True, help="folder of the patched copy, relative to the project")
    parser.add_argument("patches", nargs="+")
    arguments = parser.parse_args()

    # Copy the released RTL, bench and design description
    out = Path(arguments.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for name in COPIED:
        source = Path(name)
        if source.is_dir():
            shutil.copytree(source, out / name)
        else:
            shutil.copy2(source, out / name)
    print(f"eco: copied {', '.join(COPIED)} to {out}")

    # Apply each patch, which must apply exactly
    for patch in arguments.patches:
        print(f"eco: applying {patch}")
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-F", "0",
                                 "-d", str(out), "-i", str(Path(patch).resolve())],
                                capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
            print(result.stderr, end="")
            sys.exit(f"eco: {patch} does not apply exactly to the released sources")

    # Point the design description at the patched files
    design_file = out / "design.json"
    design = json.loads(design_file.read_text())
    for group in (design, design["bench"]):
        for key in ("files", "inc"):
            group[key] = [str(out / path) if (out / path).exists() else path for path in group[key]]
    design_file.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco: wrote {design_file} with {len(design['files'])} RTL files")


if __name__ == "__main__":
    main()
