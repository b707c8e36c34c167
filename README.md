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

Release 1.1 adds one command for the chip's software: a configuration packet
with opcode 3, which release 1.0 refused, clears a tributary's slip and
overflow alarms and the configuration error alarm without a status report.
It is made as an ECO on the routed database of release 1.0.


![routed layout of release 1.1, new cells in red](runs/eco-03.png)

Release 1.1 is commit 9076aab, and it is signed off. One clean
`make signoff SIGNOFF_FLAGS=--release` of it (signoff-12,
`runs/signoff-12.rst`) rebuilt the 1.0 database byte for byte (SHA-1
856b132c, as in signoff-10) and gave SIGNOFF PASS for `dsync`, then made
the ECO on it (SHA-1 ef0d94fb) and gave SIGNOFF PASS for
`dsync_clear_alarms`, in both modes at both corners, with our own checks
of both releases passed. The layout above marks the ECO's 1,201 new cells
and its one changed clock pad.

## Targets and results

Figures of release 1.1 are from its database of signoff-12 (commit
9076aab, SHA-1 ef0d94fb); those of 1.0 are from signoff-10 (commit
992e05b), whose database signoff-12 rebuilt unchanged. Our own scripts
give the figures that the command does not measure.

| target | specification | release 1.1 | release 1.0 | source |
|---|---|---|---|---|
| slew, capacitance, fanout (slow corner) | Liberty's limits | met; worst 278.1 fF | met; worst 278.1 fF | signoff |
| clk_core setup, slow corner, extracted, func | 8.70 ns, slack 0 or more | +0.403 ns | +0.384 ns | signoff |
| setup, slow corner, shift | slack 0 or more | +17.054 ns | +17.039 ns | signoff |
| hold, fast corner, func and shift | 0 or more | +0.066 ns | +0.059 ns | signoff |
| insertion delay, clk_core and clk_line, slow | 2.7 ns at most | 2.355 and 1.384 ns (func), 2.392 and 2.131 ns (shift) | 2.347 and 1.381 ns (func), 2.385 and 2.138 ns (shift) | `make check-clocks-final` |
| arrival spread, clk_core and clk_line, slow | 0.8 ns and 0.5 ns at most | 0.341 and 0.143 ns | 0.339 and 0.141 ns | `make check-clocks-final` |
| skew schedule, planned against measured | within 100 ps | no offset built; largest +0.082 ns (`es_bank1` A), `wptr_ram` -0.008 ns | no offset built; largest -0.091 ns (`wptr_ram`) | `runs/skew_schedule.rst` |
| hold-buffer area, fast corner | under 8% of cell area | 434 buffers, 1.69% | 434 buffers, 1.71% | `runs/hold_buffers.rst` |
| static IR drop, worst rail | 3% at most | 0.064% | 0.064% | signoff |
| starting utilization (cells over core less SRAMs) | 52% | as 1.0 (the ECO keeps the floorplan) | 51.3% | `make check-floorplan` |
| die area, 4:1 | 1,465,000 um2 at most | 2,419.20 x 604.80 um, 1,463,132 um2 | 1,463,132 um2 | signoff |
| calendar service, longest visit interval | 128 cycles at most | 128 | 128 | bench `workload` |
| slips at full load, 3-bit beats | 0 slips | 0 slips, 6,504 beats of 3 bits | 0 slips, 6,504 beats | bench `workload` |
| DRC, LVS, antennas, routing | clean | clean | clean | signoff |
| cells | 28,000 planned | 14,223 after synthesis | 13,961 | signoff |
| power on the workload, typical corner |  | 26.6 mW | 26.5 mW | signoff |
| ECO: cells added, moved; nets rerouted | at most 1,300, 0; 3,300 | 1,201, 0; 3,186 |  | signoff (frozen) |

The design has one flat level, so there is no flat timing across a
hierarchy to run. No intentional clock offset was built. The IR-drop
figures are fed at every TopMetal1 pin, so they rest on ideal supplies at
the pins. The SRAM timing is the kit's Liberty at each corner.

## What is closed and what is open

Closed: the specification (`doc/`), the RTL at full size with 128 slots
(frozen at d8e79c6 for 1.0, `runs/rtl-freeze.rst`, and changed for 1.1 only
by `eco/clear_alarms_rtl.patch`), the reference model and the self-checking
testbench (12 runs in 1.1, 100% lines and branches of the patched RTL,
gate-level simulation on both netlists), constraints for both modes with a
reason for each exception (`runs/exceptions.rst`), the floorplan at the 52%
outline, the flow to GDS, the timing ECO on the routed database, the
functional ECO of release 1.1 and its sign-off, the hand-off views of 1.1
(the LEF now obstructs the whole outline, and scan shift has Liberty views
of its own), the scan flush and four-state checks, and CI. `tb/pending`
is empty.

Open and weak:

- Mutants of 1.1 are drawn from the four modules that the patch changes.
  Survivor 100 there (the test-mode arm of the line-domain reset, with
  `rst_line_n` stuck at 1) cannot be reached by a functional run, where
  `test_mode` is 0, and the specification gives no outcome for a reset
  pulse in test mode. It is a listed survivor (19 of 20 control mutants
  caught).
- The bench of 1.1 does not test a clear whose check byte is pushed inside
  the setup window of the pointer synchronizer (the sixth-edge case of the
  interface), nor a capture of another entry at the clear's edge.
- The functional ECO finds the changed register inputs by simulation on
  random values at several biases, not by proof. Sign-off's equivalence
  check proves the final netlist against the patched netlist, so a missed
  input would fail sign-off rather than pass unseen.
- The ECO's second repair holds a margin of 40% on the capacitance of its
  own nets, set from how far attempt 6's placement estimates ran light
  (up to 1.73 times). A later ECO with longer nets may need more; the
  timing ECO's check now counts any negative slack, as sign-off does, and
  would repair what is left.
- `wptr_ram`'s clock pad is set by name in `mk/release.mk` from a
  measurement on attempt 6, not found by a script: a later ECO has to
  measure the skew schedule again and choose its own pads.
- Mutant 92 of 1.0 (a duplicated seed write in the loop filter) survives.
  `make prove-mutant92` (part of CI) proves by k-induction that the loop
  filter's ports cannot tell it from the design, under the assumptions
  given in `signoff/dsync.toml`, and fails on a mutant that they can.
- The repair path of the timing ECO has still run only in a trial: its
  check did not count attempt 6's capacitance miss at the time, and
  neither release's layout has a miss now.

## Release 1.1

Release 1.1 is commit 9076aab. It makes opcode 3 clear a slot's
alarms (interface specification, section Configuration packets). The
change was made as an ECO on the routed database of release 1.0, with the
RTL and test changes as patches in `eco/` that `make` applies to a copy
under `build/release/`; `rtl/`, `tb/` and `model/` stay as released.
`mk/release.mk`, `scripts/eco_cones.py` and `flow/functional_eco.tcl` make
it, as the specification's section Floorplan describes
(`runs/eco-02-clear-alarms.rst` for attempts 1 to 6,
`runs/eco-03-clear-alarms.rst` for attempt 7, the release):

| figure | value |
|---|---|
| register inputs changed, registers added | 266, 1 |
| cells added, removed, resized, moved | 1,201, 814, 3, 0 |
| nets rerouted (sign-off's count) | 3,186 |
| setup, func, slow, before and after | +0.384 and +0.403 ns |
| hold, fast, before and after | +0.059 and +0.066 ns |

One of the resized cells is a clock pad: the middle buffer of the chain
ahead of `wptr_ram`'s clock pins became a delay cell of the same size, in
its place, which brought those pins from 101 ps before the core registers'
mean arrival (attempt 6; 91 ps in 1.0) to 8 ps.

`signoff/dsync_clear_alarms.toml` judges it against the same locked limits,
with a frozen table on the 1.0 database (ports, pins, pin order, outline,
clock tree and placement; the removed cells, the new register and the
changed pad listed with their reason in `eco/clear_alarms_frozen.toml`),
the patched netlist as `files.synth`, and the ECO's goals. Its verdict in
signoff-12:

```
N/A   rebuilt      no [[rebuilt]] view is listed
PASS  lock         2 of 2 items passed
PASS  size         2 of 2 items passed
PASS  placement    3 of 3 items passed
PASS  structure    6 of 6 items passed
PASS  antenna      1 of 1 items passed
PASS  design       14 of 14 items passed
PASS  frozen       7 of 7 items passed
PASS  grid         7 of 7 items passed
PASS  crossings    7 of 7 items passed
PASS  parasitics   3 of 3 items passed
PASS  corners      12 of 12 items passed
PASS  slack        36 of 36 items passed
PASS  electrical   19 of 19 items passed
PASS  routing      6 of 6 items passed
PASS  sdc          22 of 22 items passed
PASS  clocks       13 of 13 items passed
PASS  constrained  19 of 19 items passed
PASS  exceptions   3 of 3 items passed
PASS  equiv        6 of 6 items passed
PASS  bench        17 of 17 items passed
PASS  coverage     5 of 5 items passed
PASS  power        4 of 4 items passed
PASS  lvs          13 of 13 items passed
PASS  macros       19 of 19 items passed
PASS  rtl          6 of 6 items passed
PASS  gatesim      24 of 24 items passed
PASS  ir           2 of 2 items passed
PASS  drc          3 of 3 items passed
PASS  mutants      16 of 16 items passed
N/A   levels       no macro is a hardened block with a gds and no netlist
PASS  goals        6 of 6 items passed
N/A   faults       no [[fault]] is listed for this run
PASS  record       36 of 36 items passed
SIGNOFF PASS dsync_clear_alarms: 31 passed; not applicable: rebuilt, levels, faults
```

Under the release bars the kit's extra DRC rules and the density check
were not run, since the design has over 10,000 cells; the same holds for
1.0.

## Release 1.0

Release 1.0 is commit 992e05b. `make signoff SIGNOFF_FLAGS=--release` ran
on a clean clone of it, with `build/` linked to an empty folder
(signoff-10, `runs/signoff-10.rst`): the flow to GDS with the ECO stage,
the views, our own checks and the sign-off command under its release bars,
ending `10 passed, 0 failed`. Its final database has the SHA-1 856b132c.
The command's verdict:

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

`make` still builds this database from the committed files: `make gds`
builds it alone, and `make signoff` builds and judges it before the ECO.
signoff-11 and signoff-12 rebuilt it from commits 5250418 and 9076aab with
the same SHA-1.

## Using it

Tools the project needs, as installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
`patch`, and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: sign-off of the sources, bench, coverage and mutants of 1.0, the bench of 1.1 on the patched copy, the mutant-92 proof, the flow through global placement, early sign-off and the floorplan check |
| `make gds` | the 1.0 database and GDS under `build/flow/results/ihp-sg13g2/dsync/base` |
| `make release` | the ECO of 1.1 on it, to GDS, in the variant `clear_alarms` |
| `make release-bench` | the bench of 1.1 on the patched copy through `signoff` |
| `make views` | GDS, LEF, Liberty of both modes, netlist, SPEF and SDC of 1.1 under `build/views` |
| `make signoff` | both releases from scratch: flow, ECO, views, our own checks and both sign-off configurations |
| `make bench` | the bench of 1.0 on the RTL through `signoff` |
| `make prove-mutant92` | the proof that mutant 92 cannot be told apart at the loop filter's ports |
| `make place`, `make check-floorplan` | the 1.0 flow through global placement, and the floorplan and scan targets on it |
| `make eco`, `make eco-trial` | the timing ECO on the routed database, or a trial of it under other targets |
| `make release-frozen` | `eco/clear_alarms_frozen.toml` written again from the ECO's records |

`build/` may be a link to a folder elsewhere. Every result is rebuilt from
the committed files.

## Documents

- `doc/specification.rst`: the specification, with its floorplan and clocking
- `doc/interface.rst`: what is seen at the ports, packets, beats and resets
- `doc/design_review.rst`: the design review findings and what covers them
- `doc/integration.rst`: notes for chip integration, and what 1.1 changed
- `runs/`: the table of runs and a record of each run that decided something
