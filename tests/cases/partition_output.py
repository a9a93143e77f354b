import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from scan_chains import parse  # noqa: E402

# a copy of the top netlist in which one output bit of a partition reaches the top inverted
# (invert) or is replaced by 0 (low)
source, target, instance, pin, bit, change = sys.argv[1:7]
top = parse(source)["percheron_adf"]
if instance not in top.instances:
    sys.exit(f"{source} has no instance {instance}")
nets = top.instances[instance][1].get(pin)
if not nets:
    sys.exit(f"{instance}/{pin} is not connected in {source}")

# partition ports run from bit 0 at the right, as in the RTL
net = nets[len(nets) - 1 - int(bit)]
token = "\\" + net + " " if re.search(r"[^\w$]", net) else net

text = Path(source).read_text()
statement = re.search(rf"^\s*adf_table\s+{re.escape(instance)}\s*\(.*?\);", text, re.S | re.M)
connection = re.search(rf"\.{re.escape(pin)}\(([^()]*)\)", statement[0])
places = [found.start() for found in
          re.finditer(r"(?<![\w$\\])" + re.escape(token) + (r"(?![\w$])" if token == net else ""), connection[1])]
if len(places) != 1:
    sys.exit(f"{net} appears {len(places)} times on {instance}/{pin}")
start = statement.start() + connection.start(1) + places[0]

if change == "invert":
    driver = f"  wire partition_bit;\n  assign {token} = ~partition_bit;\n"
elif change == "low":
    driver = f"  wire partition_bit;\n  assign {token} = 1'b0;\n"
else:
    sys.exit(f"unknown change {change}")
text = text[:statement.start()] + "\n" + driver + text[statement.start():start] + "partition_bit " \
    + text[start + len(token):]
Path(target).write_text(text)
print(f"{instance}/{pin}[{bit}] (net {net}) is made {'inverted' if change == 'invert' else 'low'}")
