import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
bank = design.getBlock().findInst("u_bank0/u_macro")
bank.setPlacementStatus("PLACED")
bank.setOrient("R90")
design.writeDb(sys.argv[2])
