Interface specification
=======================

Aizawl-DSYNC takes tributary bytes from the demapper on ``clk_line`` and
delivers each tributary as a smooth bit stream to the line-interface block on
``clk_core``. This page gives everything that is seen at the ports: the
signals, the configuration packets, the beats on the output bus, the resets
and what happens where two requests meet on one resource. A testbench is
written from this page and the arithmetic in the specification, section Loop
filter. Release 2.2 changes only the layout of 2.1, so what this page says of
release 2.1 holds for 2.2 as well.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_line``
     - in
     - 1
     -
     - demapper byte clock, 19.44 MHz
   * - ``rst_line_n``
     - in
     - 1
     - async
     - line-domain reset, active low
   * - ``dmp_valid``
     - in
     - 1
     - ``clk_line``
     - a byte is present on ``dmp_data``
   * - ``dmp_data``
     - in
     - 8
     - ``clk_line``
     - tributary byte or configuration byte
   * - ``dmp_tag``
     - in
     - 7
     - ``clk_line``
     - tributary number, or byte index of a configuration packet
   * - ``dmp_pjust``
     - in
     - 1
     - ``clk_line``
     - positive justification: one byte of the tributary was left out
   * - ``dmp_njust``
     - in
     - 1
     - ``clk_line``
     - negative justification: the byte on ``dmp_data`` is an extra byte
   * - ``dmp_cfg``
     - in
     - 1
     - ``clk_line``
     - the byte belongs to a configuration packet
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 115 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core-domain reset, active low
   * - ``liu_valid``
     - out
     - 1
     - ``clk_core``
     - a beat is present
   * - ``liu_status``
     - out
     - 1
     - ``clk_core``
     - the beat is a status beat
   * - ``liu_slot``
     - out
     - 7
     - ``clk_core``
     - tributary number of a data beat, or status payload
   * - ``liu_count``
     - out
     - 2
     - ``clk_core``
     - number of valid bits of a data beat (1 to 3), or high bits of the status index
   * - ``liu_bits``
     - out
     - 3
     - ``clk_core``
     - the bits of a data beat, oldest in bit 0, or low bits of the status index
   * - ``clk_scan``
     - in
     - 1
     -
     - scan clock, 25 MHz, replaces both clocks when ``test_mode`` is 1
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - ``clk_scan``
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - ``clk_scan``
     - scan chain inputs, chain 0 in the line domain
   * - ``scan_out``
     - out
     - 8
     - ``clk_scan``
     - scan chain outputs

The output bus is 14 bits wide: ``liu_valid`` and 13 bits of beat
(1 + 7 + 2 + 3).

Tributaries and slots
---------------------

The block serves up to 128 tributaries, one per calendar slot. A slot has one
of four types.

.. list-table::
   :header-rows: 1

   * - type
     - code
     - tag range
     - line rate
     - store
   * - idle
     - 0
     -
     -
     -
   * - T1
     - 1
     - 0 to 83
     - 1.544 Mbit/s
     - 32 bytes (256 bits)
   * - E1
     - 2
     - 0 to 62
     - 2.048 Mbit/s
     - 32 bytes (256 bits)
   * - DS3
     - 3
     - 0 to 2
     - 44.736 Mbit/s
     - 896 bytes (7,168 bits)

A T1 or E1 with tag ``t`` lives in slot ``t``. DS3 ``k`` owns the 28 slots
``k + 3j`` (``j`` = 0 to 27), and its bytes carry the tag ``k``. Each of the
three groups of slots (slot number modulo 3) can carry one DS3 or T1 and E1
tributaries, so the block also serves mixed loads such as one DS3 and 56 T1.
Slots 84 to 127 are always idle for DS3 and T1 and slots 63 to 127 for E1, but
any slot below 128 can be configured as T1 or E1. The tributaries must fit
one STM-1, as the groups above allow. A larger load can keep every output
cycle busy (at 96 slots, 84 T1 and 12 E1), and a status report then waits
until a slot is set idle.

Input bus
---------

The demapper drives ``dmp_*`` on ``clk_line``. A byte is present when
``dmp_valid`` is 1. The bus carries three kinds of beats.

.. list-table::
   :header-rows: 1

   * - kind
     - ``dmp_valid``
     - ``dmp_cfg``
     - ``dmp_pjust``
     - ``dmp_njust``
     - meaning
   * - data
     - 1
     - 0
     - 0
     - 0
     - one byte of tributary ``dmp_tag``
   * - positive justification
     - 0
     - 0
     - 1
     - 0
     - tributary ``dmp_tag`` left out one byte here
   * - negative justification
     - 1
     - 0
     - 0
     - 1
     - ``dmp_data`` is an extra byte of tributary ``dmp_tag``
   * - configuration
     - 1
     - 1
     - 0
     - 0
     - one byte of a configuration packet

Any other combination with ``dmp_valid`` or a flag high is taken as follows:
``dmp_cfg`` with ``dmp_valid`` makes a configuration byte and the
justification flags are ignored. ``dmp_cfg`` counts only with ``dmp_valid``.
Otherwise each flag acts alone, and the beat is one FIFO word: ``dmp_valid``
carries the byte, ``dmp_pjust`` counts -1 and ``dmp_njust`` +1 on the event
count, and both together count 0. The first bit in time of a tributary byte
is ``dmp_data[7]``.

A data or justification beat for a tag whose slot is idle, for a DS3 tag
above 2, or for a tag of ``SLOTS`` or more, is dropped. A tag of 84 or more
with a T1 or E1 type is served like any other slot. Beats are taken at up to
one per ``clk_line`` cycle, which is more than three full loads can offer
(16.8 Mbyte/s at most for three DS3).

Configuration packets
---------------------

A configuration packet is four bytes with ``dmp_cfg`` and ``dmp_valid`` high,
carrying their index 0 to 3 in ``dmp_tag[1:0]``. Other beats may come between the
bytes of a packet.

.. list-table::
   :header-rows: 1

   * - index
     - bits
     - field
   * - 0
     - 7:6
     - opcode: 0 set type, 1 set gains, 2 status request, 3 clear alarms
   * - 0
     - 5:4
     - type (set type)
   * - 0
     - 3:0
     - leak rate (set type, set gains)
   * - 1
     - 6:0
     - slot; bit 7 must be 0
   * - 2
     - 7:4
     - proportional shift ``kp``
   * - 2
     - 3:0
     - integral shift ``ki``
   * - 3
     - 7:0
     - check: byte 0 XOR byte 1 XOR byte 2 XOR ``8'hA5``

The decoder waits for a byte with index 0 and then takes indices 1, 2 and 3 in
order. A byte with an unexpected index ends the packet being collected and
sets the configuration error alarm. If that byte has index 0 it starts a new
packet, otherwise the decoder waits for the next index 0. Bytes with an index
other than 0 that arrive while no packet is being collected are ignored
without an alarm. A packet is applied only when its check byte is right, its
``dmp_tag[6:2]`` were 0 throughout, bit 7 of byte 1 is 0, its slot is below
``SLOTS`` (128) and its opcode is allowed for the slot. A packet that fails
any of these sets the configuration error alarm and has no other effect.

Set type (opcode 0) writes the slot's type, gains and leak rate and seeds the
slot (specification, section Seeding). The rules for DS3:

* Type DS3 is allowed only for slots 0 to 2 and writes all 28 slots
  ``k + 3j`` of DS3 ``k``.
* Type idle written to a slot that is part of a DS3 returns all 28 slots of
  that DS3 to idle.
* Type T1 or E1 written to a slot that is part of a DS3 is refused (error
  alarm).

Set gains (opcode 1) writes ``kp``, ``ki`` and the leak rate of a T1 or E1
slot, or of DS3 ``k`` when written to slot ``k``, without seeding. Written to
an idle slot, or to a slot of DS3 ``k`` other than ``k``, it is refused.

A status request (opcode 2) asks for one status report of the slot (below).
It waits for the slot's next visit, at most ``SLOTS`` ``clk_core`` cycles,
unless the previous report still has beats to send at that visit; it then
waits for the first visit of the slot after that report's last beat. A status
request that arrives while an earlier one is still waiting is refused with the
configuration error alarm, so requests should be at least 1.2 us apart. The
decoder never holds the FIFO for a report. A set type holds the next
configuration byte, and the words behind it, for at most 12 ``clk_core``
cycles while the loop filter seeds the slot; words ahead of that byte go on to
the writer.

Clear alarms (opcode 3) clears the slip and overflow alarms of the slot's
entry and the configuration error alarm, so that software can acknowledge
them without a status report. The entry of a T1, E1 or idle slot ``s`` is
``s``, and the entry of a slot of DS3 ``k`` is ``k``, which all 28 slots of
the DS3 share. The entry follows the slot's type when the check byte is
taken, so a clear that comes after a packet that changes the type acts on
the new type's entry. The clear is allowed for every slot below ``SLOTS``,
idle slots included. In release 2.1 every applied clear also clears the FIFO
overflow alarm, whatever its slot (section FIFO overflow alarm below), while
releases 1.1 and 2.0 leave that alarm as it is. Bits 5:0
of byte 0 and all of byte 2 carry no field, but they still enter the check
byte. A clear that fails any check is refused and sets the configuration
error alarm like any other packet. Release 1.0 treated opcode 3 as reserved
and refused it with the configuration error alarm.

A slot's configuration, and a clear of its alarms, takes effect at one
``clk_core`` edge, the edge after the one at which the decoder takes the
check byte. A calendar visit, a byte
write or a loop-filter job that looks the slot up in the same cycle sees the
old configuration, and every later one sees the new one. A DS3 write changes
all 28 slots of the DS3 at that edge.

Output bus
----------

Every ``clk_core`` cycle carries at most one beat.

.. list-table::
   :header-rows: 1

   * - beat
     - ``liu_valid``
     - ``liu_status``
     - ``liu_slot``
     - ``liu_count``
     - ``liu_bits``
   * - none
     - 0
     - 0
     - 0
     - 0
     - 0
   * - data
     - 1
     - 0
     - tributary tag (T1 or E1 slot, DS3 ``k``)
     - 1 to 3
     - bits, oldest in bit 0, unused bits 0
   * - status
     - 1
     - 1
     - payload
     - index bits 4:3
     - index bits 2:0

A data beat carries the next ``liu_count`` bits of the tributary in the order
in which they arrived. Data beats of one tributary never reorder, and each
bit is delivered once, except across a slip.

Status report
-------------

A status request is served at the slot's next calendar visit, when its fill
and frequency word are captured together with the alarms. The report is seven
status beats with indices 0 to 6, in order. Status beats take only cycles that
carry no data beat, so a report can be spread over several calendar rounds and
data beats are never delayed by it.

.. list-table::
   :header-rows: 1

   * - index
     - payload bits 6:0
   * - 0
     - slot number
   * - 1
     - type (bits 6:5), running (4), slip (3), overflow (2), FIFO overflow (1), configuration error (0)
   * - 2
     - fill, bits 6:0
   * - 3
     - fill, bits 13:7
   * - 4
     - frequency word, bits 6:0
   * - 5
     - frequency word, bits 13:7
   * - 6
     - frequency word, bits 19:14 (payload bit 6 is 0)

The fill is in bits, as defined in the specification, section Output
calendar. For a DS3 slot the report gives the values of its DS3. The slip and
overflow alarms are sticky per tributary and are cleared when a report
captures them or by a clear alarms packet for the tributary. The
configuration error alarm is sticky and is cleared when a report captures it
or by any clear alarms packet. The FIFO overflow alarm is sticky and a
capture leaves it set. Either reset clears it, and in release 2.1 so does any
clear alarms packet (section FIFO overflow alarm). A slot that is idle or
not yet running reports fill and frequency as read from its memories.

The alarms are kept per entry, as under Configuration packets, and a set
type neither clears nor moves them. For example, when T1 slot 4 slips, is
taken into DS3 1 and later set idle again, a report of slot 4 shows the T1's
slip alarm until a report of slot 4 or a clear for slot 4 after the idle
write clears it, while a clear for slot 4 during the DS3 clears entry 1.

A visit sets its entry's alarms, or is captured for a report, at the edge
before its data beat is registered for ``liu_*``. A visit that sends no
beat has that edge all the same, four edges after the visit's V0 edge
(specification, section Output calendar). With an empty FIFO and no seed in
progress, a clear takes effect at the fifth ``clk_core`` edge after the
``clk_line`` edge that pushes its check byte into the FIFO, or at the sixth
when that push falls in the setup window of the pointer synchronizer.

FIFO overflow alarm
~~~~~~~~~~~~~~~~~~~

A beat that finds the FIFO full is dropped at the ``clk_line`` edge that
would have pushed its word, the edge after the one that samples it. Below,
that edge is called the overflow's edge. In release 2.1 the line side keeps
an overflow flag and the core keeps the alarm. The flag rises at the
overflow's edge, and the core sets the alarm at the third ``clk_core`` edge
after it, or at the fourth when the overflow's edge falls in the setup window
of the flag's synchronizer. This is the alarm's edge. A report captured at the
alarm's edge shows the alarm as it stood before, and one captured at any
later edge shows 1 until a clear or a reset. The core returns an acknowledge,
and with ``clk_core`` running the flag falls again at the third ``clk_line``
edge after it rose. Each rise of the flag is one overflow event for the core
(specification, section FIFO overflow clear).

An applied clear alarms packet clears the alarm at the same edge at which it
clears the slot's slip and overflow alarms and the configuration error alarm,
the edge after the one at which the decoder takes its check byte. When that
edge is also the alarm's edge of an overflow, the overflow wins and the alarm
is set. Every clear acts at its own edge, and two clears act at least four
edges apart, since the decoder takes one byte per cycle. After the last
clear, the alarm is 1 only when an alarm's edge fell at or after that clear's
edge.

While the flag is up, a further overflow merges into it. An overflow that
comes once the acknowledge is back is kept pending and raises the flag again
after the acknowledge has fallen, which makes a second event. With
``clk_core`` running, and counting the edge that raised the flag as
``clk_line`` edge 0, a later overflow is taken as below. These edges hold at
every phase between the clocks, because the alarm's edge, and with it the
acknowledge, comes at most 34.8 ns after edge 0.

.. list-table:: A later overflow, ``clk_core`` running
   :header-rows: 1

   * - later overflow's edge
     - flag
     - outcome
   * - 1 or 2
     - up, acknowledge on its way
     - merges into the flag, no second event
   * - 3, 4 or 5
     - down, acknowledge high
     - kept pending. The flag rises again at edge 6, and the alarm's edge
       is the third ``clk_core`` edge after it
   * - 6 or later
     - idle, or raised again at edge 6 by a pending overflow
     - counts as a first overflow. Where a pending overflow raised the
       flag at edge 6, that edge is the new edge 0, and an overflow at
       edge 6 merges with it

So one event is taken per six ``clk_line`` edges at most, and an overflow is
lost only where it merges into a flag whose alarm's edge has passed and a
clear acts in between. Around one clear, with ``clk_core`` running:

.. list-table:: The FIFO overflow alarm around a clear alarms packet
   :header-rows: 1

   * - case
     - outcome
   * - overflow before the clear, its alarm's edge coming before the
       clear's edge
     - the clear clears the alarm. A report captured from the edge after
       the alarm's edge up to the clear's edge shows 1, and a later one 0
   * - overflow at the clear, its alarm's edge being the clear's edge
     - the alarm is set. A report captured at that edge shows the alarm as
       it stood before, and a later one 1
   * - overflow after the clear, its alarm's edge coming after the
       clear's edge
     - the alarm is set at its alarm's edge
   * - overflow at ``clk_line`` edge 1 or 2 of a flag whose alarm's edge
       came before the clear's edge, the clear acting before the overflow
     - merged and not reported, so the alarm stays 0 after the clear. This is
       the only overflow after a clear that is lost, and the window is the
       time from the alarm's edge to ``clk_line`` edge 2
   * - overflow at ``clk_line`` edge 3, 4 or 5 of that flag
     - pending, so it is reported. The alarm is set at the third
       ``clk_core`` edge after ``clk_line`` edge 6, unless a clear acts after
       that edge
   * - two clears back to back
     - each acts at its own edge as in the rows above. An alarm's edge
       between them is cleared by the second, and one at the second clear's
       edge or later sets the alarm
   * - status request waiting for a slot while a clear acts
     - as under Requests that meet

When ``clk_core`` is held, the FIFO fills and the core can neither take the
flag nor acknowledge it. Counting the first ``clk_core`` edge after the
clock returns as edge 1:

.. list-table:: The FIFO overflow alarm with ``clk_core`` held
   :header-rows: 1

   * - case
     - outcome
   * - any number of overflowing pushes while the clock is held, odd or
       even, with the acknowledge low when it stopped
     - they merge into one flag, and the alarm's edge is edge 3. A push that
       still finds the FIFO full after the return is a later overflow as in
       the first table, counting the first ``clk_line`` edge after
       ``clk_core`` edge 3 as edge 1
   * - clears whose check bytes were pushed while the clock was held, or
       less than two ``clk_core`` edges before it stopped
     - the decoder takes no such byte before edge 3, so every such clear
       acts at edge 4 or later and clears the alarm. When whole clear packets
       head the FIFO, the first acts at edge 8 and each next one four edges
       later
   * - a status request queued behind those clears
     - reports 0, unless the FIFO overflows again after the return
   * - a status request queued with no clear before it
     - reports 1, unless a clear queued behind it acts before the visit that
       it captures
   * - a clear whose check byte was pushed two or more ``clk_core`` edges
       before the clock stopped
     - the write pointer that covers the byte has crossed, so the clear
       acts at edge 3 or before, and the alarm is set after it
   * - the clock stops while the acknowledge is high, from an alarm's edge
       until the third ``clk_core`` edge after that flag falls
     - the pushes are kept pending. The flag rises at the third ``clk_line``
       edge after edge 3, and the alarm's edge comes 17 to 24 ``clk_core``
       edges after the return. A queued clear that acts before that edge
       does not cover these pushes, and the alarm is set again there

Note that a queued clear arrived ahead of the overflowing pushes, because
the FIFO was full when they came, and it still clears the alarm, because it
is decoded after the alarm's edge.

Either reset clears the alarm, and no reset sets it. Edge 1 of each clock is
counted as in section Resets.

.. list-table:: The FIFO overflow alarm and the resets
   :header-rows: 1

   * - reset
     - alarm
     - line side
   * - ``rst_core_n`` low alone, or both low
     - 0 at the fall, with the flag's synchronizer and the acknowledge
     - flag and pending overflow 0 from ``clk_line`` edge 3, which lies
       within the minimum reset length, so the core finds the flag down
       when it leaves reset
   * - ``rst_line_n`` low alone
     - 0 from ``clk_core`` edge 3, and held at 0 through ``clk_core`` edge 2
       after the rise
     - flag and pending overflow 0 from ``clk_line`` edge 3. The flag only
       falls, which is no event, and its fall reaches the core within the
       minimum reset length

A clear that acts before a reset, is cut by it or acts after it leaves the
alarm 0 in every order. A cut clear is discarded (section Requests that
meet). Only an overflow after the line side leaves reset sets the alarm
again, and the FIFO is then empty.

With ``test_mode`` high outside shift, both sides run on ``clk_scan`` and the
same rules hold, counted in ``clk_scan`` edges. Counting the overflow's edge
as edge 0, the alarm's edge is edge 3 and the flag falls at edge 6. A later
overflow at edges 1 to 5 merges, one at edges 6 to 11 is kept pending and
raises the flag again at edge 12. The resets act as in section Resets in
test mode.

In releases 1.0, 1.1 and 2.0 the alarm is the flag itself as
``u_overflow_sync`` delivers it. It is set at the second ``clk_core`` edge
after the overflow's edge (the third in the setup window), any number of
overflows give one alarm, and no packet clears it. A core reset clears it at
the fall, and a line reset two ``clk_core`` edges after the flag falls at
``clk_line`` edge 3.

Resets
------

Both resets are active low. Each must be held low for at least four
``clk_line`` cycles (206 ns) while both clocks run, so that every
synchronizer, the FIFO pointers and the overflow flag's handshake are
cleared. Each reset pin is sampled by a two-flop synchronizer in the clock
that it affects. Below, edge 1 of a clock is the
first edge at which the synchronizer's first flop samples the new level.
When the pin changes at least a setup time before an edge (the testbench
drives it like ``dmp_*``, 2 ns or more after a ``clk_line`` edge), edge 1 is
the first edge after the change.

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - ``rst_core_n`` low
     - All core logic is cleared at once, asynchronously: the calendar, the
       writer, the loop filter, the fill monitor, the FIFO overflow alarm,
       the decoder and the configuration table (every slot idle).
       ``liu_valid`` is 0 from that moment. Every beat that the core had not yet taken from the FIFO is
       lost. On ``clk_line`` the line side is cleared from edge 3 on
       (input registers, FIFO and the overflow flag) and accepts
       nothing until ready.
   * - ``rst_core_n`` high
     - The core leaves reset at ``clk_core`` edge 2, writes every entry of
       every SRAM to 0, and raises ready to the line side at ``clk_core``
       edge 514. The line side samples ready through a synchronizer. Counting
       as edge 1 the first ``clk_line`` edge at which it samples ready high,
       the beat sampled at edge 4 is the first that is accepted. In total,
       input is accepted between 4.62 us and 4.74 us after ``rst_core_n``
       rises, and the testbench may rely on 5.0 us.
   * - ``rst_line_n`` low
     - On ``clk_line`` a beat sampled at edge 1 or later is never delivered,
       and the line side is cleared from edge 3 on. The core sees the reset
       within three ``clk_core`` cycles, stops taking FIFO words, discards any
       that remain and discards a configuration packet being collected. The
       beats sampled at the last two ``clk_line`` edges before edge 1 can be
       lost this way, and every earlier beat is delivered, unless a set type
       was applied in the 0.5 us before the fall (the seed holds the FIFO for
       up to 12 ``clk_core`` cycles, and the words that queue up behind it
       take about 40 cycles to drain). Nothing else in the core changes:
       tributaries are served from their elastic stores, which drain and slip
       if the reset lasts long enough. In release 2.1 the FIFO overflow alarm
       is 0 from ``clk_core`` edge 3.
   * - ``rst_line_n`` high
     - The beat sampled at ``clk_line`` edge 4 is the first that is accepted
       (edges 1 and 2 release the synchronizer, and edge 3 takes ready again).
   * - both low
     - As for ``rst_core_n``.

No input beat is accepted into the core while either domain is in reset, and
no output beat leaves while the core is in reset or initializing. A slot's
configuration survives a line reset, and its tributary continues once bytes
arrive again. Because configuration packets are framed by their byte index, a
packet that was cut by either reset is discarded without an alarm, and the
next one is taken. The FIFO overflow alarm is cleared by either reset, and
no reset sets it.

For example, with ``rst_line_n`` released 20 ns after ``clk_line`` edge
``n``, edge ``n + 1`` is edge 1 and the beat driven after edge ``n + 3`` and
sampled at edge ``n + 4`` is the first one accepted. After ``rst_core_n`` is
released, ``core_ready`` rises 514 ``clk_core`` cycles later, about 4.47 us,
and the first accepted beat follows three to four ``clk_line`` cycles after
that.

Note that the line-domain logic uses a synchronous reset. An asynchronous clear
of the FIFO write side could corrupt a word that the running core is about to
read, so the line side is cleared only at ``clk_line`` edges and the core is
told through its own synchronizer.

Resets in test mode
~~~~~~~~~~~~~~~~~~~

A tester usually pulses a reset with ``test_mode`` high and ``scan_en`` low
before it shifts. Both clock trees then run on ``clk_scan``, and the reset
pins skip their synchronizers. The core reset is ``rst_core_n`` itself, and
the line registers see ``rst_line_n`` AND ``rst_core_n`` at each ``clk_scan``
edge. The line reset reaches the core through ``u_core_line_reset_sync`` all
the same, two edges late. Here edge 1 is the first rising ``clk_scan`` edge
after the pin changes (the pin changing at least a setup time before it) and
edge 0 is the edge before it. Each pin must be held low for at least four
``clk_scan`` cycles, so that both FIFO pointers and their copies across the
crossing are 0 before the line side writes again.

The line registers are the input registers of ``line_input`` (``accepting``,
``present``, ``cfg``, ``pjust``, ``njust``, ``tag``, ``data``), its
overflow flag ``overflow`` (and ``pending`` in release 2.1) and the FIFO
write pointer (``write_binary``, ``write_gray``). The core registers are all
registers on the core tree: the calendar with the ``liu_*`` output register,
the writer, the loop filter, the fill monitor, the decoder, the pop
register, the configuration table, the FIFO read pointer and the
synchronizers ``u_write_sync``, ``u_overflow_sync``,
``u_core_line_reset_sync`` and ``u_core_reset``, and in release 2.1
``overflow_seen`` and the alarm ``fifo_overflow`` of ``in_port``. Their
reset value is 0 (every slot idle, every alarm clear), except for
``wptr_write`` (1) and ``lane_mask`` (``2'b11``) in the writer,
``next_select`` (``2``) in the calendar and ``jobs_left`` (128) in the loop
filter. No reset clears the 16 FIFO words, ``u_ready_sync``, ``u_read_sync``,
``u_overflow_ack_sync`` (release 2.1), ``u_line_reset_sync`` or
``u_line_core_reset_sync``. The last two are not used in test mode.

.. list-table:: ``rst_core_n`` low alone, ``test_mode`` 1, ``scan_en`` 0
   :header-rows: 1

   * - registers
     - outcome
   * - core registers
     - reset value at the fall, without a clock edge
   * - line registers
     - 0 at edge 1 and at every edge while the pin is low
   * - ``u_ready_sync``, ``u_read_sync``, ``u_overflow_ack_sync``
     - 0 at edge 2, following ``core_ready``, the cleared read pointer and
       the cleared ``overflow_seen``
   * - FIFO words
     - kept, and not written from the fall on
   * - SRAMs
     - every edge while the pin is low writes 0 to address 0 of the four
       store banks, ``wptr_ram``, ``nco_state`` and ``loop_ram`` (the first
       write of the initialization sweep). ``nco_freq`` is not written and no
       port reads

At the ports, ``liu_valid``, ``liu_status``, ``liu_slot``, ``liu_count`` and
``liu_bits`` are 0 from the fall, before any ``clk_scan`` edge, and stay 0
while the pin is low. The beat sampled at edge 0 and every later one never
enters the FIFO, and every earlier beat is lost with the FIFO, the writer and
the stores, which the sweep clears after the rise.

When the pin rises, the core leaves reset at once. The sweep writes store
address ``n`` at edge ``n + 1``, ``core_ready`` rises at edge 512, and the
beat sampled at edge 516 is the first that is accepted. The ``liu_*``
outputs stay 0, because every slot is idle until a set type packet arrives.

.. list-table:: ``rst_line_n`` low alone, ``test_mode`` 1, ``scan_en`` 0
   :header-rows: 1

   * - registers
     - outcome
   * - line registers
     - 0 at edge 1 and at every edge while the pin is low
   * - ``u_core_line_reset_sync``
     - first stage 0 at edge 1, output (``line_active``) 0 at edge 2, so the
       flush is high from edge 2 on
   * - FIFO read pointer, the pop register's ``held`` flag, the decoder's
       ``expected`` index
     - 0 at edge 3 and at every edge while the flush is high
   * - ``u_write_sync``, ``u_overflow_sync``
     - 0 at edge 3, following the cleared write pointer and overflow flag
   * - ``fifo_overflow`` (release 2.1)
     - 0 at edge 3 and at every edge through edge 2 after the rise, while
       ``line_active`` is 0
   * - ``overflow_seen`` (release 2.1)
     - 0 at edge 4, following ``u_overflow_sync``
   * - ``u_overflow_ack_sync`` (release 2.1)
     - 0 at edge 6, following ``overflow_seen``. It may still be high when
       the line side leaves reset, and an overflow then would be kept
       pending, not lost
   * - ``u_read_sync``
     - 0 at edge 5, following the cleared read pointer
   * - FIFO words
     - kept, and not written from the fall on
   * - every other core register, ``u_ready_sync``, the SRAMs
     - not changed by the reset

At the ports, the ``liu_*`` outputs go on as before, since the calendar
keeps serving every slot from its elastic store. The beats sampled at edge
-1, edge 0 and every later edge are never delivered. An earlier data or
justification beat is delivered when the writer accepts its word at edge 3
or before, and an earlier configuration byte counts when the decoder takes
it at edge 2 or before. A packet whose check byte was not taken by edge 2 is
dropped without an alarm. The writer takes at most one word every four
cycles, so the words of a backlog that it has not reached by edge 3 are
lost. No beat is lost when the input has been quiet for the 128 ``clk_scan``
cycles before edge 1. The FIFO overflow alarm is 0 from edge 3 in every
release, so a report captured after edge 3 shows it clear unless the FIFO
overflows again.

When the pin rises, edge 1 takes ready into ``accepting`` again and the beat
sampled at edge 2 is the first that is accepted. The flush ends after edge
2, before that beat's word can reach the read side.

With both pins low, the outcome is as for ``rst_core_n`` alone. Scan shift
must start with both pins high again (integration notes, section Scan).

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - ``wptr_ram`` entry
     - writer writes, calendar reads, same cycle
     - the calendar takes the writer's new value
   * - ``nco_freq`` entry
     - loop filter writes, calendar reads, same cycle
     - the calendar takes the loop filter's new value
   * - elastic-store word
     - writer writes, calendar reads, same cycle
     - never happens: the writer holds its write one cycle
   * - ``nco_state`` entry
     - calendar writes the state of one visit, calendar reads the next visit of the same tributary
     - the read is one cycle after the write and sees the new state
   * - ``loop_ram`` entry
     - seeding and a loop-filter job
     - a seed waits until no job is in flight, so a job never overwrites a seed
   * - configuration table entry
     - packet writes, lookups by calendar, writer and loop filter
     - a lookup in the write cycle sees the old value
   * - output bus
     - data beat and status beat
     - the data beat goes; the status beat waits for a free cycle
   * - FIFO
     - full when a beat arrives
     - the beat is dropped and the FIFO overflow alarm is set (section FIFO
       overflow alarm)
   * - FIFO overflow alarm
     - clear alarms takes effect, and an overflow sets the alarm, same edge
     - the alarm is set (release 2.1). A report captured at that edge shows
       it as it stood before
   * - slip or overflow alarm of an entry
     - clear alarms takes effect, and a visit of the entry that is not captured flags a slip, same edge
     - each alarm ends as that visit alone would set it from 0: the slip alarm is set, and the overflow alarm is set only for an overflow slip
   * - slip or overflow alarm of an entry
     - clear alarms takes effect, and a status report captures the entry, same edge
     - the report shows the alarms as they stood before that edge, with the visit's own slip, and all are clear after it
   * - configuration error alarm
     - clear alarms, and a configuration error
     - never at one edge, because the decoder takes one byte per cycle. Each error acts at the byte that reveals it (a check byte, or a byte with an unexpected index) and bytes act in arrival order, so an error revealed after the clear's check byte sets the alarm again
   * - configuration error alarm
     - clear alarms takes effect, and a status report captures, same edge
     - the report shows the alarm as it stood before that edge, and it is clear after it
   * - status request waiting for a slot
     - clear alarms for the same slot
     - the request keeps waiting. A capture after the clear's edge reports the slip, overflow and configuration error alarms set since then, and the FIFO overflow alarm set since then in release 2.1, or as it stands in releases 1.1 and 2.0. A capture at that edge is as in the row above
   * - clear alarms
     - core reset, line reset
     - a core reset clears every alarm, and either reset clears the FIFO overflow alarm. A clear whose check byte the decoder had not yet taken when either reset reached the core is discarded without an alarm, like any cut packet, and one taken before that is applied

Timing at the ports
-------------------

``dmp_*`` changes no earlier than 2.0 ns and is valid no later than 20.6 ns
after a rising ``clk_line`` edge at the pin. ``liu_*`` is valid no later than
4.8 ns after a rising ``clk_core`` edge (3.9 ns before the next one) and holds
for at least 0.4 ns after the next edge, both measured from the mean clock
arrival at the block's registers.
