"""Prints the routed length of each net whose name starts with a prefix.

    openroad -python -no_splash -exit scripts/eco_net_lengths.py ODB PREFIX
"""

import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
total = 0.0
count = 0
for net in sorted(block.getNets(), key=lambda net: net.getName()):
    if not net.getName().startswith(sys.argv[2]):
        continue
    wire = net.getWire()
    if wire is None:
        sys.exit(f"net lengths: {net.getName()} has no wiring")
    length = wire.getLength() / units
    total += length
    count += 1
    print(f"net {net.getName()} {length:.1f} um")
if not count:
    sys.exit(f"net lengths: no net starts with {sys.argv[2]}")
print(f"net lengths: {count} nets, {total:.1f} um in all")
