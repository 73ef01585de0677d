import collections
import re
import sys

# write_timing_model names each bit of a bus port as a pin of its own, with
# escaped brackets, which OpenROAD cannot match to the bits of the LEF pins.
# The bits are gathered here into bus groups, one bus type for each.

path = sys.argv[1]
with open(path) as handle:
    text = handle.read().replace("\\[", "[").replace("\\]", "]")

# The OpenROAD of this flow writes bus groups of its own, with the bits
# inside them. Gathering those bits again left empty bus groups behind, which
# took the place of the full ones, so that no bus bit had a timing arc. Such a
# view is left as written.
if re.search(r'\n\s*bus\("\w+"\) \{', text):
    with open(path, "w") as handle:
        handle.write(text)
    sys.exit(0)

bits = collections.OrderedDict()
spans = []
for match in re.finditer(r'\n    pin\("(\w+)\[(\d+)\]"\) \{', text):
    depth = 0
    index = text.index("{", match.start())
    while True:
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                break
        index += 1
    spans.append((match.start(), index + 1))
    bits.setdefault(match.group(1), []).append((int(match.group(2)), text[match.start():index + 1]))

if spans:
    pieces = []
    last = 0
    for start, end in spans:
        pieces.append(text[last:start])
        last = end
    pieces.append(text[last:])
    first = spans[0][0]

    types = []
    buses = []
    for name, members in bits.items():
        high = max(bit for bit, _ in members)
        low = min(bit for bit, _ in members)
        types.append(
            f"  type (bus_{name}) {{\n    base_type : array;\n    data_type : bit;\n"
            f"    bit_width : {high - low + 1};\n    bit_from : {high};\n    bit_to : {low};\n"
            f"    downto : true;\n  }}\n")
        body = "".join(group.replace("\n    ", "\n      ") for _, group in sorted(members, reverse=True))
        buses.append(f'\n    bus("{name}") {{\n      bus_type : bus_{name};{body}\n    }}')

    text = "".join(pieces)
    text = text[:first] + "".join(buses) + text[first:]
    cell = text.index("  cell (")
    text = text[:cell] + "".join(types) + text[cell:]

with open(path, "w") as handle:
    handle.write(text)
