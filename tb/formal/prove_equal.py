#!/usr/bin/env python3
"""Prove that mutants of the lane front end change nothing that leaves it.

The aligner's mutants change al_first only where lock is not held: a copy of
comma_align asserts it of the changed expression (align_*). The decoder
carries such a difference only into pairs that are not locked
(decode_miter), and the frame checker and the gearbox ignore frame marks of
pairs that are not locked (check_first_unlocked, a copy of frame_check with
the CRC register of a second frame mark beside its own, and gearbox_miter);
the lane's glue reads dec_first and dec_errors only together with
dec_locked. The frame checker's step line without its reset loads the same
expected bunch count by every frame end (check_step_unreset). Each proof
runs in sby from a start of zeros with reset in the first cycle; a control
case must end in a counterexample.
"""
import argparse
import pathlib
import sys

from sby_run import check_names, run_cases

ROOT = pathlib.Path(__file__).resolve().parents[2]
FORMAL = ROOT / "tb" / "formal"

START = """
  logic proof_started = 1'b0;

  always_ff @(posedge clk) begin
    proof_started <= 1'b1;
  end
"""

AL_FIRST = "restart || (at_frame && (locked_next || comma_count_next != '0))"


def align_case(changed, equal):
    proof = START + f"""
  always_comb begin
    if (!proof_started) assume (reset);
    if (!reset) assert (({changed}) == ({AL_FIRST}) || !locked_next);
  end
"""
    return ("comma_align", "comma_align", [], proof, equal)


CHECK_PORT = ("  input  logic                  dec_first,\n",
              "  input  logic                  dec_first,\n  input  logic                  dec_first_other,\n")

CHECK_PROOF = START + """
  // the CRC register of a checker whose frame mark is dec_first_other
  logic [31:0] crc_other;
  logic [31:0] state_part_other;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      state_part_other[i] = ^(crc_other & CRC_TAPS[i][31:0]);
    end
  end

  always_ff @(posedge clk) begin
    if ((dec_valid && dec_first_other && dec_locked) || (active && dec_valid && crc_pair)) begin
      crc_other <= data_part ^ (dec_first_other ? CRC_PRESET_PART : state_part_other);
    end
  end

  always_comb begin
    assume (dec_first_other == dec_first || !dec_locked);
    if (!proof_started) assume (reset);
    if (proof_started) begin
      assert (crc_other == crc || !active);
      assert (!(frame_end && dec_locked) || crc_other == crc);
    end
  end
"""

# the bunch-count steps of a checker whose step line has no reset
STEP_PROOF = START + """
  logic [3:0]            step_other;
  logic signed [7:0]     low_sum_other;
  logic signed [13:0]    bunch_sum_other;
  logic signed [7:0]     high_sum_other;
  logic [BUNCH_BITS-1:0] bunch_same_other;
  logic [BUNCH_BITS-1:0] bunch_up_other;
  logic [BUNCH_BITS-1:0] bunch_down_other;
  logic                  sum_negative_other;
  logic                  sum_over_other;
  logic [BUNCH_BITS-1:0] bunch_expected_other;

  assign high_sum_other = $signed({2'b00, arrival_bunch_q[BUNCH_BITS-1:6]}) + $signed({{6{low_sum_other[7]}}, low_sum_other[7:6]});

  always_ff @(posedge clk) begin
    step_other <= {step_other[2:0], start};
    if (step_other[0]) begin
      low_sum_other <= $signed({2'b00, arrival_bunch_q[5:0]})
                       + $signed({{(8 - OFFSET_BITS){arrival_offset[OFFSET_BITS-1]}}, arrival_offset});
    end
    if (step_other[1]) begin
      bunch_sum_other <= {high_sum_other, low_sum_other[5:0]};
    end
    if (step_other[2]) begin
      bunch_same_other <= BUNCH_BITS'(bunch_sum_other);
      bunch_up_other <= BUNCH_BITS'(bunch_sum_other + 14'(BUNCHES_PER_ORBIT));
      bunch_down_other <= BUNCH_BITS'(bunch_sum_other - 14'(BUNCHES_PER_ORBIT));
      sum_negative_other <= bunch_sum_other[13];
      sum_over_other <= !bunch_sum_other[13] && bunch_sum_other[12:0] >= 13'(BUNCHES_PER_ORBIT);
    end
    if (step_other[3]) begin
      if (sum_negative_other) bunch_expected_other <= bunch_up_other;
      else if (sum_over_other) bunch_expected_other <= bunch_down_other;
      else bunch_expected_other <= bunch_same_other;
    end
  end

  always_comb begin
    if (!proof_started) assume (reset);
    if (proof_started) assert (!(frame_end && dec_locked) || bunch_expected_other == bunch_expected);
  end
"""

DECODE_ASSUME = "    assume (al_first[0] == al_first[1] || !locked);\n"
GEARBOX_ASSUME = "    assume (dec_first[0] == dec_first[1] || !dec_locked);\n"

# name: (top, rtl module copied as the top or None, edits to that module or
# else to the miter, appended proof, equal)
CASES = {
    "align_restart_inverted": align_case(
        "(!locked && search_valid && comma_any && at_frame && comma_here && comma_count != '0)"
        " || (at_frame && (locked_next || comma_count_next != '0))", True),
    "align_count_inverted": align_case(
        "restart || (at_frame && (locked_next || comma_count_next == '0))", True),
    "align_lock_inverted": align_case(
        "restart || (at_frame && (!locked_next || comma_count_next != '0))", False),
    "align_restart_locked": align_case(
        "(locked && search_valid && comma_any && !(at_frame && comma_here && comma_count != '0))"
        " || (at_frame && (locked_next || comma_count_next != '0))", False),
    "align_first_stuck": align_case("1'b0", False),
    "decode_first_unlocked": ("decode_miter", None, [], "", True),
    "decode_first_free": ("decode_miter", None, [(DECODE_ASSUME, "")], "", False),
    "check_first_unlocked": ("frame_check", "frame_check", [CHECK_PORT], CHECK_PROOF, True),
    "check_first_free": ("frame_check", "frame_check", [CHECK_PORT],
                         CHECK_PROOF.replace("assume (dec_first_other == dec_first || !dec_locked);", ""), False),
    "gearbox_first_unlocked": ("gearbox_miter", None, [], "", True),
    "gearbox_first_free": ("gearbox_miter", None, [(GEARBOX_ASSUME, "")], "", False),
    "check_step_unreset": ("frame_check", "frame_check", [], STEP_PROOF, True),
    "check_step_lost": ("frame_check", "frame_check", [], STEP_PROOF.replace(
        "    step_other <= {step_other[2:0], start};", "    step_other <= {step_other[1:0], start, 1'b0};"), False),
}

# each proof and the controls that must end in a counterexample
CONTROLS = {
    "align_restart_inverted": ["align_restart_locked", "align_first_stuck"],
    "align_count_inverted": ["align_lock_inverted", "align_first_stuck"],
    "decode_first_unlocked": ["decode_first_free"],
    "check_first_unlocked": ["check_first_free"],
    "gearbox_first_unlocked": ["gearbox_first_free"],
    "check_step_unreset": ["check_step_lost"],
}

SOURCES = ["lsync_pkg.sv", "comma_align.sv", "dec_8b10b.sv", "frame_check.sv", "gearbox.sv"]


def edited_copy(name, source, edits, proof, out):
    text = source.read_text()
    where = source.relative_to(ROOT)
    for old, new in edits:
        if text.count(old) != 1:
            sys.exit(f"{name}: the text to change is not found once in {where}")
        text = text.replace(old, new)
    if text.count("\nendmodule") != 1:
        sys.exit(f"{name}: {where} does not hold one module")
    text = text.replace("\nendmodule", "\n" + proof + "\nendmodule")
    (out / "src").mkdir(parents=True, exist_ok=True)
    copy = out / "src" / source.name
    copy.write_text(text)
    return copy


def write_case(name, case, out):
    top, copied, edits, proof = case[:4]
    files = [ROOT / "rtl" / f for f in SOURCES]
    if copied:
        copy = edited_copy(name, ROOT / "rtl" / f"{copied}.sv", edits, proof, out)
        files = [copy if f.name == copy.name else f for f in files]
    elif edits:
        files.append(edited_copy(name, FORMAL / f"{top}.sv", edits, "", out))
    else:
        files.append(FORMAL / f"{top}.sv")
    sby_file = out / f"{name}.sby"
    sby_file.write_text(f"""[options]
mode prove
aigsmt z3

[engines]
abc pdr

[script]
read_slang --top {top} {" ".join(f.name for f in files)}
prep -top {top}
setundef -zero -init
async2sync

[files]
{chr(10).join(str(f) for f in files)}
""")
    return sby_file


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "build" / "formal" / "equal"))
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--budget", type=int, help="seconds for the whole run")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()
    check_names(args.cases, CASES)
    runs = []
    for name in args.cases:
        out = pathlib.Path(args.out).resolve() / name
        out.mkdir(parents=True, exist_ok=True)
        runs.append((name, write_case(name, CASES[name], out), CASES[name][4]))
    missed = run_cases(runs, args.jobs, args.timeout, args.budget)
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
