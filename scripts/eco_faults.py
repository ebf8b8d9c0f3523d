#!/usr/bin/env python3
"""Write the planted faults of the ECO's new logic as patches

Each fault is one textual change to one file of the patched RTL (as make eco
writes it to build/eco/src/rtl). The patches go to tests/cases/eco_faults/,
and the change that no output shows to tests/cases/eco_fault_negative.patch.
make eco-faults plants them one at a time and runs the patched bench.

    python3 scripts/eco_faults.py build/eco/src/rtl tests/cases
"""

import argparse
import difflib
import sys
from pathlib import Path

EGRESS, REGS = "wcb_egress_core.sv", "wcb_regs.sv"

# name, file, what the fault does, text, replacement
FAULTS = [
    ("hold_without_error", EGRESS,
     "A fence that completes without error still raises the event in its second cycle.",
     "fence_error_hold <= host_fence_done & host_fence_error;",
     "fence_error_hold <= host_fence_done;"),
    ("event_one_cycle", EGRESS,
     "The event lasts one clk_core cycle, so clk_cfg can miss it.",
     "evt_fence_error <= (host_fence_done & host_fence_error) | fence_error_hold;",
     "evt_fence_error <= host_fence_done & host_fence_error;"),
    ("event_late_cycle_only", EGRESS,
     "The event lasts only the second cycle, so clk_cfg can miss it.",
     "evt_fence_error <= (host_fence_done & host_fence_error) | fence_error_hold;",
     "evt_fence_error <= fence_error_hold;"),
    ("hold_reset_high", EGRESS,
     "The hold flop resets to 1, so a core reset raises the event.",
     "fence_error_hold <= 1'b0;", "fence_error_hold <= 1'b1;"),
    ("event_reset_high", EGRESS,
     "The event flop resets to 1, so the bit is set while the core is in reset.",
     "evt_fence_error <= 1'b0;", "evt_fence_error <= 1'b1;"),
    ("set_bits_swapped", REGS,
     "The fence error event sets FLUSH_DONE and the flush event sets FENCE_ERROR.",
     "assign err_set = {evt_fence_error, evt_flush_done,",
     "assign err_set = {evt_flush_done, evt_fence_error,"),
    ("clear_without_bit5", REGS,
     "A write of 1 to bit 5 of ERR_STATUS does not clear it.",
     "? write_data[5:0] : 6'd0;", "? {1'b0, write_data[4:0]} : 6'd0;"),
    ("same_edge_event_lost", REGS,
     "A fence error event in the cycle of a write that clears bit 5 is lost.",
     "err_status_q <= (err_status_q & ~err_clear) | err_set;",
     "err_status_q <= ((err_status_q & ~err_clear) | err_set) & ~(err_clear & err_set & 6'b100000);"),
    ("core_reset_clears_bit5", REGS,
     "A core reset alone clears FENCE_ERROR, unlike the other sticky bits.",
     "err_status_q <= (err_status_q & ~err_clear) | err_set;",
     "err_status_q <= (err_status_q & ~err_clear & ~{sts_core_reset, 5'd0}) | err_set;"),
    ("cfg_reset_keeps_bit5", REGS,
     "A cfg reset leaves FENCE_ERROR as it was.",
     "      err_status_q <= '0;", "      err_status_q <= {err_status_q[5], 5'd0};"),
    ("enable_without_bit5", REGS,
     "IRQ_ENABLE bit 5 cannot be set.",
     "irq_enable_q <= write_data[5:0];", "irq_enable_q <= {1'b0, write_data[4:0]};"),
    ("irq_without_bit5", REGS,
     "FENCE_ERROR never raises cfg_irq.",
     "cfg_irq <= |(err_status_q & irq_enable_q);",
     "cfg_irq <= |(err_status_q[4:0] & irq_enable_q[4:0]);"),
    ("irq_ignores_enable5", REGS,
     "FENCE_ERROR raises cfg_irq with its enable clear.",
     "cfg_irq <= |(err_status_q & irq_enable_q);",
     "cfg_irq <= |(err_status_q & (irq_enable_q | 6'b100000));"),
    ("status_read_without_bit5", REGS,
     "ERR_STATUS reads bit 5 as 0.",
     "read_value = {26'd0, err_status_q};", "read_value = {27'd0, err_status_q[4:0]};"),
    ("enable_read_without_bit5", REGS,
     "IRQ_ENABLE reads bit 5 as 0.",
     "read_value = {26'd0, irq_enable_q};", "read_value = {27'd0, irq_enable_q[4:0]};"),
    ("revision_1_id", REGS,
     "ID reads the value of revision 1.",
     "ID_VALUE = 32'h5743_4202;", "ID_VALUE = 32'h5743_4201;"),
]

NEGATIVE = ("operands_swapped", EGRESS,
            "Changes nothing that any output shows: the operands of an AND swapped.",
            "fence_error_hold <= host_fence_done & host_fence_error;",
            "fence_error_hold <= host_fence_error & host_fence_done;")


def patch(rtl, fault):
    name, file, what, text, replacement = fault
    source = (rtl / file).read_text()
    if source.count(text) != 1:
        sys.exit(f"eco_faults: {name}: the text to change occurs {source.count(text)} times in {file}, not once")
    changed = source.replace(text, replacement)
    diff = difflib.unified_diff(source.splitlines(keepends=True), changed.splitlines(keepends=True),
                                f"a/rtl/{file}", f"b/rtl/{file}", n=3)
    return (f"Planted fault, applied only to a copy of the patched RTL: {what}\n"
            f"Written by scripts/eco_faults.py.\n\n" + "".join(diff))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("rtl", type=Path, help="the patched RTL folder (build/eco/src/rtl)")
    parser.add_argument("out", type=Path, help="the test case folder (tests/cases)")
    args = parser.parse_args()
    folder = args.out / "eco_faults"
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.glob("*.patch"):
        old.unlink()
    for number, fault in enumerate(FAULTS, 1):
        (folder / f"{number:02d}_{fault[0]}.patch").write_text(patch(args.rtl, fault))
    (args.out / "eco_fault_negative.patch").write_text(patch(args.rtl, NEGATIVE))
    print(f"eco_faults: {len(FAULTS)} faults in {folder}, the negative case in {args.out}")


if __name__ == "__main__":
    main()
