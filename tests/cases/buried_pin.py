import re
import sys
from pathlib import Path

source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()

# cfg_in_data[35] moves 20 um east, off the west edge and under the block's obstructions
pin = re.search(r"^  PIN cfg_in_data\[35\]\n.*?^  END cfg_in_data\[35\]\n", text, re.M | re.S)
rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", pin[0])
x_low, y_low, x_high, y_high = (float(value) for value in rect.groups())
moved = f"RECT  {x_low + 20:.3f} {y_low:.3f} {x_high + 20:.3f} {y_high:.3f} ;"
start = pin.start() + rect.start()
text = text[:start] + moved + text[pin.start() + rect.end():]
print(f"cfg_in_data[35]: {rect[0]} -> {moved}")
Path(target).write_text(text)
