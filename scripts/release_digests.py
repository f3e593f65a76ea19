# Digests of the three released revisions' final views in a build folder, for comparison with release 1.1's
# record (tests/cases/release11_digests.txt): the netlist and DEF byte for byte, the SPEF without its *DATE line,
# the GDS with the dates of its library and structure headers left out (scripts/gds_compare.py).
# Usage: $PYTHON_EXE scripts/release_digests.py BUILD_FOLDER > digests.txt
# A missing file stops it with an error, so that a comparison never passes on files that were not read.
import hashlib
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gds_compare import digest as gds_digest  # noqa: E402

REVISIONS = [('base', 'flow/6_final'), ('eco', 'eco/final'), ('eco115', 'eco115/final')]


def file_digest(path, skip_prefix=None):
    """SHA-256 of the file, without the lines that start with skip_prefix."""
    sha = hashlib.sha256()
    with open(path, 'rb') as file:
        for line in file:
            if skip_prefix is None or not line.startswith(skip_prefix):
                sha.update(line)
    return sha.hexdigest()


build = sys.argv[1]
for revision, stem in REVISIONS:
    base = os.path.join(build, stem)
    for ext in ('v', 'def', 'spef', 'gds'):
        path = f'{base}.{ext}'
        if not os.path.isfile(path):
            sys.exit(f'missing: {path}')
    print(revision, 'netlist', file_digest(f'{base}.v'))
    print(revision, 'def', file_digest(f'{base}.def'))
    print(revision, 'spef_without_date', file_digest(f'{base}.spef', b'*DATE'))
    print(revision, 'gds_without_dates', gds_digest(f'{base}.gds')[0])
