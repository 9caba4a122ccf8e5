import pathlib
import sys

# one banned master left off the list
listing = pathlib.Path(sys.argv[1]) / "banned_masters.txt"
lines = [line for line in listing.read_text().splitlines() if not line.startswith("AOI333xp33_ASAP7_75t_L ")]
listing.write_text("\n".join(lines) + "\n")
