import re
import shutil
import sys
from pathlib import Path

# a copy of a sign-off run whose final netlist has every kit cell in SLVT
run, copy = Path(sys.argv[1]), Path(sys.argv[2])
(copy / "layout").mkdir(parents=True, exist_ok=True)
shutil.copy(run / "report.json", copy / "report.json")
netlist = (run / "layout/final.v").read_text()
(copy / "layout/final.v").write_text(re.sub(r"_ASAP7_75t_(R|L)\b", "_ASAP7_75t_SL", netlist))
