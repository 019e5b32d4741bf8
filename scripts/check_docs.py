#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_docs.py  Parse reStructuredText documents, fail on warnings
# ------------------------------------------------------------------

import sys

import docutils.core
import docutils.utils

failed = 0
for path in sys.argv[1:]:
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    try:
        docutils.core.publish_string(
            text,
            source_path=path,
            writer_name="null",
            settings_overrides={"report_level": 2, "halt_level": 2},
        )
    except docutils.utils.SystemMessage as message:
        print(f"{path}: {message}")
        failed += 1

print(f"{len(sys.argv) - 1 - failed} passed, {failed} failed")
sys.exit(1 if failed or len(sys.argv) < 2 else 0)
