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


![routed layout of release 1.1, new cells in red](runs/eco-02.png)

Release 1.1 is commit 5250418, and it is **not signed off**. One clean
`make signoff` of it (signoff-11, `runs/signoff-11.rst`) rebuilt the 1.0
database byte for byte (SHA-1 856b132c, as in signoff-10) and gave SIGNOFF
PASS for `dsync`, then made the ECO on it (SHA-1 5aa59487). The sign-off
of the ECO, `dsync_clear_alarms`, passes every other check in both modes at
both corners (29 in the clone, 30 with the lock in the working tree) and
fails one: at the slow corner one register of the decoder,
whose output now also feeds the decode of the clear's entry, drives
300.3 fF against Liberty's 300. Our own skew schedule misses by 1 ps on
`wptr_ram`. Both stand open in `tb/pending` (below). The layout above marks
the ECO's 1,192 new cells.

## Targets and results

Figures of release 1.1 are from its database of signoff-11 (commit
5250418, SHA-1 5aa59487), with the sign-off figures of eco6-full, the
same command on the same database in the working tree; those of 1.0 are
from signoff-10 (commit 992e05b). Our own
scripts give the figures that the command does not measure.

| target | specification | release 1.1 | release 1.0 | source |
|---|---|---|---|---|
| slew, capacitance, fanout (slow corner) | Liberty's limits | **1 pin over**: 300.3 fF against 300 | met; worst 278.1 fF | signoff |
| clk_core setup, slow corner, extracted, func | 8.70 ns, slack 0 or more | +0.403 ns | +0.384 ns | signoff |
| setup, slow corner, shift | slack 0 or more | +17.060 ns | +17.039 ns | signoff |
| hold, fast corner, func and shift | 0 or more | +0.061 ns | +0.059 ns | signoff |
| insertion delay, clk_core and clk_line, slow | 2.7 ns at most | 2.359 and 1.384 ns (func), 2.397 and 2.130 ns (shift) | 2.347 and 1.381 ns (func), 2.385 and 2.138 ns (shift) | `make check-clocks-final` |
| arrival spread, clk_core and clk_line, slow | 0.8 ns and 0.5 ns at most | 0.340 and 0.143 ns | 0.339 and 0.141 ns | `make check-clocks-final` |
| skew schedule, planned against measured | within 100 ps | no offset built; largest -0.101 ns (`wptr_ram`), **missed by 1 ps** | no offset built; largest -0.091 ns (`wptr_ram`) | `runs/skew_schedule.rst` |
| hold-buffer area, fast corner | under 8% of cell area | 434 buffers, 1.69% | 434 buffers, 1.71% | `runs/hold_buffers.rst` |
| static IR drop, worst rail | 3% at most | 0.064% | 0.064% | signoff |
| starting utilization (cells over core less SRAMs) | 52% | as 1.0 (the ECO keeps the floorplan) | 51.3% | `make check-floorplan` |
| die area, 4:1 | 1,465,000 um2 at most | 2,419.20 x 604.80 um, 1,463,132 um2 | 1,463,132 um2 | signoff |
| calendar service, longest visit interval | 128 cycles at most | 128 | 128 | bench `workload` |
| slips at full load, 3-bit beats | 0 slips | 0 slips, 6,504 beats of 3 bits | 0 slips, 6,504 beats | bench `workload` |
| DRC, LVS, antennas, routing | clean | clean | clean | signoff |
| cells | 28,000 planned | 14,223 after synthesis | 13,961 | signoff |
| power on the workload, typical corner |  | 26.6 mW | 26.5 mW | signoff |
| ECO: cells added, moved; nets rerouted | at most 1,300, 0; 3,300 | 1,192, 0; 3,167 |  | signoff (frozen) |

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
functional ECO of release 1.1, the hand-off views of 1.1 (the LEF now
obstructs the whole outline, and scan shift has Liberty views of its own),
the scan flush and four-state checks, and CI.

Open and weak:

- Capacitance of 1.1 (`tb/pending`): `u_in_port.u_decoder.command_slot[6]`
  drives 300.3 fF at the slow corner in both modes, 0.1% over Liberty's
  300 fF. The decode of the clear's entry added loads to that register,
  and the timing ECO's own check, on an extraction that it writes as
  sign-off does, counted no capacitance miss, so it repaired nothing. The
  next step is the timing ECO with a capacitance margin, which resizes or
  buffers that net and routes again.
- Skew schedule of 1.1 (`tb/pending`, own key `skew_schedule`): `wptr_ram`'s
  A and B clock pins arrive 101 ps before the core registers' mean at the
  slow corner in both modes, against a plan of 0 and a tolerance of
  100 ps (91 ps in 1.0). The ECO moved the mean 10 ps later and left the
  pins as they were (`runs/eco-02-clear-alarms.rst`). A delay at those
  pins, a change of the frozen clock tree, was not tried.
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
- Mutant 92 of 1.0 (a duplicated seed write in the loop filter) survives.
  `make prove-mutant92` (part of CI) proves by k-induction that the loop
  filter's ports cannot tell it from the design, under the assumptions
  given in `signoff/dsync.toml`, and fails on a mutant that they can.
- signoff-11 ran without the release bars, so the kit's extra DRC rules
  ran, and outside the project's working tree, where `../shared/lock` is
  not found, so its lock check was not applicable there; `signoff lock`
  passes in the working tree.
- The repair path of the timing ECO has still run only in a trial, since
  neither release's layout missed at sign-off's parasitics.

## Release 1.1

Release 1.1 is commit 5250418. It makes opcode 3 clear a slot's
alarms (interface specification, section Configuration packets). The
change was made as an ECO on the routed database of release 1.0, with the
RTL and test changes as patches in `eco/` that `make` applies to a copy
under `build/release/`; `rtl/`, `tb/` and `model/` stay as released.
`mk/release.mk`, `scripts/eco_cones.py` and `flow/functional_eco.tcl` make
it, as the specification's section Floorplan describes:

| figure | value |
|---|---|
| register inputs changed, registers added | 266, 1 |
| cells added, removed, resized, moved | 1,192, 814, 2, 0 |
| nets rerouted (sign-off's count) | 3,167 |
| setup, func, slow, before and after | +0.384 and +0.403 ns |
| hold, fast, before and after | +0.059 and +0.061 ns |

`signoff/dsync_clear_alarms.toml` judges it against the same locked limits,
with a frozen table on the 1.0 database (ports, pins, pin order, outline,
clock tree and placement; the removed cells and the new register listed
with their reason in `eco/clear_alarms_frozen.toml`), the patched netlist
as `files.synth`, and the ECO's goals. Its verdict in signoff-11:

```
N/A   rebuilt      no [[rebuilt]] view is listed
N/A   lock         there is no ../shared/lock, so nothing was compared
PASS  size         2 of 2 items passed, 4 s
PASS  structure    6 of 6 items passed, 15 s
PASS  design       14 of 14 items passed, 64 s
PASS  frozen       7 of 7 items passed, 94 s
PASS  antenna      1 of 1 items passed, 184 s
PASS  equiv        6 of 6 items passed, 190 s
PASS  placement    3 of 3 items passed, 190 s
PASS  grid         7 of 7 items passed, 263 s
PASS  parasitics   3 of 3 items passed, 286 s
PASS  corners      12 of 12 items passed, 294 s
FAIL  electrical   17 of 19 items passed, 296 s
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_in_port.u_decoder.command_slot[6]$_DFFE_PN0P_/Q 300.3 fF (at most 300)
        fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_in_port.u_decoder.command_slot[6]$_DFFE_PN0P_/Q 300.3 fF (at most 300)
PASS  slack        36 of 36 items passed, 298 s
PASS  routing      6 of 6 items passed, 428 s
PASS  constrained  19 of 19 items passed, 471 s
PASS  clocks       13 of 13 items passed, 471 s
PASS  sdc          22 of 22 items passed, 471 s
PASS  exceptions   3 of 3 items passed, 471 s
PASS  lvs          13 of 13 items passed, 477 s
PASS  crossings    7 of 7 items passed, 479 s
PASS  coverage     5 of 5 items passed, 631 s
PASS  rtl          6 of 6 items passed, 649 s
PASS  bench        17 of 17 items passed, 656 s
PASS  macros       19 of 19 items passed, 751 s
PASS  gatesim      24 of 24 items passed, 762 s
PASS  power        4 of 4 items passed, 766 s
PASS  ir           2 of 2 items passed, 793 s
PASS  mutants      16 of 16 items passed, 933 s
PASS  drc          3 of 3 items passed, 1082 s
N/A   levels       no macro is a hardened block with a gds and no netlist
PASS  goals        6 of 6 items passed, 0 s
N/A   faults       no [[fault]] is listed for this run
PASS  record       36 of 36 items passed, 0 s
SIGNOFF FAIL dsync_clear_alarms (not signed off): 29 passed; failed: electrical; not applicable: lock, rebuilt, levels, faults
```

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
signoff-11 rebuilt it from commit 5250418 with the same SHA-1.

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
