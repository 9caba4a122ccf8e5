import pathlib
import re
import sys

# M4 left at the installed capacitance
kit = pathlib.Path(sys.argv[1])
installed = pathlib.Path(sys.argv[2]) / "setRC.tcl"
original = next(line for line in installed.read_text().splitlines() if line.startswith("set_layer_rc -layer M4 "))
updated = kit / "setRC.tcl"
text = re.sub(r"^set_layer_rc -layer M4 .*$", original, updated.read_text(), flags=re.M)
updated.write_text(text)
