# Mutant 27 of the loop filter against the design. make prove-mutant27 runs
# the task mutant, a proof by k-induction that must pass, and the task
# negative, a bounded check of the outputs alone on a change that the
# ports can see, which must fail.
[tasks]
mutant
negative

[options]
mutant: mode prove
mutant: depth 8
negative: mode bmc
negative: depth 28
multiclock on

[engines]
smtbmc z3

[script]
mutant: read_verilog -formal -sv mutant27_miter.sv
negative: read_verilog -formal -sv -DPORTS_ONLY mutant27_miter.sv
read_slang --ignore-assertions --top loop_filter_design --top loop_filter_changed clock_gate.sv loop_filter_design.sv loop_filter_changed.sv
prep -top word_gate_miter

[files]
mutant27_miter.sv
clock_gate.sv
loop_filter_design.sv
mutant: loop_filter_changed.sv loop_filter_mutant.sv
negative: loop_filter_changed.sv loop_filter_negative.sv
