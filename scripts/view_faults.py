# ============================================================================
# view_faults.py : hand-off views with known faults planted
# ============================================================================

import re
import sys

if len(sys.argv) != 4 or sys.argv[1] not in ("lef", "pins", "liberty"):
    print("usage: view_faults.py lef|pins|liberty GOOD BAD")
    sys.exit(2)
kind, good, bad = sys.argv[1:]

with open(good) as source:
    text = source.read()


def planted(pattern, replacement, what, flags=re.S):
    global text
    text, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if count != 1:
        print(f"view_faults.py: cannot plant {what} in {good}")
        sys.exit(1)
    print(f"view_faults.py: planted {what}")


# ---------------------------------------------------------------- LEF
if kind == "lef":
    planted(r"(  PIN vec_data\[7\]\n(?:    (?:DIRECTION|USE) [^\n]*\n)+)(?:\s+ANTENNA[^\n]*\n)+", r"\1",
            "vec_data[7] without its antenna areas")
    planted(r"(\n  OBS\n)", r"\1    LAYER TopMetal2 ;\n     RECT  100 100 200 200 ;\n",
            "an obstruction on TopMetal2")
    planted(r"  PIN VDD\n.*?  END VDD\n", "", "no VDD pin")
    planted(r"(  PIN res_valid\n.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)",
            lambda match: f"{match.group(1)}{match.group(2)} {float(match.group(3)) + 2:g} "
                          f"{match.group(4)} {float(match.group(5)) + 2:g}",
            "res_valid 2 um north of its placed pin")

# ---------------------------------------------------------------- pin order
if kind == "pins":
    planted(r"^(west\s+)vec_data\[5\](\s.*\n)(west\s+)vec_data\[6\](\s)",
            r"\1vec_data[6]\2\3vec_data[5]\4", "vec_data[5] and vec_data[6] swapped", flags=re.M)

# ---------------------------------------------------------------- Liberty
# The setup arc of vec_data[0] 50 ps larger on a rising input
if kind == "liberty":
    planted(r'(pin\("vec_data\[0\]"\).*?timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")'
            r'([-\d.]+)',
            lambda match: f"{match.group(1)}{float(match.group(2)) + 0.050:.5f}",
            "a setup arc of vec_data[0] 50 ps larger")

with open(bad, "w") as target:
    target.write(text)
