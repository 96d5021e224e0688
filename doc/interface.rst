.. ===========================================================================
.. interface.rst : Balkhash-TMU ports and registers
.. ===========================================================================

======================
Balkhash-TMU interface
======================

1 Design
========

Balkhash-TMU takes track segments from the segment finder on a 128-bit
AXI4-Stream input and returns one 128-bit record for every segment, plus one
record at the end of every event, on an AXI4-Stream output without
back-pressure. Both streams run on ``clk``. An AHB-Lite slave on ``hclk``
holds the configuration and a snapshot of the event counters. This document
gives what can be seen at the ports and registers. The bit layouts of beats,
records and registers are those of the Balkhash-TMU block specification,
sections 3 and 6, and the arithmetic is that of its section 4.

The ports form the interfaces in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 58 12

   * - Interface
     - Ports
     - Clock
   * - Segment input, AXI4-Stream slave
     - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tdata[127:0]``,
       ``s_axis_tlast``
     - clk
   * - Record output, AXI4-Stream master without TREADY
     - ``m_axis_tvalid``, ``m_axis_tdata[127:0]``, ``m_axis_tlast``
     - clk
   * - Compute clock and reset
     - ``clk``, ``rst_n``
     - clk
   * - Fabric bus, AHB-Lite slave
     - ``hclk``, ``hresetn``, ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``,
       ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``,
       ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - hclk
   * - Test
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - both

The two clocks are asynchronous. Each clock domain has its own reset, and each
reset can be asserted alone (section 8).

2 Segment input
===============

2.1 Handshake and slots
-----------------------

A beat is transferred at a rising edge of ``clk`` at which ``s_axis_tvalid``
and ``s_axis_tready`` are both high. The sender follows the AXI4-Stream rules:
once ``s_axis_tvalid`` is high, it stays high with ``s_axis_tdata`` and
``s_axis_tlast`` unchanged until the beat is transferred. ``s_axis_tready``
does not depend on ``s_axis_tvalid`` and can be high while no beat is offered.
It is driven by the flop ``u_ingest.s_axis_tready``, which is loaded at each
edge with its value for the next cycle and placed by its pin, so that the
port's delay from ``clk`` is the flop's clock to output and the wire to the
pin. In every cycle of mode ``func`` it has the value that the gate of
release 1.2 gave from the present state: the sequencer's input enable, and
no first beat held or the second cycle of a slot (specification, section
5.1). ``make ready-proof`` proves this on the RTL.

A segment is two beats, a first beat and a second beat, in that order. The
block counts ``clk`` cycles in pairs, called slots, from the release of the
compute reset. The phase of the slots is seen at the ports only through
``s_axis_tready``, whose value is given in the following table.

=================================  ==========================  ==========================
Input state                        First cycle of a slot       Second cycle of a slot
=================================  ==========================  ==========================
Open, no first beat held           1, takes a first beat       1, takes a first beat
Open, first beat held              0                           1, takes the second beat
Closed                             0                           0
=================================  ==========================  ==========================

A first beat taken in the first cycle of a slot can be followed by its second
beat in the next cycle. A first beat taken in the second cycle of a slot waits
for the second cycle of the next slot. A sender that keeps ``s_axis_tvalid``
high within an event therefore has one segment taken per slot, which is
2.0 cycles per segment. The sender may pause at any point, also between the two
beats of a segment, because the block holds a first beat until its second beat
arrives. Pauses move the records in time but never change their content or
their order.

The input is closed in the following cases:

* while ``rst_n`` is low, during the clearing that follows its release, and
  until the configuration requested after it is active (section 8.1)
* from the beat that ends an event until the slot after its end-of-event
  record (section 3.2)
* while a configuration update becomes active between events (section 5.2)
* from the capture of a memory test start between events until the test is
  done (section 10)

Bits 127:31 of the second beat are ignored.

2.2 Events
----------

``s_axis_tlast`` is read with the second beat. A segment whose second beat has
``s_axis_tlast`` high is processed like any other and is the last of its
event. The input then closes, the table is drained, and the end-of-event record
closes the event (section 3.2).

2.3 TLAST on a first beat
-------------------------

``s_axis_tlast`` high on a beat that the block takes as a first beat is a
protocol error. The beat is transferred and discarded, ``CNT_PROTOCOL`` is
incremented, and the event ends as if its last segment had carried TLAST. Its
end-of-event record has bit 64 set. The next beat is taken as a first beat. An
event that had accepted no segment before the error ends with an end-of-event
record whose counts are all 0.

This rule aligns a sender that has lost its beat alignment again by the end of
its event. The usual cause is a compute reset between the two beats of a
segment while the sender is not reset. The block then takes the waiting second
beat as a first beat, pairs every later beat with the wrong partner, and sees
the sender's TLAST on a presumed first beat. The records of an event whose
end-of-event record has bit 64 set must be taken as invalid. From the next event
on, beats are paired correctly.

3 Record output
===============

3.1 Records
-----------

Every record is one beat with ``m_axis_tvalid`` high for one cycle. The output
has no TREADY, so the receiver must take a beat in every cycle in which
``m_axis_tvalid`` is high. At most one record leaves per cycle.
``m_axis_tlast`` is high only with the end-of-event record. ``m_axis_tdata``
and ``m_axis_tlast`` have no meaning while ``m_axis_tvalid`` is low.

Each segment gets one decision, and the decisions lead to the records in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 15 60 25

   * - Decision
     - Record
     - When
   * - Merge
     - Merged track (type 1)
     - At the latency
   * - Looper
     - Looper link (type 2)
     - At the latency
   * - Overflow
     - Single (type 3) with bit 116 set
     - At the latency
   * - Insert
     - None at once. The segment leaves later in the merged track or
       looper link of the segment that consumes it, or as a single (type
       3, bit 116 clear) from the drain
     - With that later record

A record at the latency is registered at the 14th edge after the edge that
accepted its segment's second beat, and it is valid in the cycle that follows.
The latency is 14 cycles for every merged track, looper link and overflow
record. These records leave in the order in which their segments arrived.

3.2 End of event
----------------

The drain of an event starts once the beat that ended the event has been taken,
every stage of the pipeline is empty and every write is in the table. At that
point the last segment has left in its own record, or it is stored in the
table. The drain then sends every stored segment as a single record with bit
116 clear, bucket by bucket from 0 to 255 and in way order within a bucket, at
most one a cycle. A drained record is chosen from the table one cycle before
it is registered at the output. The end-of-event record follows the last of
them. The input
opens again in the slot after the end-of-event record.

The drain time is counted from the edge that accepts the beat that ended the
event to the edge that registers the end-of-event record. It is at most 560
cycles when no bucket holds more than two segments, and at most 832 cycles with
every way full (1,088 at four ways).

Records of the pipeline and of the drain meet as in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Last segment merges, loops or overflows
     - Its record leaves before the first drained record
   * - Last segment inserts
     - It leaves as a drained single record of the same event
   * - Last segment follows an idle input, so that the pipeline ahead of
       it is empty
     - The drain still waits until that segment has been decided and
       written, and the segment leaves in the same event
   * - First beat of the next event
     - Not taken before the slot after the end-of-event record, so every
       record of the next event follows that record

3.3 Event accounting
--------------------

The end-of-event record counts the segments accepted in the event, the merged
tracks, the looper links and the single records, drained and overflow, modulo
2\ :sup:`16`. A discarded beat (section 2.3) is not a segment. The table is
empty at the start of every event, because it was drained or cleared, and every
merged track and looper link consumes two segments. The counts of every event
therefore satisfy the following relation, modulo 2\ :sup:`16`::

    segments = 2 * merged + 2 * loopers + singles

From release 1.2 (``IDENT`` version 2), bit 65 of the end-of-event record is 1
when at least one overflow record (bit 116 set) left the block during the
event, and 0 otherwise, so an event that lost pairs to a full bucket is marked
without counting records. It holds for an event ended by TLAST or by a protocol
error, and reads 0 for an event with no accepted segment. A compute reset
clears it with the event in progress, so after the release it counts only the
overflow records that follow. A fabric reset does not touch it. Release 1.1
(``IDENT`` version 1) sends bit 65 as 0.

4 Table behaviour
=================

Each segment is decided from the table state that every earlier segment left,
in arrival order, as the Balkhash-TMU block specification, sections 4.3 and
4.4, defines. This holds for any spacing of the segments and for any number of
segments of one bucket in flight, so a sequential reference model predicts
every record exactly. Requests that meet on one bucket or one way have the
outcomes in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Segments of one bucket one, two or three slots apart, with or
       without other segments between
     - Each segment is decided as if every earlier segment had been fully
       processed. For example, a segment one slot behind an insert into
       its bucket can pair with the inserted segment
   * - Inserts into one bucket in consecutive slots
     - Each takes the lowest way that is still invalid, so the ways fill
       from 0 upward
   * - A match and an insert on one way, match first
     - The way freed by the match is invalid for the insert, which takes
       it if no lower way is invalid
   * - A match and an insert on one way, insert first
     - The match consumes the inserted segment, and its record carries
       that segment's ID and way
   * - Every way of the bucket valid and no passing pair
     - Overflow record, table unchanged

At most one segment is decided per slot, so no two writes to one way meet in
one cycle.

5 Configuration
===============

5.1 Update
----------

The configuration consists of ``CUT_CURV``, ``CUT_SLOPE``, ``HASH_SHIFT`` and
``Z0_WINDOW``. Every write to one of them, and the release of ``hresetn``,
sends all four to the compute domain as one update. A write that arrives while
an earlier update is still in transfer updates the register at once, and a
further update with the current values of all four is sent when the earlier
transfer ends. The last values written are therefore always transferred, and
values that were overwritten in between may never become active.

``STATUS`` bit 0 is 1 while an update is in transfer, from the write or the
release of ``hresetn`` until the compute domain has captured it. During an
event a captured update is pending until the end-of-event record, so bit 0
reading 0 means that the update is captured, not that it is active. A register
read returns the value written, which can differ from the active configuration
for the rest of an event. No register shows the active configuration. The
time until bit 0 reads 0 is bounded in the Balkhash-TMU block specification,
section 5.5, for each way in which an update starts.

5.2 Activation
--------------

The compute domain holds the latest update that it has captured as pending, and
makes it active only while the table is empty and the input closed. This
happens at the end-of-event record, at the end of the configuration transfer
that follows a compute reset (section 8.1), and between events. Between events
means from the end-of-event record, or from the opening of the input after a
compute reset, until the first beat of the next event is taken. An update
captured between events becomes active before the next beat is taken, with
``s_axis_tready`` held low for the few cycles that this takes. A configuration
therefore applies to whole events.

Configuration writes meet events as in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Write during an event
     - Pending, and active from the next event. The event in progress
       keeps the old values to its end
   * - Write between events, captured before the next first beat is taken
     - Active for the next event
   * - Update captured in the cycle in which the next event's first beat
       is taken
     - The order is free. The event uses either the old or the new
       values, and the same values for all its segments
   * - Several writes between events
     - An event that starts between two of them uses the values captured
       before its first beat. Software writes every register that it
       changes, waits until ``STATUS`` bit 0 reads 0, and only then sends
       the first beat
   * - Fabric reset during an event
     - The registers read their reset values at once. The reset values are
       sent at the release of ``hresetn`` and become active as a write made
       then would. An event that starts while ``hresetn`` is low keeps the
       old values
   * - Fabric reset between events
     - The reset values are sent at the release of ``hresetn`` and become
       active as a write made then would. An event that starts while
       ``hresetn`` is low keeps the old values
   * - Fabric reset in any cycle of an update transfer
     - The compute domain captures the earlier update whole or not at
       all, and then the reset values. No mix of old and new fields
       becomes active
   * - Write while ``rst_n`` is low, or during the clearing after it
     - The written values reach the compute domain with the fresh
       transfer that follows the reset, or as an update of their own.
       They are active for every event whose first beat is sent after
       ``STATUS`` bit 0 reads 0
   * - Compute reset with an update pending
     - The pending update is discarded. The fresh transfer carries the
       current register values, so no write is lost

6 Counters and snapshot
=======================

The compute domain counts the events of the Balkhash-TMU block specification,
section 5.6, in seven 32-bit counters that wrap. A compute reset clears them,
and a fabric reset does not. ``CNT_SEGMENTS`` is incremented at the edge that
accepts a second beat and ``CNT_PROTOCOL`` at the edge that accepts a
discarded beat. The record counters are incremented at the edge that registers
their record in the output register.

A write of any value to ``SNAPSHOT`` starts a snapshot when ``STATUS`` bit 1 is
0. Bit 1 then reads 1 until the copies in ``CNT_SEGMENTS`` to ``CNT_PROTOCOL``
have been updated. The snapshot takes the seven counters at one edge of
``clk``, which lies after the write and before bit 1 returns to 0, and the
seven copies change together at one edge of ``hclk``. The time until bit 1
reads 0 is bounded in the Balkhash-TMU block specification, section 5.6.
Snapshots meet counting and resets as in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Snapshot while counting
     - The seven copies hold every count made up to the snapshot edge and
       none after it
   * - Write to ``SNAPSHOT`` while bit 1 is 1
     - Ignored. No second snapshot is queued
   * - Read of a copy while bit 1 is 1
     - Returns the old or the new copy. Software reads the copies after
       bit 1 reads 0
   * - Snapshot started while ``rst_n`` is low
     - Bit 1 stays 1 until the compute reset is released. The copies then
       hold counts made after the release
   * - ``rst_n`` asserted during a snapshot
     - The order is free. The copies hold either all seven values from
       before the reset or all seven from after its release
   * - ``hresetn`` asserted during a snapshot
     - The snapshot is abandoned, bit 1 reads 0, and the copies read 0
       until the next snapshot

7 AHB-Lite slave
================

7.1 Transfers
-------------

The slave takes a transfer when ``hsel`` is high, ``htrans`` is NONSEQ or SEQ
and ``hready`` is high in its address phase. IDLE and BUSY transfers and
cycles with ``hsel`` low have no effect. The slave decodes ``haddr[11:2]`` and
ignores ``haddr[1:0]`` and ``hsize``, so a write of any size writes all 32 bits
of the word with ``hwdata``. ``hreadyout`` is always high and ``hresp`` always
OKAY, so every transfer ends after its data phase with no wait state, also
for read-only and unlisted addresses. ``hrdata`` carries the read data in the
data phase of a read and has no meaning otherwise.

7.2 Registers
-------------

The registers behave as in the following table. Offsets, fields and reset
values are those of the Balkhash-TMU block specification, section 6.

.. list-table::
   :header-rows: 1
   :widths: 14 26 32 28

   * - Offset
     - Name
     - Read
     - Write
   * - 0x000
     - ``IDENT``
     - Identity, version (bits 15:8, 2 from release 1.2, 3 from release
       1.5) and ``WAYS``
     - Ignored
   * - 0x004
     - ``STATUS``
     - Bit 0 update in transfer, bit 1 snapshot in progress, bit 2
       memory test in progress
     - Ignored
   * - 0x010
     - ``CUT_CURV``
     - Field, other bits 0
     - Writes the field and sends an update
   * - 0x014
     - ``CUT_SLOPE``
     - Field, other bits 0
     - Writes the field and sends an update
   * - 0x018
     - ``HASH_SHIFT``
     - Fields, other bits 0
     - Writes the fields and sends an update
   * - 0x01C
     - ``Z0_WINDOW``
     - Field, other bits 0
     - Writes the field and sends an update
   * - 0x020
     - ``SNAPSHOT``
     - 0
     - Starts a snapshot unless one is in progress
   * - 0x024
     - ``MBIST_CONTROL``
     - Bit 1 diagnostic, bits 15:8 diagnostic address, other bits 0
     - Ignored while ``STATUS`` bit 2 is 1. Otherwise writes bits 1 and
       15:8, and with bit 0 set starts a memory test (section 10)
   * - 0x028
     - ``MBIST_RESULT``
     - Bit 0 result valid, bit 1 any macro failed, bits 15:8 fail flag of
       macro 0 to 7, all 0 while no result is valid
     - Ignored
   * - 0x060 to 0x07C
     - ``MBIST_MACRO_0`` to ``MBIST_MACRO_7``
     - Bit 31 fail, bits 11:8 element of the first fail, bits 7:0 first
       failing address, all 0 while no result is valid
     - Ignored
   * - 0x040 to 0x058
     - ``CNT_SEGMENTS`` to ``CNT_PROTOCOL``
     - Copy from the last snapshot, 0 after a fabric reset
     - Ignored
   * - Other
     - Unlisted
     - 0
     - Ignored

7.3 Accesses in consecutive cycles
----------------------------------

Accesses in consecutive cycles have the outcomes in the following table. "The
next cycle" means that the second access has its address phase in the data
phase of the first.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Write, then a read of the same address in the next cycle
     - The read returns the written value, with the bits that no field
       covers as 0
   * - Write of a configuration register, then a read of ``STATUS`` in
       the next cycle
     - Bit 0 reads 1
   * - Write of ``SNAPSHOT`` that starts a snapshot, then a read of
       ``STATUS`` in the next cycle
     - Bit 1 reads 1
   * - Read, then a write of the same address in the next cycle
     - The read returns the old value
   * - Two writes to one register in consecutive cycles
     - The second value stays, and it is transferred (section 5.1)
   * - Write of ``MBIST_CONTROL``, then a read of it in the next cycle
     - Bits 1 and 15:8 as written and bit 0 as 0, or the old value if a
       test in progress ignored the write
   * - Write of ``MBIST_CONTROL`` that starts a test, then a read of
       ``STATUS``, ``MBIST_RESULT`` or ``MBIST_MACRO_i`` in the next cycle
     - ``STATUS`` bit 2 reads 1, and the results read 0

8 Resets
========

8.1 Compute reset
-----------------

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer on ``clk``, which ``test_mode`` bypasses. It must stay low for at
least 4 cycles of ``clk``, with ``clk`` running. While it is low,
``s_axis_tready`` and ``m_axis_tvalid`` are low. ``m_axis_tvalid`` falls when
``rst_n`` is asserted, so a record in flight is lost. An event in progress is
lost with every record that it has not yet sent, and it has no end-of-event
record. The counters, the pending update, the active configuration and the
overflow flag of bit 65 are cleared.

After the release, the block clears the table in 256 cycles and requests a fresh
transfer of all four configuration registers, during which ``STATUS`` bit 0
reads 1. The input opens when clearing has ended and that configuration is
active. It therefore opens no earlier than 256 cycles after the release. A
fabric reset that begins before that configuration is captured keeps the input
closed until its release, and one that begins after the capture does not close
it. The exact cycle is not fixed, and the sender waits for ``s_axis_tready``.
The first beat after the opening is taken as a first beat. The fabric registers,
the snapshot copies and the AHB-Lite slave are not affected by a compute reset.

8.2 Fabric reset
----------------

``hresetn`` is asserted asynchronously and released synchronously to ``hclk``.
It drives the fabric flops directly and must stay low for at least 2 cycles of
``hclk``, with ``hclk`` running. While it is low, ``hreadyout`` is high,
``hresp`` is OKAY, ``hrdata`` is 0 and no transfer is taken. A transfer whose
data phase is cut by the assertion has no effect. The first cycle after the
release is the ``hclk`` cycle in which ``hresetn`` is first high. A transfer
whose address phase is in that cycle is served, because the fabric flops leave
reset before the edge that ends it.

A fabric reset returns every register to its reset value and sends the reset
values of the configuration to the compute domain as an update. ``STATUS``
reads 0 during the reset, and bit 0 reads 1 from the first cycle after the
release until that update has been captured. The snapshot copies read 0 until
the next snapshot. The compute domain keeps processing during a fabric reset
with its active configuration, its counters and its table.

8.3 Accesses and transfers around resets
----------------------------------------

Requests around the resets have the outcomes in the following table.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - AHB-Lite transfer in the first cycle after the release of
       ``hresetn``
     - Served. A configuration write there follows the reset-value
       update, and the written values become the active ones (section
       5.2)
   * - Read in the cycle after that write, same address
     - Returns the written value
   * - AHB-Lite transfer while ``rst_n`` is low, or in the first cycle
       after its release
     - Served as usual. Configuration updates wait for the compute domain
       (section 5.2)
   * - Segment beat in the first ``clk`` cycle after the release of
       ``rst_n``
     - Not taken, because the input is closed
   * - Both resets asserted, and released in either order
     - The input opens once both are released, clearing has ended and the
       register values are active. After a power-up these are the reset
       values
   * - Either reset asserted in any cycle of a transfer between the
       clocks
     - Each half of the handshake returns to idle with its own reset. The
       outcomes are those of sections 5.2 and 6

9 Test ports
============

``scan_en`` and ``test_mode`` are held low in functional operation, and
``scan_in`` and ``scan_out`` then have no meaning. In test mode (``test_mode``
high) ``rst_n`` drives the compute flops directly. Eight scan chains run from
``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 are on ``clk`` and chain 7 is
on ``hclk``. ``scan_en`` high selects shift, in which both clocks run at up to
25 MHz, and enables every clock gate. The macros are not part of any chain.
Every flop, the spare flops and the overflow flag of bit 65 included, is a scan
flop on a chain of its clock. Every register holds shifted data after a scan
test, so a compute and a fabric reset must follow it before functional use. From
release 1.5 the macros' test enables (``A_BIST_EN``, ``A_BIST_MEN``,
``A_BIST_WEN``, ``A_BIST_REN``) are held low while ``test_mode`` is high, so the
functional port of every macro is selected in test, as before.

10 Memory test
==============

10.1 Operation
--------------

A write to ``MBIST_CONTROL`` with bit 0 set starts a test of every macro of the
block, unless ``STATUS`` bit 2 is 1. ``STATUS`` bit 2 reads 1 from the cycle
after the write's data phase until the result is valid, and ``MBIST_RESULT``
and ``MBIST_MACRO_0`` to ``MBIST_MACRO_7`` read 0 meanwhile. The start reaches
the compute domain through a four-phase handshake. The test runs between
events only: the block closes the input, waits until the end-of-event record
has left, tests, and opens the input again. It runs March C- on a
checkerboard and a solid background and three elements that check the
macros' bit mask, and every word is 0 at its end, so the table is empty (the
Balkhash-TMU block specification, section 13). From the cycle in which it
starts to the cycle in which it is done are at most 6,661 cycles of ``clk``,
about 44.4 us at 150 MHz. ``STATUS`` bit 2 then falls within 3 cycles of
``hclk`` and 2 of ``clk``, in the same cycle in which ``MBIST_RESULT`` bit 0
rises.

Macro i is way i/2's 256 x 64 macro for even i and its 256 x 32 macro for odd i.
A macro that fails shows its fail flag, the address of its first failing read
and the element in which that read lay. With ``MBIST_CONTROL`` bit 1 set, the
expected value of every read at the address in bits 15:8 is inverted, so
every macro of a fault-free block fails at that address in element 1.
``MBIST_CONTROL`` reads back bits 1 and 15:8 as last written, and bit 0
reads 0.

10.2 Meetings
-------------

A test meets events, transfers and resets as in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Start during an event
     - The test waits for the event's end-of-event record and runs before
       the next first beat is taken. The event's records are unchanged
   * - Start captured in the cycle in which the next event's first beat is
       taken
     - The order is free. Either the event runs first and the test after
       its end-of-event record, or the test runs first. The records are
       the same in both orders
   * - Start during a configuration update
     - Both complete. The update is captured and made active as section
       5.2 says, also while the test runs, since the table is empty and the
       input closed. ``STATUS`` bits 0 and 2 fall independently
   * - Start during a snapshot
     - Both complete. The test counts nothing, so the copies are those of a
       snapshot without it
   * - Second start, or any write to ``MBIST_CONTROL``, while ``STATUS``
       bit 2 is 1
     - Ignored. The running test keeps its settings and no second test is
       queued
   * - Beat offered during a test
     - Not taken, since ``s_axis_tready`` is low from the start until the
       test is done. It is taken after the test as usual
   * - Compute reset in any cycle of a test
     - The test is abandoned and the macros' contents are lost. After the
       release the table is cleared, and the test runs again from its
       first element once the clearing has ended. ``STATUS`` bit 2 stays 1
       until the result of that complete test is valid
   * - Compute reset while a result is valid
     - The result stays readable, unchanged
   * - Fabric reset in any cycle of a test
     - ``MBIST_CONTROL``, ``MBIST_RESULT``, ``MBIST_MACRO_i`` and
       ``STATUS`` bit 2 read 0 at once. A test that the compute domain has
       taken runs to its end with the input closed, and its result is not
       reported. A start written after the reset is taken once that test
       is done
   * - ``STATUS`` read in the first cycle after the release of ``hresetn``
     - Bit 2 reads 0, and bit 0 reads 1 for the reset-value update (section
       8.2). The results read 0
   * - ``STATUS`` read in the first cycle after the release of ``rst_n``
     - Bit 2 is unchanged: 1 if a test was requested and not yet done, since
       it runs again. The results are unchanged
   * - First event after a test
     - Decided on an empty table, like an event after a drain. Its records
       and counts are those of the same event without the test
