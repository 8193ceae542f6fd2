import re
import sys

port = sys.argv[1]
text = sys.stdin.read()

header, rest = text.split(");", 1)
ports = [name.strip() for name in header.split("(", 1)[1].split(",")]
if port not in ports:
    sys.exit(f"{port} is no port of the netlist")
ports.remove(port)
header = header.split("(", 1)[0] + "(" + ",\n    ".join(ports)

declaration = re.compile(r"^(\s*)output(\s+\[\d+:\d+\])?\s+" + re.escape(port) + r"\s*;", re.M)
rest, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", rest, count=1)
if count != 1:
    sys.exit(f"no output declaration of {port}")
sys.stdout.write(header + ");" + rest)
