#!/usr/bin/env python3
"""Compares a rebuilt base with a release's hand-off manifest, file by file.

Each file of the manifest is looked up in the build folder under the name
that the hand-off gives it. A GDS that differs is compared again with the
time stamps of its library and structure headers set to zero, since the
writer stamps the time of writing; any other difference is a miss.
"""

import argparse
import hashlib
import pathlib
import struct
import sys

# Hand-off names whose build file is named otherwise
BUILD_NAMES = {"opc_slice.gds": "final.gds", "opc_top.gds": "final.gds",
               "opc_slice_scan_chains.tsv": "scan_chains.tsv", "opc_top_scan_chains.tsv": "scan_chains.tsv"}
STAMPED = (0x0102, 0x0502)


def gds_without_stamps(data):
    out = bytearray(data)
    offset = 0
    while offset + 4 <= len(out):
        length, record = struct.unpack(">HH", out[offset:offset + 4])
        if length < 4:
            raise ValueError(f"record of length {length} at byte {offset}")
        if record in STAMPED:
            out[offset + 4:offset + length] = bytes(length - 4)
        offset += length
    return bytes(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--unstamped", help="table of each GDS's sha256 with its time stamps set to zero")
    parser.add_argument("--write-unstamped", action="store_true",
                        help="write that table for the build's GDS files instead of comparing")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = pathlib.Path(args.manifest).read_text().splitlines()
    if not lines or not lines[0].startswith("file\tkind\tbytes\tsha256"):
        sys.exit(f"base_identity: {args.manifest} is not a hand-off manifest")
    unstamped = {}
    if args.unstamped and not args.write_unstamped:
        for line in pathlib.Path(args.unstamped).read_text().splitlines()[1:]:
            name, digest = line.split("\t")
            unstamped[name] = digest
    rows = []
    misses = 0
    if args.write_unstamped:
        table = ["file\tsha256_unstamped"]
        for line in lines[1:]:
            name = line.split("\t")[0]
            level, file_name = name.split("/")
            if file_name.endswith(".gds"):
                path = pathlib.Path(args.build) / level / BUILD_NAMES.get(file_name, file_name)
                table.append(f"{name}\t{hashlib.sha256(gds_without_stamps(path.read_bytes())).hexdigest()}")
        pathlib.Path(args.out).write_text("\n".join(table) + "\n")
        print("\n".join(table))
        return
    for line in lines[1:]:
        name, _, _, wanted = line.split("\t")[:4]
        level, file_name = name.split("/")
        path = pathlib.Path(args.build) / level / BUILD_NAMES.get(file_name, file_name)
        if not path.is_file():
            rows.append(f"{name}\tmissing\t{path}")
            misses += 1
            continue
        data = path.read_bytes()
        if hashlib.sha256(data).hexdigest() == wanted:
            rows.append(f"{name}\tequal\t{path}")
            continue
        if name.endswith(".gds") and name in unstamped \
                and hashlib.sha256(gds_without_stamps(data)).hexdigest() == unstamped[name]:
            rows.append(f"{name}\tequal but for the GDS time stamps\t{path}")
            continue
        rows.append(f"{name}\tdiffers\t{path}")
        misses += 1
    text = "file\tresult\tbuilt\n" + "\n".join(rows) + "\n"
    pathlib.Path(args.out).write_text(text)
    print(text, end="")
    print(f"base identity: {len(rows) - misses} of {len(rows)} files equal")
    if misses:
        sys.exit(1)


if __name__ == "__main__":
    main()
