#!/usr/bin/env python3
import hashlib
import struct
import sys

# A GDS stream carries its write dates, so a rebuild is compared on a copy with them cleared. These GDSII
# records (BGNLIB, BGNSTR) hold twelve date fields each.
DATED_RECORDS = (0x0102, 0x0502)


def undated(data):
    out = bytearray(data)
    pos = 0
    while pos + 4 <= len(data):
        length, kind = struct.unpack('>HH', data[pos:pos + 4])
        if length < 4 or pos + length > len(data):
            raise ValueError(f'bad GDSII record at byte {pos}')
        if kind in DATED_RECORDS:
            out[pos + 4:pos + length] = bytes(length - 4)
        pos += length
    if pos != len(data):
        raise ValueError(f'{len(data) - pos} bytes after the last GDSII record')
    return bytes(out)


for path in sys.argv[1:]:
    with open(path, 'rb') as handle:
        data = handle.read()
    print(f'{hashlib.sha256(data).hexdigest()}  bytes    {path}')
    if path.endswith('.gds'):
        print(f'{hashlib.sha256(undated(data)).hexdigest()}  undated  {path}')
