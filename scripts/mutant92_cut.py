#!/usr/bin/env python3
"""Write the two copies of the loop filter that the mutant-92 proof compares.

Usage: mutant92_cut.py RTL_FILE OUT_DIR CASE

Both copies are rtl/loop_filter.sv with its datapath cut: the word that a
job writes back to loop_ram and the frequency that it sends to nco_freq
become free inputs (cut_result, cut_freq), shared by both copies, and the
filter's control state comes out on a port (probe). The second copy also
carries a change, by CASE:

  mutant    '!seed_ack' stuck at 1 in seed_write, the surviving mutant
  negative  '!job_busy' stuck at 1 in seed_write, a change that a port
            can see, so the proof must fail on it

Every edit must match the RTL exactly once, or the script stops.
"""
import sys
from pathlib import Path

SEED_WRITE = "assign seed_write = seed_request && !seed_ack && !init_busy && !job_busy;"
CHANGES = {
    "mutant": "assign seed_write = seed_request && !init_busy && !job_busy;",
    "negative": "assign seed_write = seed_request && !seed_ack && !init_busy;",
}


def edit(text, old, new):
    count = text.count(old)
    if count != 1:
        sys.exit(f"mutant92_cut: expected one '{old}' in the RTL, found {count}")
    return text.replace(old, new)


def cut(text, name):
    text = edit(text, "module loop_filter #(", f"module {name} #(")
    text = edit(
        text,
        "  output logic [31:0]        freq_write_data\n);",
        "  output logic [31:0]        freq_write_data,\n"
        "  input  logic [45:0]        cut_result,\n"
        "  input  logic [19:0]        cut_freq,\n"
        "  output logic [49:0]        probe\n);",
    )
    text = edit(
        text,
        "loop_write_data = {17'd0, 1'b0, job_events, leak_acc, integrator};",
        "loop_write_data = {17'd0, 1'b0, cut_result};",
    )
    text = edit(text, "freq <= freq_next;", "freq <= cut_freq;")
    text = edit(
        text,
        "\nendmodule",
        "\n  assign probe = {frame_count, jobs_left, job_slot, hit, job_start, step, job_busy,\n"
        "                  job_entry, pending, record_hit, record_runs, 1'b0};\n\nendmodule",
    )
    return text


def main():
    if len(sys.argv) != 4 or sys.argv[3] not in CHANGES:
        sys.exit(__doc__)
    rtl = Path(sys.argv[1]).read_text()
    out = Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    (out / "loop_filter_cut.sv").write_text(cut(rtl, "loop_filter_cut"))
    changed = edit(rtl, SEED_WRITE, CHANGES[sys.argv[3]])
    (out / "loop_filter_cut_mutant.sv").write_text(cut(changed, "loop_filter_cut_mutant"))


if __name__ == "__main__":
    main()
