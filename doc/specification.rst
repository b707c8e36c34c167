Aizawl-DSYNC specification
==========================

Aizawl-DSYNC is the desynchronizer of a SONET/SDH demapper chip. The demapper
recovers the bytes of 84 T1, 63 E1 or three DS3 tributaries from one STM-1 and
hands them over on its 19.44 MHz byte clock, with gaps and justification
events. We write each tributary's bytes into an elastic store and read them
out a few bits at a time on the 115 MHz core clock, paced by a numerically
controlled oscillator (NCO) for each tributary. One shared proportional-integral
loop filter steers every NCO once per 125 us frame from its store's fill, so
that the output rate follows the tributary's real rate and the justification
steps are spread out by a bit-leak integrator.

The block is one flat level in IHP SG13G2 with eight SRAMs. The ports, packets,
beats, resets and collision outcomes are given in the interface specification.
This page gives the units, memories, pipelines, arithmetic and the physical
plan.

Sizes and rates
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - how it follows
   * - calendar slots ``SLOTS``
     - 128
     - one slot per tributary and 28 per DS3, a power of two keeps the slot counter simple
   * - visit rate
     - 898,437.5 Hz
     - 115 MHz / 128
   * - bits per visit (nominal)
     - T1 1.7185, E1 2.2795, DS3 1.7783
     - line rate / visit rate, a DS3 over 28 slots
   * - frame
     - 14,375 ``clk_core`` cycles
     - 125 us at 115 MHz, a free-running counter
   * - elastic store
     - 256 bits per slot
     - 166 us of T1, 125 us of E1, 160 us of DS3 over 7,168 bits
   * - FIFO load
     - one word per 5.9 ``clk_core`` cycles at most
     - the writer takes one every four cycles

The NCO sends at most 3 bits per visit, and 3 bits per visit cover an E1 at
any ``SLOTS`` from 96 to 128.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - job
     - memory ports owned
   * - ``in_port``
     - line, core
     - input registers, 16-word asynchronous FIFO, packet decoder, slot configuration table, ready handshake
     - none
   * - ``es_writer``
     - core
     - byte into the elastic store, write pointer and event count, SRAM initialization
     - ``es_bank0..3`` A, ``wptr_ram`` A
   * - ``out_calendar``
     - core
     - slot counter, NCO update, two-bank read, bit selection, output beats
     - ``nco_state`` A and B, ``nco_freq`` A, ``wptr_ram`` B, ``es_bank0..3`` B
   * - ``fill_monitor``
     - core
     - slip and overflow alarms, status reports
     - none
   * - ``loop_filter``
     - core
     - frame counter, job sweep, leak, PI update, seeding
     - ``loop_ram``, ``nco_freq`` B

The SRAMs, clock gates, clock muxes and synchronizers sit behind wrapper
modules (``sram_2p_512x16``, ``sram_2p_256x16``, ``sram_2p_256x32``,
``sram_1p_256x64``, ``clock_gate``, ``clock_mux``, ``sync_2ff``,
``reset_sync``). The top ``dsync`` holds the SRAM wrappers (``es_bank0`` to
``es_bank3``, ``wptr_ram``, ``nco_state``, ``nco_freq``, ``loop_ram``), the
clock muxes ``u_core_clock_mux`` and ``u_line_clock_mux``, the reset
synchronizers and the five units.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - word layout
   * - ``es_bank0..3``
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - two bytes of a tributary, lane 0 in bits 7:0, lane 1 in bits 15:8
   * - ``wptr_ram``
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - bits 9:0 write pointer in bytes, bits 15:10 event count
   * - ``nco_state``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - bits 12:0 read pointer in bits, 30:13 NCO phase (18 fraction bits), 31 running
   * - ``nco_freq``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - bits 19:0 frequency word (2 integer and 18 fraction bits), 31:20 zero
   * - ``loop_ram``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - bits 19:0 integrator, 39:20 leak accumulator, 45:40 last event count, 46 baseline pending, 63:47 zero

The 256-entry tables are indexed by the entry of a tributary: the slot for a
T1 or E1, ``k`` for DS3 ``k``. Their upper halves are unused. The macros keep
their contents through a reset, so the core writes every entry to 0 after
each core reset (section Initialization).

Elastic store
-------------

A T1 or E1 store is the 32 bytes of its slot. A DS3 store is a ring of 896
bytes over its 28 slots, byte ``p`` lying in slot ``k + 3 * (p / 32)`` at byte
``p mod 32``. Byte ``b`` of slot ``s`` is in word ``w = b / 2``, lane
``b mod 2``, and word ``w`` lies in bank ``w[1:0]`` at address
``{s, w[3:2]}``. Two consecutive words of a store are always in two different
banks, also where a DS3 ring crosses from one slot to the next (word 15 is in
bank 3, word 0 of the next slot in bank 0).

Bit ``q`` of a store is bit ``7 - (q mod 8)`` of byte ``q / 8``, so the first
bit in time of a byte (``dmp_data[7]``) has the lowest bit number. The write
pointer counts bytes (0 to 31, or 0 to 895 for a DS3) and the read pointer
counts bits (0 to 255, or 0 to 7,167). The ring size ``R`` is 256 bits or
7,168 bits. The fill is ``(8 * wp - rp) mod R``, in bits, and the centre
is ``R / 2``.

Input port
----------

The input registers take every ``dmp_*`` pin on ``clk_line``. A beat is
accepted at the edge that captures it when the line side is out of reset and
has seen ready, and dropped there otherwise. An accepted data, justification
or configuration beat becomes a 19-bit FIFO word (byte present,
configuration, positive justification, negative justification, tag and byte)
and is pushed at the next edge. The FIFO holds 16 words in flip-flops with one
clock gate per word, and its 5-bit Gray pointers cross through two flops per
bit. A word that finds the FIFO full is dropped and sets the FIFO overflow
flag, which crosses to the core through a ``sync_2ff``. Up to release 2.0
that flag is the alarm, and in release 2.1 the core keeps the alarm (section
FIFO overflow clear).

The core side pops the next word into an output register whenever that
register is empty or is emptied in the same cycle. A configuration word goes
to the decoder and any other word to the writer. The decoder frames packets
by their index and judges a packet when its check byte is taken. At the next
edge a packet that passes writes the configuration table, pulses
``status_request`` to the fill monitor or pulses ``clear_alarms`` to it, and
a packet that fails pulses ``config_error``. The clear's entry is
``command_slot``, which the decoder sets to ``k`` for a slot of DS3 ``k`` as
it does for set gains. Release 1.0 refused opcode 3 as reserved, so there a
packet that passed could only write the table or request a status. The judgement at the check byte only compares it and its
tag with registered results: at byte 1 the decoder registers the slot's DS3
group, its range checks and the slot's type among each 16 slots, and at
byte 2 the slot's type, the command with its target and whether the
opcode's rules allow it, and the expected check byte. Only the decoder's own
commands write the table, so the type cannot change within a packet. A
status request is refused at the check byte if ``status_busy`` is high then.
The configuration table holds 14 bits per slot (type 2,
``kp`` 4, ``ki`` 4, leak 4) in flip-flops behind one clock gate per slot, and
a DS3 write opens the gates of all 28 slots of the DS3 in one cycle. A set
type to T1, E1 or DS3 pulses ``seed_set`` to the calendar at the table write
and raises ``seed_request`` to the loop filter, and the decoder takes no
further configuration byte while ``seed_request`` is high. ``seed_request``
falls at the edge that samples ``seed_ack``, so the next configuration byte
is taken at the second edge after the ``loop_ram`` write at the earliest.
The fill monitor refuses a
status request while an earlier one is still waiting for its visit
(``status_busy``).

Writer
------

The writer takes one FIFO word every four cycles at most. Its ``wptr_ram``
port A reads a tributary's entry at C0 and writes it back at C3, so the read
for the next word, at C4 or later, always sees the previous write and the
port needs no bypass. The line delivers at most one word per 5.9 cycles, so
the FIFO does not fill behind the writer.

.. list-table::
   :header-rows: 1

   * - edge
     - work
   * - C0
     - word accepted and registered, with the slot types of the cycle before among each 16 slots; ``wptr_ram`` A reads the entry (the tag)
   * - C1
     - entry captured: write pointer and event count; the slot type picked from the registered tag
   * - C2
     - registered for the writes: new event count (+1 for a negative, -1 for a positive justification, no change for both), new write pointer (wrapping at 32 or 896) when a byte is present, store bank, address, lane and byte
   * - C3
     - ``wptr_ram`` A writes the entry; the store write goes to its bank unless the calendar reads the same tributary's store or the same slot at this edge
   * - C4
     - a held store write completes; the next word can be accepted

The store address of byte ``p`` follows section Elastic store. For a DS3 the
slot is ``k + 3 * p[9:5]``, computed at C2 from the captured pointer. A word
for an idle slot, for a DS3 tag above 2, or for a tag of ``SLOTS`` or more,
is dropped without any write,
but it still takes its four cycles. A T1 or E1 uses only the low five
bits of its write pointer, so a pointer above 31 left on entries 0 to 2 by an
earlier DS3 does no harm, and the next byte brings it back into range.

The hold is decided at C2 from registers, so that the banks' write enables
at C3 come straight from the writer's flops. In the cycle before C2 the
calendar's read stage gives the visit whose store it reads at C3: whether it
is active and not being seeded (``store_visit``), its entry
(``store_entry``) and its slot (``store_slot``). When that entry is the
word's tag, or that slot is the slot the byte is stored in, the store write
is held for one cycle. This holds every write to a tributary whose store is
read at C3, which is more than the writes that really meet a read, because
the calendar reads only two words of the store and only for a running
entry.

The slot match covers a type change that passes store words from one entry
to another, a T1 or E1 slot that a set type makes part of a DS3. A visit
that looked the slot up just before the table write reads the T1's words at
the fourth edge after it, the same edge at which the DS3's first byte can be
written there, under another entry. The opposite change passes through idle,
so the new T1 or E1 writes its first byte well after the last visit of the
DS3, and an entry that takes over words reads them only once it is running,
long after the old entry's last byte. Successive visits serve different
tributaries and slots, so one cycle of hold always suffices. The writer
asserts this, and the top asserts that a write and a read of one address
never meet. A held write still lands before any visit that counts its byte:
that visit reads ``wptr_ram`` at C3 or later and the store two edges after
that.

Output calendar
---------------

The calendar visits slot ``t mod SLOTS`` in cycle ``t``. A visit to a T1 or
E1 slot works on entry ``t``, and a visit to a DS3 slot works on entry
``t mod 3``, so DS3 ``k`` is visited every third cycle for 84 cycles of each
round. A visit to an idle slot sends its visit record, so that a status
report and the loop filter's sweep see every slot, but it writes nothing and
sends no beat. In release 2.0 it reads the entry of its slot number only
when a status report may capture the visit (section Power).

.. list-table::
   :header-rows: 1

   * - stage
     - edge
     - work
   * - lookup
     - E-2
     - the settings (type, gains, leak rate) and seed flag of the next slot are gathered from the configuration table in groups of 16 slots
   * - V0
     - E-1
     - the slot counter's slot is registered with its type, gains, leak rate, entry and seed flag
   * - read
     - E0
     - ``nco_state`` A, ``nco_freq`` A and ``wptr_ram`` B read the entry, with the addresses driven from the V0 registers
   * - V1
     - E1
     - capture registers take the three words, with the writer's or loop filter's write data where a write met the read at E0
   * - update
     - E1 to E2
     - NCO add, bits to send, fill, slip test, new read pointer and phase, store word addresses
   * - V2
     - E2
     - ``nco_state`` B writes the new state; both store banks read; the visit record and the beat to send are registered
   * - V3
     - E3
     - bank-local capture registers take the store words; the place of each bit to send is registered one-hot, as a bank and a bit within its word
   * - V4
     - E4
     - bit selection into the output register, or a status beat when no data beat is due

The next visit of the same DS3 reads at E3, one edge after the write, so it
sees the new state without a bypass. The slot counter runs from the core
reset, and a slot is visited only when ``init_busy`` is low in the cycle
before its V0 edge. Counting ``clk_core`` edges as in the interface
specification, section Resets, the slot counter and the frame counter are 0
in the cycle after edge 2, where the core leaves reset, so slot ``s`` has its
V0 edge at edge ``3 + s + n SLOTS``, and frame ``n`` begins in the cycle after
edge ``2 + 14,375 n``. Besides the counter, the calendar keeps the next slot as
a one-hot ring of ``SLOTS`` flops, which selects the slot's settings with an
AND-OR over the table. A counter as the select would fan out to all 128
slots in one cycle.

A set type sets the entry's seed flag at the edge of the table write. A
visit whose E-2 edge comes after that edge sees the new type and the flag
together, and the flag is cleared at its E0. If a set type and that clearing
fall on one edge, the flag stays set, so the entry is seeded once more.

The update for a visit, with ``f`` the fill from the captured pointers:

* Seed pending for the entry: ``rp = 8 * wp``, phase 0, running 0. Nothing
  is sent.
* Not running: when ``f`` has reached ``R / 2``, running becomes 1. Nothing is
  sent. The slot thus starts from a half-full store holding only bytes
  written after the seed.
* Running: ``acc = phase + freq``, ``n = acc[19:18]`` (0 to 3), new phase
  ``acc[17:0]``. If ``n > f`` the store has underflowed. If
  ``f > R - 16`` it has overflowed. Either is a slip: ``rp = (8 * wp - R / 2)
  mod R``, phase unchanged, nothing sent, and the visit record flags it.
  Otherwise the ``n`` bits from ``rp`` are sent and ``rp = (rp + n) mod R``.

For a T1, an E1 or an idle slot the calendar uses only bits 4:0 of ``wp``
and bits 7:0 of ``rp``, as the writer does, so pointers left in an entry by
an earlier DS3 are harmless. A seeded T1 or E1 entry has ``rp`` bits 12:8 at
0.

The words read at V2 are the word that holds bit ``rp`` and the next word of
the store, which hold every bit that can be sent. They are read only for a
running entry that is not being seeded. The read addresses depend only on
the captured read pointer and are driven during the cycle before E2. The
writer's hold takes the visit's entry and slot and a flag for an active
visit without a pending seed from the read-stage registers, in the cycle
before E1.
Where ``rp`` lies in the last word of a DS3 slot, the next word is word 0 of
slot ``k + 3 * ((j + 1) mod 28)``. In the output stage the four bank words
form a ring of 64 bits in which bit ``q`` of the store lies at ``q mod 64``,
and the beat takes the ``n`` bits from ``rp mod 64``. Their places are
decoded at V3 from ``rp`` and ``n``, with no bank for a bit beyond ``n``, so
that V4 is an AND-OR of the bank words rather than an adder and a 64-way
multiplexer.

The visit record carries the slot, its entry, type, gains and leak rate, the
running bit after the update, the fill ``f``, an underflow flag, an overflow
flag, and the frequency word and event count as read after the bypasses. For
an idle slot running and both flags are 0, and the fill is computed as for a
ring of 256 bits.

Fill monitor
------------

The fill monitor keeps a slip and an overflow alarm for each entry. Either
kind of slip in a visit record sets the entry's slip alarm, and an overflow
slip also sets its overflow alarm. The configuration error alarm is set by
the decoder's error pulse.

A ``clear_alarms`` pulse clears the slip and overflow alarms of entry
``clear_entry`` and the configuration error alarm at the next edge. When a
visit record of the same entry comes at that edge, the alarms end as the
record alone would set them, so a slip at the clear's edge is kept. The
decoder takes one byte per cycle, so ``clear_alarms`` and ``config_error``
are never high together. In release 1.0 only a capture cleared the alarms.

A status request from the decoder waits for a visit record of its slot, and
while it waits a further request is refused. At that visit the monitor
captures the slot number, the record's type, running bit, fill and frequency
word, the entry's alarms, the FIFO overflow alarm and the configuration
error alarm, and clears the entry's slip and overflow alarms and the
configuration error alarm. A slip flagged by the captured visit itself, or a
configuration error in the capture cycle, is reported and cleared with the
rest.

The report goes to the output stage as the seven status beats of the
interface specification, one in each cycle that carries no data beat. A
report that still has beats to send holds back the next capture, so the next
capture comes at the earliest at the edge after the one that registers the
report's last beat. A new request then waits for the first visit of its slot
after the last beat. That is its next visit unless the previous report still
has beats to send at that visit.

Loop filter
-----------

The loop filter counts frames of 14,375 cycles from the core reset. At the
start of each frame it sweeps every slot once, slot ``(9 * i) mod 128`` for
``i`` = 0 to 127 (9 is coprime with 128). For other values of ``SLOTS`` the
stride is the smallest number from 9 up that is coprime with ``SLOTS``. The
job for slot ``s`` waits for the visit record of slot ``s``, which comes
within one round because idle slots send records too, and runs only when the
slot is T1 or E1, or is DS3 ``k`` with ``s = k``, and the record says
running. The sweep takes about 1,160 cycles of the frame.

.. list-table::
   :header-rows: 1

   * - edge
     - work
   * - R
     - the visit record of slot ``s`` is registered by the calendar
   * - R+1
     - the record and its match with slot ``s`` are registered in the loop filter
   * - R+2
     - ``loop_ram`` reads the entry; the fill error ``f - R / 2`` and the record's ``kp``, ``ki`` and leak rate are registered
   * - R+3
     - the ``loop_ram`` word is captured
   * - R+4
     - events added to ``LA``
   * - R+5
     - leak applied to ``LA``
   * - R+6
     - error ``e`` and its two shifts
   * - R+7
     - new integrator
   * - R+8
     - new frequency word
   * - R+9
     - ``loop_ram`` and ``nco_freq`` B write the entry

The ``nco_freq`` write comes straight from registers loaded at R+8, because
the calendar takes its bypass copy of it on the far side of the die. The
next job's record comes at R+9 at the earliest and its ``loop_ram`` read at
R+11, so jobs never overlap. A job uses the gains and leak rate that its
record carries, which the calendar looked up together with the slot's type.

With the record's fill ``f`` and event count ``ev``, and the entry's
``loop_ram`` word:

* Baseline pending: last event count ``= ev``, pending cleared, nothing else
  changes, and ``nco_freq`` is not written.
* Otherwise, with signed arithmetic and arithmetic right shifts:

  - ``d = ev - last`` as a 6-bit signed number, and ``last = ev``;
  - leak accumulator ``LA += d * 2048`` (8 bits per event, 8 fraction bits),
    saturated to -524,288 .. 524,287;
  - leak: ``LA`` moves toward 0 by ``2^leak`` without crossing it;
  - error ``e = f - R / 2 - (LA >>> 8)``;
  - ``E = e * 1024``;
  - integrator ``I = clamp(I + (E >>> ki))``;
  - frequency word ``F = clamp(I + (E >>> kp))``, written to ``nco_freq``.

``clamp`` holds a value to 0 .. 786,431 (3.0 bits per visit less one step),
so ``acc`` never reaches 4. A positive error means the store is filling, so
the frequency rises. An event moves the fill by 8 bits and ``LA`` by the
same amount, so the error is unchanged until the leak drains ``LA``.

``kp`` 2 to 5 and ``ki`` 6 to 9 keep a T1 or E1 steady. A DS3 is visited 28
times a round, so the same shifts give it about 28 times the loop gain, and it
needs shifts about five larger (``kp`` 7 to 9, ``ki`` 11 to 13).

Seeding: a set type of T1, E1 or DS3 on entry ``e`` writes the type's nominal
word to ``nco_freq`` and to the integrator, clears ``LA`` and the last event
count, and sets baseline pending. The ``loop_ram`` write happens at the first
edge, from the table write on, at which no job lies between its read and its
writes, no job reads, and initialization is over, and the ``nco_freq`` write
follows at the next edge.
``seed_ack`` is high for the cycle after the ``loop_ram`` write, at most nine
cycles after the request rises. A job that read the entry before the seed
has written it by then, and a later job reads the seeded word, which has
baseline pending, so it leaves ``nco_freq`` alone and a job never overwrites
a seed. The nominal word is
``round(rate * SLOTS * 2^18 / 115 MHz)``:

.. list-table::
   :header-rows: 1

   * - type
     - rate
     - nominal word at 128 slots
   * - T1
     - 1.544 Mbit/s
     - 450,505
   * - E1
     - 2.048 Mbit/s
     - 597,561
   * - DS3
     - 44.736 Mbit/s / 28
     - 466,177

Initialization
--------------

The core leaves reset on the second ``clk_core`` edge at which the reset
synchronizer samples ``rst_core_n`` high. Counting the first of these as edge
1, ``init_addr`` is 0 in the cycle after edge 2 and steps by one at every
edge, and every owner writes 0 at ``init_addr`` through its own port: the
writer into all four banks at every address and into ``wptr_ram`` while
``init_addr`` is below 256, the calendar into ``nco_state``, and the loop
filter into ``loop_ram`` during the first 256 addresses and into ``nco_freq``
one edge behind. The
writer's last sweep write, address 511, happens at edge 514, where
``init_busy`` falls and ``core_ready`` rises. Until then the writer takes no
word, the calendar visits nothing and the loop filter runs no job.

The sweep runs through the writer's own write registers, and their reset
values are the first sweep write (address 0, all lanes, data 0). So while the
core reset is held, the writer keeps writing 0 at address 0 of every bank and
of ``wptr_ram``. This is harmless, since the sweep clears those words again.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - clocks
   * - ``clk_core``
     - 8.70 ns
     - west pin, through ``u_core_clock_mux``
     - everything past the FIFO
   * - ``clk_line``
     - 51.44 ns
     - north pin, through ``u_line_clock_mux``
     - input registers, FIFO write side, line synchronizers
   * - ``clk_scan``
     - 40 ns
     - west pin, selected by ``test_mode`` in both muxes
     - every register in scan shift

The core reset is asserted asynchronously and released through
``u_core_reset`` (``reset_sync``) two ``clk_core`` edges after
``rst_core_n`` rises. The line domain uses a synchronous reset. Two
``sync_2ff`` in ``clk_line`` without a reset of their own,
``u_line_reset_sync`` of ``rst_line_n`` and ``u_line_core_reset_sync`` of
``rst_core_n``, are ANDed, and the line logic is cleared at every
``clk_line`` edge at which the result is low. In the core,
``u_core_line_reset_sync`` (a ``sync_2ff`` of ``rst_line_n`` reset by the core
reset) stops the pop and flushes the FIFO read pointer, the output register
and any packet being collected. In ``test_mode`` the reset pins drive both
domains directly so that scan controls them.

Each side clears its FIFO pointer while the other side is not using it. The
core flushes within three ``clk_core`` cycles of a line reset's fall, well
before the line side clears its write pointer at the third ``clk_line`` edge,
and the line side pushes again only at the fifth edge after the rise, when
the core's flush has long ended. A core reset clears the read pointer at once
and the line side's write pointer at the third ``clk_line`` edge, and the line
side pushes nothing until the initialization is done. Four ``clk_line``
cycles of reset give each cleared pointer time to cross before the other side
resumes.

The ready flag crosses through ``u_ready_sync`` (a ``sync_2ff`` without reset)
and one more register that the line reset clears. After a line reset alone,
ready is high throughout, and that register delays the first accepted beat to
the fourth edge as after a core reset.

The crossings are the FIFO's Gray pointers (one each way), the ready flag
(core to line), the FIFO overflow flag (line to core), in release 2.1 its
acknowledge (core to line), and the two resets.
The FIFO words themselves are held data, read only after the write pointer
that covers them has crossed.

Scan
----

Every flip-flop is a scan flip-flop (``sg13g2_sdfrbpq``). The clock gates are
``sg13g2_slgcp_1`` with ``scan_en`` on their test enable. Chain 0 holds the
line domain and chains 1 to 7 the core domain, so no chain crosses between
the two trees, and no chain ends on a synchronizer's first stage. The flops
are swapped after floorplan and stitched by placement after global placement.

Floorplan
---------

The outline is sized for the specification's starting utilization of 52%,
standard-cell area over the core less the SRAMs, at the start of
placement. The netlist of commit d8e79c6 asks for a core of 1,342,156 um2:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells after synthesis, ABC buffers removed
     - 268,279 um2
   * - scan flip-flops in place of plain ones (3,750)
     - +54,432 um2
   * - tie cells, one for each constant SRAM pin
     - +12,686 um2
   * - starting cell area
     - 335,397 um2
   * - SRAMs
     - 697,161 um2
   * - core at 52%
     - 335,397 / 0.52 + 697,161 = 1,342,156 um2

A 4:1 die of that area is 2,411.11 by 602.78 um with the 17.5 um core
margin. The margins round up to the site width (0.48 um) and the row
height (3.78 um), and the core height to whole pairs of rows, so that both
rails end on the core edge:

.. list-table::
   :header-rows: 1

   * -
     - width
     - height
   * - die
     - 2,419.20 um
     - 604.80 um
   * - core
     - 2,383.68 um
     - 567.00 um
   * - margin
     - 17.76 um
     - 18.90 um

The die is 1,463,132 um2, within the die-area goal of 1,465,000 um2, and the
starting utilization is 51.3%. One more pair of rows would give a die of
2,449.44 by 612.36 um (1,499,940 um2) and miss the goal. That happens once
the starting cell area exceeds (1,351,547 - 697,161) x 0.52 = 340,281 um2,
1.5% above today's, so the floorplan check holds the starting cell area
under that ceiling. ``flow/outline.tcl`` prints this derivation for each
netlist.

The SRAMs stand in two rows, flush with the core's north and south edges,
with their pins towards the middle band. North macros are in R0, south
macros in MX. Neighbours in a row stand 20 um apart. Each channel is what
its row leaves once its macros are flush with both ends of the core.

.. list-table::
   :header-rows: 1

   * - row
     - macros, west to east
     - macro width
     - channel
   * - north
     - ``wptr_ram``, ``es_bank0``, ``es_bank1``, input channel, ``es_bank2``, ``es_bank3``
     - 419.95 + 4 x 402.61 = 2,030.39 um
     - 293.29 um
   * - south
     - ``nco_state``, ``nco_freq``, output channel, ``loop_ram``
     - 2 x 702.83 + 784.48 = 2,190.14 um
     - 173.54 um

``nco_freq`` no longer fits the north row beside the four banks, and the
south row cannot take ``wptr_ram`` as well as the other three macros, so the
rows are split by data flow. The north row holds what the writer writes:
the four banks, with the input channel between the second and third, and
``wptr_ram``. ``wptr_ram`` stands at the west end, above the calendar's V1
stage, which reads it every cycle for the fill. The writer reaches it once
every four cycles from a registered address, so it takes the longer run.
The south row holds the NCO pair side by side, in the same orientation, and
the V1 update runs over the junction of the two. The adder pairs
``nco_state`` bits 30:13 with ``nco_freq`` bits 19:0, whose pins lie 387 to
503 um apart. ``loop_ram`` sits flush east next to the loop filter, and the
output channel takes the rest of the row, under the east end of the input
channel.

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - x (um)
     - y (um)
   * - ``wptr_ram``
     - R0
     - 17.76 to 437.71
     - 448.93 to 585.90
   * - ``es_bank0``, ``es_bank1``
     - R0
     - 457.71 to 1,282.93
     - 366.13 to 585.90
   * - input channel
     -
     - 1,282.93 to 1,576.22
     -
   * - ``es_bank2``, ``es_bank3``
     - R0
     - 1,576.22 to 2,401.44
     - 366.13 to 585.90
   * - ``nco_state``
     - MX
     - 17.76 to 720.59
     - 18.90 to 155.87
   * - ``nco_freq``
     - MX
     - 740.59 to 1,443.42
     - 18.90 to 155.87
   * - output channel
     -
     - 1,443.42 to 1,616.96
     -
   * - ``loop_ram``
     - MX
     - 1,616.96 to 2,401.44
     - 18.90 to 137.68

The middle band is 210.3 um high under the banks and 293.1 um at the west
end, under ``wptr_ram``. It carries the writer, the decoder, the
configuration table, the calendar, the fill monitor and the loop filter.
The NCO pair's 206 signal nets would need 61.8 um of that height if all
of them ran along the band on Metal3 and Metal5 at 0.42 um pitch with 30%
of the tracks held back, against 190.3 um between the keep-outs under the
banks.

Every SRAM has a keep-out of 10 um on every side. The signal pins lie on
Metal2 along one edge, one every 4 um or more, so 10 um, between two and
three rows, keeps cells clear of the pin access. The first floorplan's
20 um at the pin edges cost 42,000 um2 of placement area. Neighbours in a
row stand two keep-outs apart, so no strip is left between them. An SRAM
output whose farthest load lies more than 150 um away gets a buffer 15 um
from its pin, just past the keep-out, because the macros allow only 64 fF
on an output.

The rows left beside the SRAMs and their keep-outs give 583,698 um2 of
placement area, which the starting cells (343,572 um2 once placement has
added its port buffers) fill to 58.9%. The tree, repair and hold buffers
added about 76,000 um2 in the first floorplan's routed run, which would
bring the fill to about 72%. Global placement aims at a density of 0.64, so
that cells gather at their SRAMs and ports while that growth still finds
room where they are placed.

The pin regions stay twice the keep-out away from the SRAMs, so that a port
buffer lands right behind its pin:

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - region (um)
   * - ``dmp_*``, ``clk_line``, ``rst_line_n``
     - north
     - x 1,302.93 to 1,556.22, over the input channel
   * - ``liu_*``
     - south
     - x 1,463.42 to 1,596.96, under the output channel
   * - ``clk_core``
     - west
     - y 300.4 to 304.4, the middle of the west band
   * - ``clk_scan``
     - west
     - y 290.4 to 296.4, beside ``clk_core``
   * - ``rst_core_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - y 175.87 to 428.93

Signals route on Metal2 to Metal5 over tracks of 0.48 um across and 0.42 um
up, which match the cells' site and row grid. Placement reserves 30% of
every layer. Global routing reserves 65% of Metal2, which carries most pin
escapes and slows detailed routing when crowded, 50% of Metal3 and 15% of
Metal4 and Metal5.

The power grid has Metal1 rails (0.44 um) along every row and TopMetal1
straps of 2.2 um every 75.6 um, which are the block's supply pins. The
rails connect straight up to TopMetal1, because Metal5 straps over the
standard cells stood in the way of the other net's via stacks. Over each
SRAM, Metal5 straps of 2.2 um every 30 um cross the macro's Metal4 supply
pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) and carry them to TopMetal1.
TopMetal2 is left to the chip. The static IR drop must stay within 36 mV
(3% of 1.2 V) on each rail, fed at the TopMetal1 pins.

The flow estimates wires before extraction with figures fitted to the
extraction that sign-off reads (``flow/parasitics.tcl``): 0.159 to 0.204
fF/um and 0.44 ohm/um on Metal2 to Metal5, 20 ohm a via. Sign-off scales the
extraction's capacitance by 1.12 at the slow corner and 0.88 at the fast
one, and the flow scales resistance and capacitance both by 1.11 and 0.89,
which errs a little to the safe side at each corner. The platform's own
figures read long nets on Metal5 up to 80% light.

After detailed routing and fill, an ECO stage extracts the layout as
sign-off does and times it in both modes at both corners, one corner a
session. Where setup or hold slack is negative, or a slew, capacitance or
fanout limit is broken, it repairs on those parasitics, moves only the new
and resized cells, and routes every signal net again from its guides;
the result must then time clean in the same way. Where nothing misses,
the routed layout passes on unchanged.

A functional change after a release is made on the release's routed
database, and its RTL and test changes are patches in ``eco/`` that the
Makefile applies to a copy of the sources. The patched RTL is synthesized
with the release's settings. ``scripts/eco_cones.py`` then compares the two
netlists register by register: every input of a register, clock gate, SRAM
and output port is simulated on the same random values at the cone leaves
in both, 48 batches of 8,192 values with each leaf biased towards 0 or 1 in
some batches, so that wide decodes are reached too. A register that only
one netlist names is paired with one of the other's when their next states
agree, because synthesis keeps one of two equal registers under either name.
The cones of the inputs that differ are copied into the routed database
under new names (buffers of synthesis left out), and the changed inputs
move onto them. A new register is clocked, reset and scan-chained from its
nearest register of the same clock and reset whose clock leaf has room
under the fanout limit of 8, so the tree gains one sink and no cell. Each new cell starts at the centre of the cells that it
connects, the global placer spreads the new cells with every other cell
locked, and the legaliser places them. Slew, fanout and setup are repaired
on placement estimates. The changed nets are then repaired once more at a
capacitance margin of 40%, with every other net held, because their
placement estimates ran up to 1.73 times light against sign-off's
extraction; this adds buffers on them alone. Logic that drives nothing any
more is removed. Where the change moves the core registers' mean arrival
against an SRAM's clock pins, a buffer of that SRAM's clock padding can
take another master of the same size in its place: release 1.1 does so
for ``wptr_ram``, whose pins the ECO's coupling onto the tree had left
101 ps ahead of the mean (``mk/release.mk``).
The nets whose pins changed lose their wires and are routed globally again,
incrementally, with the flow's layers and capacities. The nine nets of the
clock trunk keep their guides and lose their wires too, because the detailed
router reads kept trunk wires back in a form that extraction misses. Every
other net keeps its wires and guides. The stock detailed-route and fill stages, which
route only what is open or in conflict, and the timing ECO above then
follow. The sign-off equivalence check proves
the final netlist against the patched RTL's netlist, so the simulation only
has to find the changed inputs, and a missed one fails sign-off.

Spare cells
~~~~~~~~~~~

Release 2.0 carries spare cells, so that a later change can be made in the
metal layers alone. They stand in islands of one mix, each a fixed block of
two rows:

.. list-table::
   :header-rows: 1

   * - cell
     - per island
     - row
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - lower
   * - ``sg13g2_tiehi``
     - 1
     - lower
   * - ``sg13g2_tielo``
     - 2
     - lower and upper
   * - ``sg13g2_nand2_2``
     - 2
     - upper
   * - ``sg13g2_nor2_2``
     - 2
     - upper
   * - ``sg13g2_inv_2``, ``sg13g2_inv_4``
     - 1 each
     - upper
   * - ``sg13g2_mux2_2``
     - 1
     - upper

The gates are size 2, because an island can lie 200 um from the logic that a
change reaches, and a size-1 gate drives such a wire slowly. The size-4
inverter can drive a long net, or follow the size-2 one as a buffer. The
flip-flop is the design's own scan flip-flop, so that a register added
later can also be stitched into a chain in metal. An island is 23.52 by
7.56 um with 166.9 um2 of cells. The number of islands is 1% of the
starting cell area divided by that, rounded, so a starting area of
336,000 um2 gives 20 islands and 3,338 um2.

Every input is tied by the island's own tie cells. ``tie_high`` holds the
NAND inputs and the flip-flop's reset (five pins), ``tie_low_0`` the
multiplexer and the flip-flop's clock, data, scan data and scan enable
(seven), and ``tie_low_1`` the NOR and inverter inputs (six), which keeps
every tie cell within the kit's fanout limit of 8. The outputs are open.
The gates and tie cells are dont_touch. The flip-flop is not, because the
tree builder stops on a dont_touch register (ODB-0370), and its tied clock
keeps it off the tree instead. A cell is named after its island and role
(``spare_07_nor_1``), the islands are numbered from west to east, and a tie
net is named after its level (``spare_07_low_0``).

``flow/spare_cells.tcl`` places the islands after global placement and the
scan stitch, so they stay outside the starting cell area and off the
chains. It finds the middle band, the rows and the placed cells by query.
The islands start on an even line along the middle of the band. Then, for
30 rounds, each moves to the centre of the row points nearest to it, in
Manhattan distance, since that is how a wire runs, and the round with the
smallest worst distance is kept. This pulls a few islands into the input
and output channels, which the line leaves farthest. Each island then
takes the spot within 40 um and 8 rows of its target that covers the least
placed cell area (1 um of displacement weighs as much as 2 um2 of
overlap), on two rows that both run its full width, and is fixed there.

We tried the script on the placed 1.0 netlist. It put 16 islands in the
band, 104 to 182 um apart except across the channels, three in the input
channel and one in the output channel. Every point of the rows lay within
212 um of an island centre. Legalization then moved the cells 1% further
in total than without spares (76,986 um against 76,236 um), and the
largest move stayed at 92.8 um. The integration notes list the release's
islands in a table that ``scripts/spare_table.tcl`` writes from the final
database.

The spare cells count neither in the starting cell area of the floorplan
check nor in the standard-cell area of the hold-buffer budget. The
floorplan check and the scan flush name the spare flip-flops, which are on
no chain, and fail on one whose clock is not tied. The clock check leaves
them out of both trees.

Clock trees
-----------

Each functional clock has one tree below its clock mux, and both trees are
built to the same limits at both corners and in both modes: at most 2.7 ns
of insertion delay, and an arrival spread of at most 0.8 ns on ``clk_core``
and 0.5 ns on ``clk_line``, counting any scheduled offset. Arrivals are the
late arrivals at every register and SRAM clock pin, measured from the clock
edge at the pin with one corner loaded.

``u_core_clock_mux`` is fixed right behind the ``clk_core`` pin at the middle
of the west edge. A trunk of ``sg13g2_buf_16``, at most 450 um apart, runs
east along the middle of the core to the centre of the core tree's sinks,
about x = 1,201 um, under a non-default rule of twice the width and spacing.
There the tree builder starts a balanced tree, so that the west and east
ends see the same insertion. A trunk stage costs about 0.16 ns at the slow
corner. The builder clusters at most 8 registers within 60 um at a leaf,
since the kit's fanout limit of 8 holds on clock nets too, and at most 4
clock gates or SRAM clock pins within 150 um. Each of the 144 gated clocks
gets a branch of its own behind its gate, and each gate is placed at the
centre of the registers that it gates, because the kit's only scan clock
gate (``sg13g2_slgcp_1``) is a weak driver.

``u_line_clock_mux`` is fixed behind the ``clk_line`` pin on the north edge,
over the input channel, and its tree clocks only the input registers, the
FIFO's write side and the line synchronizers, all placed in that channel.
``clk_scan`` enters beside ``clk_core`` and reaches the core mux directly,
and it reaches the line mux through a trunk of its own, a few rows under the
core trunk and then up the input channel.

The builder balances a gated branch against a free one only coarsely. After
the tree, every leaf net whose registers or SRAM pins arrive more than 100 ps
ahead of their tree's mean gets one ``sg13g2_buf_4`` in front of those sinks,
for up to six rounds. This brings the SRAM clock pins and the free line
registers up to the mean.

The routed layout (run-14) reads 2.347 ns of insertion on ``clk_core`` and
1.381 ns on ``clk_line`` at the slow corner in func, with spreads of 0.339
and 0.141 ns.

The plan proposed two intentional offsets. Neither is built, because timing
with the tree shows that neither path needs one:

.. list-table::
   :header-rows: 1

   * - offset
     - path it would serve
     - planned (slow, fast)
   * - elastic-store banks' read clocks early
     - bank ``DOUT`` into the V3 capture registers
     - -0.30 ns, -0.15 ns
   * - V1 capture registers early
     - NCO update from the V1 capture to V2
     - -0.25 ns, -0.12 ns

Both served paths meet without an offset on the routed layout: the bank
read keeps +0.999 ns and the NCO update +0.410 ns at the slow corner
(run-14), and ``runs/skew_schedule.rst`` gives every SRAM clock pin and
register group against its plan in both modes at both corners. Every
register, port registers included, is therefore planned at its tree's mean
arrival.

After the tree the constraints are read again with the clocks propagated,
so that port budgets count from the mean clock arrival, and timing is
repaired at both corners at once. Hold is repaired with a margin of 100 ps
after the tree and again after global routing. From release 2.0 a step after
the tree comes first: each endpoint that misses hold with less than 3.5 ns of
setup slack gets delay cells on its short paths' own branches, which take it
to zero hold slack. The hold buffers, the cells of both steps, are held to 8%
of the standard-cell area.

Power
-----

Release 2.0 keeps the function of 1.1 and brings the power on the workload,
as sign-off measures it at the typical corner, from 26.6 mW to the
specification's limit of 23.0 mW or below. In 1.1 the calendar's table reads
took about 7.6 mW, and the 1,655 registers outside clock gates took nearly
all of the 8.18 mW of sequential power and most of the 6.97 mW of the clock
tree. Release 2.0 therefore reads the calendar's tables only for visits that
use the words, and puts the registers that hold their value on most cycles
behind clock gates.

Table reads
~~~~~~~~~~~

In 1.1 every visit read ``nco_state`` A, ``nco_freq`` A and ``wptr_ram`` B at
its E0 edge, although an idle visit writes nothing and sends no beat. In 2.0
the three read enables come from one register, ``lookup_fetch``, which is
set at V0 for a visit when one of these holds:

* The slot is T1, E1 or DS3.
* A status request waits for the slot (``status_busy``, with
  ``waiting_slot`` equal to the slot).
* A status packet for any slot is being collected, or its request is being
  issued (``status_decoding``).

The last case is needed because the fill monitor captures a visit at E3, one
edge after V2. A request whose check byte the decoder takes up to two edges
after the visit's V0 still captures that visit, and its packet is already
being collected at V0, since the decoder takes one byte per cycle at most.
An enable taken from the slot type alone would let such a report carry fill
and frequency words that were never read. The memories, the pipeline depth, the calendar order and the wrappers' pins are
unchanged.

The V1 capture registers take the words only at the edge after an enabled
read, and the visit record's fill, frequency word, event count and gains
follow only such a visit. For an idle visit without a report they keep the
words of the last read visit, which nothing uses. The bench runs four
assertions on this:

.. list-table::
   :header-rows: 1

   * - unit
     - assertion
   * - calendar
     - the V1 capture registers take words only after an edge at which all
       three ports were enabled
   * - calendar
     - a visit that writes ``nco_state`` or sends a beat had its words read
   * - fill monitor
     - a report captures only a visit whose words were read
   * - loop filter
     - a job starts only from a visit whose words were read

On the workload the read enables are high in 61.3% of the cycles instead of
all of them, and 1.4% of the cycles are idle-slot reads for reports.

Clock gates
~~~~~~~~~~~

The gates are those of the configuration table: ``clock_gate``, an
``sg13g2_slgcp_1`` with ``scan_en`` on its test enable, so that scan shift
clocks every register. Every enable is a register output or a few gates of
register outputs, because the gate's clock pin sits early in the tree, and
it is ORed with the inverted core reset. A gate is thus open during reset,
and a simulator that acts on a reset only at its falling edge still clears
the registers behind it from any start state.

An enable is high at every edge at which a register behind the gate takes a
new value in 1.1. Where the enable is wider, the register keeps its own load
condition. The calendar's later stages (V1 words, visit values, V3 store
words and bit places) are the exception: in 1.1 they took unused words on
visits that did not need them, and in 2.0 they keep their old values
instead, so what reaches the ports is unchanged.

We chose the groups from a run of the workload on 1.1 that counted, for
every register group, the cycles in which its value changed. The saving of
a group is estimated as its flops times 4.3 uW times the share of cycles
with the gate closed. The 4.3 uW per flop at 115 MHz is 2.5 uW inside the
flop (0.0108 pJ per clock edge with D equal to Q, typical Liberty) and
1.8 uW for its share of the tree (its 2.9 fF clock pin and wire on the leaf
net, and an eighth of a leaf buffer). A gate costs about 2.5 uW, open or
closed. The area is estimated as 30.8 um2 per gate and a few gates of
enable logic, less about 12 um2 for every hold multiplexer that goes away.

.. list-table:: Clock-gated groups, estimates
   :header-rows: 1

   * - unit
     - registers
     - flops (gates)
     - enable
     - open on the workload
     - saving
     - area
   * - calendar
     - next-slot ring and gathered settings, per 16 slots
     - 248 (8)
     - slot counter in the group or in the two slots before it
     - 14.1%
     - 920 uW
     - +410 um2
   * - calendar
     - seed flags, per 64 entries
     - 128 (2)
     - ``seed_set`` or ``lookup_seed``
     - 0.2%
     - 550 uW
     - +70 um2
   * - calendar
     - bypass words
     - 36 (1)
     - ``wptr_write`` or ``freq_write``
     - 14.4%
     - 130 uW
     - +35 um2
   * - calendar
     - V1 words, then the visit values
     - 138 (2)
     - ``read_fetch``, then ``capture_fetch``
     - 61.3%
     - 230 uW
     - +70 um2
   * - calendar
     - V3 store words and bit places
     - 131 (1)
     - a beat is due
     - 50.4%
     - 280 uW
     - +35 um2
   * - fill monitor
     - slip and overflow alarms, per 32 entries
     - 256 (4)
     - a slip, a waiting request or a clear
     - 6.0%
     - 1,030 uW
     - +130 um2
   * - fill monitor
     - report
     - 47 (1)
     - capture
     - 0.1%
     - 200 uW
     - -530 um2
   * - loop filter
     - visit record
     - 32 (1)
     - sweep running
     - 8.7%
     - 130 uW
     - +45 um2
   * - loop filter
     - sweep counters and the job registers of steps 1 to 6
     - 217 (7)
     - frame end or hit, hit, and each job step
     - 0.9% at most
     - 930 uW
     - -2,360 um2
   * - decoder
     - packet fields and command
     - 86 (1)
     - a byte taken outside a flush
     - 0.8%
     - 370 uW
     - +40 um2
   * - writer
     - C0, C1, pointer write and store write registers
     - 97 (4)
     - each stage's own load, or the sweep
     - 14.4%
     - 360 uW
     - -1,020 um2

Together the gates cover 1,416 flops with 32 gates and save an estimated
5.0 mW after their own 0.08 mW. The table reads save about 7.6 mW times
38.7%, or 2.9 mW, for three more flops and a slot compare (about
+220 um2). That puts the workload at an estimated 18.6 mW, which the
sign-off measurement of the routed 2.0 database replaces.

A synthesis of the patched RTL with Yosys against the slow Liberty (flat,
plain flip-flops, SRAMs as black boxes) gives 256,855 um2 of cells against
259,061 um2 for 1.1, or 2,206 um2 less. By unit, with the hierarchy kept:

.. list-table:: Cell area by unit, synthesis at the slow corner
   :header-rows: 1

   * - unit
     - 1.1
     - 2.0
     - change
   * - calendar (with its NCO update)
     - 64,185 um2
     - 65,350 um2
     - +1,165 um2
   * - fill monitor
     - 28,449 um2
     - 27,714 um2
     - -735 um2
   * - loop filter
     - 27,411 um2
     - 25,100 um2
     - -2,311 um2
   * - decoder
     - 10,654 um2
     - 10,650 um2
     - -4 um2
   * - writer
     - 12,170 um2
     - 11,138 um2
     - -1,032 um2

FIFO overflow clear
-------------------

Release 2.1 keeps the function of 2.0, except that every applied clear
alarms packet also clears the FIFO overflow alarm (interface specification,
section FIFO overflow alarm). Up to 2.0 the alarm is the line side's sticky
flag as ``u_overflow_sync`` delivers it, so only a reset can clear it.

The clear is decided on ``clk_core`` and the overflow happens on
``clk_line``, so the change crosses clocks. The FIFO overflows only while
the core takes no words (the testbench holds ``clk_core`` to make it), and
when the clock returns the queued configuration bytes are decoded one per
cycle. Two simple schemes fail there. A clear carried to ``clk_line`` as a toggle
loses two clears decoded four cycles (34.8 ns) apart, because the toggle can
be back before the next ``clk_line`` edge, and a status request decoded right
behind a clear is captured before the flag's fall has come back (a round
trip of 120 to 190 ns). A line flag turned into an event toggle loses an
even number of overflowing pushes made while ``clk_core`` is held, since the
core samples nothing until the clock returns, and the toggle's return to 0
at a line reset reads as a new event (design review, section Release 2.1:
FIFO overflow clear).

So we keep the sticky alarm in the core, where a clear acts at its own edge
and a later report sees it, and carry overflow events from the line side as
a flag that is held until the core acknowledges it. The registers, in
``u_in_port``, take these values at each edge outside reset, where
``push && full`` is a word that finds the FIFO full:

.. list-table::
   :header-rows: 1

   * - register
     - clock, reset
     - next value
   * - ``u_line_input.overflow`` (the flag)
     - ``clk_line``, line reset
     - ``!overflow_ack && (overflow || pending || (push && full))``
   * - ``u_line_input.pending``
     - ``clk_line``, line reset
     - ``overflow_ack && (pending || (push && full))``
   * - ``u_overflow_ack_sync`` (output ``overflow_ack``)
     - ``clk_line``, none
     - ``overflow_seen`` through two stages
   * - ``u_overflow_sync`` (output ``overflow_core``)
     - ``clk_core``, core reset
     - the flag through two stages
   * - ``overflow_seen`` (the acknowledge)
     - ``clk_core``, core reset
     - ``overflow_core``
   * - ``fifo_overflow`` (the alarm)
     - ``clk_core``, core reset
     - ``line_active && ((overflow_core && !overflow_seen) || (fifo_overflow && !clear_alarms))``

A rise of ``overflow_core`` that ``overflow_seen`` has not yet followed is
one event, and it sets the alarm at the third core edge after the flag rose.
The event term wins over the clear, because an overflow that meets a clear
at one edge is the newer of the two. Once the acknowledge is back on the
line side the flag falls, and it stays low until the acknowledge has fallen
too, so the core sees every rise as a steady level. An overflow while the
flag is up merges into it. One that comes while the acknowledge is high
cannot merge, because the core may already have taken the flag and cleared
the alarm since, so ``pending`` keeps it and raises the flag again once the
acknowledge has fallen. With ``clk_core`` running, the flag stays up for
three ``clk_line`` cycles and a whole handshake takes six. While
``clk_core`` is held the acknowledge cannot change, so any number of overflowing pushes
merge into one flag. The alarm is set at the third edge after the clock
returns, before the core can decode any byte pushed during the hold.

Either reset clears the alarm, and no reset sets it. The alarm is held
clear while ``line_active`` is low, so a line reset clears it within three core edges, and the flag's
own clear at ``clk_line`` edge 3 is a fall, which is no event. A core reset
clears the synchronizer, the acknowledge and the alarm at once, and the line
side, which samples ``rst_core_n`` too, clears the flag and ``pending`` at its
edge 3, inside the four ``clk_line`` cycles of the minimum reset. The
acknowledge synchronizer has no reset, like the other synchronizers into
``clk_line``, and follows ``overflow_seen`` down.

The change adds five flip-flops (``pending``, two acknowledge stages,
``overflow_seen`` and the alarm register behind ``u_overflow_sync``) and a
few gates, and one crossing, the acknowledge from ``clk_core`` to
``clk_line``. The flag and the acknowledge are declared to sign-off as
two-flop synchronizer crossings, because each is a level that changes only
after the other side has followed its last change and then holds. Both
paths fall under the existing 8.70 ns maximum delay between the two clocks,
so the constraints do not change.

Layout of release 2.1
~~~~~~~~~~~~~~~~~~~~~

Release 2.1 is a metal-only change of the routed 2.0 database, in which the
new registers and gates are spare cells of 2.0 connected in metal. No cell
is added, removed, resized or moved, so the base layers, the pins and the
outline are those of 2.0. ``flow/fifo_clear/eco.tcl`` finds every object by
query and stops if the 2.0 netlist differs from what it expects.

The line-side logic lies with the FIFO in the east of the middle band
(x = 1,950 to 2,250 um), not in the input channel, so its islands are the
ones nearest the line flag. Five islands are used, each for one flip-flop
and some of its gates:

.. list-table::
   :header-rows: 1

   * - island
     - flip-flop
     - gates
     - clock leaf
   * - ``spare_16``
     - ``pending``
     - the pending flag's next state, and the reset and pending term of the line flag
     - line, free-running
   * - ``spare_17``
     - acknowledge, first stage
     - the line flag's next state
     - line, free-running
   * - ``spare_18``
     - acknowledge, second stage
     - none
     - line, free-running
   * - ``spare_15``
     - ``overflow_seen``
     - the overflow event
     - core, free-running
   * - ``spare_09``
     - the alarm
     - the clear and the line reset term
     - core, free-running

Each used flip-flop takes its clock from the nearest free-running leaf of
its domain with fewer than eight sinks, so that the kit's fanout limit
holds. The core ones take the core reset from the nearest reset net with
room, and the line ones keep their reset pins tied, since the line domain
resets through D. Every used flip-flop takes its scan enable from a net of
the scan enable's buffer tree with room and joins a chain of its own
domain: the line ones follow the line flag on chain 0, the acknowledge
follows the core's synchronizer, and the alarm joins the nearest core link
away from any synchronizer. The alarm register drives the net that the
status report reads, which the synchronizer's second stage drove in 2.0.

Where it has a choice, the ECO connects only to nets without wires above
Metal3, and the nets whose pins change are routed globally on Metal2 and
Metal3. The detailed router still rewrites several hundred neighbouring
nets where it repairs the released wires that it reads back, so Via3,
Metal4, Via4 and Metal5 change as well; TopMetal1, TopMetal2 and their vias
do not (``runs/eco-04-fifo-clear.rst``). The clock trunk nets are routed
again from their guides, as in the ECO of release 1.1, since their wires
read back by the router lose parasitics in extraction.

Antenna diodes at the SRAMs
---------------------------

Release 2.2 keeps the function, ports, pins, outline and cell places of
2.1 and adds antenna diodes at the SRAMs, as an ECO on the routed 2.1
database (``flow/diodes/eco.tcl``, ``mk/diodes.mk``). Its sign-off
configuration is ``signoff/dsync_diodes.toml``.

The wafer is etched one metal at a time, and while a metal is etched a gate
is protected only by a diode or a driver's diffusion that the metal joins to
it through that layer and those below. The SRAM's abstract stops at its
pins: it gives each input pin the gate area and the metal area behind it,
and each output pin its driver's diffusion, as figures on the pin's layer.
The flow's antenna check and its repair work from those figures. The
stricter antenna check below reads the GDS with the SRAMs' own metal and
gates in place, and on 2.0 and 2.1 it marks twelve gates inside four SRAMs,
in pairs at six points by the SRAMs' input pins, at ratios of 205 to 262
against the limit of 200, on Metal3 and Metal4
(``runs/antenna-01-sram-diodes.rst``).
The SRAM's own metal takes up to 41% of that limit by the abstract's
figures (an ``ANTENNAMAXAREACAR`` of 82.4), so a route that climbs above
the pin's layer on its way from the driver leaves little room. A gate that
an SRAM output drives is in the same place as an SRAM input, since the
output's driver lies inside the macro and joins the route only at the pin.

So the ECO puts one ``sg13g2_antennanp`` (2.0 um2 of diffusion) beside each
SRAM input that logic drives and beside each gate on a net that an SRAM
output drives, and routes those nets again from scratch, so that each diode
joins its net on the lowest layers next to its pin or gate. An input that a
tie cell drives gets none: the flow gives each such pin a tie cell of its
own, whose output is a diffusion joined from Metal1 up.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - SRAM inputs driven by logic, each with a diode
     - 415 (``A_`` and ``B_`` address, data, bit mask, enables and clocks)
   * - SRAM inputs driven by a tie cell of their own
     - 1,399 (the BIST inputs, ``A_DLY`` and ``B_DLY``, the bit masks and data bits that are held constant, and a few address bits and enables)
   * - gates on SRAM outputs, each with a diode
     - 195
   * - diodes placed, distance from the place asked
     - 610, 3.3 um on average and 16.1 um at most
   * - buffers beside an SRAM for the slew
     - 1, on ``es_bank0.read_b``
   * - nets routed again
     - 533: the 523 nets that gain a diode, the buffer's new net and the nine clock nets under the trunk rule, which are routed again from their guides as in the ECOs of 1.1 and 2.1

A diode for an input is asked for in the first row beyond the SRAM's
keep-out at the pin's x, and one for a gate at the gate's right edge. Only
the diodes are legalized: every other placed cell is locked around the
legalizer and placed again afterwards, and a diode that lands more than 40 um
from its place stops the ECO. The fill is taken out before legalization and
placed again after routing. The flow's antenna repair then runs on the new
wires as it does after its own detailed route.

The diodes add load to nets that drive SRAM inputs, whose slew limit at the
slow corner is 0.5952 ns. ``es_bank0``'s ``B_MEN`` and ``B_REN`` share one
``a21oi_1`` with no room beside it to grow, and with their diodes sign-off's
extraction read 0.602 ns there. So an SRAM input whose slew on placement
estimates, diodes included, is over 0.50 ns gets a ``sg13g2_buf_2`` beside
the SRAM that drives the net's SRAM pins and their diodes, while the old
driver drives the buffer alone; the estimates read 0.557 ns on those two
pins and at most 0.43 ns on any other. The ECO stage of the flow
(``mk/eco.mk``) then times the result at sign-off's parasitics in both modes
and at both corners, and passes it on unchanged when nothing misses.
Should it find a miss, its repair would count each diode as fanout, where
the kit's limit of 8 is meant for logic loads, and split the SRAMs'
bit-mask nets with buffers that can part a diode from its pin; the
stricter antenna check on the final GDS would show any fault that this
leaves.

The stricter antenna check, ``make antenna-strict``, runs the kit's antenna
deck with two changes, written at run time from the kit's deck by
``scripts/antenna_deck.py``: a metal counts as zero for a gate only where a
diode of more than 0.16 um2 joins the gate through that metal and those
below, and every gate is held to the limit without a diode (200 for the
metal, summed from Metal1 up). ``scripts/antenna_report.py`` fails on any
marker and names the instance that holds each marked gate.

Release 3.0
-----------

A second chip also demaps one STM-1, and it has room for this block only in
a slot of about 2:1, with the demapper to the west, the line-interface block
to the east and the chip's clock and test spine along the south side.
Release 3.0 is the block for that chip. Its function is that of release 2.1.
The RTL is 1.0's with the patches of 1.1, 2.0 and 2.1 applied to a copy, and
every limit of this specification and the power goal of 2.0 hold. The
outline, the pins and the base layers are new, and the layout is built
afresh from synthesis with the settings of 2.0. The earlier releases must
still rebuild byte for byte, so every setting and hook of 3.0 lives in its
own flow variant, ``outline_2to1`` (``flow/outline_2to1/config.mk``). What
is not described here is as in release 2.0.

Outline
~~~~~~~

The die must hold the starting utilization of 52% with an aspect of 1.95 to
2.05 and an area of at most 1,445,000 um2, the die-area goal of the 2:1
outline. The 3.0 netlist asks for a core of 1,343,000 um2:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells after synthesis, ABC buffers removed
     - 268,566 um2
   * - scan flip-flops in place of plain ones (3,759)
     - +54,563 um2
   * - tie cells, one for each constant SRAM pin
     - +12,708 um2
   * - starting cell area
     - 335,836 um2
   * - core at 52%
     - 335,836 / 0.52 + 697,161 = 1,343,000 um2

With the margins of the 4:1 outline (17.76 and 18.90 um), an exact 2:1 die
of that core is 1,694.58 by 847.29 um, or 107.08 pairs of rows. The core
height comes in whole pairs of rows, so an exact 2:1 die misses either 52%
or the goal. Rounding the height up to 108 pairs and taking the width from
the aspect, as the 4:1 outline script does, gives a die of 1,708.80 by 854.28 um
(1,459,794 um2), and rounding it down gives 52.2%. We therefore try the
height at the two whole numbers of row pairs around the 2:1 solution, take
for each the fewest whole sites of width that hold the starting cell area at
52%, and keep the smaller die:

.. list-table::
   :header-rows: 1

   * - row pairs
     - core (um)
     - die (um)
     - die area
     - aspect
   * - 107
     - 1,660.32 x 808.92
     - 1,695.84 x 846.72
     - 1,435,902 um2
     - 2.003
   * - 108
     - 1,644.96 x 816.48
     - 1,680.48 x 854.28
     - 1,435,600 um2
     - 1.967

The die of 108 pairs is 302 um2 smaller, so the block is 1,680.48 by
854.28 um, 9,400 um2 within the goal, with its core from (17.76, 18.90) to
(1,662.72, 835.38) um and a starting utilization of 52.0%. The aspect is
1.967 rather than 2, inside the band. ``flow/outline_2to1/outline.tcl``
prints this derivation for each netlist, after the 4:1 derivation of
``flow/outline.tcl``, whose die it replaces.

The floorplan check derives from the goal the largest starting cell area
that the outline can take. At each number of row pairs it finds the widest
die of whole sites within the goal and the aspect band. 108 pairs give the
largest core, 1,655.52 by 816.48 um (1,351,699 um2) in a die of 1,691.04 by
854.28 um, because 107 pairs give 1,351,608 um2 and 109 pairs fit the goal
only below 1.95:1. The ceiling is therefore (1,351,699 - 697,161) x 0.52 =
340,360 um2. The placed netlist, port buffers included, starts at
336,404 um2, 3,956 um2 below it. On the 2:1 outline the check holds the die
to the aspect band and the goal, and the starting cell area to this ceiling.

Floorplan
~~~~~~~~~

The data flow now runs west to east along the long side. It goes from the
demapper pins through the input channel (line input, FIFO, decoder,
configuration table and writer) to the elastic store, and from the
calendar's read side through the NCO pair to the output registers at the
east pins. The eight SRAMs are 4,221 um wide side by side, and the four
banks alone are 1,610 um wide, or 1,640 um of the core's 1,645 um with a
keep-out between neighbours, so no arrangement keeps every SRAM on a core
edge. An SRAM away from the core edges cuts the placement area, so each
one's pin edge must face placement area. No SRAM is turned by 90 degrees, because
the Metal5 straps of the grid must cross its Metal4 supply pins.

We compared three arrangements on paper before the first placement.
``runs/place-06-outline-2to1.rst`` gives each with the full table of
figures. These decided:

.. list-table::
   :header-rows: 1

   * - arrangement
     - V1 adder pin distance
     - narrowest passage to the south edge
     - free area after keep-outs
     - global-route overflow
   * - A, banks two by two in the west, ``nco_state``, ``nco_freq`` and
       ``loop_ram`` stacked in the east
     - 330 to 447 um
     - 84.0 um (35.3 um across)
     - 563,005 um2
     - 1,562
   * - B, banks in a row on the north edge, the NCO pair on the south
       edge, ``wptr_ram`` and ``loop_ram`` inside
     - 377 to 493 um
     - 178.9 um
     - 564,966 um2
     - 0
   * - C, banks two by two in the west, the NCO pair face to face at the
       east end of both edges, ``wptr_ram`` and ``loop_ram`` back to back
       in the west band
     - 773 to 889 um
     - 116.9 um
     - 566,561 um2
     - not placed

The free area hardly differs, so the V1 adder and the passages decided. A
has the shortest V1 pairs and was placed first. Its global route ended with
1,562 overflows, over ``loop_ram``, along the 35 um passage beside it and over
``es_bank3``, where the scan and reset nets from the south pins cross to the
west. Its east tower of three SRAMs closes the passages from the east band
to the V1 band and the west, and ``loop_ram`` is 81 um wider than the NCO
macros above it. C puts the V1 pairs twice as far apart as B and the 4:1
floorplan, and its two interior SRAMs take most of the area within 100 um
of the west banks' pins, so it was not placed. We built B. It keeps the V1
distances of the 4:1 floorplan and routes globally without overflow. Its
cost is the writer's run to the far banks, up to 1,389 um to ``es_bank3``
against 589 um in A, which the writer can afford, because its store and
pointer writes leave registers and have a whole cycle.

The banks stand on the north edge, pins down, one keep-out (10 um) apart
from the west end of the core, so no strip is left between them. The NCO
pair stands side by side on the south edge, pins up, as in the 4:1
floorplan, and the V1 adder lies over the junction of the two read ports.
``wptr_ram`` and ``loop_ram`` stand inside, pins down, 130 um above the NCO
pair, so the V1 band between them carries the calendar's V1 stage, which
reads ``wptr_ram`` every cycle for the fill, and the NCO update.
``loop_ram`` is centred over ``nco_freq``, whose port B the loop filter
writes, and ``wptr_ram`` stands west of it across a passage of 150 um.

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - pins
     - x (um)
     - y (um)
   * - ``es_bank0``
     - R0
     - south edge
     - 17.76 to 420.37
     - 615.61 to 835.38
   * - ``es_bank1``
     - R0
     - south edge
     - 430.37 to 832.98
     - 615.61 to 835.38
   * - ``es_bank2``
     - R0
     - south edge
     - 842.98 to 1,245.59
     - 615.61 to 835.38
   * - ``es_bank3``
     - R0
     - south edge
     - 1,255.59 to 1,658.20
     - 615.61 to 835.38
   * - ``wptr_ram``
     - R0
     - south edge
     - 129.12 to 549.07
     - 285.87 to 422.84
   * - ``loop_ram``
     - R0
     - south edge
     - 699.36 to 1,483.84
     - 285.87 to 404.65
   * - ``nco_state``
     - MX
     - north edge
     - 17.76 to 720.59
     - 18.90 to 155.87
   * - ``nco_freq``
     - MX
     - north edge
     - 740.59 to 1,443.42
     - 18.90 to 155.87

The middle band under the banks is 192.8 um high over ``wptr_ram`` and
211.0 um over ``loop_ram``. It takes the bank read capture, which has every
bank's data pins within 11 um of free rows, and the calendar's read side.
The input channel lies behind the west pins, at the west end of the middle
band and in the 111 um beside ``wptr_ram``. The passage between the interior
SRAMs and the 179 um east of ``loop_ram`` join the middle band to the V1
band. The area east of the NCO pair and under ``loop_ram`` holds the output
registers at the east pins and the core clock mux at the south pins.

Every SRAM has a hard keep-out of 10 um, clipped to the core, as in 2.0.
The rows beside the SRAMs and their keep-outs give 564,966 um2 of placement
area, which the placed netlist's 336,404 um2 fills to 59.5%. With 2.0's
final standard-cell area (414,505 um2) as an estimate of what the tree,
repair and hold buffers add, the fill reaches about 73.4%.
``flow/outline_2to1/macros.tcl`` finds the SRAMs by master and name and
stops if one is missing, if the bank row is wider than the core or if two
SRAMs stand closer than a keep-out. On the 2:1 outline the floorplan check
holds that no SRAM is turned, that each pin edge faces rows just past its
keep-out, and that no SRAM or row lies inside another SRAM's keep-out. The
row order, channels and middle band of the 4:1 outline are not judged
there.

Pins
~~~~

Each pin region ends twice the keep-out (20 um) short of the SRAM or core
edge that bounds it, so that a port buffer lands right behind its pin.
Within a region the pin placer chooses the order. ``clk_scan`` stands just
west of ``clk_core``, because both feed the core clock mux.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - region (um)
   * - ``dmp_*``, ``rst_line_n``
     - west
     - y 175.87 to 595.61, between the NCO pair and the banks
   * - ``clk_line``
     - west
     - y 383.74 to 387.74, the middle of that region
   * - ``liu_*``
     - east
     - y 38.90 to 265.87, under ``loop_ram``
   * - ``clk_core``
     - south
     - x 1,551.07 to 1,555.07, the middle of the south region
   * - ``clk_scan``
     - south
     - x 1,541.07 to 1,547.07
   * - ``rst_core_n``, ``test_mode``, ``scan_en``, ``scan_in*``, ``scan_out*``
     - south
     - x 1,463.42 to 1,642.72, east of the NCO pair

Clock trees
~~~~~~~~~~~

``u_core_clock_mux`` is fixed behind the ``clk_core`` pin on the south edge.
A trunk of ``sg13g2_buf_16`` under the ``clock_trunk`` rule runs north from
it through the passage east of ``loop_ram`` to the middle of the band under
the banks (y = 519 um), then west to the centre of the core tree's sinks,
where the tree builder starts a balanced tree. The trunk turns a corner,
so its buffers stand up to 600 um apart rather than 450 um. At 450 um it
took five buffers where 2.0's straight trunk took four, and the core
insertion after the tree was 2.93 ns against 2.65 ns.

``u_line_clock_mux`` is fixed behind the ``clk_line`` pin on the west edge,
and its tree clocks the line input, the FIFO's write side and the line
synchronizers, all behind the west pins. ``clk_scan`` reaches the core mux
at its pin and the line mux through a trunk of its own. Its first buffer
stands 25 um west of the pin and six rows up, clear of the core mux, and
the trunk runs north beside the core trunk to six rows under it, then west
to the line mux's column and down to the mux. The muxes and trunk buffers
are legalized and then fixed.

Release 2.0 splits a clock gate whose registers span more than 500 um in x
into copies, each of which clocks an equal share of the registers and
stands at their centre. 3.0 splits at 250 um. On the first tree of the
placed design, the fill monitor's four alarm gates clocked 65 registers
each, which the fanout split put a level deeper, and their leaves hung
under full parents, where no lift of the tree steps can take them. They
ended the core tree at 2.80 ns, 0.42 ns after its mean and over the
insertion limit of 2.7 ns. Split at 250 um, the gates give 41 copies
instead of 14, and the core tree ended at 2.54 ns with a spread of
0.26 ns. The other tree steps are those of 2.0.

Closure
~~~~~~~

Releases 2.0 and 2.1 met setup by only 0.059 and 0.056 ns. 3.0 is a new
placement, so it aims at 1.0's +0.384 ns at the slow corner in func. This
is an aim and not a limit. The tree's repair works to a setup margin of
0.45 ns on the flow's estimates, because at 2.0's 0.05 ns it stopped at
+0.049 ns.

Sizing recovery (``flow/power/recover.tcl``) is a stage of the chain, after
the timing ECO. It sizes cells down on paths with setup slack at sign-off's
parasitics of both corners, routes again and repeats the ECO's timing, and
its result is the routed database. Its setup margin is the aim, 0.384 ns,
so it takes only slack above the aim. At the 0.20 ns of 2.0's trial it would
size down the worst path as well and leave it near +0.20 ns, for a saving of
about 0.12 mW against about 10 mW of margin on the power goal.

Routing
~~~~~~~

The tree's nets above the leaves carry spacing rules of the tree builder
(``CTS_NDR_*``, default width and twice the spacing). Once detailed routing
is done, ``flow/outline_2to1/route_rules.tcl`` takes these rules off the
routed nets, and it keeps any rule that widens a wire, which is the
``clock_trunk`` rule alone. The router draws the pin via and stub of such a
net at the default rule with a taper mark, but when it reads a routed net
back it skips those marks and checks every pin via at twice the spacing. A
later ECO on the database would then find violations at nearly every clock
pin and rewrite the tree and its neighbours. With the routing of the 2.1
ECO and no edit, 2.0's database showed 2,697 violations in the first pass,
and with the rules off it showed 69 and changed 26 nets
(``runs/eco-05-noedit.rst``). The rules only steer the router, and
extraction reads the shapes, which do not change.

Spare cells
~~~~~~~~~~~

3.0 carries islands of 2.0's mix. Their number is 1% of the starting cell
area over an island's 166.9 um2, as in 2.0, which gives 20 islands
(3,338 um2) on the placed netlist's 336,404 um2. They are
placed after global placement and the scan stitch by
``flow/outline_2to1/spare_cells.tcl``, which works on the free area of this
floorplan. The first two islands are anchored, one beside the line logic
and one beside the FIFO's core side (the registers of ``u_in_port.u_fifo``
and ``u_in_port.u_pop`` on the core tree), each at the register of its group
nearest the group's median, so that a change on either side of the FIFO
finds spares beside it. 2.1 had to take its line-side spares from islands
away from the input channel. The other islands are spread from the anchors
over the free area, each next one at the point farthest from all before it,
and then moved for 30 rounds towards the centre of the row points nearest
to each, with an anchor kept on a register of its group. The round with the
smallest worst distance is kept.

A free island with no free-running core register (one whose clock passes
no gate) within 120 um then moves to the nearest one, if that lies within
300 um, so that the tree step below can give it a core leaf. On the first
tree six of the 20 islands had none within reach. Each island then takes
the free spot near its target as in 2.0.

The islands go in before the tree, so the tree builder does not know them,
and a used spare flip-flop needs a free-running leaf of its domain nearby
with room under the fanout limit of 8. After 2.0's repair of the tree,
``flow/outline_2to1/spare_leaves.tcl`` looks at each island for each
domain. A free-running leaf with at most 5 sinks within 160 um of the
island's centre serves as it is. Otherwise a new ``sg13g2_buf_4`` leaf is
placed at the island's centre, on the input net of the nearest
free-running buffer leaf whose input net drives fewer than 8 pins and whose
nearest sink lies within 160 um, and that one sink moves to the new leaf.
The new leaf so sits at the old leaf's level, and the script stops if a
moved sink changes its depth in the tree. Every island should get a core
leaf, and a line leaf only where line registers lie within 160 um, because the
line domain lives behind the west pins, and a line leaf far from it would
stretch the line tree across the core for a change that cannot need it.
The new leaves are named ``island_leaf_NN_core`` and
``island_leaf_NN_line``, since the floorplan, clock and hold-buffer checks
take every ``spare_`` instance for a spare cell. An island with no
free-running core register within 160 um gets no core leaf, and the check
below fails it.

The reach of 160 um keeps the load that three spare sinks add to an
``sg13g2_buf_4`` leaf from moving its own sinks by more than 0.05 ns at the
slow corner, half of the leaf padding's tolerance. At 1.27 ns/pF that
allows 39 fF, less 8 fF for three clock pins, or 31 fF, which is 168 um of
clock wire at 0.184 fF/um. With a reach of 400 um the moved sinks arrived
up to 0.34 ns later and the core tree ended at 2.69 ns. The spare-leaves
check (``scripts/spare_leaves.tcl``) holds the database after the tree to
these rules.
