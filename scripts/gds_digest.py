#!/usr/bin/env python3
# ==============================================================================
# gds_digest.py : SHA-256 of a GDS file without its dates
# ==============================================================================
import hashlib
import struct
import sys

# BGNLIB and BGNSTR carry the dates of writing, which differ between builds
DATED_RECORDS = {0x0102, 0x0502}

for path in sys.argv[1:]:
    digest = hashlib.sha256()
    data = open(path, "rb").read()
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            sys.exit("FAIL record of length %d at offset %d of %s" % (length, position, path))
        record = data[position:position + length]
        if kind in DATED_RECORDS:
            record = record[:4]
        digest.update(record)
        position += length
    if position != len(data):
        sys.exit("FAIL %s ends inside a record" % path)
    print("%s  %s" % (digest.hexdigest(), path))
