# Release checksums
#
# Run with openroad -python -no_init. write LIST: checksums of the main outputs of both levels. compare LIST:
# the same outputs of this build against LIST, failing on any difference or missing file.

import argparse
import hashlib
import os
import struct
import sys
import tempfile

import odb


# Outputs of each level: (name in the list, file in the results folder, form)
TILE_OUTPUTS = [
    ("bsa_tile/6_final.def", "6_final.odb", "def"),
    ("bsa_tile/6_final.v", "6_final.v", "text"),
    ("bsa_tile/6_final.spef", "6_final.spef", "spef"),
    ("bsa_tile/6_final.gds", "6_final.gds", "gds"),
    ("bsa_tile/bsa_tile.lef", "bsa_tile.lef", "text"),
    ("bsa_tile/bsa_tile_slow.lib", "bsa_tile_slow.lib", "text"),
    ("bsa_tile/bsa_tile_typical.lib", "bsa_tile_typical.lib", "text"),
    ("bsa_tile/bsa_tile_fast.lib", "bsa_tile_fast.lib", "text"),
    ("bsa_tile/scan_chains.json", "scan_chains.json", "text"),
]
TOP_OUTPUTS = [
    ("baelo_bsa/6_final.def", "6_final.odb", "def"),
    ("baelo_bsa/6_final.v", "6_final.v", "text"),
    ("baelo_bsa/6_final.spef", "6_final.spef", "spef"),
    ("baelo_bsa/6_final.gds", "6_final.gds", "gds"),
    ("baelo_bsa/baelo_bsa.lef", "baelo_bsa.lef", "text"),
] + [("baelo_bsa/baelo_bsa_%s%s.lib" % (corner, kind), "baelo_bsa_%s%s.lib" % (corner, kind), "text")
     for corner in ("slow", "typical", "fast") for kind in ("", "_early")]

FORMS = {
    "text": "bytes as written",
    "def": "write_def of the database",
    "spef": "without its *DATE line",
    "gds": "with the dates of BGNLIB and BGNSTR set to zero",
}


def text_digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def spef_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for line in handle:
            if not line.startswith(b"*DATE"):
                digest.update(line)
    return digest.hexdigest()


# Zero the twelve date words of BGNLIB (0x0102) and BGNSTR (0x0502)
def gds_digest(path):
    with open(path, "rb") as handle:
        data = bytearray(handle.read())
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            raise ValueError("%s: record of length %d at byte %d" % (path, length, position))
        if record in (0x0102, 0x0502):
            data[position + 4:position + length] = bytes(length - 4)
        position += length
        if record == 0x0400:
            break
    else:
        raise ValueError("%s: no ENDLIB record" % path)
    return hashlib.sha256(bytes(data[:position])).hexdigest()


def def_digest(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    with tempfile.TemporaryDirectory() as scratch:
        out = os.path.join(scratch, "final.def")
        if not odb.write_def(database.getChip().getBlock(), out):
            raise ValueError("%s: write_def failed" % path)
        digest = text_digest(out)
    odb.dbDatabase.destroy(database)
    return digest


DIGESTS = {"text": text_digest, "spef": spef_digest, "gds": gds_digest, "def": def_digest}


def measure(tile_results, top_results):
    sums = {}
    for folder, outputs in ((tile_results, TILE_OUTPUTS), (top_results, TOP_OUTPUTS)):
        for name, file_name, form in outputs:
            path = os.path.join(folder, file_name)
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                sums[name] = (None, form, path)
                continue
            print("release_checksums: %s from %s" % (name, path), flush=True)
            sums[name] = (DIGESTS[form](path), form, path)
    return sums


def read_list(path):
    listed = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split(None, 2)
            if len(fields) != 3 or len(fields[0]) != 64 or fields[2] not in FORMS:
                raise ValueError("%s line %d: unparsed: %s" % (path, number, line))
            listed[fields[1]] = (fields[0], fields[2])
    if not listed:
        raise ValueError("%s: no checksums" % path)
    return listed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("write", "compare"))
    parser.add_argument("list")
    parser.add_argument("--tile", required=True, help="results folder of the tile's hand-off variant")
    parser.add_argument("--top", required=True, help="results folder of the top's hand-off variant")
    parser.add_argument("--commit", default="unknown")
    arguments = parser.parse_args()

    sums = measure(arguments.tile, arguments.top)
    missing = [name for name, (digest, form, path) in sums.items() if digest is None]

    if arguments.action == "write":
        if missing:
            for name in missing:
                print("release_checksums: FAIL, %s is missing (%s)" % (name, sums[name][2]))
            return 1
        with open(arguments.list, "w") as out:
            out.write("# Checksums of release outputs, written by make release-checksums (scripts/release_checksums.py)\n")
            out.write("# from the build of commit %s. Forms: %s.\n" % (arguments.commit, "; ".join(
                "%s, %s" % item for item in FORMS.items())))
            for name, (digest, form, path) in sums.items():
                out.write("%s %s %s\n" % (digest, name, form))
        print("release_checksums: wrote %d checksums to %s" % (len(sums), arguments.list))
        return 0

    listed = read_list(arguments.list)
    failures = 0
    for name in sorted(set(listed) | set(sums)):
        if name not in listed:
            print("release_checksums: FAIL %s is not in %s" % (name, arguments.list))
            failures += 1
        elif name not in sums:
            print("release_checksums: FAIL %s of the list is not an output of this script" % name)
            failures += 1
        elif sums[name][0] is None:
            print("release_checksums: FAIL %s is missing (%s)" % (name, sums[name][2]))
            failures += 1
        elif sums[name][0] != listed[name][0]:
            print("release_checksums: FAIL %s differs (%s)" % (name, sums[name][2]))
            failures += 1
        else:
            print("release_checksums: same %s" % name)
    if failures:
        print("release_checksums: FAIL, %d of %d outputs differ from %s" % (failures, len(listed), arguments.list))
        return 1
    print("release_checksums: PASS, %d outputs equal to %s" % (len(listed), arguments.list))
    return 0


# Leave directly, because openroad -python turns sys.exit into a traceback
status = main()
sys.stdout.flush()
os._exit(status)
