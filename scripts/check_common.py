# ============================================================================
# check_common.py  result lines and database reading of the own checks
# ============================================================================

import os

import odb


class Report:
    def __init__(self, width):
        self.width = width
        self.items = 0
        self.failures = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<{self.width}} {detail}")
        self.items += 1
        if not passed:
            self.failures += 1


def load_block(path, check):
    if not os.path.isfile(path):
        raise SystemExit(f"{check}: {path} does not exist")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise SystemExit(f"{check}: cannot read {path}")
    return db, db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()
