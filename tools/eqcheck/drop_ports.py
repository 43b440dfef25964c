import re
import sys

if len(sys.argv) < 5:
    sys.exit("usage: drop_ports.py NETLIST COPY TOP PORT...")
source, target, top, *ports = sys.argv[1:]
text = open(source).read()

# port list of the top
header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
if not header:
    sys.exit(f"drop_ports: no module {top} in {source}")
names = [name.strip() for name in header.group(1).split(",")]
missing = [port for port in ports if port not in names]
if missing:
    sys.exit(f"drop_ports: {top} has no port {', '.join(missing)}")
kept = ",\n    ".join(name for name in names if name not in ports)
text = text[:header.start(1)] + kept + text[header.end(1):]

# each dropped output stays as a wire
for port in ports:
    pattern = r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port)
    text, count = re.subn(pattern, r"\1wire\2%s;" % port, text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"drop_ports: no output declaration of {port}")
open(target, "w").write(text)
