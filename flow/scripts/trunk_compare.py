# Compare the clock trunk nets of two databases
#
# Prints, for each trunk, register-root and delay-chain net whose wire differs
# between the two databases, its wire length (DBU), wire bytes and shape
# count in each. A diagnostic read, run by hand with
#   openroad -python -exit trunk_compare.py BEFORE.odb AFTER.odb
# It judges nothing: a changed wire may still connect.
import odb, sys
def load(p):
    db = odb.dbDatabase.create(); odb.read_db(db, p); return db
def wires(b):
    out={}
    for n in b.getNets():
        nm=n.getName()
        if not (nm.startswith("clock_trunk") or nm.startswith("clock_lite_root") or nm.startswith("clock_register") or nm.startswith("clock_root_delay")): continue
        w=n.getWire()
        if w:
            bb=w.getBBox()
            shapes=(w.getLength(), w.length(), w.count())
        else:
            shapes=None
        out[nm]=shapes
    return out
a=wires(load(sys.argv[1]).getChip().getBlock()); b=wires(load(sys.argv[2]).getChip().getBlock())
changed=[n for n in a if a[n]!=b.get(n)]
print("trunk nets", len(a), "changed", len(changed))
for n in changed: print("  changed", n, a[n], "->", b.get(n))
