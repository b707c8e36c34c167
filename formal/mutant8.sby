# Mutant 8 of the calendar against the design. make prove-mutant8 runs the
# task mutant, a proof by k-induction that must pass, and the task
# negative, a bounded check of the outputs alone on a change that the
# ports can see, which must fail.
[tasks]
mutant
negative

[options]
mutant: mode prove
mutant: depth 5
negative: mode bmc
negative: depth 8

[engines]
smtbmc z3

[script]
mutant: read_verilog -formal -sv mutant8_miter.sv
negative: read_verilog -formal -sv -DPORTS_ONLY mutant8_miter.sv
read_slang --ignore-assertions --top out_calendar_design --top out_calendar_changed nco_update.sv out_calendar_design.sv out_calendar_changed.sv
prep -top capture_miter

[files]
mutant8_miter.sv
nco_update.sv
out_calendar_design.sv
mutant: out_calendar_changed.sv out_calendar_mutant.sv
negative: out_calendar_changed.sv out_calendar_negative.sv
