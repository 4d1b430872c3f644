#!/usr/bin/env python3
"""Write the cells that the ECO stage removed into the [frozen] exceptions of the ECO's
sign-off configuration, between its ECO-EXCEPT markers, from the stage's change list."""
import re
import sys

changes, config = sys.argv[1], sys.argv[2]
removed = [line.split(":", 1)[1].strip() for line in open(changes) if line.startswith("removed:")]
if not removed:
    sys.exit("eco except: no removed cells in %s" % changes)
text = open(config).read()
block = "# ECO-EXCEPT-BEGIN (written by scripts/eco_except.py from the ECO stage's change list)\n"
block += "".join('  "%s",\n' % name for name in sorted(removed))
block += "# ECO-EXCEPT-END"
new, count = re.subn(r"# ECO-EXCEPT-BEGIN.*?# ECO-EXCEPT-END", lambda m: block, text, flags=re.S)
if count != 1:
    sys.exit("eco except: markers not found once in %s" % config)
open(config, "w").write(new)
print("eco except: %d removed cells listed" % len(removed))
