import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# the setup arc of rst_n, 20 ps later
pin = re.search(r'\n    pin\("rst_n"\) \{', text)
if not pin:
    sys.exit(f"{source} has no pin rst_n")
arc = re.compile(r'timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\("([-\d.]+)"\);\s*\}'
                 r'\s*fall_constraint\(scalar\) \{\s*values\("([-\d.]+)"\);')
match = arc.search(text, pin.end())
if not match or text.find('\n    pin(', pin.end(), match.start()) >= 0:
    sys.exit(f"{source} has no scalar setup arc on rst_n")
slowed = text[:match.start(1)] + f"{float(match.group(1)) + 20:.5f}" + \
    text[match.end(1):match.start(2)] + f"{float(match.group(2)) + 20:.5f}" + text[match.end(2):]
open(target, "w").write(slowed)
print(f"rst_n setup {match.group(1)} and {match.group(2)} ps, now 20 ps more")
