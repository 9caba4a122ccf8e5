import re
import sys

SITE = 54
ROW_HEIGHT = 270
placed = re.compile(r"(.*\+ PLACED \( )(\d+) (\d+)( \).*\n)")

# every placed cell of every other row one site to the east
inside = False
with open(sys.argv[1]) as layout:
    for line in layout:
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside:
            found = placed.match(line)
            if found and int(found.group(3)) // ROW_HEIGHT % 2:
                line = f"{found.group(1)}{int(found.group(2)) + SITE} {found.group(3)}{found.group(4)}"
        sys.stdout.write(line)
