#!/usr/bin/env python3
"""Hash a hand-off folder with the GDS and SPEF dates left out and Liberty's timing groups in
order, and compare it with a manifest."""

import argparse
import hashlib
import os
import re
import shlex
import struct
import sys
from concurrent.futures import ProcessPoolExecutor

# The folder's own MANIFEST.sha256 holds plain checksums, dates included, so it is not compared.
SKIPPED = {"MANIFEST.sha256"}

GDS_RECORD = struct.Struct(">HBB")
GDS_HEADER = 0x00
GDS_ENDLIB = 0x04
GDS_DATED = {0x01: "BGNLIB", 0x05: "BGNSTR"}
GDS_INT16 = 0x02
GDS_DATES_LENGTH = 4 + 24

SPEF_DATE = re.compile(rb"^\*DATE\b[^\n]*", re.M)
SPEF_BODY = re.compile(rb"^\*(NAME_MAP|POWER_NETS|GROUND_NETS|PORTS|PHYSICAL_PORTS|DEFINE|PDEFINE|D_NET|R_NET)\b", re.M)


class FormatError(Exception):
    pass


def gds_hash(path):
    with open(path, "rb") as handle:
        data = handle.read()
    digest = hashlib.sha256()
    position = 0
    hashed = 0
    while True:
        if position + 4 > len(data):
            raise FormatError(f"{path}: GDS ends inside a record header at byte {position}, before ENDLIB")
        length, record, datatype = GDS_RECORD.unpack_from(data, position)
        if length < 4 or length % 2:
            raise FormatError(f"{path}: GDS record of length {length} at byte {position}")
        if position + length > len(data):
            raise FormatError(f"{path}: GDS record at byte {position} runs past the end of the file")
        if position == 0 and record != GDS_HEADER:
            raise FormatError(f"{path}: GDS does not begin with a HEADER record")

        # Each date record keeps its header, and its twelve dates count as zero.
        if record in GDS_DATED:
            if datatype != GDS_INT16 or length != GDS_DATES_LENGTH:
                raise FormatError(f"{path}: {GDS_DATED[record]} at byte {position} is not twelve 2-byte integers")
            digest.update(data[hashed:position + 4])
            digest.update(bytes(length - 4))
            hashed = position + length

        position += length
        if record == GDS_ENDLIB:
            break

    # Writers pad the last block with zeros; anything else after ENDLIB is not GDS.
    if data[position:].strip(b"\0"):
        raise FormatError(f"{path}: data after ENDLIB at byte {position}")
    digest.update(data[hashed:])
    return digest.hexdigest()


def spef_hash(path):
    with open(path, "rb") as handle:
        data = handle.read()
    date = SPEF_DATE.search(data)
    body = SPEF_BODY.search(data)
    if date is None or (body is not None and body.start() < date.start()):
        raise FormatError(f"{path}: no *DATE line in the SPEF header")
    digest = hashlib.sha256()
    digest.update(data[:date.start()])
    digest.update(b"*DATE")
    digest.update(data[date.end():])
    return digest.hexdigest()


def liberty_groups(path, lines):
    # One node per group: its header line and its children, statements as lines and groups as nodes
    root = ("", [])
    stack = [root]
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if text.endswith("{"):
            node = (text, [])
            stack[-1][1].append(node)
            stack.append(node)
        elif text.startswith("}"):
            if len(stack) == 1:
                raise FormatError(f"{path}:{number}: '}}' closes no group")
            stack.pop()
        elif "{" in text or "}" in text:
            raise FormatError(f"{path}:{number}: a brace inside a line: {text}")
        elif text:
            stack[-1][1].append(text)
    if len(stack) != 1:
        raise FormatError(f"{path}: {len(stack) - 1} groups not closed")
    if not root[1]:
        raise FormatError(f"{path}: no Liberty group")
    return root


def liberty_text(node):
    # The view writer orders the timing groups of a pin with arcs from two clocks differently
    # from run to run, so they are compared in sorted order; everything else keeps its place.
    header, children = node
    parts = [liberty_text(child) if isinstance(child, tuple) else child for child in children]
    timing = sorted(part for child, part in zip(children, parts)
                    if isinstance(child, tuple) and re.match(r"timing\s*\(", child[0]))
    ordered = []
    for child, part in zip(children, parts):
        if isinstance(child, tuple) and re.match(r"timing\s*\(", child[0]):
            part = timing.pop(0)
        ordered.append(part)
    return header + "\n" + "\n".join(ordered) + "\n}"


def liberty_hash(path):
    with open(path, encoding="utf-8", errors="strict") as handle:
        lines = handle.read().splitlines()
    return hashlib.sha256(liberty_text(liberty_groups(path, lines)).encode()).hexdigest()


def plain_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def content_hash(path):
    extension = os.path.splitext(path)[1].lower()
    if extension == ".gds":
        return gds_hash(path)
    if extension == ".spef":
        return spef_hash(path)
    if extension == ".lib":
        return liberty_hash(path)
    return plain_hash(path)


def folder_files(folder):
    names = []
    for directory, subdirectories, files in os.walk(folder):
        subdirectories.sort()
        for name in files:
            relative = os.path.relpath(os.path.join(directory, name), folder).replace(os.sep, "/")
            if relative not in SKIPPED:
                names.append(relative)
    return sorted(names)


def hash_one(folder, name):
    try:
        return name, content_hash(os.path.join(folder, name)), None
    except (FormatError, OSError, UnicodeDecodeError) as error:
        return name, None, str(error)


def hash_folder(folder, jobs):
    names = folder_files(folder)
    if jobs > 1 and len(names) > 1:
        with ProcessPoolExecutor(max_workers=jobs) as pool:
            results = list(pool.map(hash_one, [folder] * len(names), names))
    else:
        results = [hash_one(folder, name) for name in names]
    hashes = {name: value for name, value, error in results if error is None}
    errors = {name: error for name, value, error in results if error is not None}
    return hashes, errors


def read_manifest(path):
    entries = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            match = re.fullmatch(r"([0-9a-f]{64})  (\S.*)", line)
            if match is None:
                raise FormatError(f"{path}:{number}: not a '<sha256>  <file>' line")
            if match.group(2) in entries:
                raise FormatError(f"{path}:{number}: {match.group(2)} listed twice")
            entries[match.group(2)] = match.group(1)
    if not entries:
        raise FormatError(f"{path}: lists no file")
    return entries


def write(arguments):
    hashes, errors = hash_folder(arguments.folder, arguments.jobs)
    for name, error in sorted(errors.items()):
        print(f"unreadable: {error}")
    if errors:
        return 2
    if not hashes:
        print(f"handoff_check: {arguments.folder} holds no file")
        return 2
    command = shlex.join(["python3"] + sys.argv)
    with open(arguments.manifest, "w") as handle:
        handle.write(f"# Generated by {command}, with GDS dates and SPEF *DATE lines left out of the hashes "
                     "and each Liberty group's timing groups in sorted order\n")
        for name in sorted(hashes):
            handle.write(f"{hashes[name]}  {name}\n")
    print(f"handoff_check: {len(hashes)} files of {arguments.folder} written to {arguments.manifest}")
    return 0


def check(arguments):
    reference = read_manifest(arguments.manifest)
    hashes, errors = hash_folder(arguments.folder, arguments.jobs)
    missing = sorted(set(reference) - set(hashes) - set(errors))
    extra = sorted((set(hashes) | set(errors)) - set(reference))
    changed = sorted(name for name in set(hashes) & set(reference) if hashes[name] != reference[name])
    for name in missing:
        print(f"missing: {name}")
    for name in extra:
        print(f"extra: {name}")
    for name in changed:
        print(f"changed: {name}")
    for name, error in sorted(errors.items()):
        print(f"unreadable: {error}")

    failures = len(missing) + len(extra) + len(changed) + len(errors)
    if failures:
        print(f"HANDOFF CHECK FAIL {arguments.folder}: {len(missing)} missing, {len(extra)} extra, "
              f"{len(changed)} changed, {len(errors)} unreadable against {arguments.manifest}")
        return 1
    print(f"HANDOFF CHECK PASS {arguments.folder}: {len(reference)} files as in {arguments.manifest}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=["check", "write"], help="compare the folder with the manifest, or write the manifest")
    parser.add_argument("folder", help="hand-off folder, e.g. build/handoff-1.1")
    parser.add_argument("manifest", help="reference manifest, e.g. runs/handoff/handoff-1.1.sha256")
    parser.add_argument("--jobs", type=int, default=4, help="files hashed at once")
    arguments = parser.parse_args()
    if not os.path.isdir(arguments.folder):
        print(f"handoff_check: {arguments.folder} is not a folder")
        return 2
    try:
        if arguments.mode == "write":
            return write(arguments)
        return check(arguments)
    except (FormatError, OSError, UnicodeDecodeError) as error:
        print(f"handoff_check: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
