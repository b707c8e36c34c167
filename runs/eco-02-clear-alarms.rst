eco-02: release 1.1, the clear-alarms ECO on the routed 1.0 database
=====================================================================

The patch of release 1.1 (``eco/clear_alarms_rtl.patch``) lets opcode 3
clear a slot's alarms. It changes four modules: the decoder gets one
register and a fourth command, the fill monitor a clear term in each of its
257 alarm registers, and the input port and the top the wiring between them.
``make release`` applied it to a copy of the sources, synthesized the copy
with the base variant's settings (13,961 cells in 1.0, 14,231 now, buffers
of synthesis included), and ran ``flow/functional_eco.tcl`` on the 1.0 final
database, whose SHA-1 is 856b132c as in signoff-10.

.. code-block:: text

   eco_cones: register u_in_port.u_fifo.read_gray[4]$_DFFE_PN0P_ is u_in_port.u_fifo.read_binary[4]$_DFFE_PN0P_ of the released netlist
   eco_cones: register u_in_port.u_fifo.write_gray[4]$_SDFFE_PN0P_ is u_in_port.u_fifo.write_binary[4]$_SDFFE_PN0P_ of the released netlist
   eco_cones: 266 changed roots, 3 new register pins (1 registers), 1022 cells in their cones, 217 buffers left out

The 266 changed register inputs are exactly the ones the patch should
change: the 256 slip and overflow alarms, the configuration error alarm,
and in the decoder ``rules_good``, ``write_group`` and the seven bits of
``target``, whose opcode-3 rows are new. With one unbiased batch of 4,096
random values the comparison first found only the 257 alarms; ``rules_good``
and ``target`` change only when a byte 2 of opcode 3 is taken, about one
value in 4,096. Leaves biased towards 0 or 1 in most of the 48 batches found
all of them. Synthesis also named the merged top bit of each FIFO pointer
after its Gray register instead of its binary one, which the script pairs
by its next state.

The patch's size sets the ECO's goals: the cones come to 1,022 cells from
synthesis, repair of their fan-outs adds about one buffer for every six,
and the old cones that drive nothing are removed. The nets rerouted are
those with a new or changed pin plus the clock tree under its non-default
rule.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - placement of new cells
     - global route of changed nets
     - detailed route
     - result
   * - 1
     - centre of connected cells, legalised
     - incremental, platform's layers and capacity
     - other nets keep wires
     - stopped: 15,782 violations after the first pass, about 14,800 late in the second (a full route of 1.0 has 7,267 and 1,439)
   * - 2
     - as 1
     - as 1
     - every wire cleared
     - stopped: the first pass took 22 minutes and left 18,480 violations, with 1.82 million um of wire against 1.53 in 1.0
   * - 3
     - global placer on new cells alone, every other cell locked
     - incremental, the flow's Metal2 to Metal5 and capacities
     - every wire cleared
     - routed clean (7,968, 1,484, 1,293, 32, 9, 9, 0); one fanout miss at sign-off's parasitics in each mode and corner
   * - 4
     - as 3
     - as 3
     - other nets keep wires
     - routed clean (4,497, 2,257, 2,158, 38, 0), but extraction left six clock trunk nets without parasitics
   * - 5
     - as 3, the new register on a clock leaf with room, chained in its own module
     - as 3
     - other nets keep wires, every net of the clock tree routed again from its guides
     - routed clean, no miss at sign-off's parasitics; wptr_ram's clock pins 101 ps before the core mean
   * - 6
     - as 5
     - as 3
     - other nets keep wires, the nine clock trunk nets routed again from their guides
     - routed clean, no miss at sign-off's parasitics (this record); wptr_ram's clock pins still 101 ps before the core mean

Attempts 1 and 2 placed the decode of the clear's entry halfway between the
decoder's ``command_slot`` registers and the alarm registers, so 128 decoded
wires crossed the core (placed wirelength 1.56 million um after repair), and
the incremental global route of the changed nets did not get the flow's
layer range and capacities. With the placer spreading the new cells near
the alarm registers (1.41 million um) and the flow's global-route settings,
detailed routing converged as fast as a full route does. The fanout miss of
attempt 3 was the new register on a clock leaf that already had 8 sinks,
the kit's limit on clock nets too. Attempt 4 showed that wires of the clock
trunk, read back by the detailed router, lose their extraction, as an
earlier trial on this layout had found (it read the trunk at the default
width). The first chain position that attempt 5 chose was between the two
stages of the core reset synchronizer, the nearest register of the same
clock, so the new register now joins a chain in its own module.

Attempt 5 routed every net of the clock tree again, and the skew schedule
then found ``wptr_ram``'s clock pins 101 ps before the core registers' mean
arrival at the slow corner, against 91 ps in 1.0 and a tolerance of 100 ps.
Attempt 6 routed only the nine trunk nets again and gave the same figure.
The pins themselves moved by 0.3 ps, while the core mean moved 10 ps later:
the registers and banks in the east of the middle band, where the new cells
are, arrive 11 to 16 ps later than in 1.0, and those in the west 2 to 4 ps.
We take it that the new cells' wires load the clock leaves there. This miss
of 1 ps stands open in ``tb/pending``. A fix would be a delay at
``wptr_ram``'s clock pins, a change to the frozen clock tree, which was not
tried here; attempt 7 (``runs/eco-03-clear-alarms.rst``) made it.

The ECO of attempt 6
--------------------

.. code-block:: text

   ECO: 1022 cells and 1 registers added, 266 register inputs moved
   ECO: u_in_port.u_decoder.clear_alarms$_DFF_PN0_ clocked and chained after u_in_port.u_decoder.slot_byte\[6\]$_DFFE_PN0P_, before u_out_calendar.bank_word\[43\]$_DFF_PN0_
   Functional ECO placed, before repair (placement parasitics)
     slow  setup WNS  -4.027 TNS  -956.272  hold WNS   0.187 TNS     0.000
   [INFO RSZ-0039] Resized 6 instances.
   [INFO RSZ-0038] Inserted 169 buffers in 45 nets.
   Functional ECO after repair (placement parasitics)
     slow  setup WNS   0.739 TNS     0.000  hold WNS   0.187 TNS     0.000
   ECO: 9 clock trunk nets routed again
   ECO: 814 cells removed, 814 nets left empty and removed
   ECO: 1192 cells added, 814 removed, 1601 nets with new or changed pins

Detailed routing took 19.8 minutes on 8 threads with three rounds of
antenna repair, and the timing ECO of ``mk/eco.mk`` then found no miss at
sign-off's parasitics and passed the database on unchanged. Before is the
1.0 layout (signoff-10), after is the ECO's, both extracted as sign-off
extracts.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - func, slow
     - +0.384
     - +0.403
     - +0.155
     - +0.156
   * - func, fast
     - +3.690
     - +3.693
     - +0.059
     - +0.061
   * - shift, slow
     - +17.039
     - +17.060
     - +0.155
     - +0.156
   * - shift, fast
     - +18.658
     - +18.647
     - +0.059
     - +0.061

The layout below marks the 1,192 new cells in red: the alarm logic in the
fill monitor's area at the east end of the middle band, and the decoder's
part under the input channel.

.. image:: eco-02.png

Not checked here: the figures of sign-off itself for this database are in
the record of the sign-off run that follows.
