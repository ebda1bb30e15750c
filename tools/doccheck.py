#!/usr/bin/env python3
# Document parse check

import io
import sys

try:
    import docutils.core
    import docutils.utils
except ImportError:
    print("FAIL docutils is not installed, no document was checked")
    print("0 passed, 1 failed")
    sys.exit(1)


def check(path):
    messages = io.StringIO()
    text = open(path, encoding="utf-8").read()
    docutils.core.publish_doctree(
        text, source_path=path,
        settings_overrides={"warning_stream": messages, "report_level": 2, "halt_level": 5})
    return messages.getvalue().strip()


# parse every document given
passed = failed = 0
for path in sys.argv[1:]:
    try:
        problems = check(path)
    except (OSError, UnicodeDecodeError) as error:
        problems = str(error)
    if problems:
        failed += 1
        print(f"FAIL {path}")
        for line in problems.splitlines()[:8]:
            print(f"     {line}")
    else:
        passed += 1
        print(f"ok   {path}")

if not sys.argv[1:]:
    print("FAIL no document given")
    failed += 1
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
