#!/usr/bin/env python3
"""Writes the copies of two RTL modules that the mutant proofs compare: each
module renamed as the original, and again with the surviving mutant's change,
one folder a proof.

usage: copies.py RTL_DIR OUT_DIR

A change whose text is not found stops the script, so a proof never runs on
a copy that lacks its mutant.
"""
import pathlib
import sys

rtl = pathlib.Path(sys.argv[1])
out = pathlib.Path(sys.argv[2])
out.mkdir(parents=True, exist_ok=True)


def copy(source, folder, name, changes):
    text = (rtl / source).read_text()
    for old, new in changes:
        if text.count(old) != 1:
            raise SystemExit(f"copies: '{old.strip()}' is not found exactly once in {source}")
        text = text.replace(old, new)
    (out / folder).mkdir(exist_ok=True)
    (out / folder / f"{name}.sv").write_text(text)


# Top survivor: the far path's carry with sum1[25] stuck at 0, and at 1 as
# the bad input that the proof must reject
carry = "far_carry = up_add_carry & sum1[25];"
for folder, value in (("fp32_sub", "1'b0"), ("fp32_sub_bad", "1'b1")):
    for name in ("fp32_sub_original", "fp32_sub_mutant"):
        changes = [("module dmm_fp32_sub (", f"module {name} (")]
        if name.endswith("mutant"):
            changes.append((carry, f"far_carry = up_add_carry & {value};"))
        copy("common/dmm_fp32_sub.sv", folder, name, changes)

# Tile survivor: hold_bary_q written every cycle. The holding registers'
# overflow check becomes an assumption, except in the copies without it.
bary = "        hold_bary_q[l][write_slot_q[l]] <= winner_bary[l];\n      end\n"
moved = "      end\n      hold_bary_q[l][write_slot_q[l]] <= winner_bary[l];\n"
overflow = "assert (!hold_valid_q[l][write_slot_q[l]] || release_lane[l]);"
for folder, check in (("result_unit", overflow.replace("assert", "assume")), ("result_unit_free", "// no assumption")):
    for name in ("result_unit_original", "result_unit_mutant"):
        changes = [("module dmm_result_unit", f"module {name}"), (overflow, check)]
        if name.endswith("mutant"):
            changes.append((bary, moved))
        copy("tile/dmm_result_unit.sv", folder, name, changes)
