# Input stage mutants that change no output where it is used
[tasks]
# The reach tasks drop the qualification and must fail on their assertion, which shows that
# the mutation is in place and reaches the output it changes.
prove_bundle_output bundle_output release_1_0
prove_item_class item_class release_1_0
reach_bundle_output bundle_output output_unqualified release_1_0
reach_item_class item_class class_unqualified release_1_0
prove_bundle_output_1_3 bundle_output release_1_3
reach_bundle_output_1_3 bundle_output output_unqualified release_1_3

[options]
mode prove
multiclock on

[engines]
abc scorr; pdr

[script]
read_slang kogel_xbr_pkg.sv clock_gate.sv kit_cells.sv input_buffer.sv input_stage.sv --top input_stage
proc
opt_expr -mux_undef -mux_bool
opt_clean

# Release 1.3 tasks stop here if they were given an input stage without the flush
release_1_3: select -assert-count 1 input_stage/w:flushing

# The cell names hold for the installed Yosys on both releases. Each select stops the proof with
# an error if its name no longer picks the cell of the drawn mutant.

# Reset value of bundle_output, bit 2 inverted
bundle_output: select -assert-count 1 input_stage/$procmux$68 w:reset %co1:+[S] %i w:bundle_output %ci1:+[Q] %ci1:+[D] %ci1:+[Y] %i
bundle_output: mutate -mode inv -module input_stage -cell $procmux$68 -port B -portbit 2 -ctrl mutant_on 1 1

# bundle_open read as 0 by the decode of item_class
item_class: select -assert-count 1 input_stage/$procmux$480 w:bundle_open %co1:+[S] %i w:item_class %ci1:+[Y] %i
item_class: mutate -mode const0 -module input_stage -cell $procmux$480 -port S -portbit 0 -ctrl mutant_on 1 1

read_verilog -sv -formal input_stage_mutant_check.sv
output_unqualified: chparam -set QUALIFY_OUTPUT 0 input_stage_mutant_check
class_unqualified: chparam -set QUALIFY_CLASS 0 input_stage_mutant_check
prep -top input_stage_mutant_check

# Both copies start from the same state, all zeros, and then take any inputs, resets included
setundef -zero -init

[files]
# Release 1.3 is read from its patched copy, which make check-mutant-proofs names in
# RELEASE_1_3_SOURCE. Its input stage alone differs from release 1.0.
release_1_0: ../rtl/kogel_xbr_pkg.sv
release_1_0: ../rtl/clock_gate.sv
release_1_0: ../tb/kit_cells.sv
release_1_0: ../rtl/input_buffer.sv
release_1_0: ../rtl/input_stage.sv
release_1_3: $RELEASE_1_3_SOURCE/rtl/kogel_xbr_pkg.sv
release_1_3: $RELEASE_1_3_SOURCE/rtl/clock_gate.sv
release_1_3: $RELEASE_1_3_SOURCE/tb/kit_cells.sv
release_1_3: $RELEASE_1_3_SOURCE/rtl/input_buffer.sv
release_1_3: $RELEASE_1_3_SOURCE/rtl/input_stage.sv
input_stage_mutant_check.sv
