# Compare two GDS files record by record, with the dates of the library and structure headers
# (BGNLIB, BGNSTR) left out; prints both digests and 'equal without dates' or 'differ', and exits 1 on a difference.
# Usage: $PYTHON_EXE scripts/gds_compare.py A.gds B.gds
import hashlib
import sys


def digest(path):
    """SHA-256 of every record, with the header records cut to their type; and the count of those cut."""
    data = open(path, 'rb').read()
    sha = hashlib.sha256()
    pos = 0
    cut = 0
    while pos < len(data):
        length = int.from_bytes(data[pos:pos + 2], 'big')
        if length < 4:
            # A record shorter than its own header ends the stream (padding) or is a fault
            if any(data[pos:]):
                sys.exit(f'{path}: bad record at byte {pos}')
            break
        if pos + length > len(data):
            sys.exit(f'{path}: record at byte {pos} runs past the end of the file')
        record = data[pos:pos + length]
        if record[2] in (0x01, 0x05):
            record = record[:4]
            cut += 1
        sha.update(record)
        pos += length
    return sha.hexdigest(), cut


if __name__ == '__main__':
    first = digest(sys.argv[1])
    second = digest(sys.argv[2])
    print(f'{sys.argv[1]}: {first[0]} ({first[1]} dated headers)')
    print(f'{sys.argv[2]}: {second[0]} ({second[1]} dated headers)')
    print('equal without dates' if first == second else 'differ')
    sys.exit(0 if first == second else 1)
