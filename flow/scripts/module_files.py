#!/usr/bin/env python3
"""List the RTL files that a module instantiates, itself included"""

import argparse
import os
import re
import sys

INSTANCE = re.compile(r"^\s*(itq_\w+|fakeregfile_\w+)\s*(#\s*\(|\w+\s*\()", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top")
    parser.add_argument("--rtl", default="rtl")
    arguments = parser.parse_args()

    # Walk the instantiations from the top module, one file a module
    found = []
    waiting = [arguments.top]
    while waiting:
        module = waiting.pop()
        path = os.path.join(arguments.rtl, module + ".sv")
        if path in found or module.startswith("fakeregfile"):
            continue
        if not os.path.isfile(path):
            sys.exit("module_files: no file for module %s" % module)
        found.append(path)
        text = re.sub(r"//.*", "", open(path).read())
        for match in INSTANCE.finditer(text):
            if match.group(1) != module:
                waiting.append(match.group(1))
    print(" ".join(sorted(found)))


if __name__ == "__main__":
    main()
