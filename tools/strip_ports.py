# ----------------------------------------------------------------------------
# strip_ports.py : netlist copy without the named output ports
# ----------------------------------------------------------------------------
# Equivalence compares the functional ports only; scan outputs are stitched by the layout and absent from
# the reference, so they become plain wires in a copy of the netlist.
import re
import sys

names = sys.argv[1:]
text = sys.stdin.read()
header_end = text.index(");")
header = text[:header_end]
for name in names:
    header = re.sub(r",\s*\b%s\b" % re.escape(name), "", header)
    header = re.sub(r"\b%s\b\s*,\s*" % re.escape(name), "", header)
    text_body = text[header_end:]
    text_body, count = re.subn(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?)\b%s\b\s*;" % re.escape(name),
                               r"\1wire\2%s;" % name, text_body, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"strip_ports: no output declaration of {name}")
    text = header + text_body
    header_end = len(header)
sys.stdout.write(text)
