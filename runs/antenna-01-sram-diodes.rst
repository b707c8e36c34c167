antenna-01: release 2.2, antenna diodes at the SRAMs
====================================================

The stricter antenna check (``make antenna-strict``; specification, section
Antenna diodes at the SRAMs) was run on the GDS of every release, the ECO
of release 2.2 was run on 2.1's final database, and 2.2 was judged by our
own checks and by sign-off. All of it ran from the working files that
became 7c49deb and 37844d0, on one machine, with ``build/`` linked to an empty folder
at the start.

The releases rebuilt
--------------------

``make power`` and ``make fifo-clear`` rebuilt 1.0, 1.1, 2.0 and 2.1 from
the committed files of 5d6a261 (no file that they read changed later in
this work). Their final databases have the SHA-1 856b132c, ef0d94fb,
261186cb and 33a099c9, as released.

Beside that rebuild, ``make outline-2to1`` ran release 3.0's flow from
scratch at the same commit. It stopped at its ECO, as run 4 did: ``eco: 2
misses left after the ECO``, the capacitance miss in func and in shift at
the slow corner (setup +0.208 ns). So ``make signoff-3.0`` would fail at
the GDS and at every step that reads 3.0's final database; it was not run.

The stricter antenna check on each release
------------------------------------------

The deck is the kit's ``antenna.drc``, written to ``build/`` by
``scripts/antenna_deck.py`` with its two changes and a fixed four threads;
each run took about seven minutes. ``scripts/antenna_report.py`` judged
each report and placed each marked gate in an instance of the DEF beside
the GDS.

.. list-table::
   :header-rows: 1

   * - release
     - database
     - gates marked
   * - 1.0
     - 856b132c
     - none
   * - 1.1
     - ef0d94fb
     - none
   * - 2.0
     - 261186cb
     - 12, the same as 2.1
   * - 2.1
     - 33a099c9
     - 12, below
   * - 2.2
     - c1d37815
     - none

The markers of 2.1 (``build/tables/fifo_clear/antenna_markers.txt``), all
on the metal rules, in pairs at six points inside four SRAMs:

.. code-block:: text

   FAIL   Ant.b_Metal4   262 (2172.09, 419.96) es_bank3.macro
   FAIL   Ant.b_Metal4   262 (2172.09, 418.15) es_bank3.macro
   FAIL   Ant.b_Metal3   249 (660.55, 418.15) es_bank0.macro
   FAIL   Ant.b_Metal3   249 (660.55, 419.96) es_bank0.macro
   FAIL   Ant.b_Metal3   233 (202.24, 496.50) wptr_ram.macro
   FAIL   Ant.b_Metal3   233 (202.24, 498.31) wptr_ram.macro
   FAIL   Ant.b_Metal4   220 (575.55, 380.10) es_bank0.macro
   FAIL   Ant.b_Metal4   220 (575.55, 381.91) es_bank0.macro
   FAIL   Ant.b_Metal3   212 (367.64, 102.04) nco_state.macro
   FAIL   Ant.b_Metal3   212 (367.64, 103.85) nco_state.macro
   FAIL   Ant.b_Metal4   205 (777.84, 380.10) es_bank0.macro
   FAIL   Ant.b_Metal4   205 (777.84, 381.91) es_bank0.macro
   antenna: 12 gates marked, 12 over their bar

The check names the SRAM that holds a marked gate, not the pin behind it.
No gate is marked on 2.2.

The ECO
-------

``make diodes`` runs ``flow/diodes/eco.tcl`` on 2.1's final database at 8
threads, then the stage of ``mk/eco.mk`` times its result at sign-off's
parasitics. Three attempts; the third is the release.

*Attempt 1: diodes alone* (final database c1d37815). From the ECO's log:

.. code-block:: text

   Release 2.1 database (placement estimates)
     slow  setup WNS   0.939 TNS     0.000  hold WNS   0.278 TNS     0.000
     fast  setup WNS   3.432 TNS     0.000  hold WNS   0.004 TNS     0.000
   ECO: 610 diodes for 8 SRAMs; 1399 SRAM inputs driven by tie cells take none
   ECO: diodes by distance from their asked places (um, at most): 10: 573, 20: 37, 40: 0, 80: 0, more: 0
   ECO: diodes legalized 3.29 um from their asked places on average, at most 16.11 um (sram_diode_0450)
   With the diodes (placement estimates)
     slow  setup WNS   0.939 TNS     0.000  hold WNS   0.287 TNS     0.000
     fast  setup WNS   3.432 TNS     0.000  hold WNS   0.004 TNS     0.000
   ECO: 532 nets routed again
   [INFO DRT-0199]   Number of violations = 2492.
   [INFO DRT-0199]   Number of violations = 1355.
   [INFO DRT-0199]   Number of violations = 1354.
   [INFO DRT-0199]   Number of violations = 21.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The 610 diodes are 415 at SRAM inputs (address, data, bit mask, enables and
the 15 clock pins) and 195 at gates on SRAM outputs. Each SRAM input that a
tie cell drives has a tie cell of its own (1,399 pins, counted on 2.1's
database). The 532 nets routed again are the 523 nets with a diode and the
nine clock nets under the trunk rule. Detailed routing took 6.4 minutes;
the flow's antenna check found nothing, so no repair round ran. A second
run of the same files, started because a renamed stamp made its input
look new, wrote the same final database (c1d37815) and diode list. The
stricter antenna check marked no gate on its GDS, and our own checks
passed, but sign-off (not recorded) failed on the slew at two pins:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 1213 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst es_bank0.macro/B_MEN 0.6022 ns (at most 0.5952), es_bank0.macro/B_REN 0.6022 ns (at most 0.5952)

Both pins hang on ``es_bank0.read_b``, driven by one ``a21oi_1`` that
abuts its neighbours on both sides, so it cannot grow in place; the net
gained two diodes and a new route.

*Attempt 2: the generic repair* (final database e76b6bbb, not kept). The
stage of ``mk/eco.mk`` was put behind the diodes. Its check found the
same two slew misses in each mode (setup +0.057 ns). Its repair ran
``repair_design``, which found one slew and eight fanout violations and
inserted 16 ``sg13g2_buf_2``, all on eight bit-mask nets of ``es_bank0``
to ``es_bank3`` that each drive eight SRAM pins: the resizer counts the
diodes as fanout, sign-off does not. Five diodes ended on another
buffer's net than the pin they stand beside. The stage then routed every
signal net again, and after that route the slew at ``B_MEN`` was 0.538 ns
and the check found no miss (setup +0.022 ns); so the reroute, not the
repair, cleared the slew. This attempt was stopped before sign-off ended.

*Attempt 3: a buffer for the slew* (the release, final database
edec53da). The ECO now times the SRAM inputs of the nets with diodes on
placement estimates and gives any over 0.50 ns a buffer beside the SRAM.
Two pins were over, ``es_bank0``'s ``B_REN`` and ``B_MEN`` at 0.557 ns;
the next highest, ``loop_ram``'s ``A_DIN[18]``, read 0.429 ns. One
``sg13g2_buf_2`` now drives those two pins and their diodes, legalized
5.2 um from its place. 533 nets were routed again (the buffer's new net
as well), with 2,499 violations after the first pass and none after the
fifth, in 6.5 minutes. The stage's check then read no miss:

.. code-block:: text

   ECO check 6_0_diodes.odb: func slow misses 0 setup 0.0401 hold 0.2150 slew 0 capacitance 0 fanout 0
   ECO check 6_0_diodes.odb: func fast misses 0 setup 3.5745 hold 0.0726 slew 0 capacitance 0 fanout 0
   ECO check 6_0_diodes.odb: shift slow misses 0 setup 16.5763 hold 0.2150 slew 0 capacitance 0 fanout 0
   ECO check 6_0_diodes.odb: shift fast misses 0 setup 18.2868 hold 0.0726 slew 0 capacitance 0 fanout 0
   eco: no miss at sign-off's parasitics, the routed database passes on unchanged

``make diodes`` on a fresh clone of 7c49deb, with only 2.1's final
database and the patched sources copied into its ``build/``, wrote the
same final database, SHA-1 edec53da, at nice 3 beside sign-off.

Before the 2.1 database was rebuilt, the diode step of attempt 1 ran on
1.0's final database as a trial in a scratch variant, at 4 threads and
with the reach check raised to 100 um: 610 diodes, five of them more than
80 um from the place asked (87 um at most, by ``es_bank2``'s pins), 545
nets routed again and a clean route in 6.1 minutes; its GDS also had no
marker. The trial is not a release and none of its files is kept.

Our own checks and sign-off
---------------------------

``make diodes-own`` (views, floorplan and scan check, spare table, clock
checks, skew schedule, hold-buffer table, exceptions, scan flush and
four-state run, stricter antenna check) on the 2.2 database (attempt 3):
every step passed. The tables that it writes to ``runs/`` are now 2.2's:
the stricter check's ``antenna_markers.txt`` (no gate marked), the
hold-buffer table (518 buffers, 2.06%, as 2.1; the buffer adds 9 um2 to
the cell area), the spare table (as 2.1) and the skew schedule (largest
offset from the plan +0.065 ns, at ``es_bank3``'s clock pins). The same
steps passed on 2.1's database with its views and tables under
``build/`` (``make fifo-clear-own``), and those views were compared with
2.2's for the integration notes.

The clock arrival at ``nco_freq`` moved from -0.097 to -0.038 ns and that
at ``nco_state`` from -0.097 to -0.019 ns against the core mean at the slow
corner in func (``runs/skew_schedule.rst``, against 2.1's table), since
their clock net gained four diodes and was routed again; every other row
moved by 20 ps or less.

Sign-off, signoff-18: ``signoff run signoff/dsync_diodes.toml --record``
on attempt 3, which wrote 2.2's rows to ``runs/signoff.csv``. Every check
passed but ``mutants``, whose configuration kept five modules that lie
inside the kept ``in_port`` (``the design has 0 instances of this
module``); the configuration was corrected before the release run.

.. code-block:: text

   PASS  frozen       9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          13 of 13 items passed
   PASS  clocks       13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        7 of 7 items passed
   FAIL  mutants      14 of 19 items passed
   SIGNOFF FAIL dsync_diodes (not signed off): 29 passed; failed: mutants; not applicable: rebuilt, levels, faults, record

Its figures: setup +0.040 ns at the slow corner in func (the path of 2.0
and 2.1, ``u_in_port.u_pop.word[8]`` to ``u_es_writer.group_types[2]``),
+16.576 ns in shift; hold +0.073 ns at the fast corner; worst SRAM-pin
slew 0.403 ns (``nco_state`` ``B_MEN``); clock-pin slew 96.1 ps; IR drop
0.067%; power 13.00 mW on the workload; one cell added (the buffer; the
diodes are not counted as cells), none removed, resized or moved; 1,121
nets rerouted.

Sign-off, signoff-19: ``signoff run signoff/dsync_diodes.toml --release``
with the corrected configuration (commit 37844d0), on the same database:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  placement    3 of 3 items passed
   PASS  structure    6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  frozen       9 of 9 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      12 of 12 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  crossings    8 of 8 items passed
   PASS  lvs          13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       13 of 13 items passed
   PASS  sdc          22 of 22 items passed
   PASS  bench        17 of 17 items passed
   PASS  power        4 of 4 items passed
   PASS  macros       19 of 19 items passed
   PASS  rtl          6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      14 of 14 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       36 of 36 items passed
   SIGNOFF PASS dsync_diodes: 31 passed; not applicable: rebuilt, levels, faults

The figures are those of signoff-18, which the record check held them to.
``make power-count`` on this run's report: SRAMs 10.372 mW counted, own
total 18.209 mW against the goal of 23.0 mW (``sram_power: PASS``).

.. image:: antenna-01.png

The routed layout of 2.2, the diodes in red (``make diodes-image``).
