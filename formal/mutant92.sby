# Mutant 92 of the loop filter against the design, by k-induction.
# make prove-mutant92 runs it on the surviving mutant, where it must pass,
# and on a mutant that the ports can see, where it must fail.
[options]
mode prove
depth 20

[engines]
smtbmc z3

[script]
read_slang --ignore-assertions --top loop_filter_cut --top loop_filter_cut_mutant loop_filter_cut.sv loop_filter_cut_mutant.sv
read_verilog -formal -sv mutant92_miter.sv
prep -top seed_miter_cut

[files]
mutant92_miter.sv
loop_filter_cut.sv
loop_filter_cut_mutant.sv
