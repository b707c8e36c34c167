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

![placed layout](runs/place-02.png)

The design is **not signed off**. It is at the trial netlist: RTL, testbench,
constraints and the flow through global placement.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| calendar service, longest visit interval | 128 cycles at most | 128 | bench `workload`, ef4e98c |
| slips at full load | 0 | 0 | bench `workload`, ef4e98c |
| `SLOTS` | 96 to 128 | 128 | first synthesis, place-02 |
| cells after synthesis (no ABC buffers) | about 31,000 placed (estimate) | 13,653 | place-03 |
| starting utilization (cells over core less SRAMs) | 52% | 33.6% (open) | place-03 |
| SRAM area | 697,000 um2 at least | 697,161 um2 | place-02 |
| die | 4:1 | 2,661.12 x 665.28 um | place-02 |
| clk_core setup at slow corner, placed, ideal clocks | 8.70 ns | WNS -4.24 ns (open) | place-03 |

Figures of the placed design come from the runs recorded in `runs/`. They are
before clock tree, timing repair and routing.

## What is closed and what is open

Closed: the specification (`doc/`), the RTL at full size, the reference model
and the self-checking testbench, the constraints for both modes, and the flow
through global placement with the floorplan check.

Open: the RTL's long paths found at placement, the clock trees, routing, GDS,
the hand-off views and the whole sign-off run. `signoff/pending` lists every
known miss with its figure.

## Using it

Tools the project needs, as installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: sign-off of the sources, bench and mutants, the flow through global placement, early sign-off and the floorplan check |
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
