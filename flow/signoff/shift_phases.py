# Shift edge share at each level

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import common  # noqa: E402

PHASE_LIMIT = 0.30


def measure(check, database):
    block = common.open_block(check, database)
    design = block.getName()

    # Sort every flop and latch by the scan clock behind its mux
    registers = common.storage_cells(block)
    if not registers:
        raise RuntimeError(f"{database} holds no register")
    counts, lost = [0, 0, 0, 0], []
    for inst in registers:
        phase, text = common.shift_phase(inst)
        if phase is None:
            lost.append(f"{inst.getName()}: {text}")
        else:
            counts[phase] += 1

    for phase, count in enumerate(counts):
        share = count / len(registers)
        check.judge(f"{design} scan_clk{phase}", share <= PHASE_LIMIT,
                    f"{count} of {len(registers)} flops ({100 * share:.1f}%, at most {100 * PHASE_LIMIT:g}%)")
    check.judge(f"{design} clock_muxes", not lost,
                f"{len(lost)} flops behind no shift-clock mux" + (f", as {lost[0]}" if lost else ""))


def main(check):
    check.each(sys.argv[1:], lambda database: measure(check, database))


common.Check("shift_phases").run(main)
