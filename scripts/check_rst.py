#!/usr/bin/env python3
"""Parse every reStructuredText document and fail on errors that docutils reports."""
import io
import pathlib
import sys

import docutils.core

ERROR_LEVEL = 3


def check(path):
    # Messages go to a stream of our own, so a clean document prints nothing.
    # Config files are ignored so that a user's docutils.conf cannot change the result.
    stream = io.StringIO()
    settings = {
        "report_level": ERROR_LEVEL,
        "halt_level": 5,
        "warning_stream": stream,
        "_disable_config": True,
    }
    try:
        text = path.read_text(encoding="utf-8")
        docutils.core.publish_doctree(text, source_path=str(path), settings_overrides=settings)
    except Exception as error:
        return f"{path}: cannot be checked: {error.__class__.__name__}: {error}\n"
    return stream.getvalue()


def main(arguments):
    roots = [pathlib.Path(argument) for argument in arguments] or [pathlib.Path("doc"), pathlib.Path("runs")]
    files = []
    for root in roots:
        if root.is_dir():
            files += sorted(root.rglob("*.rst"))
        else:
            files.append(root)

    failed = 0
    for path in files:
        report = check(path)
        if report:
            failed += 1
            sys.stdout.write(report)
    print(f"{len(files)} documents checked, {failed} with errors")
    return 1 if failed or not files else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
