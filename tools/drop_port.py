"""Copy a flat Verilog netlist with one output port of the top turned into a wire."""
import re
import sys

source, port, target = sys.argv[1:4]
text = open(source).read()

header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    sys.exit(f"{source}: no port {port} in the module header")
names.remove(port)
text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]

declaration = re.compile(r"\boutput(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;")
if not declaration.search(text):
    sys.exit(f"{source}: no output declaration of {port}")
text = declaration.sub(lambda found: "wire" + (found.group(1) or "") + " " + port + ";", text, count=1)

open(target, "w").write(text)
