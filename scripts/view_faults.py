# ============================================================================
# view_faults.py : hand-off views with known faults planted
# ============================================================================

import re
import sys

KINDS = ("lef", "pins", "late", "early", "netlist", "spef", "sdc", "reference")
if len(sys.argv) != 4 or sys.argv[1] not in KINDS:
    print(f"usage: view_faults.py {'|'.join(KINDS)} GOOD BAD")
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
def shifted(match, amount):
    values = ",".join(f"{float(value) + amount:.5f}" for value in match.group(2).split(","))
    return f"{match.group(1)}{values}"


# Late model: the rising setup arc of vec_data[0] 50 ps short, and the
# transition limit of vec_valid 50 ps high
if kind == "late":
    planted(r'(pin\("vec_data\[0\]"\)(?:(?!pin\().)*?timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")'
            r'([-\d.]+)', lambda match: shifted(match, -0.050), "the setup arc of vec_data[0] 50 ps short")
    planted(r'(pin\("vec_valid"\) \{[^{}]*?max_transition : )([\d.]+)',
            lambda match: f"{match.group(1)}{float(match.group(2)) + 0.050:.4f}",
            "the transition limit of vec_valid 50 ps high")

# Early model: the rising delay to res_valid 50 ps long at every load
if kind == "early":
    planted(r'(pin\("res_valid"\)(?:(?!pin\().)*?cell_rise\(\w+\) \{[^}]*?values\(")([^"]*)',
            lambda match: shifted(match, 0.050), "the rising delay to res_valid 50 ps long")

# ---------------------------------------------------------------- netlist
# One instance left out, an antenna diode where the netlist has one, else
# the first tie cell
if kind == "netlist":
    for cell in ("sg13g2_antennanp", "sg13g2_tiehi", "sg13g2_tielo"):
        match = re.search(rf"^ {cell} (\\\S+ |\S+)\s*\(.*?\);\n", text, flags=re.M | re.S)
        if match:
            name = match.group(1).strip().lstrip("\\")
            text = text[:match.start()] + text[match.end():]
            print(f"view_faults.py: planted {cell} {name} left out of the netlist")
            break
    else:
        print(f"view_faults.py: cannot plant a missing instance in {good}")
        sys.exit(1)

# ---------------------------------------------------------------- parasitics
# Slow parasitics with the resistance scaled as well as the capacitance
if kind == "spef":
    planted(r"^\*R_UNIT 1 OHM$", "*R_UNIT 1.12 OHM", "the resistance scaled by 1.12", flags=re.M)

# ---------------------------------------------------------------- constraints
# The helper's source line back below the banner
if kind == "sdc":
    planted(r"(\A(?:#[^\n]*\n)+\n)", r"\1source /opt/signoff/sdc.tcl\n\n", "the helper's source line restored")

# Port delays on clk from the ideal clock edge, without the register
# reference
if kind == "reference":
    planted(r"(set \w+ \[list -clock clk) -reference_pin \[get_pins \{[^}]*\}\]\]", r"\1]",
            "the clk reference pin left out")

with open(bad, "w") as target:
    target.write(text)
