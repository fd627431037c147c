# Power of a partition by cell class and unit, from sign-off's power/instances.tsv and the database it read.
# Run as: openroad -python -no_init scripts/power_breakdown.py SIGNOFF_DIR MACRO_MW [MACRO_MW_NAME]
import collections
import csv
import sys

import odb
from openroad import Design, Tech

signoff_dir = sys.argv[1]
macro_mw = float(sys.argv[2])

tech = Tech()
design = Design(tech)
design.readDb(f"{signoff_dir}/layout/final.odb")
block = design.getBlock()

# UNITS
# Registers that drive a port or a module output carry that net's name after flattening.
PORT_UNITS = {
    "index former": ("ix_",),
    "config": ("offset_words", "next_class_map", "prev_class_map", "page_offset", "fill", "count_write",
               "forward_data", "config_applying"),
    "page store": ("rb_page_ready", "issue_valid", "read_valid", "read_set", "word_valid", "word_last", "word",
                   "beat_ready"),
    "packet rx": ("rb_sense_ready", "head_", "beat_first", "beat_penultimate", "beat_final"),
}
MODULE_UNITS = {
    "u_page_store": "page store",
    "g_shifter": "shifters",
    "u_index_former": "index former",
    "u_packet_rx": "packet rx",
    "u_config": "config",
}


def plain(name):
    return name.replace("\\", "")


def unit_of_name(name):
    name = plain(name)
    head = name.split(".")[0].split("[")[0]
    if "." in name and head in MODULE_UNITS:
        return MODULE_UNITS[head]
    for unit, prefixes in PORT_UNITS.items():
        if any(name.startswith(prefix) for prefix in prefixes):
            return unit
    return None


def is_register(master):
    return master.getName().startswith(("SDF", "DFF", "DHL", "DLL"))


def is_clock_gate(master):
    return master.getName().startswith("ICG")


def is_buffer(master):
    return master.getName().startswith(("BUF", "INV", "HB"))


def is_physical(master):
    return master.getName().startswith(("FILLER", "DECAP", "TAPCELL"))


def outputs(inst):
    return [iterm.getNet() for iterm in inst.getITerms()
            if iterm.isOutputSignal() and iterm.getNet() is not None]


def loads(net):
    return [iterm.getInst() for iterm in net.getITerms() if iterm.isInputSignal()]


# CLOCK NETWORK
# Nets reached from the clock port through buffers, inverters and clock gates.
clock_nets = set()
clock_cells = set()
queue = [block.findBTerm("clk").getNet()]
while queue:
    net = queue.pop()
    if net.getName() in clock_nets:
        continue
    clock_nets.add(net.getName())
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        if is_buffer(master) or (is_clock_gate(master) and iterm.getMTerm().getName() == "CLK"):
            clock_cells.add(inst.getName())
            queue.extend(outputs(inst))

# UNIT OF EACH CELL
# Registers, gates and memories by name; other cells by the units that their outputs reach first.
unit_memo = {}
sys.setrecursionlimit(100000)


def reached_units(inst, seen):
    name = inst.getName()
    if name in unit_memo:
        return unit_memo[name]
    master = inst.getMaster()
    if is_register(master) or is_clock_gate(master) or master.isBlock():
        found = collections.Counter([unit_of_name(name) or "aligner top"])
        unit_memo[name] = found
        return found
    if name in seen:
        return collections.Counter()
    seen.add(name)
    found = collections.Counter()
    for net in outputs(inst):
        for bterm in net.getBTerms():
            found[unit_of_name(bterm.getName()) or "aligner top"] += 1
        for load in loads(net):
            found.update(reached_units(load, seen))
    unit_memo[name] = found
    return found


def unit_of(inst):
    counter = reached_units(inst, set())
    if not counter:
        return "unloaded"
    units = [unit for unit, count in counter.items()]
    if len(units) > 1 and inst.getName() in clock_cells:
        return "shared"
    return counter.most_common(1)[0][0]


def clock_kind(name):
    for prefix, kind in (("balance_", "balance"), ("memory_clock_buffer", "memory clock"),
                         ("channel_", "channel trunk"), ("clkbuf_", "tree builder"), ("delaybuf_", "tree builder")):
        if name.startswith(prefix):
            return kind
    return "other"


# TABLE
rows = list(csv.DictReader(open(f"{signoff_dir}/power/instances.tsv"), delimiter="\t"))
by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
by_unit = collections.defaultdict(float)
by_clock = collections.defaultdict(lambda: [0, 0.0])
missing = 0
for row in rows:
    inst = block.findInst(row["instance"])
    if inst is None:
        inst = block.findInst(row["instance"].replace("[", "\\[").replace("]", "\\]"))
    if inst is None:
        missing += 1
        continue
    master = inst.getMaster()
    internal, switching, leakage, total = (float(row[key]) * 1e3 for key in
                                           ("internal_w", "switching_w", "leakage_w", "total_w"))
    if master.isBlock():
        kind = "memories"
    elif is_clock_gate(master):
        kind = "clock gates"
    elif inst.getName() in clock_cells:
        kind = "clock buffers"
        by_clock[clock_kind(inst.getName())][0] += 1
        by_clock[clock_kind(inst.getName())][1] += total
    elif is_register(master):
        kind = "registers"
    elif is_physical(master):
        kind = "fill and taps"
    else:
        kind = "logic"
    entry = by_class[kind]
    entry[0] += 1
    entry[1] += internal
    entry[2] += switching
    entry[3] += leakage
    entry[4] += total
    if kind != "fill and taps":
        by_unit[(kind, "memories" if master.isBlock() else unit_of(inst))] += total
if missing:
    raise SystemExit(f"{missing} instances of instances.tsv are not in the database")

memories = by_class["memories"][0]
print(f"instances {len(rows)}, memories {memories}, power.macro_mw {macro_mw} each")
print("class\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw")
grand = 0.0
for kind, (count, internal, switching, leakage, total) in sorted(by_class.items(), key=lambda item: -item[1][4]):
    grand += total
    print(f"{kind}\t{count}\t{internal:.3f}\t{switching:.3f}\t{leakage:.3f}\t{total:.3f}")
print(f"memories, power.macro_mw\t{memories}\t\t\t\t{memories * macro_mw:.3f}")
print(f"total\t\t\t\t\t{grand + memories * macro_mw:.3f}")
print("\nclass\tunit\ttotal_mw")
for (kind, unit), total in sorted(by_unit.items(), key=lambda item: (item[0][0], -item[1])):
    print(f"{kind}\t{unit}\t{total:.3f}")
print("\nclock buffers\tcells\ttotal_mw")
for kind, (count, total) in sorted(by_clock.items(), key=lambda item: -item[1][1]):
    print(f"{kind}\t{count}\t{total:.3f}")
