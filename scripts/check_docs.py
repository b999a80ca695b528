#!/usr/bin/env python3
# ============================================================
# check_docs.py
# reStructuredText documents parse without warnings
# ============================================================

"""Parses each given .rst file with docutils and prints every warning or
error (a malformed table, a short title line, an unknown reference).
Exits 1 if any file gives one, or if a file cannot be read, and 2 when
docutils is missing."""

import io
import sys

try:
    import docutils.core
except ImportError:
    print("check_docs: docutils is not installed", file=sys.stderr)
    sys.exit(2)


def problems(path):
    stream = io.StringIO()
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    docutils.core.publish_doctree(text, source_path=path,
                                  settings_overrides={"report_level": 2, "halt_level": 5,
                                                      "warning_stream": stream})
    return [line for line in stream.getvalue().splitlines()
            if any(level in line for level in ("(WARNING", "(ERROR", "(SEVERE"))]


def main(paths):
    if not paths:
        print("check_docs: no files given", file=sys.stderr)
        return 1
    found = 0
    for path in paths:
        try:
            lines = problems(path)
        except OSError as error:
            print(f"check_docs: {error}")
            found += 1
            continue
        for line in lines:
            print(line)
        found += len(lines)
    if found:
        print(f"check_docs: FAIL, {found} problems in {len(paths)} files")
        return 1
    print(f"check_docs: PASS, {len(paths)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
