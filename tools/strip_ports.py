import re
import sys

ports = sys.argv[1:]
text = sys.stdin.read()
header_end = text.index(");")
header = text[:header_end]
body = text[header_end:]

# out of the port list, and declared as plain wires
for port in ports:
    header = re.sub(r"\n\s*%s,?" % re.escape(port), "", header)
    body = re.sub(r"^(\s*)output(\s+\[[^\]]*\])?\s+%s;" % re.escape(port), r"\1wire\2 %s;" % port, body, flags=re.M)
header = re.sub(r",(\s*)$", r"\1", header)

sys.stdout.write(header + body)
