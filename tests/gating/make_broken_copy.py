#!/usr/bin/env python3
# ============================================================================
# make_broken_copy.py
# RTL copies with one known fault each
# ============================================================================

import argparse
import shutil
import sys
from pathlib import Path

# Each fault names a file, a text that must occur in it exactly once, and
# its replacement.
FAULTS = {
    "held_always": ("bms_footprint.sv",
                    "assign read_first_needed = !read_first_held;",
                    "assign read_first_needed = 1'b0;"),
    "held_offset_zero": ("bms_compare_ctrl.sv",
                         "assign tgt_read_first_held = (pass_q != 2'd0) && (int'(tgt_previous) + TEXELS_PER_PASS > 8);",
                         "assign tgt_read_first_held = (pass_q != 2'd0) && (int'(tgt_previous) + TEXELS_PER_PASS >= 8);"),
    "held_any_pass": ("bms_compare_ctrl.sv",
                      "assign ref_read_first_held = (pass_q != 2'd0) && (int'(ref_previous) + TEXELS_PER_PASS > 8);",
                      "assign ref_read_first_held = int'(ref_previous) + TEXELS_PER_PASS > 8;"),
    "second_off": ("bms_footprint.sv",
                   "assign read_second_used = int'(read_shift) + TEXELS_PER_PASS > 8;",
                   "assign read_second_used = 1'b0;"),
    "second_used_slip": ("bms_footprint.sv",
                         "assign read_second_used = int'(read_shift) + TEXELS_PER_PASS > 8;",
                         "assign read_second_used = int'(read_shift) + TEXELS_PER_PASS > 9;"),
    "wide_write_bank": ("bms_fill_seq.sv",
                        "write_banks = slot_group_odd_q[write_slot] ? 2'b10 : 2'b01;",
                        "write_banks = slot_group_odd_q[write_slot] ? 2'b01 : 2'b10;"),
    "write_register_bank": ("bms_footprint.sv",
                            ".enable      (issue_bank_write[b] || !rst_n),",
                            ".enable      (issue_bank_write[1-b] || !rst_n),"),
    "gather_index": ("bms_gather.sv",
                     "assign index = {1'b0, shift} + 4'(i);",
                     "assign index = {1'b0, shift} + 4'((i == 0) ? 1 : i);"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out", required=True)
    parser.add_argument("fault", choices=sorted(FAULTS))
    options = parser.parse_args()

    name, old, new = FAULTS[options.fault]
    out = Path(options.out)
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(options.rtl, out)
    path = out / name
    text = path.read_text()
    count = text.count(old)
    if count != 1:
        print(f"broken copy {options.fault}: '{old}' occurs {count} times in {name}, not once")
        return 1
    path.write_text(text.replace(old, new))
    print(f"broken copy {options.fault}: {name} changed in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
