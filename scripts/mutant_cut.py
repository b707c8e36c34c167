#!/usr/bin/env python3
"""Write the copies of a module that a mutant proof of release 2.0 compares.

Usage: mutant_cut.py NUMBER RTL_FILE OUT_DIR

NUMBER is a mutant of 2.0's sign-off draw (8 or 27) and RTL_FILE its module
in the patched copy. Three copies are written, each with two ports added:
outputs, every output port of the module in one vector, and probe, the
registers that the proof's induction holds equal. MODULE_design.sv is the
module as written, MODULE_mutant.sv carries the mutant and
MODULE_negative.sv a change that the ports can see. The last two both
name their module MODULE_changed, so one miter serves either.

Every edit must match the RTL exactly once, or the script stops.
"""
import re
import sys
from pathlib import Path

# Width of the two added ports; each copy checks at elaboration that its
# vectors fit.
PORT_BITS = 1024

MUTANTS = {
    8: {
        "module": "out_calendar",
        # u_out_calendar.capture_running is never reset: its flop takes
        # state_read_data[31] at every edge of fetch_clk, in reset too
        "mutant": [
            ("      capture_running <= 1'b0;\n", ""),
            ("      capture_running <= state_read_data[31];\n", ""),
            (
                "  logic capture_active;\n",
                "  always_ff @(posedge fetch_clk) capture_running <= state_read_data[31];\n\n"
                "  logic capture_active;\n",
            ),
        ],
        # its load stuck at 0, so that no entry ever runs
        "negative": [("capture_running <= state_read_data[31];", "capture_running <= 1'b0;")],
        # The clock gates become enables, which keeps the proof to one clock
        "ungate": True,
        # Every register but capture_running, which counts only while the
        # visit's words are in use
        "probe": [
            "slot_count", "group_count", "next_select",
            "group_settings[0]", "group_settings[1]", "group_settings[2]", "group_settings[3]",
            "group_settings[4]", "group_settings[5]", "group_settings[6]", "group_settings[7]",
            "group_seed[0]", "group_seed[1]", "group_seed[2]", "group_seed[3]",
            "group_seed[4]", "group_seed[5]", "group_seed[6]", "group_seed[7]",
            "ds3_seed", "lookup_valid", "lookup_fetch", "lookup_slot", "lookup_type",
            "lookup_entry", "lookup_seed", "lookup_gains", "seed_pending",
            "read_valid", "read_fetch", "read_slot", "read_type", "read_entry", "read_seed",
            "read_store", "read_gains", "wptr_bypass", "freq_bypass",
            "wptr_bypass_data", "freq_bypass_data",
            "capture_valid", "capture_fetch", "capture_slot", "capture_type", "capture_entry",
            "capture_seed", "capture_read_pointer", "capture_phase", "capture_freq",
            "capture_write_pointer", "capture_events", "capture_gains",
            "capture_fetch && capture_running",
            "beat_count", "beat_offset", "store_count",
            "bank_word[0]", "bank_word[1]", "bank_word[2]", "bank_word[3]",
            "bit_bank[0]", "bit_bank[1]", "bit_bank[2]",
            "bit_place[0]", "bit_place[1]", "bit_place[2]", "store_tag",
        ],
    },
    27: {
        "module": "loop_filter",
        # '!rst_n' inverted in the enable of u_loop_filter.u_word_gate
        "mutant": [(".enable    (step[1] || !rst_n),", ".enable    (step[1] || rst_n),")],
        # 'step[1]' stuck at 0 there, so that the loop_ram word is never taken
        "negative": [(".enable    (step[1] || !rst_n),", ".enable    (!rst_n),")],
        # The clock gates stay, for the miter's model of the kit's cell
        "ungate": False,
        # Every register, the loop_ram word only while a job step reads it
        "probe": [
            "frame_count", "jobs_left", "job_slot", "hit", "job_start",
            "record_fill", "record_events", "record_gains", "record_ds3",
            "step", "job_busy", "job_entry", "kp", "ki", "leak_rate", "job_events", "job_error",
            "(step[6:2] != 7'd0) ? {word_integrator, word_leak, last_events, pending} : 47'd0",
            "leak_acc", "scaled_integral", "scaled_proportional", "integrator", "freq",
        ],
    },
}


def edit(text, old, new):
    count = text.count(old)
    if count != 1:
        sys.exit(f"mutant_cut: expected one '{old}' in the RTL, found {count}")
    return text.replace(old, new)


def output_names(text, module):
    header = re.search(rf"module {module} #\(.*?\)\s*\((.*?)\n\);", text, re.S)
    if not header:
        sys.exit(f"mutant_cut: no port list of {module} in the RTL")
    return re.findall(r"^\s*output\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", header.group(1), re.M)


def ungate(text):
    """Each clock_gate instance becomes an enable named after its gated
    clock, and the registers on that clock move to clk and hold while the
    enable is low. This is the kit's gate for enables that change after
    the rising edge: the latch takes the enable while the clock is low."""
    gate = re.compile(
        r"clock_gate (\w+) \(\s*\.clk\s*\(clk\),\s*\.enable\s*\((.*?)\),\s*"
        r"\.scan_en\s*\(scan_en\),\s*\.gated_clk\s*\((\w+)\)\s*\);",
        re.S,
    )
    clocks = [match.group(3) for match in gate.finditer(text)]
    text = gate.sub(lambda match: f"assign {match.group(3)} = {match.group(2)} || scan_en;", text)
    for clock in clocks:
        text = text.replace(f"always_ff @(posedge {clock}) ", f"always_ff @(posedge clk) if ({clock}) ")
        head = f"always_ff @(posedge {clock} or negedge rst_n) begin"
        while head in text:
            start = text.index(head)
            branch = text.index("end else ", start)
            indent = text[text.rindex("\n", 0, branch) + 1:branch]
            text = (
                text[:start]
                + "always_ff @(posedge clk or negedge rst_n) begin"
                + text[start + len(head):branch]
                + f"end else if (!{clock}) begin\n{indent}end else "
                + text[branch + len("end else "):]
            )
    if "clock_gate" in text.split("\nmodule", 1)[1] or re.search(r"posedge \w+_clk", text):
        sys.exit("mutant_cut: a clock gate or gated register is left after the rewrite")
    return text


def cut(text, module, name, mutant):
    if mutant["ungate"]:
        text = ungate(text)
    outputs = output_names(text, module)
    text = edit(text, f"module {module} #(", f"module {name} #(")
    last = re.search(r"\n\);\n", text)
    text = (
        text[: last.start()]
        + f",\n  output logic [{PORT_BITS - 1}:0] outputs,\n  output logic [{PORT_BITS - 1}:0] probe"
        + text[last.start():]
    )
    ports = "{" + ", ".join(outputs) + "}"
    state = "{" + ", ".join(f"({item})" if " " in item else item for item in mutant["probe"]) + "}"
    added = (
        f"\n  assign outputs = {PORT_BITS}'({ports});\n"
        f"  assign probe = {PORT_BITS}'({state});\n\n"
        f"  if ($bits({ports}) > {PORT_BITS} || $bits({state}) > {PORT_BITS}) begin : g_cut_width\n"
        f"    $error(\"{name}: outputs or probe wider than {PORT_BITS} bits\");\n"
        f"  end\n\nendmodule"
    )
    return edit(text, "\nendmodule", added)


def main():
    if len(sys.argv) != 4 or not sys.argv[1].isdigit() or int(sys.argv[1]) not in MUTANTS:
        sys.exit(__doc__)
    mutant = MUTANTS[int(sys.argv[1])]
    module = mutant["module"]
    rtl = Path(sys.argv[2]).read_text()
    out = Path(sys.argv[3])
    out.mkdir(parents=True, exist_ok=True)
    (out / f"{module}_design.sv").write_text(cut(rtl, module, f"{module}_design", mutant))
    for case in ("mutant", "negative"):
        changed = rtl
        for old, new in mutant[case]:
            changed = edit(changed, old, new)
        (out / f"{module}_{case}.sv").write_text(cut(changed, module, f"{module}_changed", mutant))


if __name__ == "__main__":
    main()
