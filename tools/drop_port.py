import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()

# Port list of the first module
header = re.search(r"module\s+\S+\s*\((.*?)\);", text, flags=re.S)
if header is None:
    sys.exit("drop_port: no module header in %s" % source)
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    sys.exit("drop_port: %s is not a port of %s" % (port, source))
names.remove(port)
text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]

declaration = re.compile(r"^(\s*)output\s+(?:wire\s+)?((?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), flags=re.M)
text, count = declaration.subn(r"\1wire \2%s;" % port, text, count=1)
if count != 1:
    sys.exit("drop_port: no output declaration of %s in %s" % (port, source))
open(target, "w").write(text)
