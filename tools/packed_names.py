"""Rename the registers of an unpacked array to their packed flat names.

Release 1.2 holds the register file's entries as a packed array, so its
netlist names entry E's bit B as ARRAY[E*WIDTH+B], where release 1.1 named it
ARRAY[E][B]. The rename is applied to release 1.1's netlist before the
names job, and every name it rewrites is counted.
"""

import re
import sys

path, array, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
pattern = re.compile(re.escape(array) + r"\[(\d+)\]\[(\d+)\]")
text = open(path).read()
text, count = pattern.subn(lambda match: f"{array}[{int(match.group(1)) * width + int(match.group(2))}]", text)
if count == 0:
    sys.exit(f"packed_names: no {array}[E][B] in {path}")
open(path, "w").write(text)
print(f"packed_names: {count} names of {array} made flat at width {width} in {path}")
