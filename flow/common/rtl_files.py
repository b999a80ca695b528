#!/usr/bin/env python3
# ============================================================
# rtl_files.py
# RTL files of one module and what it instantiates
# ============================================================

import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", re.M | re.S)
COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: rtl_files.py TOP RTL_FOLDER [STOP_MODULES]")
    top, folder = sys.argv[1], Path(sys.argv[2])
    stop = set(sys.argv[3].split(",")) if len(sys.argv) == 4 else set()

    files = []
    pending = [top]
    seen = set()
    while pending:
        module = pending.pop()
        if module in seen:
            continue
        seen.add(module)
        path = folder / f"{module}.sv"
        if not path.is_file():
            sys.exit(f"rtl_files: no {path} for module {module}")
        files.append(path)
        text = COMMENTS.sub("", path.read_text())
        for child, _ in INSTANCE.findall(text):
            if child not in seen and child not in stop and (folder / f"{child}.sv").is_file():
                pending.append(child)

    print(" ".join(str(p) for p in sorted(files)))


if __name__ == "__main__":
    main()
