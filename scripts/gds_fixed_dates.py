import os
import struct
import sys

HEADER = 0x00
BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
ENDSTR = 0x07

# the unix epoch as modification and access time, year written in full
FIXED_DATE = struct.pack(">12h", 1970, 1, 1, 0, 0, 0, 1970, 1, 1, 0, 0, 0)

# data type of each record type of the GDSII stream format
DATA_TYPES = {
    0x00: 2, 0x01: 2, 0x02: 6, 0x03: 5, 0x04: 0, 0x05: 2, 0x06: 6, 0x07: 0,
    0x08: 0, 0x09: 0, 0x0A: 0, 0x0B: 0, 0x0C: 0, 0x0D: 2, 0x0E: 2, 0x0F: 3,
    0x10: 3, 0x11: 0, 0x12: 6, 0x13: 2, 0x14: 0, 0x15: 0, 0x16: 2, 0x17: 1,
    0x19: 6, 0x1A: 1, 0x1B: 5, 0x1C: 5, 0x1F: 6, 0x20: 6, 0x21: 2, 0x22: 2,
    0x23: 6, 0x24: 6, 0x25: 2, 0x26: 1, 0x27: 3, 0x2A: 2, 0x2B: 2, 0x2C: 6,
    0x2D: 0, 0x2E: 2, 0x2F: 3, 0x30: 3, 0x31: 3, 0x32: 2, 0x33: 2, 0x34: 1,
    0x35: 3, 0x36: 2, 0x37: 6, 0x38: 0, 0x39: 2, 0x3A: 6, 0x3B: 2,
}
ITEM_SIZES = {0: 0, 1: 2, 2: 2, 3: 4, 5: 8, 6: 1}


def fix_dates(stream):
    header = struct.Struct(">HBB")
    size = len(stream)
    position = 0
    count = 0
    inside = False
    while True:
        if position == size:
            raise ValueError(f"ends at byte {size} without ENDLIB")
        if position + 4 > size:
            raise ValueError(f"truncated in the record header at byte {position}")
        length, record, data_type = header.unpack_from(stream, position)
        if length < 4 or length % 2:
            raise ValueError(f"record at byte {position} has the bad length {length}")
        if position + length > size:
            raise ValueError(f"truncated: the record at byte {position} of length {length} "
                             f"runs past the end at byte {size}")
        expected = DATA_TYPES.get(record)
        if expected is None:
            raise ValueError(f"unknown record type 0x{record:02x} at byte {position}")
        if data_type != expected:
            raise ValueError(f"record type 0x{record:02x} at byte {position} has data type "
                             f"{data_type}, not {expected}")
        item = ITEM_SIZES[data_type]
        if (item == 0 and length != 4) or (item and (length - 4) % item):
            raise ValueError(f"record type 0x{record:02x} at byte {position} has the bad length {length}")

        # order of library and structures
        if count == 0 and record != HEADER:
            raise ValueError("the stream does not begin with a HEADER record")
        if count == 1 and record != BGNLIB:
            raise ValueError("the HEADER record is not followed by BGNLIB")
        if record == BGNSTR:
            if inside:
                raise ValueError(f"BGNSTR at byte {position} inside a structure")
            inside = True
        elif record == ENDSTR:
            if not inside:
                raise ValueError(f"ENDSTR at byte {position} outside a structure")
            inside = False
        elif record == ENDLIB and inside:
            raise ValueError(f"ENDLIB at byte {position} inside a structure")

        if record == BGNLIB or record == BGNSTR:
            if length != 4 + len(FIXED_DATE):
                raise ValueError(f"date record at byte {position} has the bad length {length}")
            stream[position + 4:position + length] = FIXED_DATE
        count += 1
        position += length
        if record == ENDLIB:
            break

    # tape block padding after ENDLIB is kept as it is
    if any(stream[position:]):
        raise ValueError(f"data after ENDLIB at byte {position}")
    return count


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_fixed_dates.py INPUT.gds OUTPUT.gds")
    source, target = sys.argv[1], sys.argv[2]
    with open(source, "rb") as file:
        stream = bytearray(file.read())
    try:
        fix_dates(stream)
    except ValueError as error:
        sys.exit(f"{source}: not a well-formed GDSII stream: {error}")

    # written under a temporary name first, so that a failed run leaves no target
    partial = target + ".part"
    with open(partial, "wb") as file:
        file.write(stream)
    os.replace(partial, target)


if __name__ == "__main__":
    main()
