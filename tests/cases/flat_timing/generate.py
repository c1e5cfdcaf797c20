#!/usr/bin/env python3
# writes the netlists, SPEFs, DEFs and block LEF of this folder from one
# description of a tiny two-level design: a top with two copies of a block,
# and a top whose last register takes its clock through eight buffers. The
# spare block adds an inverter on a one-pin net and one whose output is open.
# The RAM block adds a memory on a clock pin of its own, which the RAM tops
# drive from a root of its own, beside the flip-flops' root or eight buffers
# ahead of their clock.
from pathlib import Path

FOLDER = Path(__file__).resolve().parent
FLOP = "DFFHQNx1_ASAP7_75t_R"
OUTPUTS = {"Y", "QN", "q"}

BLOCK = {
    "name": "blk",
    "ports": [("clk", "input"), ("d", "input"), ("q", "output")],
    "cells": [("ckbuf", "BUFx2_ASAP7_75t_R", {"A": "clk", "Y": "ck"}),
              ("r1", FLOP, {"CLK": "ck", "D": "d", "QN": "n1"}),
              ("i1", "INVx1_ASAP7_75t_R", {"A": "n1", "Y": "n2"}),
              ("r2", FLOP, {"CLK": "ck", "D": "n2", "QN": "q"})],
}


# the one-pin net and its cell have names that SPEF must escape
SPARE_BLOCK = dict(BLOCK, cells=BLOCK["cells"] + [
    ("u_spare.inv[0]", "INVx1_ASAP7_75t_R", {"A": "n1", "Y": "u_spare.y[0]"}),
    ("u_open", "INVx1_ASAP7_75t_R", {"A": "n1"})])


# the memory's output is a one-pin net, so that its driver takes a net of no
# capacitance and the block has no open pin
RAM_BLOCK = dict(BLOCK, ports=[("clk", "input"), ("clk_ram", "input"), ("d", "input"), ("q", "output")],
                 cells=BLOCK["cells"] + [("u_ram", "tiny_ram", {"clk": "clk_ram", "d": "n2", "q": "ram_q"})])

RAM_LIBERTY = """library (tiny_ram) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, ff);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  nom_process : 1;
  nom_voltage : 0.63;
  nom_temperature : 100;
  cell (tiny_ram) {
    area : 10;
    memory () {
      type : ram;
      address_width : 1;
      word_width : 1;
    }
    pin (clk) {
      direction : input;
      capacitance : 1;
      clock : true;
    }
    pin (d) {
      direction : input;
      capacitance : 1;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("20"); }
        fall_constraint (scalar) { values ("20"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("10"); }
        fall_constraint (scalar) { values ("10"); }
      }
    }
    pin (q) {
      direction : output;
      max_capacitance : 100;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("100"); }
        cell_fall (scalar) { values ("100"); }
        rise_transition (scalar) { values ("10"); }
        fall_transition (scalar) { values ("10"); }
      }
    }
  }
}
"""


def top_ram(early):
    cells = [("root", "BUFx4_ASAP7_75t_R", {"A": "core_clk", "Y": "ck"}),
             ("ram_root", "BUFx4_ASAP7_75t_R", {"A": "core_clk", "Y": "ck_ram"})]
    clock = "ck"
    if early:
        for index in range(8):
            cells.append((f"delay{index}", "BUFx2_ASAP7_75t_R", {"A": clock, "Y": f"ck{index}"}))
            clock = f"ck{index}"
    cells += [("t0", FLOP, {"CLK": clock, "D": "din", "QN": "a"}),
              ("u_blk0", "blk", {"clk": clock, "clk_ram": "ck_ram", "d": "a", "q": "b"}),
              ("u_blk1", "blk", {"clk": clock, "clk_ram": "ck_ram", "d": "b", "q": "c"}),
              ("t1", FLOP, {"CLK": clock, "D": "c", "QN": "dout"})]
    return {"name": "tiny_top", "ports": [("core_clk", "input"), ("din", "input"), ("dout", "output")],
            "cells": cells}


def top(skewed):
    cells = [("root", "BUFx4_ASAP7_75t_R", {"A": "core_clk", "Y": "ck"}),
             ("t0", FLOP, {"CLK": "ck", "D": "din", "QN": "a"}),
             ("u_blk0", "blk", {"clk": "ck", "d": "a", "q": "b"}),
             ("u_blk1", "blk", {"clk": "ck", "d": "b", "q": "c"})]
    clock = "ck"
    if skewed:
        for index in range(8):
            cells.append((f"delay{index}", "BUFx2_ASAP7_75t_R", {"A": clock, "Y": f"ck{index}"}))
            clock = f"ck{index}"
    cells.append(("t1", FLOP, {"CLK": clock, "D": "c", "QN": "dout"}))
    return {"name": "tiny_top", "ports": [("core_clk", "input"), ("din", "input"), ("dout", "output")],
            "cells": cells}


def nets(design):
    found = {}
    for name, _ in design["ports"]:
        found.setdefault(name, []).append((None, name))
    for instance, _, pins in design["cells"]:
        for pin, net in pins.items():
            found.setdefault(net, []).append((instance, pin))
    return found


def verilog_name(name):
    return name if name.replace("_", "a").isalnum() else f"\\{name} "


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def spef_name(name):
    return "".join(char if char.isalnum() or char == "_" else f"\\{char}" for char in name)


def verilog(design):
    ports = [name for name, _ in design["ports"]]
    lines = [f"module {design['name']} ({', '.join(ports)});"]
    lines += [f" {direction} {name};" for name, direction in design["ports"]]
    lines += [f" wire {verilog_name(net)};" for net in nets(design) if net not in ports]
    for instance, master, pins in design["cells"]:
        connections = ", ".join(f".{pin}({verilog_name(net)})" for pin, net in pins.items())
        lines.append(f" {master} {verilog_name(instance)} ({connections});")
    return "\n".join(lines) + "\nendmodule\n"


def driver_first(design, members):
    ports = dict(design["ports"])
    def is_driver(member):
        instance, pin = member
        return ports.get(pin) == "input" if instance is None else pin in OUTPUTS
    return sorted(members, key=lambda member: not is_driver(member))


# a star from the driver: 10 ohm and 0.5 fF to every other pin. A one-pin
# net has no wire, and the extractor writes none.
def spef(design):
    ports = dict(design["ports"])
    lines = ['*SPEF "ieee 1481-1999"', f'*DESIGN "{design["name"]}"', '*DATE ""', '*VENDOR ""',
             '*PROGRAM "generate.py"', '*VERSION "1"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"',
             "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []", "*T_UNIT 1 NS", "*C_UNIT 1 PF",
             "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "", "*PORTS"]
    lines += [f"{name} {'I' if direction == 'input' else 'O'}" for name, direction in design["ports"]]
    for net, members in nets(design).items():
        if len(members) == 1:
            continue
        members = driver_first(design, members)
        node = lambda member: member[1] if member[0] is None else f"{spef_name(member[0])}:{member[1]}"
        lines += ["", f"*D_NET {spef_name(net)} {0.0005 * len(members):.4f}", "*CONN"]
        for instance, pin in members:
            if instance is None:
                lines.append(f"*P {pin} {'I' if ports[pin] == 'input' else 'O'}")
            else:
                lines.append(f"*I {spef_name(instance)}:{pin} {'O' if pin in OUTPUTS else 'I'}")
        lines.append("*CAP")
        lines += [f"{index + 1} {node(member)} 0.0005" for index, member in enumerate(members)]
        lines.append("*RES")
        lines += [f"{index} {node(members[0])} {node(member)} 10" for index, member in enumerate(members[1:], 1)]
        lines.append("*END")
    return "\n".join(lines) + "\n"


def def_file(design):
    lines = ["VERSION 5.8 ;", f"DESIGN {design['name']} ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 40000 20000 ) ;", f"COMPONENTS {len(design['cells'])} ;"]
    for index, (instance, master, _) in enumerate(design["cells"]):
        lines.append(f"    - {def_name(instance)} {master} + PLACED ( {1000 + 3000 * index} 1080 ) N ;")
    lines += ["END COMPONENTS", f"PINS {len(design['ports'])} ;"]
    for index, (name, direction) in enumerate(design["ports"]):
        lines += [f"    - {name} + NET {name} + DIRECTION {direction.upper()} + USE SIGNAL",
                  "      + LAYER M4 ( -12 -12 ) ( 12 12 )", f"      + PLACED ( 0 {2000 + 2000 * index} ) N ;"]
    lines.append("END PINS")
    members = nets(design)
    lines.append(f"NETS {len(members)} ;")
    for net, pins in members.items():
        text = " ".join(f"( PIN {pin} )" if instance is None else f"( {def_name(instance)} {pin} )"
                        for instance, pin in pins)
        lines.append(f"    - {def_name(net)} {text} ;")
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


BLOCK_LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
MACRO blk
  CLASS BLOCK ;
  SIZE 2.000 BY 2.160 ;
""" + "".join(f"""  PIN {name}
    DIRECTION {direction.upper()} ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 {0.2 + 0.5 * index:.3f} 0.100 {0.3 + 0.5 * index:.3f} ;
    END
  END {name}
""" for index, (name, direction) in enumerate(BLOCK["ports"])) + "END blk\nEND LIBRARY\n"


header = "// written by generate.py in this folder\n"
(FOLDER / "blk.v").write_text(header + verilog(BLOCK))
(FOLDER / "top.v").write_text(header + verilog(top(False)))
(FOLDER / "top_skewed.v").write_text(header + verilog(top(True)))
(FOLDER / "blk_spare.v").write_text(header + verilog(SPARE_BLOCK))
(FOLDER / "blk.spef").write_text(spef(BLOCK))
(FOLDER / "blk_spare.spef").write_text(spef(SPARE_BLOCK))
(FOLDER / "top.spef").write_text(spef(top(False)))
(FOLDER / "top_skewed.spef").write_text(spef(top(True)))
(FOLDER / "blk.def").write_text("# written by generate.py in this folder\n" + def_file(BLOCK))
(FOLDER / "blk_spare.def").write_text("# written by generate.py in this folder\n" + def_file(SPARE_BLOCK))
(FOLDER / "top.def").write_text("# written by generate.py in this folder\n" + def_file(top(False)))
(FOLDER / "blk.lef").write_text("# written by generate.py in this folder\n" + BLOCK_LEF)
(FOLDER / "blk_ram.v").write_text(header + verilog(RAM_BLOCK))
(FOLDER / "blk_ram.spef").write_text(spef(RAM_BLOCK))
(FOLDER / "blk_ram.def").write_text("# written by generate.py in this folder\n" + def_file(RAM_BLOCK))
(FOLDER / "top_ram.v").write_text(header + verilog(top_ram(False)))
(FOLDER / "top_ram.spef").write_text(spef(top_ram(False)))
(FOLDER / "top_ram_early.v").write_text(header + verilog(top_ram(True)))
(FOLDER / "top_ram_early.spef").write_text(spef(top_ram(True)))
(FOLDER / "tiny_ram.lib").write_text("/* written by generate.py in this folder */\n" + RAM_LIBERTY)
