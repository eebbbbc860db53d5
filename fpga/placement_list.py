import os

with open(os.environ.get("PLACEMENT_LIST", "placement.txt"), "w") as out:
    for name, cell in ctx.cells:
        if cell.bel is not None:
            out.write("%s %s %s\n" % (name, cell.type, cell.bel))
