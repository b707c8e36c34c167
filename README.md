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

![routed layout](runs/run-08.png)

The design is **not signed off**. The latest whole sign-off run
(signoff-05, flow at ff7002a, RTL frozen at d8e79c6, `runs/`) met every
check of the command. Its verdict was still FAIL only because two rows of
`signoff/pending` covered nothing (since removed) and the recorded setup
figure had moved (renewed in `runs/signoff.csv` with `--only slack`). No whole
run has been made since those two changes. Setup slack is +1.135 ns at the
slow corner and hold +0.002 ns at the fast corner (func). The one remaining
listed miss is the starting utilization.

## Targets and results

Figures are from signoff-02 (`runs/signoff-02.rst`, run-10 of
`runs/runs.csv`), which signoff-03 repeated exactly, unless the row says
otherwise. Our own scripts give the
figures that the command does not measure.

| target | specification | measured | source |
|---|---|---|---|
| clk_core setup, slow corner, extracted, func | 8.70 ns, slack 0 or more | +0.858 ns | signoff-02 |
| hold, fast corner, func and shift | 0 or more | +0.006 ns, +0.035 ns | signoff-02 |
| insertion delay, clk_core and clk_line, slow | 2.7 ns at most | 2.447 ns and 1.564 ns (func), 2.484 ns and 2.361 ns (shift) | `make check-clocks-final`, run-10 |
| arrival spread, clk_core and clk_line, slow | 0.8 ns and 0.5 ns at most | 0.250 ns and 0.248 ns | `make check-clocks-final`, run-10 |
| skew schedule, planned against measured | within 100 ps | no offset built: both served paths keep about 1 ns of slack, and each register stays within 49 ps of the mean | `runs/skew_schedule.rst` |
| hold-buffer area, fast corner | under 8% of cell area | 457 buffers, 1.83% | `runs/hold_buffers.rst` |
| static IR drop per rail | 3% at most | 0.058% | signoff-02 |
| calendar service, longest visit interval | 128 cycles at most | 128 | bench `workload` |
| slips at full load, 3-bit beats | 0 slips | 0 slips, 6,504 beats of 3 bits | bench `workload` |
| DRC, LVS, antennas, routing | clean | clean | signoff-02 |
| SLOTS | 96 to 128, nearest 31,000 cells | 128 | place-04 |
| cells | about 31,000 placed (estimate) | 13,969 after synthesis, 19,212 placed | place-04, signoff-02 |
| starting utilization (cells over core less SRAMs) | 52% | 35.3% (open) | CI check on the placed design |
| SRAM area | 697,000 um2 at least | 697,161 um2 | signoff-02 goals |
| die, 4:1 | | 2,661.12 x 665.28 um | signoff-02 |
| power on the workload, typical corner | | 25.8 mW | signoff-02 |

The starting utilization misses its target because the north SRAM row
(`nco_freq`, four banks and the input channel) needs 2,603 um of core width,
which fixes a 4:1 die larger than the netlist needs (`runs/rtl-freeze.rst`
gives the derivation). The design has one flat level, so there is no flat
timing across a hierarchy to run. No intentional clock offset was built,
because placed and routed timing showed no path that needs one.

## What is closed and what is open

Closed: the specification (`doc/`), the RTL at full size with 128 slots
(frozen at d8e79c6, see `runs/rtl-freeze.rst`), the reference model and the
self-checking testbench (11 runs, 100% lines and branches, 30 of 30 and 19
of 20 mutants, gate-level simulation on both netlists), constraints for both
modes, the flow to GDS and hand-off views, the scan flush and four-state
checks, and CI.

Open: the starting utilization, a whole sign-off run after the pending
list was cleared, and fast-corner hold, which passes by only 2 ps.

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
| `make signoff` | the whole flow to GDS, the views, our own checks and `signoff run signoff/dsync.toml` |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC under `build/views` |

`build/` may be a link to a folder elsewhere. Every result is rebuilt from
the committed files.

## Documents

- `doc/specification.rst`: the specification, with its floorplan and clocking
- `doc/interface.rst`: what is seen at the ports, packets, beats and resets
- `doc/design_review.rst`: the design review findings and what covers them
- `doc/integration.rst`: notes for chip integration
- `runs/`: the table of runs and a record of each run that decided something
