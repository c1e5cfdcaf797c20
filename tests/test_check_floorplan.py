import copy
import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "floorplan_partition.json"
CHECK = ROOT / "scripts" / "check_floorplan.py"

LEF = """VERSION 5.8 ;
MACRO TESTRAM
  CLASS BLOCK ;
  SIZE 4.0 BY 8.0 ;
  PIN clk
    DIRECTION INPUT ;
  END clk
END TESTRAM
MACRO TAPCELL_ASAP7_75t_L
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.27 ;
END TAPCELL_ASAP7_75t_L
MACRO LOGICx16_TEST
  CLASS CORE ;
  SIZE 4.32 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END LOGICx16_TEST
MACRO BUFx2_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.216 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx2_ASAP7_75t_L
MACRO SDFHx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 1.35 BY 0.27 ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN SE
    DIRECTION INPUT ;
  END SE
  PIN SI
    DIRECTION INPUT ;
  END SI
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END SDFHx1_ASAP7_75t_L
MACRO INVx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END INVx1_ASAP7_75t_L
MACRO TIELOx1_ASAP7_75t_L
  CLASS CORE TIELOW ;
  SIZE 0.162 BY 0.27 ;
  PIN L
    DIRECTION OUTPUT ;
  END L
END TIELOx1_ASAP7_75t_L
END LIBRARY
"""

SIZES = {"TAPCELL_ASAP7_75t_L": 108, "LOGICx16_TEST": 4320, "BUFx2_ASAP7_75t_L": 216,
         "SDFHx1_ASAP7_75t_L": 1350, "INVx1_ASAP7_75t_L": 162, "TIELOx1_ASAP7_75t_L": 162}
SPARE_INPUTS = {"INVx1_ASAP7_75t_L": ["A"], "SDFHx1_ASAP7_75t_L": ["CLK", "D", "SE", "SI"]}


def render(case, folder):
    """Write the case as a placed DEF, its LEF and the flow's settings."""
    x1, y1, x2, y2 = case["core"]
    row_height, halo = case["row_height"], case["halo"]
    macro_y = y2 - 8000
    pieces = []
    for index, y in enumerate(range(y1, y2, row_height)):
        edges = [x1]
        if y + row_height > macro_y - halo:
            for macro in case["macros"]:
                edges += [macro["x"] - halo, macro["x"] + 4000 + halo]
        edges.append(x2)
        for start, end in zip(edges[::2], edges[1::2]):
            pieces.append((index, y, start, end))

    components, rows = [], []
    free = []
    for number, (index, y, start, end) in enumerate(pieces):
        sites = (end - start) // case["site_width"]
        rows.append(f"ROW ROW_{number} asap7sc7p5t {start} {y} N DO {sites} BY 1 STEP 54 0 ;")
        components.append(f"- TAP_{number}_0 TAPCELL_ASAP7_75t_L + FIXED ( {start} {y} ) N ;")
        components.append(f"- TAP_{number}_1 TAPCELL_ASAP7_75t_L + FIXED ( {end - 108} {y} ) N ;")
        free.append([start + 108, end - 108, y])

    # spare groups first, at their own points, each slot split around them
    spare_words = case["settings"].get("SPARE_GROUP", "").split()
    spare_masters = [master for master, count in zip(spare_words[::2], spare_words[1::2]) for _ in range(int(count))]
    spares = []
    for group, spot in enumerate(case["spare_groups"]):
        masters = [(str(index), master) for index, master in enumerate(spare_masters)
                   if master not in spot.get("leave_out", [])]
        if spot.get("tie_each_input"):
            masters += [(f"{index}_{pin}_tie", "TIELOx1_ASAP7_75t_L") for index, master in list(masters)
                        for pin in SPARE_INPUTS[master]]
        else:
            masters.insert(0, ("tie", "TIELOx1_ASAP7_75t_L"))
        width = sum(SIZES[master] for _, master in masters)
        for slot in free:
            if slot[2] == spot["y"] and slot[0] <= spot["x"] and spot["x"] + width <= slot[1]:
                free.append([spot["x"] + width, slot[1], slot[2]])
                slot[1] = spot["x"]
                break
        else:
            raise AssertionError(f"no room for spare group {group}")
        x = spot["x"]
        for suffix, master in masters:
            components.append(f"- spare_{group}_{suffix} {master} + PLACED ( {x} {spot['y']} ) N ;")
            spares.append((group, f"spare_{group}_{suffix}", master, spot))
            x += SIZES[master]
    free.sort(key=lambda slot: (slot[2], slot[0]))

    def place(master):
        for slot in free:
            if slot[1] - slot[0] >= SIZES[master]:
                x = slot[0]
                slot[0] += SIZES[master]
                return x, slot[2]
        raise AssertionError("the case is too full")

    def add(name, master):
        x, y = place(master)
        components.append(f"- {name} {master} + PLACED ( {x} {y} ) N ;")

    nets = {}
    port_net = {}

    def connect(net, inst, pin):
        nets.setdefault(net, []).append(f"( {inst} {pin} )")
        if inst == "PIN":
            port_net[pin] = net

    for macro in case["macros"]:
        components.append(f"- {macro['name']} TESTRAM + FIXED ( {macro['x']} {macro_y} ) {macro['orient']} ;")
        connect("core_clk", macro["name"], "clk")
    add("u_scan_buffer", "BUFx2_ASAP7_75t_L")
    connect("scan_en", "PIN", "scan_en")
    connect("scan_en", "u_scan_buffer", "A")
    add("u_logic_0", "LOGICx16_TEST")
    connect("lnk_valid[0]", "PIN", "lnk_valid[0]")
    connect("lnk_valid[0]", "u_logic_0", "A")
    connect("data", "u_logic_0", "Y")

    # a spare flip-flop stitched into a chain takes its scan input and output there
    stitched = {}
    for group, name, master, spot in spares:
        if name.endswith("_tie"):
            connect(name.replace("_tie", "_low"), name, "L")
            continue
        pins = SPARE_INPUTS[master]
        if master.startswith("SDF") and "chain" in spot:
            stitched[spot["chain"]] = name
            pins = ["CLK", "D", "SE"]
        for pin in pins:
            connect(f"{name}_{pin}_low" if spot.get("tie_each_input") else f"spare_{group}_low", name, pin)

    registers = 0
    for chain, clock in sorted(case["chains"].items()):
        previous = ("PIN", f"scan_in[{chain}]")
        connect(f"scan_in[{chain}]", *previous)
        net = f"scan_in[{chain}]"
        for index in range(case["registers_per_chain"]):
            name = f"u_chain{chain}_reg_{index}"
            add(name, "SDFHx1_ASAP7_75t_L")
            registers += 1
            connect(clock, name, "CLK")
            connect("data", name, "D")
            connect("scan_en_buffered", name, "SE")
            connect(net, name, "SI")
            net = f"{name}_q"
            connect(net, name, "QN")
            if index == 0 and chain in stitched:
                connect(net, stitched[chain], "SI")
                net = f"{stitched[chain]}_q"
                connect(net, stitched[chain], "QN")
        connect(net, "PIN", f"scan_out[{chain}]")
    connect("scan_en_buffered", "u_scan_buffer", "Y")
    connect("core_clk", "PIN", "core_clk")
    connect("ring_clk", "PIN", "ring_clk")

    core_area = (x2 - x1) * (y2 - y1)
    used = 2 * 4000 * 8000 + len(pieces) * 2 * 108 * 270 + 216 * 270 + 4320 * 270 + registers * 1350 * 270
    used += sum(SIZES[master] * 270 for _, _, master, _ in spares)
    count = 1
    while used + 4320 * 270 < case["utilization_pct"] / 100 * core_area:
        add(f"u_logic_{count}", "LOGICx16_TEST")
        connect("data", f"u_logic_{count}", "A")
        used += 4320 * 270
        count += 1

    pins = []
    die = case["die"]
    for name, direction, side, layer, position in case["pins"]:
        x, y = {"west": (die[0] + 12, position), "east": (die[2] - 12, position),
                "north": (position, die[3] - 12), "south": (position, die[1] + 12)}[side]
        if name not in port_net:
            connect(name, "PIN", name)
        pins.append(f"- {name} + NET {port_net[name]} + DIRECTION {direction} + USE SIGNAL "
                    f"+ PORT + LAYER {layer} ( -12 -12 ) ( 12 12 ) + FIXED ( {x} {y} ) N ;")
    pins.append("- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER "
                f"+ PORT + LAYER M6 ( 0 -144 ) ( 40000 144 ) + FIXED ( 540 6000 ) N ;")

    special = []
    for net, offset in (("VDD", 0), ("VSS", 270)):
        special.append(f"- {net} ( * {net} ) + USE {'POWER' if net == 'VDD' else 'GROUND'}\n"
                       f"  + ROUTED M1 18 + SHAPE FOLLOWPIN ( {x1} {y1 + offset} ) ( {x2} * )\n"
                       f"  NEW M2 18 + SHAPE FOLLOWPIN ( {x1} {y1 + offset} ) ( {x2} * )\n"
                       f"  NEW M2 0 + SHAPE STRIPE ( {x1 + 300 + offset} {y1 + offset} ) VIA25\n"
                       f"  NEW M3 34 + SHAPE DRCFILL ( {x1 + 280} {y1} ) ( {x1 + 320} {y1} )\n"
                       f"  NEW M5 120 + SHAPE STRIPE ( {x1 + 300 + offset} {y1} ) ( * {y2} )\n"
                       f"  NEW M6 288 + SHAPE STRIPE ( {x1} {y1 + 600 + offset} ) ( {x2} * ) ;")

    net_lines = [f"- {net} {' '.join(pins_)} + USE SIGNAL ;" for net, pins_ in nets.items()]
    text = "\n".join(
        ["# test case", "VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;",
         f"DESIGN {case['level']} ;", f"UNITS DISTANCE MICRONS {case['units']} ;",
         f"DIEAREA ( {die[0]} {die[1]} ) ( {die[2]} {die[3]} ) ;"]
        + rows
        + [f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS"]
        + [f"PINS {len(pins)} ;"] + pins + ["END PINS"]
        + [f"SPECIALNETS {len(special)} ;"] + special + ["END SPECIALNETS"]
        + [f"NETS {len(net_lines)} ;"] + net_lines + ["END NETS", "END DESIGN", ""])
    (folder / "placed.def").write_text(text)
    (folder / "cells.lef").write_text(LEF)
    (folder / "settings.txt").write_text("".join(f"{k} = {v}\n" for k, v in case["settings"].items()))


def run_check(folder, level="link_group"):
    result = subprocess.run(
        [sys.executable, str(CHECK), "--level", level, "--def", str(folder / "placed.def"),
         "--floorplan-def", str(folder / "placed.def"), "--settings", str(folder / "settings.txt"),
         "--lef", str(folder / "cells.lef"), "--pending", str(folder / "pending")],
        capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


@pytest.fixture
def case():
    return json.loads(CASE.read_text())


def test_good_case_passes(case, tmp_path):
    render(case, tmp_path)
    code, output = run_check(tmp_path)
    assert code == 0, output
    assert "link_group: PASS" in output


def test_pair_not_facing_fails(case, tmp_path):
    bad = copy.deepcopy(case)
    bad["macros"][1]["orient"] = "FN"
    render(bad, tmp_path)
    code, output = run_check(tmp_path)
    assert code == 1
    assert "not mirrored then plain" in output


def test_misaligned_scan_pin_fails(case, tmp_path):
    bad = copy.deepcopy(case)
    for pin in bad["pins"]:
        if pin[0] == "scan_out[1]":
            pin[4] += 960
    render(bad, tmp_path)
    code, output = run_check(tmp_path)
    assert code == 1
    assert "scan_out[1] is not straight below scan_in[1]" in output


def test_broken_chain_fails(case, tmp_path):
    bad = copy.deepcopy(case)
    bad["chains"]["3"] = "core_clk"
    render(bad, tmp_path)
    code, output = run_check(tmp_path)
    assert code == 1
    assert "chain 3 is on ['core_clk'], not ring_clk" in output


def test_moved_outline_fails(case, tmp_path):
    bad = copy.deepcopy(case)
    bad["settings"]["OUTLINE"] = "41.272 11.880"
    render(bad, tmp_path)
    code, output = run_check(tmp_path)
    assert code == 1
    assert "not the fixed OUTLINE" in output


def test_unreadable_def_fails(case, tmp_path):
    render(case, tmp_path)
    path = tmp_path / "placed.def"
    path.write_text(path.read_text().replace("END COMPONENTS", "END COMPONENT"))
    code, output = run_check(tmp_path)
    assert code == 1
    assert "cannot check" in output


def overfull(case, folder):
    render(case, folder)
    lef = folder / "cells.lef"
    lef.write_text(lef.read_text().replace("SIZE 4.32 BY 0.27", "SIZE 4.752 BY 0.27"))


def test_utilization_miss_fails(case, tmp_path):
    overfull(case, tmp_path)
    code, output = run_check(tmp_path)
    assert code == 1
    assert "at the floorplan, target 62.0%" in output


def test_listed_utilization_miss_stays_open(case, tmp_path):
    overfull(case, tmp_path)
    (tmp_path / "pending").write_text("check_floorplan/link_group/utilization  over the target in this test\n")
    code, output = run_check(tmp_path)
    assert code == 0, output
    assert "OPEN: utilization" in output
    assert "PASS but for 1 open items" in output


def test_listed_item_that_passes_fails(case, tmp_path):
    render(case, tmp_path)
    (tmp_path / "pending").write_text("check_floorplan/link_group/utilization  listed without a miss here\n")
    code, output = run_check(tmp_path)
    assert code == 1
    assert "is listed in signoff/pending but passes" in output


def test_listed_item_without_reason_fails(case, tmp_path):
    overfull(case, tmp_path)
    (tmp_path / "pending").write_text("check_floorplan/link_group/utilization  short\n")
    code, output = run_check(tmp_path)
    assert code == 1
    assert "needs its reason" in output


def test_spares_pass_with_inventory_reach_and_share(case, tmp_path):
    render(case, tmp_path)
    code, output = run_check(tmp_path)
    assert code == 0, output
    assert "spares: 1 groups, 2 cells and 1 ties: INVx1_ASAP7_75t_L 1, SDFHx1_ASAP7_75t_L 1, TIELOx1_ASAP7_75t_L 1" \
        in output
    assert "the farthest u_chain0_reg_0 at 15.08 um from group 0 (reach 25 um)" in output
    assert "3 of 180 standard cells, 1.67% (at most 2%)" in output
    assert "0 synchronizer first stages, 1 spare flip-flops" in output


def test_register_out_of_spare_reach_fails(case, tmp_path):
    bad = copy.deepcopy(case)
    bad["spare_groups"][0]["x"] = 38016
    render(bad, tmp_path)
    code, output = run_check(tmp_path)
    assert code == 1
    assert "8 registers stand beyond SPARE_REACH 25 um of a spare group, the farthest u_chain0_reg_0 at 34.43 um from group 0" in output


def test_spare_group_without_a_kind_fails(case, tmp_path):
    bad = copy.deepcopy(case)
    bad["spare_groups"][0]["leave_out"] = ["INVx1_ASAP7_75t_L"]
    render(bad, tmp_path)
    code, output = run_check(tmp_path)
    assert code == 1
    assert "1 spare groups differ from SPARE_GROUP: group 0 lacks INVx1 x1" in output


def test_spare_input_off_the_tie_fails(case, tmp_path):
    render(case, tmp_path)
    path = tmp_path / "placed.def"
    text = path.read_text()
    assert "( spare_0_0 A ) " in text
    text = text.replace("( spare_0_0 A ) ", "").replace("- data (", "- data ( spare_0_0 A ) (")
    path.write_text(text)
    code, output = run_check(tmp_path)
    assert code == 1
    assert "spare_0_0/A on data, not on a tie of group 0" in output


def test_connected_spare_output_fails(case, tmp_path):
    render(case, tmp_path)
    path = tmp_path / "placed.def"
    text = path.read_text()
    assert text.count("( u_logic_1 A ) ") == 1
    text = text.replace("( u_logic_1 A ) ", "").replace(
        "END NETS", "- spare_use ( spare_0_0 Y ) ( u_logic_1 A ) + USE SIGNAL ;\nEND NETS")
    path.write_text(text)
    code, output = run_check(tmp_path)
    assert code == 1
    assert "1 spare outputs connected: spare_0_0/Y on spare_use" in output


def test_too_many_spares_fail(case, tmp_path):
    bad = copy.deepcopy(case)
    bad["spare_groups"].append({"x": 32022, "y": 11070})
    render(bad, tmp_path)
    code, output = run_check(tmp_path)
    assert code == 1
    assert "spares are 3.28% of the standard cells, over 2%" in output


def test_level_without_spares_fails(case, tmp_path):
    bad = copy.deepcopy(case)
    bad["spare_groups"] = []
    render(bad, tmp_path)
    code, output = run_check(tmp_path)
    assert code == 1
    assert "link_group holds no spare cells" in output


def test_settings_without_spares_fail(case, tmp_path):
    bad = copy.deepcopy(case)
    del bad["settings"]["SPARE_REACH"]
    render(bad, tmp_path)
    code, output = run_check(tmp_path)
    assert code == 1
    assert "settings give no usable SPARE_GROUP" in output


def test_spare_flip_flop_in_a_chain_fails(case, tmp_path):
    bad = copy.deepcopy(case)
    bad["spare_groups"][0]["chain"] = "1"
    render(bad, tmp_path)
    code, output = run_check(tmp_path)
    assert code == 1
    assert "chain 1 runs through spare flip-flop spare_0_1" in output
    assert "chain 1: 3 registers of this level" in output
    assert "spare_0_1/SI on u_chain1_reg_0_q, not on a tie of group 0" in output


def test_spare_of_another_flavour_passes_and_is_named(case, tmp_path):
    render(case, tmp_path)
    path = tmp_path / "placed.def"
    path.write_text(path.read_text().replace("spare_0_1 SDFHx1_ASAP7_75t_L", "spare_0_1 SDFHx1_ASAP7_75t_R"))
    lef = tmp_path / "cells.lef"
    text = lef.read_text()
    start, end = text.index("MACRO SDFHx1_ASAP7_75t_L"), text.index("END SDFHx1_ASAP7_75t_L")
    twin = text[start:end + len("END SDFHx1_ASAP7_75t_L")].replace("_75t_L", "_75t_R")
    lef.write_text(text.replace("END LIBRARY", twin + "\nEND LIBRARY"))
    code, output = run_check(tmp_path)
    assert code == 0, output
    assert "spare flavours changed in repair: SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R x1" in output


def test_spares_with_a_tie_for_each_input_pass(case, tmp_path):
    good = copy.deepcopy(case)
    good["spare_groups"][0]["tie_each_input"] = True
    good["settings"]["SPARE_GROUP"] = "INVx1_ASAP7_75t_L 1"
    render(good, tmp_path)
    code, output = run_check(tmp_path)
    assert code == 0, output
    assert "spares: 1 groups, 1 cells and 1 ties: INVx1_ASAP7_75t_L 1, TIELOx1_ASAP7_75t_L 1" in output


def test_tie_of_another_input_fails(case, tmp_path):
    bad = copy.deepcopy(case)
    bad["spare_groups"][0]["tie_each_input"] = True
    render(bad, tmp_path)
    path = tmp_path / "placed.def"
    text = path.read_text()
    assert "( spare_0_1 D )" in text and "( spare_0_1 SE )" in text
    path.write_text(text.replace("( spare_0_1 D )", "( spare_0_1 XX )").replace("( spare_0_1 SE )", "( spare_0_1 D )")
                    .replace("( spare_0_1 XX )", "( spare_0_1 SE )"))
    code, output = run_check(tmp_path)
    assert code == 1
    assert "spare_0_1_D_tie reaches [('spare_0_1', 'SE')], not [('spare_0_1', 'D')]" in output
