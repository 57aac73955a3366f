# Layout comparison of two builds

import hashlib
import sys
from pathlib import Path

# Library and structure headers carry the time of writing
DATED_RECORDS = (0x01, 0x05)


def gds_records(path):
    data = Path(path).read_bytes()
    position = 0
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4:
            break
        record_type = data[position + 2]
        if record_type in DATED_RECORDS:
            yield data[position:position + 4]
        else:
            yield data[position:position + length]
        position += length


def gds_digest(path):
    digest = hashlib.sha256()
    count = 0
    for record in gds_records(path):
        digest.update(record)
        count += 1
    return digest.hexdigest(), count


def file_digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def main(argv):
    if len(argv) != 3:
        print("usage: same_layout.py FLOW_DIR_A FLOW_DIR_B")
        return 2
    first, second = Path(argv[1]), Path(argv[2])
    differ = 0

    # Compare the final DEF and netlist byte for byte
    for name in ("6_final.def", "6_final.v"):
        same = file_digest(first / name) == file_digest(second / name)
        print(f"{name}: {'equal' if same else 'DIFFERENT'} byte for byte")
        differ += not same

    # Compare the GDS record by record, leaving out the header dates
    (digest_a, count_a), (digest_b, count_b) = gds_digest(first / "6_final.gds"), gds_digest(second / "6_final.gds")
    same = digest_a == digest_b
    print(f"6_final.gds: {'equal' if same else 'DIFFERENT'} in {count_a} and {count_b} records, header dates left out")
    differ += not same

    print("same layout" if differ == 0 else f"layout differs in {differ} files")
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
