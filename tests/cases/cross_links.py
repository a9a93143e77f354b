import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from scan_chains import Design, parse  # noqa: E402

source, target = sys.argv[1], sys.argv[2]
design = Design(parse(source), "adf_table")

# the middle flops of chains 0 and 1 swap their scan inputs
text = Path(source).read_text()
spans = []
for chain in (0, 1):
    flops, _, _ = design.trace(chain)
    _, flop = flops[len(flops) // 2]
    statement = re.search(r"(?<![\w$\\])\\?" + re.escape(flop) + r"\s+\([^;]*;", text)
    pin = re.search(r"\.SI\(\s*([^()]*?)\s*\)", statement[0])
    spans.append((statement.start() + pin.start(1), statement.start() + pin.end(1), pin[1]))
    print(f"chain {chain}: {flop} takes its scan input from {pin[1]}")

(first_start, first_end, first_net), (second_start, second_end, second_net) = sorted(spans)
text = text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:]
Path(target).write_text(text)
