# ==============================================================================
# find_taps.py : taps of the release 1.1 change on a rebuilt release 1.0 layout
# ==============================================================================

"""python3 eco/find_taps.py REF.v REF_TAPS.tcl NEW.v NEW.def REV > eco/taps_REV.tcl

REF.v is a routed release 1.0 netlist on which REF_TAPS.tcl is known to be
right (the a0 layout of commit 817cc15 and its taps file of that commit).
Every register output, SRAM output and input port of both netlists is given
the same random value by name, the gates are evaluated from the cells'
Liberty functions, and each reference tap's value is compared with every
net of NEW.v, bit for bit over 6 x 4,096 register states, half of them
biased towards ones so that the sums reach their maximum. A net that equals
a tap or its complement on all of them is a candidate. The change's
equivalence check (make eco-equivalence) proves the result; this script
only proposes it.

Of the candidates, a tap takes the one that drives at most seven loads,
in its true polarity where one does, nearest its spare group. A carry
whose every candidate drives eight loads keeps the candidate and names
the two loads nearest the group, which the change moves behind the
group's spare buffer. The groups are those nearest each bank's adders in
both rebuilt layouts.
"""

import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from spare_table import group_centres, read_placements  # noqa: E402

LIBERTY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                       "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
WIDTH = 4096
SEEDS = ((1, False), (2, True), (3, False), (4, True), (5, True), (6, False))
BANK_GROUPS = {0: "spare_r2c3", 1: "spare_r2c6", 2: "spare_r0c2", 3: "spare_r0c6"}
WEST_GROUP, EAST_GROUP = "spare_r1c3", "spare_r1c6"


def read_liberty():
    cells, cell, pin = {}, None, None
    for line in open(LIBERTY):
        m = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if m:
            cell, pin = m.group(1), None
            cells[cell] = {"in": [], "out": {}}
            continue
        m = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if m and cell:
            pin = m.group(1)
            continue
        m = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
        if m and cell and pin and m.group(1) == "input":
            cells[cell]["in"].append(pin)
            continue
        m = re.match(r'\s*function\s*:\s*"(.*)"', line)
        if m and cell and pin:
            cells[cell]["out"][pin] = m.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
    return cells


def read_netlist(path):
    text = open(path).read()
    insts = []
    for m in re.finditer(r"^\s*(\w+)\s+(\\\S+|\S+)\s+\((.*?)\);", text, re.S | re.M):
        master, name, body = m.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pm.group(1): pm.group(2).strip()
                for pm in re.finditer(r"\.(\w+)\((.*?)\)\s*(?:,|$)", body, re.S)}
        insts.append((master, name.lstrip("\\"), pins))
    return insts, re.findall(r"assign\s+(\S+)\s*=\s*(\S+);", text)


def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def evaluate(cells, insts, assigns, seed, bias):
    """{net: value as a WIDTH-bit int}, {net: driving instance}, {net: input loads}"""
    mask = (1 << WIDTH) - 1
    value = {"1'b0": 0, "1'b1": mask}

    def free(key):
        r = random.Random(f"{seed}:{key}")
        v = r.getrandbits(WIDTH)
        return v | r.getrandbits(WIDTH) | r.getrandbits(WIDTH) if bias else v

    gate_of, driver, loads = {}, {}, {}
    for master, name, pins in insts:
        if master in cells and cells[master]["out"] and not master.startswith("sg13g2_sdf"):
            for pin, net in pins.items():
                if pin in cells[master]["out"]:
                    gate_of[net] = (master, pin, pins)
                    driver[net] = name
                elif pin in cells[master]["in"]:
                    loads[net] = loads.get(net, 0) + 1
        else:
            for pin, net in pins.items():
                if pin in ("Q", "GCLK") or pin.startswith("A_DOUT"):
                    value[net] = free(register_key(name) + "/" + pin)
                    driver[net] = name
                else:
                    loads[net] = loads.get(net, 0) + 1
    sys.setrecursionlimit(100000)
    code = {}

    def val(net):
        if net not in value:
            if net not in gate_of:
                value[net] = free("port/" + net)
            else:
                master, pin, pins = gate_of[net]
                if (master, pin) not in code:
                    code[(master, pin)] = compile(cells[master]["out"][pin], master, "eval")
                env = {p: val(pins[p]) for p in cells[master]["in"] if p in pins}
                value[net] = eval(code[(master, pin)], {}, env) & mask
        return value[net]

    for net in list(gate_of):
        val(net)
    for left, right in assigns:
        if right in value:
            value[left] = value[right]
    return value, driver, loads


def read_taps(path):
    """{key: (net, inverted)} of a taps file"""
    text = open(path).read()
    taps = {}
    for bank, body in re.findall(r"^  (\d) \{\n(.*?)^  \}", text, re.S | re.M):
        for kind, net, inverted in re.findall(r"^\s+(\w+)\s+\{\{?([^ {}]+)\}?\s+\S+\s+([01])", body, re.M):
            if kind in ("charge_carry", "shot_carry", "clear_valid", "core_reset"):
                taps[f"{bank}/{kind}"] = (net, int(inverted))
    for kind, net in re.findall(r"^\s+(pick_valid|word_bit|test_mode)\s+\{(\S+)\s", text, re.M):
        taps[f"top/{kind}"] = (net, 0)
    return taps


def main():
    ref_netlist, ref_taps, new_netlist, new_def, rev = sys.argv[1:6]
    cells = read_liberty()
    ref = read_netlist(ref_netlist)
    new = read_netlist(new_netlist)
    taps = read_taps(ref_taps)
    if len(taps) != 19:
        sys.exit(f"find_taps: {ref_taps} gives {len(taps)} taps, not 19")
    mask = (1 << WIDTH) - 1
    candidates = None
    for seed, bias in SEEDS:
        ref_value, _, _ = evaluate(cells, *ref, seed, bias)
        value, driver, loads = evaluate(cells, *new, seed, bias)
        found = {}
        for key, (net, _) in taps.items():
            want = ref_value[net]
            found[key] = ({(n, 0) for n, v in value.items() if v == want}
                          | {(n, 1) for n, v in value.items() if v == want ^ mask})
        candidates = found if candidates is None else {k: candidates[k] & found[k] for k in found}

    placed, units = read_placements(new_def)
    centres = group_centres(placed, units, new_def)
    place = {name: (x / units, y / units) for name, (x, y) in placed.items()}

    def distance(inst, group):
        (x, y), (gx, gy, _) = place[inst.replace("\\", "")], centres[group.removeprefix("spare_")]
        return abs(x - gx) + abs(y - gy)

    load_pins = {}
    for master, name, pins in new[0]:
        inputs = cells[master]["in"] if master in cells else []
        for pin, net in pins.items():
            if pin in inputs:
                load_pins.setdefault(net, []).append((name, pin))

    def choose(key, group, carry):
        rows = []
        for net, inverted in candidates[key]:
            if (inverted and not carry) or net not in driver:
                continue
            rows.append((loads.get(net, 0) > 7, inverted, distance(driver[net], group), net))
        if not rows:
            sys.exit(f"find_taps: no candidate for {key}")
        full, inverted, _, net = min(rows)
        return net, inverted, full

    def word(net):
        net = net.lstrip("\\")
        return "{" + net + "}" if re.search(r"[\[\]$]", net) else net

    out = ["# " + "=" * 78,
           f"# taps_{rev}.tcl : nets of the {rev} layout that the clip flag taps",
           "# " + "=" * 78, "",
           f"# Generated by eco/find_taps.py from the release 1.0 {rev} layout built",
           "# after the power-up mend; not edited by hand. Each entry is a net, the",
           "# instance that drives it in the release 1.0 layout, and 1 where the net",
           "# is the complement of the signal named. An inverted carry goes through",
           "# the group's second inverter. A fourth element lists loads of a carry",
           "# that already drives eight, which move behind the group's spare buffer,",
           "# whose output the flag then takes.", "", "set eco_banks {"]
    for bank, group in BANK_GROUPS.items():
        out += [f"  {bank} {{", f"    group         {group}"]
        for kind in ("charge_carry", "shot_carry"):
            key = f"{bank}/{kind}"
            net, inverted, full = choose(key, group, True)
            extra = ""
            if full:
                moved = sorted(load_pins[net], key=lambda load: distance(load[0], group))[:2]
                extra = " {" + " ".join("{" + n + " " + p + "}" for n, p in moved) + "}"
            out.append(f"    {kind:13s} {{{word(net)} {word(driver[net])} {taps[key][1] ^ inverted}{extra}}}")
        valid = f"u_bank{bank}.record_stage_valid[2]"
        out.append(f"    record_valid  {{{{{valid}}} {{{valid}$_DFF_PN0_}} 0}}")
        for kind in ("clear_valid", "core_reset"):
            net, _, full = choose(f"{bank}/{kind}", group, False)
            if full:
                sys.exit(f"find_taps: every {kind} net near bank {bank} drives eight loads")
            out.append(f"    {kind:13s} {{{word(net)} {word(driver[net])} 0}}")
        out.append("  }")
    out += ["}", "",
            "# The flags meet in the middle row, and bit 25 of the word is the output",
            "# of the peak bit's AND gate, moved behind the spare mux. test_mode holds",
            "# the flags off the word in scan test.", "set eco_shared {",
            f"  west_group    {WEST_GROUP}", f"  east_group    {EAST_GROUP}"]
    for kind in ("pick_valid", "word_bit", "test_mode"):
        net, _, full = choose(f"top/{kind}", EAST_GROUP, False)
        if full:
            sys.exit(f"find_taps: every {kind} net drives eight loads")
        out.append(f"  {kind:13s} {{{word(net)} {word(driver[net])} 0}}")
    out.append("}")
    print("\n".join(out))


if __name__ == "__main__":
    main()
