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

![routed layout](runs/run-14.png)

The design is **signed off**: `signoff run` gave SIGNOFF PASS for `dsync`
on run-14 (signoff-08, `runs/signoff-07.rst`, flow and RTL at commit
753d8a1), and our own scripts passed on the same database. It is built on
the outline that the specification's 52% starting utilization gives, and
`signoff/pending` is empty. Release 1.0 (below) repeats it from a clean
checkout of commit 992e05b under the command's release bars, with the same
final database and figures.

## Targets and results

Figures are from signoff-08 and run-14 (commit 753d8a1) unless the row says
otherwise; the release run signoff-10 (commit 992e05b) gave each of them
again on the same final database. Our own scripts give the figures that the command does not
measure.

| target | specification | measured | source |
|---|---|---|---|
| clk_core setup, slow corner, extracted, func | 8.70 ns, slack 0 or more | +0.384 ns | signoff-08 |
| setup, slow corner, shift | slack 0 or more | +17.039 ns | signoff-08 |
| hold, fast corner, func and shift | 0 or more | +0.059 ns (registers), +0.070 ns (output ports) | signoff-08 |
| slew, capacitance, fanout | Liberty's limits | met; worst 278.1 fF against 300 | signoff-08 |
| insertion delay, clk_core and clk_line, slow | 2.7 ns at most | 2.347 ns and 1.381 ns (func), 2.385 ns and 2.138 ns (shift) | `make check-clocks-final`, run-14 |
| arrival spread, clk_core and clk_line, slow | 0.8 ns and 0.5 ns at most | 0.339 ns and 0.141 ns | `make check-clocks-final`, run-14 |
| skew schedule, planned against measured | within 100 ps | no offset built; every row within 61 ps of plan | `runs/skew_schedule.rst`, run-14 |
| hold-buffer area, fast corner | under 8% of cell area | 434 buffers, 1.71% | `runs/hold_buffers.rst`, run-14 |
| static IR drop per rail | 3% at most | 0.057% (VDD), 0.064% (VSS) | signoff-08 |
| starting utilization (cells over core less SRAMs) | 52% | 51.3% | `make check-floorplan`, run-14 |
| die area, 4:1 | 1,465,000 um2 at most | 2,419.20 x 604.80 um, 1,463,132 um2 | signoff-08 |
| calendar service, longest visit interval | 128 cycles at most | 128 | bench `workload`, signoff-08 |
| slips at full load, 3-bit beats | 0 slips | 0 slips, 6,504 beats of 3 bits | bench `workload`, signoff-08 |
| DRC, LVS, antennas, routing | clean | clean | signoff-08 |
| SLOTS | 96 to 128 | 128 | place-04 |
| cells | 28,000 planned | 13,961 after synthesis | signoff-08 |
| power on the workload, typical corner | | 26.5 mW | signoff-08 |

The design has one flat level, so there is no flat timing across a
hierarchy to run. No intentional clock offset was built: the two paths that
the plan named keep +0.999 and +0.410 ns of setup slack without one
(`runs/skew_schedule.rst`). The IR-drop figures are fed at every TopMetal1
pin, so they rest on ideal supplies at the pins. The SRAM timing is the
kit's Liberty at each corner.

## What is closed and what is open

Closed: the specification (`doc/`), the RTL at full size with 128 slots
(frozen at d8e79c6, see `runs/rtl-freeze.rst`), the reference model and the
self-checking testbench (11 runs, 100% lines and branches, gate-level
simulation on both netlists), constraints for both modes with a reason for
each exception (`runs/exceptions.rst`), the floorplan at the 52% outline
(`runs/place-05-outline-52.rst`), the flow to GDS with parasitic estimates
fitted to the extraction (`runs/rc-01-fit.rst`), the hand-off views, the
scan flush and four-state checks, and CI.

Open and weak:

- Mutant 92 (a duplicated seed write in the loop filter) survives. No
  sequence at the ports can tell it apart, for the reason given in
  `signoff/dsync.toml`; the command has no key for an equivalent mutant,
  so it stays a listed survivor. `make prove-mutant92` (part of CI) proves
  by k-induction that the loop filter's ports cannot tell it from the
  design, and fails on a mutant that they can. The proof is of the loop
  filter alone, with its datapath cut to free inputs that both copies
  share, jobs assumed at least nine cycles apart, and the visit bus's
  slip, overflow and frequency tied to 0. It speaks for the block's
  ports only as far as those assumptions hold of the rest of the block,
  which the proof does not show.
- The ECO stage on the routed database (`make eco`, `runs/eco-01.rst`)
  times the layout on sign-off's parasitics in both modes at both corners
  and repairs what misses there. On the release layout it found no miss
  and passed the database on unchanged, so its repair path has run only in
  a trial that asked for 100 ps of hold slack (106 delay cells, routed
  clean, hold +0.109 ns at sign-off), not on a real miss.
- The LEF obstructs the block from x 0 to 2,401.44 um; the 17.76 um strip
  along the east die edge, which holds nothing of the block, is left open.
- The Liberty views cover mode func; scan shift is timed flat from the
  netlist, SPEF and `dsync_shift.sdc` (`doc/integration.rst`).
- At a release of over 10,000 cells the sign-off command's DRC leaves out
  the kit's extra rules, so signoff-10 ran only the main ones; signoff-09,
  without the release bars, ran both on the same final database and
  passed.

## Release 1.0

Release 1.0 is commit 992e05b (tag `v1.0`). `make signoff
SIGNOFF_FLAGS=--release` ran on a clean clone of it, with `build/` linked
to an empty folder (signoff-10, `runs/signoff-10.rst`): the flow to GDS
with the ECO stage, the views, our own checks and the sign-off command
under its release bars, ending `10 passed, 0 failed`. The ECO stage found
no miss at sign-off's parasitics and passed the routed database on
unchanged. The command's verdict:

```
PASS  lock         2 of 2 items passed
PASS  slack        36 of 36 items passed
PASS  electrical   19 of 19 items passed
PASS  drc          3 of 3 items passed
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
PASS  lvs          13 of 13 items passed
PASS  goals        3 of 3 items passed
PASS  record       36 of 36 items passed
SIGNOFF PASS dsync: 30 passed; not applicable: frozen, rebuilt, levels, faults
```

The final database of the release run is identical to run-14's, so the
figures in the table above are the release's. An earlier clean run of
commit f0d292f, before the ECO stage, gave the same database and SIGNOFF
PASS (signoff-09), and CI passed on fresh clones of f0d292f (ci-02) and
992e05b (ci-03). The commits after the release change documents, CI and
the mutant-92 proof; none changes the flow, its constraints or the RTL.

## Using it

Tools the project needs, as installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: sign-off of the sources, bench, coverage and mutants, the mutant-92 proof, the flow through global placement, early sign-off and the floorplan check |
| `make prove-mutant92` | the proof that the surviving mutant cannot be told apart at the loop filter's ports |
| `make bench` | the testbench on the RTL through `signoff` |
| `make place` | synthesis, floorplan and global placement under `build/flow` |
| `make check-floorplan` | the floorplan and scan targets on the placed database |
| `make eco` | the routed database timed on sign-off's parasitics, and repaired and routed again where it misses |
| `make eco-trial ECO_VARIANT=NAME DSYNC_ECO_HOLD_TARGET=NS` | the same ECO under other targets, in a variant of its own, to GDS |
| `make signoff` | the whole flow to GDS, the views, our own checks and `signoff run signoff/dsync.toml` |
| `make congestion-image` | a picture of global-route congestion after the tree |
| `make exceptions` | the timed endpoints of both modes by exception, into `runs/exceptions.rst` |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC under `build/views` |

`build/` may be a link to a folder elsewhere. Every result is rebuilt from
the committed files.

## Documents

- `doc/specification.rst`: the specification, with its floorplan and clocking
- `doc/interface.rst`: what is seen at the ports, packets, beats and resets
- `doc/design_review.rst`: the design review findings and what covers them
- `doc/integration.rst`: notes for chip integration
- `runs/`: the table of runs and a record of each run that decided something
