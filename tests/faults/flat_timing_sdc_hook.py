import re
import sys

# The top's functional SDC without the line that sources the clock-arrival
# procedures, so that no port budget hangs on the built tree
HOOK = re.compile(r"^source /opt/signoff/sdc\.tcl\s*$", re.M)

source, target = sys.argv[1:3]
with open(source) as reader:
    text = reader.read()
text, removed = HOOK.subn("# (removed by the fault)", text)
if removed == 0:
    sys.exit(f"{source}: no line sources the clock-arrival procedures")
with open(target, "w") as writer:
    writer.write(text)
print(f"{target}: {removed} source line removed")
