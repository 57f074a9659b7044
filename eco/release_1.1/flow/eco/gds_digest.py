import hashlib
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
DATE_BYTES = 24


def digest(path):
    with open(path, "rb") as stream:
        data = bytearray(stream.read())
    position = 0
    records = 0
    dated = 0
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            raise SystemExit(f"gds digest: {path} ends inside a record header at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        kind = data[position + 2]
        if length < 4 or length % 2 or position + length > len(data):
            raise SystemExit(f"gds digest: {path} has a record of {length} bytes at byte {position}")
        records += 1

        # Each library and cell record opens with its modification and
        # access dates, which the writer takes from the clock.
        if kind in (BGNLIB, BGNSTR):
            if length < 4 + DATE_BYTES:
                raise SystemExit(f"gds digest: {path} has a short date record at byte {position}")
            data[position + 4:position + 4 + DATE_BYTES] = bytes(DATE_BYTES)
            dated += 1
        position += length
        if kind == ENDLIB:
            ended = True
            break

    # padding after the library end
    if not ended or any(data[position:]):
        raise SystemExit(f"gds digest: {path} has no library end, or data after it")
    if dated < 2:
        raise SystemExit(f"gds digest: {path} has {dated} dated records")
    return hashlib.sha256(data).hexdigest(), records, dated


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit("usage: gds_digest.py FILE")
    value, records, dated = digest(sys.argv[1])
    print(f"{value}  {sys.argv[1]}  {records} records, {dated} dates zeroed")
