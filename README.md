# Aizawl-DSYNC

Aizawl-DSYNC is the desynchronizer of a SONET/SDH demapper chip. It takes the
bytes of 84 T1, 63 E1 or three DS3 tributaries from the demapper on the
19.44 MHz line clock, holds them in elastic stores in eight SRAMs, and sends
each tributary as a smooth bit stream of up to three bits per calendar visit
to the line-interface block on the 115 MHz core clock. A numerically
controlled oscillator per tributary paces the output, and one shared
proportional-integral loop filter with a bit-leak integrator steers every
oscillator once per 125 us frame. The block is one flat level in IHP SG13G2,
built with OpenROAD-flow-scripts and our own Tcl hooks.

![placed layout](runs/place-04.png)

The design is **not signed off**. The trial netlist (RTL, testbench,
constraints, flow through global placement) is complete and held by CI. The
clock trees, routing and the whole sign-off run are in progress, and their
figures are in `runs/`.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| calendar service, longest visit interval | 128 cycles at most | 128 | bench `workload`, 4285aea |
| slips at full load | 0 | 0 | bench `workload`, 4285aea |
| 3-bit beats at full load (E1 phase) | more than 0 | 6,504 | bench `workload`, 4285aea |
| testbench, coverage, mutants | pass | 11 of 11 runs, 100% lines and branches, 30 of 30 and 19 of 20 mutants | CI run on 4285aea |
| `SLOTS` | 96 to 128, nearest 31,000 cells | 128 | place-04 |
| cells after synthesis (ABC buffers removed) | about 31,000 placed (estimate) | 13,969 | place-04 |
| starting utilization (cells over core less SRAMs) | 52% | 35.3% (open) | CI run on 4285aea |
| tools' utilization (macros counted) | | 58.6% | CI run on 4285aea |
| SRAM area | 697,000 um2 at least | 697,161 um2 | place-02 |
| die | 4:1 | 2,661.12 x 665.28 um | place-04 |
| clk_core setup, slow corner, placed, ideal clocks | WNS within 0.44 ns of 0 | +0.436 ns, TNS 0 | place-04 |
| hold, placed, before hold repair | | -0.472 ns | place-04 |

The starting utilization misses its target because the north SRAM row
(`nco_freq`, four banks and the input channel) needs 2,603 um of core width,
which fixes a 4:1 die larger than the netlist needs. The design has one flat
level, so there is no flat timing across a hierarchy to run.

## What is closed and what is open

Closed: the specification (`doc/`), the RTL at full size with 128 slots, the
reference model and the self-checking testbench, the constraints for both
modes, and the flow through global placement with the floorplan, scan and
constraint checks in CI.

Open: the whole sign-off run on the routed layout. `signoff/pending` lists
every known miss with its figure.

## Using it

Tools the project needs, as installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: sign-off of the sources, bench, coverage and mutants, the flow through global placement, early sign-off and the floorplan check |
| `make bench` | the testbench on the RTL through `signoff` |
| `make place` | synthesis, floorplan and global placement under `build/flow` |
| `make check-floorplan` | the floorplan and scan targets on the placed database |

`build/` may be a link to a folder elsewhere. Every result is rebuilt from
the committed files.

## Documents

- `doc/specification.rst`: the specification, with its floorplan and clocking
- `doc/interface.rst`: what is seen at the ports, packets, beats and resets
- `doc/design_review.rst`: the design review findings and what covers them
- `doc/integration.rst`: notes for chip integration
- `runs/`: the table of runs and a record of each run that decided something
