#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

start = text.index('    pin("client_add_valid") {')
arc = text.index("timing_type : setup_rising;", start)
value = re.compile(r'(rise_constraint\(scalar\) \{\s*values\(")([-\d.]+)')
found = value.search(text, arc)
shifted = f"{float(found.group(2)) + 0.2:.5f}"
text = text[:found.start(2)] + shifted + text[found.end(2):]

open(target, "w").write(text)
print(f"client_add_valid setup rise {found.group(2)} -> {shifted} ns")
