#!/usr/bin/env python3
# ============================================================================
# register_list.py : registers of the design by unit, with checker
# ============================================================================

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
from pathlib import Path

# Only the cell functions are read, and they are the same at every corner.
KIT_LIBRARIES = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LIB      = KIT_LIBRARIES / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBS     = [KIT_LIBRARIES / "sg13g2_sram" / "lib" / f"{name}_typ_1p20V_25C.lib"
                 for name in ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist")]
TOP           = "berneray_mme"
BENCH_DUT     = "stall_freeze_tb.dut"
CLOCK_GATE    = "sg13g2_slgcp_1"

FROZEN  = "frozen"
WORKING = "working"

# ---------------------------------------------------------------------------
# Units
# ---------------------------------------------------------------------------

# A register belongs to the unit of the module instance that holds it, and
# the scope pattern splits a module where two units share it. Helper modules
# (adders, compressors, clock gates, wrappers) have no row, so a register
# that ever appears in one of them, or in a module not listed here, stops
# the run.
#  unit                    module                scope                state
UNITS = [
    ("sequencer",            "mme_sequencer",      "*",                 FROZEN),
    ("read-data capture",    "mme_engine",         "tap_capture[*",     FROZEN),
    ("read-data capture",    "mme_engine",         "kernel_capture[*",  FROZEN),
    ("tap and entry select", "mme_engine",         "select_tap*",       FROZEN),
    ("tap and entry select", "mme_engine",         "select_entries*",   FROZEN),
    ("step and group tags",  "mme_engine",         "*",                 FROZEN),
    ("correlator",           "mme_correlator",     "*",                 FROZEN),
    ("tap energy",           "mme_tap_energy",     "*",                 FROZEN),
    ("rounder",              "mme_rounder",        "*",                 FROZEN),
    ("window",               "mme_window",         "*",                 FROZEN),
    ("pair evaluator",       "mme_pair_evaluator", "*",                 FROZEN),
    ("minimum compare",      "mme_minimum",        "*",                 FROZEN),
    ("solver",               "mme_solver",         "*",                 FROZEN),
    ("CORDIC",               "mme_cordic",         "*",                 FROZEN),
    ("vector input",         "mme_vector_input",   "*",                 WORKING),
    ("register file",        "mme_regfile",        "*",                 WORKING),
    ("table port",           "mme_table_port",     "*",                 WORKING),
    ("result buffer",        "mme_result_buffer",  "*",                 WORKING),
    ("reset synchronizer",   "mme_reset_sync",     "*",                 WORKING),
    # the top holds the STATUS.IDLE register alone, and nothing else may join it
    ("idle status",          TOP,                  "idle_status*",      WORKING),
    # The flow adds lockup latches between scan segments of a netlist. They
    # have no function while scan_en is low.
    ("scan lockup latch",    TOP,                  "scan_lockup_*",     WORKING),
]

# Read data of the macros, held while stalled because no read is issued.
MEMORY_UNIT = "memory read data"


def classify(module, local):
    for unit, unit_module, scope, state in UNITS:
        if module == unit_module and fnmatch.fnmatchcase(local, scope):
            return unit, state
    return None, None


# ---------------------------------------------------------------------------
# Yosys
# ---------------------------------------------------------------------------

def run_yosys(script, work, name):
    path = work / f"{name}.ys"
    path.write_text(script)
    log = work / f"{name}.log"
    environment = dict(os.environ, TMPDIR="/tmp")
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(path)],
                            env=environment, stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    if result.returncode != 0:
        sys.exit(f"register_list: yosys failed on {path} (log {log}):\n{result.stderr}")


def read_rtl(rtl, lanes, work):
    lines = [f"read_liberty -lib {CELL_LIB}"]
    lines += [f"read_liberty -lib {lib}" for lib in SRAM_LIBS]
    sources = sorted(rtl.glob("*.v"))
    if not sources:
        sys.exit(f"register_list: no Verilog sources in {rtl}")
    lines += [f"read_verilog -sv {source}" for source in sources]
    lines += [f"hierarchy -check -top {TOP} -chparam LANES {lanes}",
              "proc -norom",
              f"write_rtlil {work / 'rtl.il'}"]
    run_yosys("\n".join(lines) + "\n", work, "rtl")
    return parse_rtlil((work / "rtl.il").read_text())


def read_cell_models(work):
    lines = [f"read_liberty -ignore_miss_func {CELL_LIB}",
             f"write_verilog -noattr {work / 'cell_models.v'}",
             f"write_json {work / 'cell_models.json'}"]
    run_yosys("\n".join(lines) + "\n", work, "cells")
    models = json.loads((work / "cell_models.json").read_text())["modules"]
    if CLOCK_GATE in models:
        sys.exit(f"register_list: the Liberty models define {CLOCK_GATE}, which the bench models itself")
    flops = {}
    for name, module in models.items():
        state = [cell for cell in module["cells"].values()
                 if STORAGE_TYPES.match(cell["type"])]
        if state:
            outputs = [port for port, data in module["ports"].items() if data["direction"] == "output"]
            if "Q" not in outputs:
                sys.exit(f"register_list: storage cell {name} has no output Q ({outputs})")
            flops[name] = "Q"
    if not flops:
        sys.exit(f"register_list: no storage cells found in {CELL_LIB}")
    return flops


# ---------------------------------------------------------------------------
# RTLIL
# ---------------------------------------------------------------------------

class Module:
    def __init__(self, name, attributes):
        self.name = name
        self.base = attributes.get("hdlname", name.lstrip("\\"))
        self.blackbox = attributes.get("blackbox") == "1"
        self.wires = {}
        self.cells = []


def unquote(value):
    return value[1:-1] if value.startswith('"') else value


def parse_rtlil(text):
    modules = {}
    attributes = {}
    module = None
    cell = None
    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "attribute" and cell is None:
            attributes[words[1].lstrip("\\")] = unquote(" ".join(words[2:]))
        elif keyword == "module":
            module = Module(words[1], attributes)
            modules[words[1]] = module
            attributes = {}
        elif keyword == "wire" and module is not None:
            width, offset = 1, 0
            for index, word in enumerate(words[:-1]):
                if word == "width":
                    width = int(words[index + 1])
                elif word == "offset":
                    offset = int(words[index + 1])
            module.wires[words[-1]] = (width, offset, "upto" in words[:-1])
            attributes = {}
        elif keyword == "cell" and module is not None:
            cell = {"type": words[1], "name": words[2], "connections": {}}
            module.cells.append(cell)
            attributes = {}
        elif keyword == "connect" and cell is not None:
            cell["connections"][words[1]] = " ".join(words[2:])
        elif keyword == "end":
            if cell is not None:
                cell = None
            else:
                module = None
    return modules


# Signal spec of a Q connection: wire names with optional slices, inside
# braces where several are joined.
SIGNAL_TOKEN = re.compile(r"\s*(\{|\}|\[\d+(?::\d+)?\]|\\\S+|\$\S+|\d+'[01xz]+)")


def signal_chunks(spec):
    tokens = []
    position = 0
    while position < len(spec):
        match = SIGNAL_TOKEN.match(spec, position)
        if not match:
            sys.exit(f"register_list: cannot read signal '{spec}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(spec) and spec[position] == " ":
            position += 1
    chunks = []
    for token in tokens:
        if token in ("{", "}"):
            continue
        if token.startswith("["):
            if not chunks or chunks[-1][1] is not None:
                sys.exit(f"register_list: stray slice in '{spec}'")
            bounds = [int(value) for value in token[1:-1].split(":")]
            chunks[-1] = (chunks[-1][0], (bounds[0], bounds[-1]))
        elif token[0] in "\\$":
            chunks.append((token, None))
        else:
            chunks.append((None, None))
    return chunks


STORAGE_TYPES = re.compile(r"^\$_?(a?dff|sdff|dffsr|aldff|a?dlatch|dlatchsr|sr)", re.IGNORECASE)


def rtl_registers(modules):
    """Registers of every instance below the top, with the instance tree."""
    top = [module for module in modules.values() if module.base == TOP and not module.blackbox]
    if len(top) != 1:
        sys.exit(f"register_list: top module {TOP} not found once")

    registers = []
    memories = []
    instances = {}

    def walk(module, path):
        instances[path] = module.base
        bits = {}
        for cell in module.cells:
            kind = cell["type"]
            if kind in modules and not modules[kind].blackbox:
                walk(modules[kind], path + (cell["name"].lstrip("\\"),))
                continue
            if kind in modules and modules[kind].blackbox:
                if kind.lstrip("\\").startswith("RM_IHPSG13"):
                    width = modules[kind].wires["\\A_DOUT"][0]
                    memories.append((path + (cell["name"].lstrip("\\"),), "A_DOUT", width))
                continue
            if kind.startswith("$mem"):
                sys.exit(f"register_list: memory {cell['name']} in {module.base} is not supported")
            if not STORAGE_TYPES.match(kind):
                continue
            for wire, bounds in signal_chunks(cell["connections"]["\\Q"]):
                if wire is None or wire.startswith("$"):
                    sys.exit(f"register_list: unnamed register {cell['name']} in {module.base}")
                width, offset, upto = module.wires[wire]
                if upto and bounds is not None:
                    sys.exit(f"register_list: register {wire} in {module.base} is a slice of an ascending range")
                low, high = (0, width - 1) if bounds is None else (min(bounds), max(bounds))
                bits.setdefault(wire, set()).update(range(low + offset, high + offset + 1))
        for wire in sorted(bits):
            width = module.wires[wire][0]
            registers.append((path, module.base, wire.lstrip("\\"), sorted(bits[wire]), width))

    walk(top[0], ())
    return registers, memories, instances


def bit_ranges(indices):
    ranges = []
    for index in indices:
        if ranges and index == ranges[-1][1] + 1:
            ranges[-1][1] = index
        else:
            ranges.append([index, index])
    return ranges


# ---------------------------------------------------------------------------
# Register list of the RTL
# ---------------------------------------------------------------------------

def rtl_list(modules):
    registers, memories, instances = rtl_registers(modules)
    entries = []
    for path, module, name, indices, width in registers:
        unit, state = classify(module, name)
        full = ".".join(path + (name,))
        if unit is None:
            sys.exit(f"register_list: register {full} of module {module} is in no unit")
        if len(indices) == width:
            references = [f"{BENCH_DUT}.{full}"]
        else:
            references = [f"{BENCH_DUT}.{full}[{high}:{low}]" for low, high in reversed(bit_ranges(indices))]
        entries.append({"name": full, "unit": unit, "state": state,
                        "width": len(indices), "references": references})
    for path, pin, width in memories:
        full = ".".join(path)
        entries.append({"name": f"{full}.{pin}", "unit": MEMORY_UNIT, "state": FROZEN,
                        "width": width, "references": [f"{BENCH_DUT}.{full}.{pin}"]})
    return entries, instances


# ---------------------------------------------------------------------------
# Register list of a netlist
# ---------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)
FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
BIT_INDEX = re.compile(r"^(.*)\[(\d+)\]$")


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def netlist_list(netlist, instances, flops, memory_widths):
    text = netlist.read_text()
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.MULTILINE)
    if modules != [TOP]:
        sys.exit(f"register_list: {netlist} must hold the flat module {TOP} alone, found {modules}")

    groups = {}
    memories = []
    for kind, instance in INSTANCE.findall(text):
        name = instance.lstrip("\\")
        if kind in memory_widths:
            memories.append((name, memory_widths[kind]))
            continue
        if kind not in flops:
            continue
        parts = name.split("/")
        path, local = tuple(parts[:-1]), parts[-1]
        if path not in instances:
            sys.exit(f"register_list: flop {name} lies in {'/'.join(path)}, which is no RTL instance")
        module = instances[path]
        unit, state = classify(module, local)
        if unit is None:
            sys.exit(f"register_list: flop {name} of module {module} is in no unit")
        base = FLOP_SUFFIX.sub("", local)
        match = BIT_INDEX.match(base)
        register, index = (match.group(1), int(match.group(2))) if match else (base, 0)
        key = "/".join(path + (register,))
        entry = groups.setdefault(key, {"name": key, "unit": unit, "state": state, "bits": {}})
        if entry["unit"] != unit:
            sys.exit(f"register_list: register {key} spans units {entry['unit']} and {unit}")
        if index in entry["bits"]:
            sys.exit(f"register_list: register {key} has two flops for bit {index}")
        entry["bits"][index] = f"{BENCH_DUT}.{escaped(name)}.{flops[kind]}"

    entries = []
    for key in sorted(groups):
        entry = groups[key]
        bits = entry.pop("bits")
        entry["width"] = len(bits)
        entry["references"] = [bits[index] for index in sorted(bits, reverse=True)]
        entries.append(entry)
    for name, width in sorted(memories):
        entries.append({"name": f"{name}.A_DOUT", "unit": MEMORY_UNIT, "state": FROZEN, "width": width,
                        "references": [f"{BENCH_DUT}.{escaped(name)}.A_DOUT"]})
    return entries


# ---------------------------------------------------------------------------
# Check module
# ---------------------------------------------------------------------------

def write_check(entries, path, source):
    lines = [
        "// generated by tests/stall_freeze/register_list.py from " + source + ", do not edit",
        "",
        "module stall_freeze_check (",
        "    input wire    clk,",
        "    input wire    sample,",
        "    input wire    stalled,",
        "    input longint cycle",
        ");",
        "",
        f"    localparam int COUNT = {len(entries)};",
        "",
        "    string names  [COUNT];",
        "    string units  [COUNT];",
        "    bit    frozen [COUNT];",
        "    bit    memory [COUNT];",
        "    int    widths [COUNT];",
        "    int    changes_stalled [COUNT];",
        "    bit    moved [COUNT];",
        "",
        "    int    violations      = 0;",
        "    int    working_changes = 0;",
        "    int    stalled_edges   = 0;",
        "    bit    previous_valid  = 1'b0;",
        "",
    ]

    # values and their copies from the previous cycle
    for index, entry in enumerate(entries):
        references = entry["references"]
        value = references[0] if len(references) == 1 else "{" + ", ".join(references) + "}"
        lines.append(f"    wire  [{entry['width'] - 1}:0] value_{index} = {value};")
        lines.append(f"    logic [{entry['width'] - 1}:0] previous_{index};")
    lines += ["", "    initial begin"]
    for index, entry in enumerate(entries):
        lines.append(f'        names[{index}] = "{entry["name"]}"; units[{index}] = "{entry["unit"]}"; '
                     f'frozen[{index}] = {int(entry["state"] == FROZEN)}; '
                     f'memory[{index}] = {int(entry["unit"] == MEMORY_UNIT)}; widths[{index}] = $bits(value_{index});')
    lines += ["    end", ""]

    lines += [
        "    function automatic void frozen_change(int index, string values);",
        "        violations++;",
        "        changes_stalled[index]++;",
        "        if (changes_stalled[index] <= 3)",
        '            $display("STALL FREEZE VIOLATION %s (%s) changed in the stalled cycle ending at edge %0d: %s",',
        "                     names[index], units[index], cycle, values);",
        "    endfunction",
        "",
        "    function automatic void working_change(int index);",
        "        working_changes++;",
        "        changes_stalled[index]++;",
        "    endfunction",
        "",
        "    // sampled in the middle of each cycle, after the rising edge",
        "    always @(negedge clk) begin",
        "        if (sample && previous_valid) begin",
        "            if (stalled)",
        "                stalled_edges++;",
    ]
    for index, entry in enumerate(entries):
        lines.append(f"            if (value_{index} != previous_{index}) begin")
        if entry["state"] == FROZEN:
            lines.append(f'                if (stalled) frozen_change({index}, $sformatf("%0h to %0h", '
                         f"previous_{index}, value_{index}));")
        else:
            lines.append(f"                if (stalled) working_change({index});")
        lines.append(f"                else moved[{index}] = 1'b1;")
        lines.append("            end")
    lines += ["        end"]
    for index in range(len(entries)):
        lines.append(f"        previous_{index} = value_{index};")
    lines += [
        "        previous_valid = sample;",
        "    end",
        "",
        "    function automatic int frozen_count(bit memories);",
        "        int count = 0;",
        "        for (int index = 0; index < COUNT; index++)",
        "            count += int'(frozen[index] && memory[index] == memories);",
        "        return count;",
        "    endfunction",
        "",
        "    function automatic int frozen_bits();",
        "        int count = 0;",
        "        for (int index = 0; index < COUNT; index++)",
        "            if (frozen[index])",
        "                count += widths[index];",
        "        return count;",
        "    endfunction",
        "",
        "    function automatic void report();",
        "        int still = 0;",
        "        for (int index = 0; index < COUNT; index++)",
        "            if (frozen[index] && changes_stalled[index] > 0)",
        '                $display("STALL FREEZE REGISTER %s (%s) changed in %0d stalled cycles",',
        "                         names[index], units[index], changes_stalled[index]);",
        "        for (int index = 0; index < COUNT; index++)",
        "            if (frozen[index] && !moved[index]) begin",
        "                still++;",
        "                if (still <= 10)",
        '                    $display("stall freeze note: %s (%s) never changed in an unstalled cycle",',
        "                             names[index], units[index]);",
        "            end",
        '        $display("stall freeze: %0d of %0d frozen entries changed in some unstalled cycle",',
        "                 frozen_count(0) + frozen_count(1) - still, frozen_count(0) + frozen_count(1));",
        '        $display("stall freeze: %0d changes of working registers in stalled cycles", working_changes);',
        "    endfunction",
        "",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="List the registers of berneray_mme by unit.")
    parser.add_argument("--rtl", required=True, type=Path)
    parser.add_argument("--lanes", default="1")
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    modules = read_rtl(arguments.rtl, arguments.lanes, arguments.out)
    entries, instances = rtl_list(modules)
    source = str(arguments.rtl)
    if arguments.netlist:
        if not arguments.netlist.is_file():
            sys.exit(f"register_list: netlist {arguments.netlist} not found")
        flops = read_cell_models(arguments.out)
        memory_widths = {name.lstrip("\\"): module.wires["\\A_DOUT"][0] for name, module in modules.items()
                         if module.blackbox and name.lstrip("\\").startswith("RM_IHPSG13")}
        netlist_entries = netlist_list(arguments.netlist, instances, flops, memory_widths)
        source = str(arguments.netlist)

        # every unit of the RTL, and every macro, is found in the netlist
        for unit in dict.fromkeys(entry["unit"] for entry in entries):
            expected = sum(1 for entry in entries if entry["unit"] == unit)
            found = sum(1 for entry in netlist_entries if entry["unit"] == unit)
            if found == 0 or (unit == MEMORY_UNIT and found != expected):
                sys.exit(f"register_list: {source} has {found} registers of unit {unit}, the RTL {expected}")
        entries = netlist_entries

    if not entries:
        sys.exit("register_list: no registers found")

    # counts by unit
    print(f"register_list: {source}")
    print(f"  {'unit':<22} {'state':<8} {'registers':>9} {'bits':>6}")
    totals = {FROZEN: [0, 0], WORKING: [0, 0]}
    for unit in dict.fromkeys([row[0] for row in UNITS] + [MEMORY_UNIT]):
        rows = [entry for entry in entries if entry["unit"] == unit]
        if not rows:
            print(f"  {unit:<22} {'':<8} {0:>9} {0:>6}")
            continue
        state = rows[0]["state"]
        bits = sum(entry["width"] for entry in rows)
        totals[state][0] += len(rows)
        totals[state][1] += bits
        print(f"  {unit:<22} {state:<8} {len(rows):>9} {bits:>6}")
    for state in (FROZEN, WORKING):
        print(f"  {'total ' + state:<31} {totals[state][0]:>9} {totals[state][1]:>6}")
    if totals[FROZEN][0] == 0:
        sys.exit("register_list: no frozen register found")

    with open(arguments.out / "registers.txt", "w") as handle:
        for entry in entries:
            handle.write(f"{entry['state']:<8} {entry['unit']:<22} {entry['width']:>5} {entry['name']}\n")
    write_check(entries, arguments.out / "stall_freeze_check.sv", source)


if __name__ == "__main__":
    main()
