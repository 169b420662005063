#!/usr/bin/env python3
import hashlib
import struct
import sys

# Record types whose data is the write dates of a library or a structure
DATED = {0x01, 0x05}


# SHA-256 of a GDS stream with its write dates set to zero, so that two
# streams of one layout written at different times give the same digest
def digest(path):
    result = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record at byte {position}")
        record = data[position:position + length]
        if kind in DATED:
            record = record[:4] + bytes(length - 4)
        result.update(record)
        position += length
        if kind == 0x04:
            break
    if position + 4 <= len(data) and any(data[position:]):
        raise ValueError(f"{path}: data after the end of the library")
    return result.hexdigest()


if __name__ == "__main__":
    status = 0
    for path in sys.argv[1:]:
        try:
            print(f"{digest(path)}  {path} (write dates set to zero)")
        except (OSError, ValueError) as error:
            print(f"cannot read {path}: {error}")
            status = 1
    sys.exit(status)
