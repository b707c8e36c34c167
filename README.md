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
with opcode 3 clears a tributary's slip and overflow alarms and the
configuration error alarm. Release 2.0 keeps that function and brings the
power on the workload down from 26.6 mW, with the same ports, pins and
outline, so that it drops into the chip in place of 1.1. It enables the
SRAM lookup reads only for visits whose words are used, puts the registers
that hold their value behind clock gates, builds the clock tree for power,
and adds spare-cell islands for a later metal-only change. Release 2.1 is
that change: every applied clear alarms packet now clears the FIFO overflow
alarm too, built from spare cells of 2.0 in metal only, on 2.0's base
layers, pins and outline. Release 2.2 keeps 2.1's function, ports, pins,
outline and cell places and adds antenna diodes at the SRAMs: one beside
each SRAM input that logic drives and one beside each gate that an SRAM
output drives, 610 in all, with one buffer for the slew they cost, placed
and routed as an ECO on 2.1's routed database.

![routed layout of release 2.2, the antenna diodes in red](runs/antenna-01.png)

Releases 1.0, 1.1, 2.0 and 2.1 are signed off. Release 2.1 is commit
6c804cf. Its clean `make signoff SIGNOFF_FLAGS=--release` (signoff-16,
`runs/signoff-16.rst`) rebuilt the 1.0, 1.1 and 2.0 databases byte for byte
(SHA-1 856b132c, ef0d94fb and 261186cb), built 2.1 from 2.0's database by
the metal-only ECO (SHA-1 33a099c9), and gave SIGNOFF PASS for `dsync`,
`dsync_clear_alarms`, `dsync_power` and `dsync_fifo_clear` with all our own
checks passing. Release 2.1 changes the masks of Metal1 to Metal5 and their
vias, not only those of Metal1 to Metal3 as planned (section Release 2.1).
Release 2.0 is commit 12755d3, signed off in signoff-15.

Release 2.2 is signed off. It is commit 37844d0, whose files build its
final database (SHA-1 edec53da) from 2.1's by the ECO of section Release
2.2 and judge it: `signoff run signoff/dsync_diodes.toml --release`
(signoff-19) gave SIGNOFF PASS, 31 passed, and every own check of 2.2
passed on that database, the stricter antenna check and the power count
among them (antenna-01). A fresh clone rebuilt the same database byte for
byte.

The layouts of releases 2.0 and 2.1 break the kit's antenna rule at six
points behind SRAM inputs: twelve gates inside four SRAMs, in pairs, on
Metal3 and Metal4, at ratios of 205 to 262 against the limit of 200.
Sign-off's antenna check passes them, since the SRAM's abstract hides the
macro's own metal and gates; our
stricter antenna check (`make antenna-strict`, specification, section
Antenna diodes at the SRAMs) reads them on the GDS (run antenna-01,
`runs/antenna-01-sram-diodes.rst`). Release 2.2 is the fix: the same check
marks no gate on its GDS. Releases 1.0 and 1.1 have no marker either. 2.0
and 2.1 stay as released, so a chip that takes either of them takes those
faults with it.

`make signoff` builds and judges the five releases 1.0 to 2.2. Release 3.0,
the function of 2.1 in a 2:1 outline for a second chip, is not finished
and not signed off; work on it has stopped where section Release 3.0
describes. `make signoff-3.0` runs its steps apart and fails until 3.0
closes: its flow stops at the ECO on one capacitance miss, in func and in
shift at the slow corner, so the GDS and every step that reads the final
database fail (rerun of its flow in antenna-01; `make signoff-3.0` itself
was not run).

## Targets and results

Figures of release 2.2 are from signoff-19 (commit 37844d0, SHA-1
edec53da) and from our own checks on that database in antenna-01.
Those of 2.1 are from signoff-16 (commit 6c804cf, SHA-1
33a099c9); those of 2.0 are from signoff-15 (commit 12755d3, SHA-1
261186cb), those of 1.1 from signoff-12 (commit 9076aab, SHA-1 ef0d94fb)
and those of 1.0 from signoff-10 (commit 992e05b), whose databases
signoff-13 to signoff-16 rebuilt unchanged. The hold-buffer figures of 2.0
and 2.1 are from hold-01 (script of commit 50dcb16, `runs/hold-01-recount.rst`),
which rebuilt all four databases from scratch at a3c755c, byte for byte,
and counts the short-branch step's delay cells with the hold repair's; on
that rebuild `dsync_fifo_clear` gave SIGNOFF PASS again (signoff-17).
antenna-01 rebuilt the four databases byte for byte once more at 5d6a261
and ran the stricter antenna check on each. Our own scripts give the
figures that the command does not measure.

| target | specification | release 2.2 | release 2.1 | release 2.0 | release 1.1 | release 1.0 | source |
|---|---|---|---|---|---|---|---|
| power on the workload, typical corner | 23.0 mW at most (2.0) | 13.00 mW | 12.96 mW | 12.94 mW | 26.6 mW | 26.5 mW | signoff |
| own total: SRAMs per access and sign-off's cells | 23.0 mW at most (2.0) | 18.21 mW (SRAMs 10.37) | 18.17 mW (SRAMs 10.37) | 18.15 mW (SRAMs 10.37) | 30.06 mW |  | `make power-count` |
| slew, capacitance, fanout (slow corner) | Liberty's limits | met; worst slew 0.403 ns at `nco_state` `B_MEN` against 0.5952 | met | met | met; worst 278.1 fF | met; worst 278.1 fF | signoff |
| clock-pin slew, typical corner | 150 ps at most | 96.1 ps | 96.1 ps | 96.1 ps | met | met | signoff |
| clk_core setup, slow corner, extracted, func | 8.70 ns, slack 0 or more | +0.040 ns | +0.056 ns | +0.059 ns | +0.403 ns | +0.384 ns | signoff |
| setup, slow corner, shift | slack 0 or more | +16.576 ns | +16.585 ns | +16.588 ns | +17.054 ns | +17.039 ns | signoff |
| hold, fast corner, func and shift | 0 or more | +0.073 ns | +0.072 ns | +0.074 ns | +0.066 ns | +0.059 ns | signoff |
| insertion delay, clk_core and clk_line, slow, final | 2.7 ns at most | 2.480 and 1.451 ns (func), 2.518 and 2.190 ns (shift) | 2.482 and 1.451 ns (func), 2.520 and 2.187 ns (shift) | 2.480 and 1.449 ns (func), 2.518 and 2.187 ns (shift) | 2.355 and 1.384 ns (func), 2.392 and 2.131 ns (shift) | 2.347 and 1.381 ns (func), 2.385 and 2.138 ns (shift) | `make check-clocks-final` |
| insertion delay after the tree, estimated | 2.7 ns at most | 2.0's tree | 2.0's tree | 2.647 ns (func), 2.688 ns (shift) | met | met | `make check-clocks-cts` |
| arrival spread, clk_core and clk_line, slow | 0.8 ns and 0.5 ns at most | 0.322 and 0.144 ns | 0.326 and 0.144 ns | 0.325 and 0.144 ns | 0.341 and 0.143 ns | 0.339 and 0.141 ns | `make check-clocks-final` |
| skew schedule, planned against measured | within 100 ps | largest +0.065 ns | largest -0.097 ns | largest -0.095 ns | largest +0.082 ns | largest -0.091 ns | `runs/skew_schedule.rst` |
| hold-buffer area, fast corner | under 8% of cell area | 518 buffers (463 and 55), 2.06% | 518 buffers (463 of the hold repair, 55 of the short-branch step), 2.06% | 518 buffers (463 and 55), 2.06% | 434 buffers, 1.69% | 434 buffers, 1.71% | `runs/hold_buffers.rst`, hold-01 |
| static IR drop, worst rail | 3% at most | 0.067% | 0.067% | 0.067% | 0.064% | 0.064% | signoff |
| starting utilization (cells over core less SRAMs) | 52% | 2.0's cells | 2.0's cells | 51.3% (4,314 um2 under the ceiling) | as 1.0 | 51.3% | `make check-floorplan` |
| die area, 4:1 | 1,465,000 um2 at most | 2.1's outline, pins and cell places | 2.0's outline, pins and base layers | 2,419.20 x 604.80 um, 1,463,132 um2, pins and outline of 1.1 | 1,463,132 um2 | 1,463,132 um2 | signoff |
| calendar service, longest visit interval | 128 cycles at most | 128 | 128 | 128 | 128 | 128 | bench `workload` |
| slips at full load, 3-bit beats | 0 slips | 0 slips, 6,504 beats | 0 slips, 6,504 beats | 0 slips, 6,504 beats | 0 slips, 6,504 beats | 0 slips, 6,504 beats | bench `workload` |
| DRC, LVS, antennas (check_antennas), routing | clean | clean | clean | clean | clean | clean | signoff |
| antennas at the SRAMs, stricter check on the GDS | limit 200 | no marker | 12 gates at 205 to 262 | 12 gates at 205 to 262 | no marker | no marker | `make antenna-strict`, antenna-01 |
| cells | 28,000 planned | 2.1's netlist with one buffer added, and 610 diodes | 13,909 after synthesis; no cell added | 13,898 after synthesis | 14,223 | 13,961 | signoff |
| spare cells | about 1% of the cell area | as 2.1 | 18 used (5 flip-flops, 13 gates), 202 left | 20 islands, 220 cells, 3,338 um2 (0.99%) |  |  | `make check-floorplan` |

The design has one flat level, so there is no flat timing across a
hierarchy to run. No intentional clock offset was built. The IR-drop
figures are fed at every TopMetal1 pin, so they rest on ideal supplies at
the pins. The SRAM timing is the kit's Liberty at each corner, and power is
computed at the typical corner only.

## What is closed and what is open

Closed: the specification (`doc/`), the RTL at full size with 128 slots
(frozen at d8e79c6 for 1.0, `runs/rtl-freeze.rst`, and changed for 1.1
and 2.0 only by the patches in `eco/`), the reference model and the
self-checking testbench (12 runs, 100% lines and branches of the RTL of
each release, gate-level simulation on both netlists), constraints for both
modes with a reason for each exception, the floorplan at the 52% outline,
the flow to GDS, the timing ECO on the routed database, releases 1.0 and
1.1 with their sign-off and views, the scan flush and four-state checks,
and CI. Release 2.0 is closed too: the power goal in both counts, the power
patch with its bench (1.1's bench with the new checks passes on it, and
sign-off catches 27 of 30 and 16 of 20 mutants of the changed modules), pins and
outline held to 1.1, the spare islands, the starting area, the clock tree
with its own checks, and every sign-off check. `tb/pending` is empty.

Release 2.1 adds the clear of the FIFO overflow alarm as a metal-only ECO
on 2.0's database: the specification and interface with the outcome at
every boundary, the RTL and test patches (1.1's and 2.0's benches keep
every test), the ECO as a scripted stage with its own checks, and the
review's E1 to E5 with their tests. Mutants 8 and 27 of 2.0 are proved
equivalent at their modules' ports under stated assumptions (`make
prove-mutant8`, `make prove-mutant27`), and mutant 29 is caught by a check
in the seed run written from the specification's seeding rules.

Release 2.2 adds antenna diodes at the SRAMs as an ECO on 2.1's routed
database: the ECO as a scripted stage that moves no cell of 2.1, the
stricter antenna check with its deck written from the kit's at run time,
and the same own checks as 2.1. The function and the RTL are 2.1's.

Open and weak, kept from earlier releases or found here:

- No clean `make signoff` of 1.0 to 2.2 has run. In antenna-01 its parts
  ran one by one: 1.0 to 2.1 rebuilt byte for byte, 2.1's views and own
  checks, and 2.2's flow, views, own checks and sign-off; the sign-off
  runs and own checks of 1.0, 1.1 and 2.0, and 2.1's sign-off, were not
  run again on that rebuild (signoff-17 judged the same 2.1 database).
- Releases 2.0 and 2.1 keep their antenna faults at six points behind SRAM inputs
  (section Targets and results); they are fixed in 2.2 only.
- Sign-off's antenna check does not see the faults that the stricter
  check finds, so only our own check (`make antenna-strict`) holds 2.2 to
  them. It is a step of `make signoff` and of `make diodes-own`.
- An SRAM input that a tie cell drives gets no diode: the flow gives each
  such pin a tie cell of its own, whose output diffusion is joined from
  Metal1 up, and the stricter check marks none of those 1,399 pins. A
  later flow that shares one tie cell among several pins would need a
  diode there.
- The ECO asks for each diode in the first row beyond the SRAM's keep-out;
  on the 2.1 database every diode lands within 16.1 um, but the diode step
  on 1.0's floorplan (a trial, not a release) put five more than 80 um
  away, by `es_bank2`'s pins, where the legalizer found no free site
  nearer, and its reach check of 40 um would stop it there.
- The 2.2 ECO moves the clock arrival at `nco_freq` and `nco_state` by 59
  and 78 ps at the slow corner (from -0.097 to -0.038 and -0.019 ns
  against the core mean), since their clock net gains four diodes and is
  routed again. The skew schedule stays within its 100 ps.

- Release 2.1 changes the masks of Via3, Metal4, Via4 and Metal5 as well as
  those of Metal1 to Metal3, against the aim of Metal1 to Metal3 only, in
  three attempts (section Release 2.1). The base layers and the top metals
  are held.
- The 2.1 ECO picks a scan-enable or reset net with fewer than eight loads
  for each flip-flop without counting the picks of the others, so two
  flip-flops could load one net past eight; in this database every pick
  is a different net.
- The bench of 2.1 compiles in about ten minutes, against about three for
  2.0, because its new runs double the size of the bench's largest C++
  file under Verilator.
- Sign-off still counts mutants 8 and 27 of 2.0 as survivors, since it
  cannot take our proofs in their place.
- Mutants 9, 12, 13 and 28 of 2.1 survive sign-off's draw and are now
  proved equivalent at their modules' ports under stated assumptions
  (`make prove-fifo-clear-mutants`, each with a negative case that fails).
  Mutant 9 can be seen at the input port's own port from the fall of the
  core reset to the first core edge inside it, which the proof exempts,
  since the alarm's only reader is held in reset then; mutant 12 can be
  seen at the line input's own ports, so its proof is at the input port's.
  Both in-port proofs start the two copies from one free state, since the
  FIFO storage has no reset. Sign-off still counts the four as survivors.
- The model of 2.1 does not cover overflows or clears in test mode, where
  the bench checks explicit values instead.
- The floorplan check carries its own copy of the chain-tracing procedures
  of `scripts/clock_sinks.tcl`, which also pass the hold repair's delay
  cells, because that file is an input of the placement and tree stages of
  1.0 and 2.0. The hold-buffer and spare tables share their cell-area code
  in two copies too.

- Release 2.0 meets setup in func at the slow corner by 0.059 ns, against
  0.333 ns in attempt 4. The worst path ends behind a clock gate that the
  tree steps move up, so its capture clock arrives 0.38 ns before its
  launch clock, and its last gate drives 139 fF at 1.28 ns of slew. The
  flow's estimate after the tree read +0.62 ns there, so nothing repaired
  it (`runs/power-02-release-2.0.rst`).
- The V1 capture step of the 2.0 tree aims at 0.03 ns on the flow's
  estimates and relies on extraction reading that group about 0.04 ns
  later, as it did on one trial. On the release it reads +0.015 ns.
- Sizing recovery after closure (`make power-recover`,
  `flow/power/recover.tcl`) works on a routed 2.0 database, where it saved
  0.12 mW and 5,835 um2 with every check at sign-off's parasitics clean
  after the reroute, but it is not yet a stage of the 2.0 chain.
- Mutant 19 of 2.0 (bit 3 of the captured NCO phase) is caught by a check
  of every beat of a newly seeded tributary against the nominal word, whose
  window assumes that a frame's loop-filter sweep ends within 2,000 cycles
  of the frame's start. The re-seed of slot 38 that catches mutant 28 was
  written knowing where the mutant lies. Sign-off's mutant 29 changes only
  the clear of entry 81 in the unrolled loop, where the hand-made copy
  changed every entry, which is why the first test missed it.
- In zero-delay simulation a clear always takes effect at the fifth edge,
  so the sixth-edge outcome of a push inside the synchronizer's setup
  window is never exercised; the bench accepts either.
- The functional ECO of 1.1 finds the changed register inputs by biased
  random simulation, not by proof; sign-off's equivalence check would
  catch a miss.
- Mutant 92 of 1.0 survives; `make prove-mutant92` proves under stated
  assumptions that the loop filter's ports cannot tell it apart.
- `RELEASE_MAKE` in `mk/release.mk` does not pass its own flow settings,
  so a rebuild of 1.1 started from inside the power variant's make would
  take 2.0's settings; the power variant follows the 1.1 database by its
  hash instead, so the chain never does this.

## Release 2.2

Release 2.2 is commit 37844d0, signed off in signoff-19. It keeps
2.1's function, RTL, ports, pins, outline and cell places, and adds an
antenna diode (`sg13g2_antennanp`) beside each SRAM input that logic
drives and beside each gate that an SRAM output drives (specification, section Antenna diodes at the SRAMs). The ECO
(`flow/diodes/eco.tcl`, `mk/diodes.mk`) reads 2.1's final database, takes
the fill out, places the 610 diodes with every other cell locked, puts a
buffer beside `es_bank0` for the two SRAM inputs that the diodes brought
near their slew limit, routes the 524 nets that changed again from scratch
(and the nine clock nets under the trunk rule from their guides), runs the
flow's antenna repair on the new wires and fills the rows. The ECO stage
of `mk/eco.mk` then times the result at sign-off's parasitics in both
modes and at both corners; it found no miss, so the database passed on
unchanged to the stock final-report and GDS stages
(`runs/antenna-01-sram-diodes.rst`, attempt 3; attempt 1, with the diodes
alone, failed sign-off on that slew). `signoff/dsync_diodes.toml` holds the
layout to 2.1's final database (ports, pins, pin order, outline and
placement, with the top metals and their vias held), with no cell of 2.1
removed, resized or moved, and 2.1's netlist as `files.synth`.

| figure | value |
|---|---|
| diodes: SRAM inputs driven by logic, gates on SRAM outputs | 610: 415 and 195 |
| buffers beside an SRAM for the slew | 1 (`es_bank0`'s `B_MEN` and `B_REN`, 0.557 ns on placement estimates) |
| SRAM inputs driven by a tie cell of their own, without a diode | 1,399 |
| distance of each diode from the place asked | 3.3 um on average, 16.1 um at most |
| cells added, removed, resized, moved (sign-off) | 1 (the buffer; sign-off does not count the diodes as cells), 0, 0, 0 |
| nets routed again (the ECO's list; sign-off's count) | 533; 1,121 |
| detailed route | 2,499 violations after the first pass, none after the fifth, 6.5 minutes at 8 threads |
| stricter antenna check, 2.1 and 2.2 | 12 gates marked (205 to 262), none |
| setup, func, slow, 2.1 and 2.2 | +0.056 and +0.040 ns |
| hold, fast, 2.1 and 2.2 | +0.072 and +0.073 ns |
| power on the workload, 2.1 and 2.2 | 12.96 and 13.00 mW |

`make diodes` on a fresh clone of 7c49deb, with only 2.1's final database
and the patched sources copied into its `build/`, wrote the same final
database (SHA-1 edec53da) as the working build (antenna-01).

## Release 3.0, not finished

Release 3.0 places the RTL of 2.1 (the patches of 1.1, 2.0 and 2.1 on a
copy) afresh in a 2:1 outline, with the demapper pins on the west edge,
the line-interface pins on the east edge and the chip's clock and test
pins on the south edge (`mk/outline_2to1.mk`, `flow/outline_2to1/`,
`signoff/dsync_2to1.toml`; specification, section Release 3.0). No step
of 1.0 to 2.1 reads those files, and 3.0 reads no database of theirs.

Run 3 is the working tree of a8cd974 (database SHA-1 2b34e7b1) and run 4
that of 3f1119e and d2608d0 (`runs/route-03-outline-2to1.rst`).

| figure | value | source |
|---|---|---|
| die, aspect | 1,680.48 x 854.28 um (1,435,600 um2), 1.967, 108 row pairs | outline derivation, `runs/place-06-outline-2to1.rst` |
| starting cell area, utilization | 336,404 um2, 52.0%; ceiling 340,360 um2 | `make outline-2to1-check` |
| floorplan | banks on the north edge, NCO pair on the south edge, `wptr_ram` and `loop_ram` inside the middle band; chosen from three on paper, the first placed one (1,562 overflows) given up | `runs/place-06-outline-2to1.rst` |
| global-route overflow, first placement | 0 | place-06 |
| setup, func, slow, extracted | +0.808 ns (run 3), against the aim of +0.384 ns | route-03 |
| hold, fast | +0.064 ns (run 3) | route-03 |
| power on the workload (sign-off) | 13.24 mW (run 3), goal 23.0 mW | route-03 |
| own total: SRAMs per access and sign-off's cells | 18.46 mW (SRAMs 10.37), goal 23.0 mW (run 3) | `make outline-2to1-power-count` |
| sign-off, run 3 | 28 passed, clocks failed (clock-pin slew 252 ps at the typical corner on 11 pins) | route-03 |
| mutants, run 3 | 26 of 30 caught | route-03 |
| 2.1's ECO with no edit on run 3 | 5 trunk nets rewritten (the sequence routes them again on purpose), no other net | `runs/eco-05-noedit.rst` |
| CI with 3.0 in place of 1.0 | 9 passed, 0 failed, 21.8 minutes on 25da7bf (ci-12) and 23.9 minutes on 3f1119e (ci-13), both beside flow runs | run table |

What is built: the outline script's derivation (D1), the floorplan check
for the 2:1 outline with its negative runs (D1), pins by edge, a core
trunk from the south pin, clock gates cut by span and by count, spare
islands at 1% with anchors beside the line logic and the FIFO's core side,
a tree step that keeps free-running leaves beside them, spacing rules taken
off the routed nets so that a later ECO reads the clock nets back as
routed, sizing recovery as a stage at the aim that keeps its result only
if the aim holds after its reroute (D2; on both routed databases it did
not, so the ECO's database passed on), CI on the derivative (D3), the
integration notes, and `make signoff-3.0`, which runs every step of 3.0
(not run yet).

Open, in the order of the next steps (`runs/route-03-outline-2to1.rst`):

- Run 4 stops at the ECO, and so did the rerun of 3.0's flow from scratch
  in antenna-01 (2 misses: func and shift at the slow corner): one
  capacitance miss (0.32 against 0.30 pF at
  the slow corner with the ECO's 12%) at `u_out_calendar.beat_offset[1]`,
  which the ECO buffers but its reroute brings back, with a repair margin
  of 2% and of 20% alike. The register sits in the V1 band and its loads
  under the banks, about 900 um away round `wptr_ram`, and the net's
  buffer stands at the loads.
- Clocks: on run 3 an H-tree net ran 2.1 mm round `loop_ram`, since only
  Metal5 (east to west) is free over an SRAM, and the core tree ended at
  3.05 ns with a spread of 0.94 ns at sign-off's extraction, against
  2.56 ns on the flow's estimates. Run 4 gives the sinks under the
  interior SRAMs a tree of their own, but has no final database yet, and
  the two trees are not yet balanced against each other (setup +0.208 ns
  at the ECO).
- The clock-pin slew at the typical corner (run 3: 11 pins over 150 ps).
- The skew schedule was not worked out again for the new macro positions;
  on run 3 four SRAM and loop-filter groups sat 0.10 to 0.19 ns from the
  core mean against the plan of 0.
- Three spare islands have no free-running core register within 160 um,
  so they have no core leaf.
- The setup aim of +0.384 ns: run 3 had +0.808 ns, run 4 +0.208 ns.
- CI is over its 20-minute aim: 21.8 and 23.9 minutes beside flow runs
  (ci-12, ci-13), 31.4 and 32.5 minutes beside sign-off runs (ci-14,
  ci-15).
- No rows of `dsync_2to1` are in `runs/signoff.csv`. Files that 1.0 to 2.1 read
  changed in this work: the roots script of 1.0's tree is now split into
  `flow/clock_roots.tcl` and two shared files (with them inlined it is the
  same text as before, which was compared; the end file gained a line
  that only 3.0 uses), and the views' pin check, the floorplan check and
  `mk/power.mk` were changed. The floorplan check was run on 1.0, 2.0 and
  2.1 and prints as before, and hold-01 rebuilt 1.0 to 2.1 from scratch
  at a3c755c byte for byte, as antenna-01 did at 5d6a261; their views,
  sign-off and our own checks were not run again on those rebuilds, but
  for the hold-buffer table, 2.1's sign-off (signoff-17) and 2.1's views
  and own checks (antenna-01).
- `flow/outline_2to1/macros.tcl` and `pins.tcl` repeat some setup of the
  1.0 scripts (the SRAM role lookup and the port procedures), and the
  miters of 2.1's mutants 13 and 28 repeat the port lists of the miters of
  2.0's mutants 27 and 8, which `duplicates` lists.
- `flow/diodes/eco.tcl` repeats the clock-trunk reroute of
  `flow/fifo_clear/eco.tcl` and `flow/outline_2to1/eco_noedit.tcl`, and the
  constraint preamble of `flow/functional_eco.tcl` (`duplicates`); the
  released scripts are inputs of 1.1's and 2.1's stages, so they were not
  changed to share it.

## Release 2.1

Release 2.1 is commit 6c804cf, signed off in signoff-16, whose clean
`make signoff` built its database (SHA-1 33a099c9) from 2.0's. It makes
every applied clear alarms packet clear the FIFO overflow alarm as well,
which before only a reset cleared (interface specification, section FIFO
overflow alarm). The core now keeps the alarm, so a clear acts
at its own edge, and the line side holds its overflow flag until the core's
acknowledge comes back. An overflow while the acknowledge is high is kept
pending and raises the flag again, and either reset clears the alarm while
none sets it. The RTL and test changes are `eco/fifo_clear_rtl.patch` and
`eco/fifo_clear_tb.patch`, applied after 2.0's patches to a copy under
`build/release/fifo_clear`.

It is a metal-only ECO on 2.0's final database (`flow/fifo_clear/eco.tcl`,
`mk/fifo_clear.mk`, `runs/eco-04-fifo-clear.rst`). Five spare islands of
2.0 give five flip-flops and 13 gates, each flip-flop on a free-running
leaf of its domain's tree with room, on a reset and scan-enable net with
room, and in a scan chain of its domain. `signoff/dsync_fifo_clear.toml`
holds the layout to 2.0's final database (ports, pins, pin order, outline,
placement and base layers), with no cell added, removed, resized or moved,
and the patched netlist as `files.synth`.

| figure | value |
|---|---|
| cells added, removed, resized, moved | 0, 0, 0, 0 |
| spare cells used | 5 flip-flops and 13 gates of `spare_09` and `spare_15` to `spare_18` |
| nets rerouted (sign-off's count) | 657 |
| setup, func, slow, 2.0 and 2.1 | +0.059 and +0.056 ns |
| hold, fast, 2.0 and 2.1 | +0.074 and +0.072 ns |
| power on the workload, 2.0 and 2.1 | 12.94 and 12.96 mW |
| masks changed | Metal1 to Metal5 and Via1 to Via4; TopMetal1, TopMetal2 and their vias held |

The bench of 2.0 passes on the 2.1 copy, with its check of the old
behaviour (a clear left the FIFO overflow alarm set) changed to the new
rule. Its new cases run behind three of 2.0's runs, since sign-off allows
twelve: held `clk_core` with 1 to 8 overflowing pushes, clears and a status
request queued at 12 `clk_line` phases, the merge and pending windows, each
reset alone and both at every point of a clear and a handshake, the same in
test mode outside shift, and a clear on an idle bus. Lines and branches of
the patched RTL are covered at 100%, and sign-off catches 26 of 30 mutants
of `line_input`, `in_port` and the top; the four survivors are argued
equivalent below.

The plan was to change Metal1 to Metal3 and their vias only. Three
attempts did not hold Metal4 and Metal5 (`runs/eco-04-fifo-clear.rst`).
The net that the status report reads takes a new driver and ran about
1,000 um on Metal4 and Metal5 in 2.0, so its old wire cannot stay, and the
detailed router rewrites several hundred neighbouring nets where it repairs
the released wires that it reads back. Routing the changed nets alone in a
session that holds every other wire (attempt 3) cut the change on Metal4
from 824 to 35 um2 and on Metal5 from 437 to 219 um2, but it did not reach
a clean database. So the release goes on with the base layers held, and
the four masks from Via3 to Metal5 are a listed miss.

## Release 2.0

Release 2.0 is commit 12755d3, signed off in signoff-15, whose clean
`make signoff` built its database (SHA-1 261186cb) from synthesis. It
keeps the function of 1.1 and lowers the power on the workload, as the
specification's section Power describes:

| measure | own count | sign-off | area |
|---|---|---|---|
| SRAM lookup reads only on visits whose words are used, with the idle-slot status exception (`eco/power_rtl.patch`) | SRAMs 13.30 to 10.37 mW | macro 9.85 to 5.16 mW | in the patch's -1,755 um2 |
| 32 clock gates of the existing kind on 1,416 registers that hold their value (`eco/power_rtl.patch`) | as sign-off | sequential 8.18 to 2.74 mW | in the patch's -1,755 um2 |
| tree built for power: `sg13g2_buf_4` leaves, `sg13g2_buf_8` levels 300 um apart, no dummy loads, wide gates split, late gates lifted, a buffer beside the line clock mux (`flow/power/`) | as sign-off | clock 6.97 to 3.57 mW | tree 17,100 um2 against 31,800 (estimate on 1.0's placement) |
| sizing recovery after closure (`make power-recover`, not in the chain yet) | as sign-off | -0.12 mW on an earlier 2.0 database | -5,835 um2 |

The own count credits the read enables with 2.93 mW, where the timer gives
them 4.69 mW, because it weighs each SRAM clock-pin energy by the product
of independent pin duties (`runs/power-01-breakdown-1.1.rst`). The RTL and
test changes are patches that `make` applies to a copy under
`build/release/power`: the patches of 1.1, with the test patch extended,
and `eco/power_rtl.patch`. The flow variant `power` is synthesized afresh
and placed on the rows of 1.1, with every pin placed and fixed from the
final database of 1.1 and the spare islands added after global placement;
its settings and hooks live in `flow/power/` and `mk/power.mk`, so 1.0 and
1.1 rebuild unchanged. `signoff/dsync_power.toml` judges it against the
locked limits and the power goal, with a frozen table on the 1.1 database
(ports, pins, pin order, outline).

The tree took five attempts (`runs/power-02-release-2.0.rst`). The
fourth, commit 7838960 judged in signoff-13, missed sign-off's clock-pin
slew on 3 pins (167 ps against 150 ps), two rows of the skew schedule and
the tree-stage clock check. The fifth puts a strong buffer beside the line
clock mux in place of moving the line tree's first buffers, lifts the loop
filter's gates like the others, holds the V1 capture registers at the core
mean with a step of their own, pads the SRAMs after the slow-driver step,
and halves slow clock nets onto a copy of their driver. Its commit d13c6aa
passed a clean `make signoff` (signoff-14, `runs/signoff-14.rst`). Commit
12755d3 then added two checks to the test patch of 1.1 and 2.0: every beat
of a newly seeded tributary is held to the bit count of its nominal word
until its frequency can move, which catches mutant 19 of 2.0, and the seed
run seeds, idles and seeds six running T1 slots around their idle visits.
Its clean run, signoff-15, built the same three databases and ended

```
SIGNOFF PASS dsync_power: 31 passed; not applicable: rebuilt, levels, faults
```

with our own checks of 2.0 (floorplan, clocks after the tree and final,
skew schedule, hold buffers, exceptions, scan flush, four-state run and
the power count) passing. The own SRAM count is in
`runs/power-03-count-2.0.rst`.

## Release 1.1

Release 1.1 is commit 9076aab, signed off in signoff-12 and rebuilt byte
for byte and signed off again in signoff-13 to signoff-15. It makes opcode
3 clear a slot's alarms (interface specification, section Configuration packets). The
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
signoff-11 to signoff-15 rebuilt it from commits 5250418, 9076aab,
7838960, d13c6aa and 12755d3 with the same SHA-1.

## Using it

Tools the project needs, as installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
`patch`, and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: sign-off of the sources, bench, coverage and mutants of 1.0, the benches of 1.1, 2.0 and 2.1 on their patched copies (the 2.1 bench also serves 3.0), the locked limits and design file of 3.0, the mutant-92 proof, and 3.0's flow through global placement with its early sign-off and floorplan check |
| `make outline-2to1` | release 3.0 from synthesis to GDS in the variant `outline_2to1` |
| `make outline-2to1-place`, `make outline-2to1-early`, `make outline-2to1-check` | 3.0 through global placement, its early sign-off, and the floorplan and scan check on it |
| `make outline-2to1-own`, `make outline-2to1-lock` | the views and our own checks of 3.0; its locked limits and design file through `signoff` |
| `make outline-2to1-<target>` | any target of the flow in the variant, for example `place-report` or `place-congestion-image` |
| `make noedit-eco-2to1`, `make noedit-eco` | the 2.1 ECO's routing steps with no edit on 3.0's or 2.0's final database, and the nets that they rewrite |
| `make prove-fifo-clear-mutants` | the proofs that mutants 9, 12, 13 and 28 of 2.1 cannot be told apart at their modules' ports |
| `make gds` | the 1.0 database and GDS under `build/flow/results/ihp-sg13g2/dsync/base` |
| `make release` | the ECO of 1.1 on it, to GDS, in the variant `clear_alarms` |
| `make release-bench` | the bench of 1.1 on the patched copy through `signoff` |
| `make power` | release 2.0 from synthesis to GDS in the variant `power` (builds 1.1 first) |
| `make power-bench`, `make power-count` | the bench of 2.0 on its patched copy through `signoff`; the own SRAM count beside sign-off's power |
| `make power-recover` | sizing recovery on the routed 2.0 database, in a stage of its own |
| `make fifo-clear` | release 2.1: the metal-only ECO on the 2.0 database, to GDS, in the variant `fifo_clear` (needs 2.0's database) |
| `make fifo-clear-bench`, `make fifo-clear-own` | the bench of 2.1 on its patched copy through `signoff`; the views and our own checks of 2.1 |
| `make fifo-clear-masks`, `make fifo-clear-image` | the masks of 2.1 against 2.0 by XOR, with the top metals held; the layout picture with the used spares marked |
| `make prove-mutant8`, `make prove-mutant27` | the proofs that mutants 8 and 27 of 2.0 cannot be told apart at their modules' ports |
| `make diodes` | release 2.2: the ECO that adds the SRAMs' antenna diodes on the 2.1 database, to GDS, in the variant `diodes` (needs 2.1's database and its synthesis, `make fifo-clear fifo-clear-synth`) |
| `make diodes-own`, `make diodes-image` | the views and our own checks of 2.2, the stricter antenna check among them; the layout picture with the diodes marked |
| `make antenna-strict` | the stricter antenna check on the GDS of the variant, or on `ANTENNA_GDS` with the DEF beside it; its table goes to `runs/antenna_markers.txt` unless `RUN_TABLES` says otherwise |
| `make views` | GDS, LEF, Liberty of both modes, netlist, SPEF and SDC of 2.2 under `build/views` |
| `make signoff` | releases 1.0 to 2.2 from scratch: flow, ECOs, views, our own checks and each sign-off configuration |
| `make signoff-3.0` | release 3.0 alone, every step; it fails until 3.0 closes |
| `make bench` | the bench of 1.0 on the RTL through `signoff` |
| `make prove-mutant92` | the proof that mutant 92 cannot be told apart at the loop filter's ports |
| `make place`, `make check-floorplan` | the 1.0 flow through global placement, and the floorplan and scan targets on it (no longer in CI) |
| `make eco`, `make eco-trial` | the timing ECO on the routed database, or a trial of it under other targets |
| `make release-frozen` | `eco/clear_alarms_frozen.toml` written again from the ECO's records |

`build/` may be a link to a folder elsewhere. Every result is rebuilt from
the committed files.

## Documents

- `doc/specification.rst`: the specification, with its floorplan and clocking
- `doc/interface.rst`: what is seen at the ports, packets, beats and resets
- `doc/design_review.rst`: the design review findings and what covers them
- `doc/integration.rst`: notes for chip integration, what 1.1, 2.0 and 2.1 changed, and the block of the second chip (3.0)
- `runs/`: the table of runs and a record of each run that decided something
