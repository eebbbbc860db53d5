import os

with open(os.environ.get("PLACEMENT_LIST", "placement.txt"), "w") as out:
    for name, cell in ctx.cells:
        if cell.bel is not None:
            out.write("%s %s %s\n" % (name, cell.type, cell.bel))

# nets as "net driver port user port ...", for scripts/placement_paths.py
path = os.environ.get("NET_LIST")
if path:
    with open(path, "w") as out:
        for name, net in ctx.nets:
            if net.driver.cell is None:
                continue
            fields = [name, net.driver.cell.name, net.driver.port]
            for user in net.users:
                fields += [user.cell.name, user.port]
            out.write(" ".join(fields) + "\n")
