"""Check that a KLayout layer file's LEF paths resolve from the folder that a stream reads them from.

The platform writes the LEF paths of klayout.lyt relative to the results folder, so a build
folder moved to another depth streams a GDS without the cells' vias, with warnings only. The
finish stage removes the file, to have it written again, only when this check fails.
"""

import os
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lyt_paths.py KLAYOUT.lyt RESULTS_DIR")
    lyt, results = sys.argv[1], sys.argv[2]
    with open(lyt) as handle:
        paths = re.findall(r"<lef-files>([^<]+)</lef-files>", handle.read())
    if not paths:
        print(f"lyt_paths: {lyt} names no LEF file")
        return 1
    # The system resolves '..' after the links of the folder's path, as the platform counted them
    # when it wrote the file, so the check does too. (Resolved before the links, the paths out of
    # a linked build folder can miss while the stream still finds them.)
    physical = os.path.realpath(results)
    missing = [p for p in paths if not os.path.isfile(os.path.normpath(os.path.join(physical, p)))]
    for path in missing:
        print(f"lyt_paths: {path} does not resolve from {results}")
    if missing:
        return 1
    print(f"lyt_paths: {len(paths)} LEF files resolve from {results}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
