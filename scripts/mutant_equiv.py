#!/usr/bin/env python3
"""Proof that the output buffer's surviving mutants are equivalent at its ports.

The mutants checks of top-signoff-15 and tile-signoff-12 left four survivors
in rtl/tile/out_buf.sv. Each forces one of the buffer's load or shift enables
on; the entries that then move are invalid, and an invalid head gives an
all-zero link word, so no port should differ. No bench can catch such a
mutant. This script proves the point for each survivor instead of arguing it.

For each mutation in MUTANTS, the script:
1. reads rtl/tile/out_buf.sv and writes two copies into OUT/NAME: out_buf_ref
   (the RTL) and out_buf_mut (the RTL with the one textual change, which must
   match exactly once). Each copy gets three probe outputs, f_count, f_valid
   and f_data, driven by count_q, buf_valid_q and buf_data_q. The logic is
   otherwise the RTL's own text.
2. copies the miter tb/out_buf_miter.sv, which
   drives both copies from the same inputs, holds rst_n low in the first
   cycle, and assumes the input contract of the list that feeds the buffer:
   merged_valid is a run of ones from bit 0 and merged_any is its OR. The
   first is what out_buf's own assertion a_valid_prefix holds the loaded
   copy to in every simulation. The second is assumed, not proven: list_ins
   forms merged_any from list_valid_q[0] | new_valid[0], and no check of the
   project compares it with the OR of merged_valid.
   The miter asserts that every output of the two copies is equal in every
   cycle after the first. It also asserts that the copies' word counts and
   valid bits are equal, that no valid bit stands beyond the words left to send, and
   that every valid entry holds the same data in both, as induction
   invariants.
3. runs SymbiYosys in prove mode (k-induction with yices) and reads its
   verdict.

The mutations marked 'equivalent' must prove (PASS); the control mutation
marked 'differs' must fail, so that the miter is seen to catch a real
difference. Any other outcome, a missing tool, a change that does not match
once, or an undecided proof fails the script (exit 1). Writes
OUT/NAME/out_buf_equiv.sby and SymbiYosys's folder beside it, and prints one
line a mutation.

Usage: mutant_equiv.py OUT
"""
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PKG = os.path.join(ROOT, "rtl", "common", "proj_pkg.sv")
RTL = os.path.join(ROOT, "rtl", "tile", "out_buf.sv")
MITER = os.path.join(ROOT, "tb", "out_buf_miter.sv")

# name, survivor it answers, text of the RTL, text of the mutant, expected result
MUTANTS = [
    ("tile_95", "tile-signoff-12 survivor 95: buf_data_load stuck at 1 as the condition of 'buf_data_q <= buf_data_d;'",
     "if (buf_data_load) begin", "if (1'b1) begin", "equivalent"),
    ("tile_97", "tile-signoff-12 survivor 97: merged_any stuck at 1 in 'load & merged_any'",
     "(load & merged_any)", "(load & 1'b1)", "equivalent"),
    ("top_1", "top-signoff-15 survivor 1: load stuck at 1 in 'load & merged_any'",
     "(load & merged_any)", "(1'b1 & merged_any)", "equivalent"),
    ("top_95", "top-signoff-15 survivor 95: sending stuck at 1 as the condition of 'buf_valid_d = buf_valid_q >> 1;'",
     "end else if (sending) begin\n      buf_valid_d = buf_valid_q >> 1;",
     "end else if (1'b1) begin\n      buf_valid_d = buf_valid_q >> 1;", "equivalent"),
    ("control_shift", "control: the entry fields shift only while a valid entry stands two places behind the head",
     "(sending & buf_valid_q[1])", "(sending & buf_valid_q[2])", "differs"),
]

PROBES = """,
  output logic [LIST_COUNT_W-1:0]                 f_count,
  output logic [LIST_DEPTH-1:0]                   f_valid,
  output logic [LIST_DEPTH-1:0][ENTRY_DATA_W-1:0] f_data
);"""

PROBE_ASSIGNS = """
  // Probes for the equivalence proof (scripts/mutant_equiv.py)
  assign f_count = count_q;
  assign f_valid = buf_valid_q;
  assign f_data = buf_data_q;

endmodule"""

SBY = """[options]
mode prove
depth {depth}

[engines]
smtbmc yices

[script]
read_slang proj_pkg.sv out_buf_ref.sv out_buf_mut.sv out_buf_miter.sv --top out_buf_miter
prep -top out_buf_miter

[files]
proj_pkg.sv
out_buf_ref.sv
out_buf_mut.sv
out_buf_miter.sv
"""

# k-induction depth: the invariants of the miter make one step inductive;
# the depth leaves room
DEPTH = 4


def copy(text, module, old=None, new=None):
    """The RTL under another module name, with the probes and one change."""
    if old is not None:
        if text.count(old) != 1:
            raise SystemExit(f"mutant_equiv: '{old}' occurs {text.count(old)} times in {RTL}, not once")
        text = text.replace(old, new)
    text, count = re.subn(r"\bmodule out_buf\b", f"module {module}", text)
    if count != 1:
        raise SystemExit(f"mutant_equiv: no single 'module out_buf' in {RTL}")
    text, count = re.subn(r"(output logic \[WORD_W-1:0\]\s+lnk_data_q)\n\);", r"\1" + PROBES, text)
    if count != 1:
        raise SystemExit(f"mutant_equiv: the port list of {RTL} does not end with lnk_data_q")
    head, sep, tail = text.rpartition("endmodule")
    if not sep:
        raise SystemExit(f"mutant_equiv: no endmodule in {RTL}")
    return head.rstrip() + "\n" + PROBE_ASSIGNS + tail


def verdict(folder):
    """PASS, FAIL or what else SymbiYosys's status file says."""
    status = os.path.join(folder, "status")
    if not os.path.exists(status):
        return "no status"
    return open(status).read().split()[0] if open(status).read().split() else "empty status"


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: mutant_equiv.py OUT")
    out = os.path.abspath(sys.argv[1])
    if shutil.which("sby") is None or shutil.which("yosys") is None or shutil.which("yices-smt2") is None:
        raise SystemExit("mutant_equiv: sby, yosys and yices-smt2 are needed on PATH")
    rtl = open(RTL).read()
    failures = 0
    for name, survivor, old, new, expected in MUTANTS:
        folder = os.path.join(out, name)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        open(os.path.join(folder, "out_buf_ref.sv"), "w").write(copy(rtl, "out_buf_ref"))
        open(os.path.join(folder, "out_buf_mut.sv"), "w").write(copy(rtl, "out_buf_mut", old, new))
        shutil.copy(PKG, folder)
        shutil.copy(MITER, folder)
        open(os.path.join(folder, "out_buf_equiv.sby"), "w").write(SBY.format(depth=DEPTH))
        run = subprocess.run(["sby", "-f", "out_buf_equiv.sby"], cwd=folder, capture_output=True, text=True,
                             timeout=1800)
        open(os.path.join(folder, "sby.log"), "w").write(run.stdout + run.stderr)
        result = verdict(os.path.join(folder, "out_buf_equiv"))
        want = "PASS" if expected == "equivalent" else "FAIL"
        ok = result == want
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {name:14s} proof {result}, expected {want} ({expected}): {survivor}")
    if failures:
        print(f"mutant_equiv: FAIL, {failures} of {len(MUTANTS)} mutations gave another result than expected")
        sys.exit(1)
    print(f"mutant_equiv: PASS, {len(MUTANTS)} mutations as expected")


if __name__ == "__main__":
    main()
