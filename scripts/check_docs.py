#!/usr/bin/env python3
# reStructuredText parse check

import argparse
import io
import sys
from pathlib import Path

WARNING = 2


def parse_options():
    parser = argparse.ArgumentParser(description="Parse reStructuredText files, with every warning counted as a fault")
    parser.add_argument("paths", nargs="+", help="files, or folders whose .rst files are checked")
    return parser.parse_args()


def collect(paths):
    files = []
    for path in map(Path, paths):
        if path.is_dir():
            files += sorted(path.glob("*.rst"))
        elif path.is_file():
            files.append(path)
        else:
            raise FileNotFoundError(f"{path} does not exist")
    if not files:
        raise FileNotFoundError(f"no .rst file in {' '.join(paths)}")
    return files


def check(path, publish_doctree):
    stream = io.StringIO()
    settings = {
        "input_encoding": "utf-8",
        "report_level": WARNING,
        "halt_level": 5,
        "warning_stream": stream,
        "traceback": True,
    }
    document = publish_doctree(path.read_text(encoding="utf-8"), source_path=str(path),
                               settings_overrides=settings)
    return document.reporter.max_level, stream.getvalue()


def main():
    options = parse_options()

    # Load docutils and list the files
    # A check that cannot parse must fail, so a missing package or file ends with status 2, which the
    # bad case does not take for a fault found.
    try:
        from docutils.core import publish_doctree
        import docutils
    except ImportError as error:
        print(f"docs: cannot parse, docutils is missing ({error})")
        return 2
    try:
        files = collect(options.paths)
    except FileNotFoundError as error:
        print(f"docs: {error}")
        return 2
    count = f"{len(files)} file" + ("s" if len(files) > 1 else "")
    print(f"docs: parsing {count} with docutils {docutils.__version__}, warnings counted as faults")

    # Parse each file and print its messages
    faulty = 0
    for path in files:
        try:
            level, messages = check(path, publish_doctree)
        except Exception as error:
            print(f"docs: {path} could not be parsed: {type(error).__name__}: {error}")
            return 2
        if level >= WARNING:
            faulty += 1
            print(f"docs: {path} FAIL")
            for line in messages.rstrip().splitlines():
                print(f"  {line}")
        else:
            print(f"docs: {path} pass")

    if faulty:
        print(f"docs: {faulty} of {count} with warnings or errors")
        return 1
    print(f"docs: {count} parsed without a warning")
    return 0


if __name__ == "__main__":
    sys.exit(main())
