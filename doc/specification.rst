.. ===========================================================================
.. specification.rst : Balkhash-TMU block specification
.. ===========================================================================

================================
Balkhash-TMU block specification
================================

1 Design
========

Balkhash-TMU is the track-segment merger and looper finder of the TPC
reconstruction ASIC. It is one flat hard macro, ``balkhash_tmu``, on IHP SG13G2,
closed at 150 MHz at the slow corner. The segment finder abuts the block on its
north edge. It sends segments on a 128-bit AXI4-Stream input and takes every
output record back on a 128-bit AXI4-Stream output that has no back-pressure.
An AHB-Lite slave on the 66 MHz fabric clock holds the cuts, the hash shifts,
the z0 window and the event counters.

A segment arrives as two beats. The ingest stage computes the helix center, the
hash unit folds the quantized center and radius into one of 256 buckets, and all
ways of that bucket are read from the table. One comparator lane for each way
tests the new segment against the segment stored in that way, and the select
stage keeps the best passing pair. A pair that agrees in z0 is merged by the
refit pipeline and leaves as a merged track. A pair that disagrees in z0 leaves
as a looper link. In both cases the stored segment is consumed. A segment with
no passing pair is inserted into the lowest free way of its bucket, or leaves at
once as an overflow record when the bucket is full. The last segment of an
event carries TLAST. After it the table is drained, every stored segment leaves
as a single record, and an end-of-event record closes the event. Every input
segment therefore leaves the block in exactly one output record.

The block contains the units in the following table, one module each.

==================  ==========================  =======  ==================================================
Unit                Module                      Clock    Function
==================  ==========================  =======  ==================================================
Top                 ``balkhash_tmu``            both     Ports, parameter ``WAYS``, wiring
Ingest              ``tmu_ingest``              clk      Beat capture, slot gating, center products and sums
Hash                ``tmu_hash``                clk      Quantization, bucket and tag fold
Way slice           ``tmu_way``                 clk      Macro pair, address, write and capture registers
In-flight patch     ``tmu_inflight``            clk      Log of decided writes, patch of read data
Comparator lane     ``tmu_lane``                clk      Differences, squares, cut products, z0, tag
Select              ``tmu_select``              clk      Pass tests, valid update, best pair, decision
Refit               ``tmu_refit``               clk      Inverse-variance merge, two channels and z0
Reciprocal          ``tmu_recip``               clk      Seed table and one Newton step
Flush               ``tmu_flush``               clk      Clearing, drain, end of event, configuration
Output              ``tmu_output``              clk      Record packing and output register
Counters            ``tmu_counters``            clk      Event counters
Registers           ``tmu_ahb_regs``            hclk     AHB-Lite slave and register file
Crossings           ``tmu_cdc_config``,         both     Configuration transfer and counter snapshot
                    ``tmu_cdc_snapshot``
Wrappers            ``tmu_sram_256x64``,        clk      Kit macros and cells
                    ``tmu_sram_256x32``,
                    ``tmu_clock_gate``,
                    ``tmu_sync``,
                    ``tmu_reset_sync``
==================  ==========================  =======  ==================================================

The RTL is frozen at ``WAYS`` = 3. From the freeze on, every change of the RTL
names its reason, which is a report, a review finding or a failing test.

``WAYS`` sets the ways of every bucket and is 3. Each way is one macro pair and
holds 256 segments, so the table holds 768 segments. The rate is one segment per
two cycles for any value of ``WAYS``.

2 Ports
=======

The ports are listed in the following table. No other ports exist.

=================  =====  =====  ========  ===================================================
Port               Dir    Width  Clock     Function
=================  =====  =====  ========  ===================================================
``clk``            in     1      ..        Compute clock, 150 MHz
``rst_n``          in     1      async     Compute reset, active low
``s_axis_tvalid``  in     1      clk       Segment beat valid
``s_axis_tready``  out    1      clk       Segment beat accepted
``s_axis_tdata``   in     128    clk       Segment beat
``s_axis_tlast``   in     1      clk       Last segment of an event, with the second beat
``m_axis_tvalid``  out    1      clk       Record valid, one beat per record
``m_axis_tdata``   out    128    clk       Record
``m_axis_tlast``   out    1      clk       End-of-event record
``hclk``           in     1      ..        Fabric clock, 66 MHz
``hresetn``        in     1      hclk      Fabric reset, active low, released on ``hclk``
``hsel``           in     1      hclk      AHB-Lite select
``haddr``          in     12     hclk      AHB-Lite address
``htrans``         in     2      hclk      AHB-Lite transfer type
``hwrite``         in     1      hclk      AHB-Lite write
``hsize``          in     3      hclk      AHB-Lite size, not decoded
``hwdata``         in     32     hclk      AHB-Lite write data
``hready``         in     1      hclk      AHB-Lite bus ready
``hreadyout``      out    1      hclk      AHB-Lite slave ready, always high
``hresp``          out    1      hclk      AHB-Lite response, always OKAY
``hrdata``         out    32     hclk      AHB-Lite read data
``scan_en``        in     1      both      Scan shift enable
``test_mode``      in     1      both      Test mode, reset synchronizer bypass
``scan_in``        in     8      both      Scan chain inputs
``scan_out``       out    8      both      Scan chain outputs
=================  =====  =====  ========  ===================================================

In functional operation ``scan_en`` and ``test_mode`` are held low.

3 Data formats
==============

3.1 Segment beats
-----------------

A segment is two beats on ``s_axis_*``. Every field is 16-bit two's complement
unless the table says otherwise. Beat 0 carries the fields in the following
table.

========  ==========  ===============================================
Bits      Field       Format
========  ==========  ===============================================
15:0      ``x``       Position, signed, 1 LSB = one position unit
31:16     ``y``       Position, signed
47:32     ``sin``     sin phi, signed Q1.14 (16384 = 1.0)
63:48     ``cos``     cos phi, signed Q1.14
79:64     ``r``       Radius, signed, position units
95:80     ``k``       Curvature q/pt, signed
111:96    ``s``       Slope tan lambda, signed
127:112   ``z0``      z0, signed
========  ==========  ===============================================

Beat 1 carries the fields in the following table. Bits 127:31 are reserved and
ignored.

========  ==========  ===============================================
Bits      Field       Format
========  ==========  ===============================================
9:0       ``vk``      Curvature variance, unsigned 10 bits
19:10     ``vs``      Slope variance, unsigned 10 bits
30:20     ``id``      Segment ID, unsigned 11 bits
========  ==========  ===============================================

3.2 Output records
------------------

Every record is one 128-bit beat. Bits 127:125 give its type, and the fields
common to several types sit at the same bits in each. Unused bits are 0.

==========  ===================
Type code   Record
==========  ===================
1           Merged track
2           Looper link
3           Single
4           End of event
==========  ===================

The merged track, looper link and single records share the fields in the
following table. "New" is the arriving segment and "stored" the segment taken
from the table.

========  ===========================================================
Bits      Field
========  ===========================================================
78:68     ``id`` of the new segment, or of the single segment
105:90    Center tag
113:106   Bucket
115:114   Way, 0 for an overflow record
127:125   Type
========  ===========================================================

The other fields of each type are given in the following table.

========  =======================  ======================  ======================
Bits      Merged track (1)         Looper link (2)         Single (3)
========  =======================  ======================  ======================
15:0      Merged ``k``             New ``k``               ``k``
31:16     Merged ``s``             New ``s``               ``s``
47:32     Merged ``z0``            New ``z0``              ``z0``
63:48     [57:48] merged ``vk``    Stored ``z0``           [57:48] ``vk``
67:64     [67:58] merged ``vs``    0                       [67:58] ``vs``
89:79     Stored ``id``            Stored ``id``           0
116       0                        0                       1 overflow, 0 drained
========  =======================  ======================  ======================

So ``vk`` lies at 57:48 and ``vs`` at 67:58 in the records that carry
variances, and the looper link carries the stored z0 at 63:48 instead.

The end-of-event record has type 4 and ``m_axis_tlast`` high. Its fields are
given in the following table. The counts are modulo 2\ :sup:`16`.

========  ==============================================================
Bits      Field
========  ==============================================================
15:0      Segments accepted in the event
31:16     Merged tracks in the event
47:32     Looper links in the event
63:48     Single records in the event, flushed and overflow
64        The event was ended by TLAST on a presumed first beat
65        At least one overflow record of the event left the block
127:125   4
========  ==============================================================

Only the end-of-event record has ``m_axis_tlast`` set.

Bit 65 lets downstream reconstruction mark an event that lost pairs to a full
bucket without counting records. It is set by the edge that registers an
overflow record (a single record with bit 116 set) into the output register,
and it is cleared by the edge that registers the end-of-event record, so it
covers exactly the overflow records between the previous end-of-event record
and this one. Because the input stays closed from the TLAST segment until the
slot after the end-of-event record, every overflow record in that span belongs
to the event. The rule holds however the event ends: by TLAST, by a protocol
error, or by a protocol error in an event with no accepted segment, whose
bit 65 is 0. Drained singles (bit 116 clear) never set it. A compute reset
clears it with the event in progress, so after a reset it reports only the
overflow records that left after the release. Bit 65 is 0 in release 1.1 and
carries the flag from release 1.2, whose ``IDENT`` version is 2.

4 Arithmetic
============

4.1 Rules
---------

Every product is rounded half up and saturated to 16 bits. Rounding half up of
a product ``p`` by ``F`` fraction bits is ``floor((p + 2^(F-1)) / 2^F)``.
A signed result saturates to -32768..32767 and an unsigned one to 0..65535
unless a narrower range is given. Sums and differences are exact unless the
text says that they saturate. ``>>>`` is an arithmetic shift right.

4.2 Helix center and hash
-------------------------

The charge sign ``q`` is +1 when ``k >= 0`` and -1 otherwise.

====================  ===========================================================
Quantity              Definition
====================  ===========================================================
``a``                 ``r * sin`` rounded by 14 bits, signed 16-bit saturated
``b``                 ``r * cos`` rounded by 14 bits, signed 16-bit saturated
``xc``                ``x - q * a``, signed 16-bit saturated
``yc``                ``y + q * b``, signed 16-bit saturated
``qx``, ``qy``        ``xc >>> shift_center``, ``yc >>> shift_center``
``qr``                ``r >>> shift_radius``
``bucket``            ``qx[7:0] ^ {qy[3:0], qy[7:4]} ^ qr[7:0]``
``tag``               ``{qx[7:0], qy[7:0]}``
====================  ===========================================================

4.3 Pair test
-------------

The new segment ``n`` is tested against the segment ``w`` stored in each way of
its bucket, using the quantities in the following table. ``cut_curv``,
``cut_slope`` and ``z0_window`` are unsigned 16-bit register values.

====================  ===========================================================
Quantity              Definition
====================  ===========================================================
``dk``                ``k_n - k_w``, 17-bit signed
``ds``                ``s_n - s_w``, 17-bit signed
``dk2``               ``dk * dk`` rounded by 8 bits, saturated to 0..32767
``ds2``               ``ds * ds`` rounded by 8 bits, saturated to 0..32767
``limit_k``           ``cut_curv * (vk_n + vk_w)`` rounded by 4 bits, saturated to 0..32767
``limit_s``           ``cut_slope * (vs_n + vs_w)`` rounded by 4 bits, saturated to 0..32767
``score``             ``dk2 + ds2``, 16-bit unsigned
``dz``                ``z0_n - z0_w``, 17-bit signed
====================  ===========================================================

A way passes when it holds a valid segment, its tag equals the new tag,
``dk2 <= limit_k`` and ``ds2 <= limit_s``. The best pair is the passing way with
the smallest score, and on equal scores the lowest way. The pair agrees in z0
when ``|dz| <= z0_window``.

4.4 Decision
------------

Each segment gets exactly one decision from the table state left by every
earlier segment, in arrival order.

============  ================================  ============================================
Decision      Condition                         Table update and record
============  ================================  ============================================
Merge         Best pair exists, agrees in z0    Way made invalid; merged track
Looper        Best pair exists, disagrees       Way made invalid; looper link
Insert        No pass, a way is invalid         Segment stored in the lowest invalid way; no record
Overflow      No pass, every way valid          No change; single record with bit 116 set
============  ================================  ============================================

4.5 Refit
---------

A merged track combines the new segment ``n`` and the stored segment ``w`` in
two channels, curvature (values ``k``, variances ``vk``) and slope (values
``s``, variances ``vs``). Each channel computes the weights of its two values
from the reciprocal of the variance sum, as in the following table, where
``va`` and ``vb`` are the variances of ``n`` and ``w``.

====================  ===========================================================
Quantity              Definition
====================  ===========================================================
``vsum``              ``va + vb``, 11-bit unsigned
``lz``                Leading zeros of ``vsum`` in 11 bits (0 to 10)
``m``                 ``vsum << lz``, 11 bits with bit 10 set
``index``             ``m[9:2]``
``y0``                ``16384 + 64 * T[index]``, unsigned Q1.15
``t``                 ``m * y0`` rounded by 10 bits, unsigned 16-bit saturated
``e``                 ``65536 - t``, 17-bit unsigned
``y1``                ``y0 * e`` rounded by 15 bits, unsigned 16-bit saturated
``wa``                ``(vb << lz) * y1`` rounded by 10 bits, unsigned 16-bit saturated
``wb``                ``(va << lz) * y1`` rounded by 10 bits, unsigned 16-bit saturated
====================  ===========================================================

The seed table holds ``T[i] = floor((2^19 + 513 + 2i) / (2 * (513 + 2i))) - 256``
for ``i`` from 0 to 255, which is 1/(1 + (i + 0.5)/256) in Q1.15 less 0.5,
rounded half up, in units of 64. Every entry lies in 0..255.

When ``vsum`` is 0 both weights are 16384 (one half), and the reciprocal is not
used.

The merged value of a channel is the sum of ``a * wa`` and ``b * wb``, each
rounded by 15 bits, saturated to a signed 16-bit value, where ``a`` and ``b``
are the values of ``n`` and ``w``. The merged variance is ``va * wa`` rounded
by 15 bits and saturated to 0..1023. The merged z0 is formed like a merged
value, from ``z0_n`` and ``z0_w`` with the weights of the slope channel.


4.6 Stored fields in the refit
------------------------------

The refit does not receive the stored segment's fields. It recovers them from
the new segment's fields and from the differences and variance sums of the
pair test, as given in the following table. Every difference is the exact
value of section 4.3, and every sum the exact 11-bit value of section 4.5, so
each recovered field equals the stored field bit for bit. The recovery keeps
only the low 16 bits, so ``dk``, ``ds`` and ``dz`` reach the refit in 16 bits.

=================  ==========================================
Field              Recovered as
=================  ==========================================
Stored ``k``       ``k_n - dk``, low 16 bits
Stored ``s``       ``s_n - ds``, low 16 bits
Stored ``z0``      ``z0_n - dz``, low 16 bits
Stored ``vk``      ``vsum_curv - vk_n``, low 10 bits
Stored ``vs``      ``vsum_slope - vs_n``, low 10 bits
=================  ==========================================

A looper link and an overflow single take fixed weights, ``wa = 32768`` and
``wb = 0`` in both channels. The rounded and saturated sums then return the
new segment's ``k``, ``s``, ``z0``, ``vk`` and ``vs`` exactly, so every
record's fields come from the same sums. For a decision other than a merge or
a looper, the differences of way 0 are carried, and the fields recovered from
them are weighted by 0. The stored z0 and ID of a looper link are carried to
the output unchanged.

5 Operation
===========

5.1 Slots and input
-------------------

The block counts cycles of ``clk`` in pairs, called slots, from the release of
the compute reset. ``s_axis_tready`` is high for the first beat of a segment in
any cycle in which the input is open and no first beat is held. It is high for
the second beat only in the second cycle of a slot. A sender that keeps
``s_axis_tvalid`` high therefore has one segment accepted every two cycles
within an event.

``s_axis_tready`` does not depend on ``s_axis_tvalid``, and the sender may
pause between the two beats of a segment. The port is driven by a flop of its
own, ``u_ingest.s_axis_tready``, loaded with the next state of the input gate
(``input_enable``, ``held`` and ``phase``), so that it has the gate's value in
every cycle and no logic lies between the flop and the pin. An equal flop,
``u_ingest.ready``, takes the beats. The port's flop is fixed in the top row
under its pin.

``s_axis_tlast`` is read with the second beat. With it, the segment is the last
of its event. The input then closes until the event is drained, and opens again
in the slot after the end-of-event record.

TLAST on a beat that the block takes as a first beat is a protocol error. That
beat is discarded, the protocol error counter is incremented, and the event ends
as if its last segment had carried TLAST. Its end-of-event record has bit 64
set, and the next beat is taken as a first beat. A sender that lost its beat
alignment, for example after a compute reset between the two beats of a
segment, is therefore aligned again at the end of its event, and the records of
that event must be taken as invalid.

A protocol error in an event with no accepted segment gives an end-of-event
record whose counts are all 0. Because the table is empty at the start of every
event, the counts of each end-of-event record satisfy segments = 2 x merged +
2 x loopers + singles, modulo 2\ :sup:`16`.

5.2 Pipeline and latency
------------------------

A segment advances one stage each cycle. Edge 0 is the clock edge that accepts
its second beat, and edge n registers the result of stage n as in the following
table.

=======  ======  ================================================================
Edge     Stage   Work
=======  ======  ================================================================
0        I0      Second beat registered, first beat held since its own cycle
1        I1      Center products ``a`` and ``b``
2        I2      Center sums, quantization, bucket and tag, macro read address
3        RD      Macro read edge
4        CAP     Read data registered at the macro pins
5        C0      In-flight patch, differences, variance sums, z0 difference, tag compare
6        C1      Squares, limits
7        C2      Pass tests, valid update, best pair, z0 window, free way, decision
8        F0      Leading zeros, normalization, seed, stored fields (4.6)
9        F1      ``t``
10       F2      ``y1``
11       F3      Weights, fixed weights of other records
12       F4      Weighted products
13       F5      Sums and saturation
14       OUT     Output register, ``m_axis_tvalid`` high
=======  ======  ================================================================

The latency is 14 cycles for every merged track, looper link and overflow
record. The record is valid on ``m_axis_*`` in the cycle that follows edge 14,
counting the edge that accepts the second beat as edge 0. The output carries at
most one record a cycle and never stalls.

The comparator lanes hold no copy of the new segment. They read its tag,
``k``, ``s``, ``z0``, ``vk`` and ``vs`` from the in-flight carrier's C0
registers, and carry ``tag_equal``, ``dz``, ``dk``, ``ds`` and the variance
sums in place of the stored fields. Each lane keeps its own copy of the active
cuts. ``dk`` and ``ds`` leave C2 in their low 16 bits, and ``dz`` keeps 17 for
the z0 window test. The select stage registers the best pair's ``dk``, ``ds``
and ``dz`` at F0, where the refit recovers the stored fields (section 4.6).
Because F3 forces the weights of looper links and overflow singles, the F4
weight registers and the F5 product registers load for every record, their
clock gates enabled by the record's valid bit at F3 and F4.

5.3 Table and in-flight writes
------------------------------

Each way is a pair of single-port macros read and written at the bucket
address. The 256x64 word holds ``k`` (15:0), ``s`` (31:16), ``z0`` (47:32) and
the center tag (63:48). The 256x32 word holds ``vk`` (9:0), ``vs`` (19:10),
``id`` (30:20) and the valid bit (31).

Reads fall on odd edges (edge 3 of each segment) and writes on even edges. The
decision of a segment is registered at its edge 7, its write command at edge 8
and the macro inputs at edge 9, so the write lands on edge 10. A merge or looper
writes the 256x32 word of the consumed way with its valid bit clear, and an
insert writes both words of the chosen way.

A write that lands on edge w is seen by reads on edge w + 1 and later, so the
reads of the three segments that follow the writing segment do not see it. The
block corrects their read data so that the table behaves exactly as if segments
were processed one at a time in arrival order:

* In C0 every decided write that has not reached the read data is applied, in
  order. These are the writes of the segments two and three slots ahead.
* In C0, where the segment one slot ahead has the same bucket, its fields are
  loaded into every way that is invalid after that patch, because that segment
  takes the lowest of those ways if it inserts.
* In C2 the valid bits are updated with the registered decision of the segment
  one slot ahead, and the free way is the lowest invalid way after that update.

The output sequence therefore depends only on the input sequence and the active
configuration, never on input timing.

5.4 End of event
----------------

After the segment with TLAST, or after a protocol error, the drain starts once
every stage from I0 to OUT and every write in flight is empty, so the last
segment has been decided and written. The drain reads the buckets from 0 to 255.
Each valid way leaves as a single record with bit 116 clear, in way order, and
the bucket's ways are written invalid. A drained record is chosen from the
read data at the macro pins and registered in the flush unit, and the output
register takes it in the next cycle. Merged tracks, looper links and overflow
records do not pass that register. The end-of-event record follows the last
bucket, once that register is empty. The end-of-event condition follows from
the captured valid bits at the macro rows, and drives ``m_axis_tlast``,
``m_axis_tvalid``, the output data gate, ``overflow_seen``, the event counts
and the ready flops.

The drain time is counted from the edge that accepts the TLAST beat to the edge
that registers the end-of-event record. It is at most 560 cycles when no bucket
holds more than two segments, and at most 832 cycles with every way full.
The four-way derivative's bounds are given in section 12.1.

5.5 Configuration
-----------------

The cut, hash shift and z0 window registers are written on the fabric clock.
Every write of one of them, and the release of the fabric reset, sends all four
to the compute domain as one update. The compute domain holds the latest update
as pending and makes it active only while the table is empty and the input is
closed: at the end-of-event record, at the end of clearing after a compute
reset, and between events. An update that arrives between events, before any
beat of the next event is accepted, becomes active before that beat is accepted,
with ``s_axis_tready`` held low for the cycles that this takes. An update that
arrives during an event waits for its end-of-event record. A configuration
therefore applies to whole events. Software that writes the configuration
between events and waits until STATUS bit 0 reads 0 before the first beat of the
next event has the new values applied to that event.

STATUS bit 0 is 1 from a configuration write, or from the release of the fabric
reset, until the compute domain has captured the update, not until it becomes
active. A write made while an earlier update is still in transfer changes the
register at once and is followed by another update with all four current
values, so the last values written are always sent and intermediate ones may
never become active. Where an update is captured in the same cycle as the first
beat of the next event is accepted, the order is free, and the whole event uses
either the old or the new values. A compute reset discards a pending update.

An update takes the times in the following table, in cycles of ``hclk``. Cycle
0 is the cycle given in the table, and the time ends at the address phase of
the first read of STATUS that returns bit 0 as 0. The bounds hold with
``hresetn`` high and with ``rst_n`` high for at least 6 cycles of ``hclk``,
except for the reset that starts the update. The typical times were measured in
simulation at the nominal periods.

=======================================  =================================  ========  =====
Start                                    Cycle 0                            Typical   Bound
=======================================  =================================  ========  =====
Configuration write, handshake idle      Data phase of the write            5         7
Configuration write, update in transfer  Data phase of the write            10 to 12  17
Release of ``hresetn``                   First cycle with ``hresetn`` high  11        13
Release of ``rst_n``, handshake idle     Cycle in which ``rst_n`` rises     8         11
=======================================  =================================  ========  =====

The handshake is idle from 5 cycles after the first read of STATUS that returns
bit 0 as 0, as long as no write or reset follows. The request falls one cycle
after bit 0 does, and the acknowledge then follows it back through both
synchronizers within that time. A write made before the handshake is idle is
sent when it becomes idle, which gives the bound of 17 cycles. For the release
of ``rst_n`` the handshake must be idle when ``rst_n`` falls. The refresh request
of a compute reset reaches the fabric half at most 4 cycles after ``rst_n``
falls, so after a reset of the minimum length bit 0 can still read 0 in the
first 4 cycles after the release, before it reads 1 for the refresh.

The bounds allow for every synchronizer flop on the path resolving one cycle
late. The write bound is built up as in the following table, with
``clk`` at 6.667 ns and ``hclk`` at 15.15 ns.

=====================================================  ==================  ==================
Step                                                   Resolved at once    Resolved late
=====================================================  ==================  ==================
Send pulse registered                                  end of cycle 0      end of cycle 0
Request registered                                     end of cycle 1      end of cycle 1
Request synchronized, update captured, acknowledge     4 clk, 26.7 ns      5 clk, 33.3 ns
Acknowledge sampled by ``hclk``                        end of cycle 3      end of cycle 4
Acknowledge synchronized, bit 0 reads 0                cycle 5             cycle 7
=====================================================  ==================  ==================

After the release of ``hresetn`` the fabric half holds its request for its
guard of 7 cycles, so the request is registered at the end of cycle 7 instead
of cycle 1, and the bound is 13. After the release of ``rst_n`` the compute half
takes 2 cycles of ``clk`` (3 if late) through the reset synchronizer, its guard
of 10 cycles, and 2 more to capture and acknowledge, which is at most 100.0 ns.
The request is already synchronized by then. The acknowledge is therefore
sampled by the end of cycle 8, and bit 0 reads 0 from cycle 10, or from cycle
11 when the acknowledge synchronizer resolves late.

5.6 Counters
------------

The compute domain counts the events in the following table, in 32-bit counters
that wrap. A compute reset clears them. Software reads them through a snapshot,
which copies all seven counters at one instant to the fabric registers.

``CNT_SEGMENTS`` counts at the edge that accepts a second beat,
``CNT_PROTOCOL`` at the edge that accepts the discarded beat, and the record
counters at the edge that registers their record into the output register. A
snapshot copies all seven counters at one ``clk`` edge between the ``SNAPSHOT``
write and the fall of STATUS bit 1, and all seven copies change at one ``hclk``
edge. A read of a copy while bit 1 is 1 returns either the old or the new copy.
A write of ``SNAPSHOT`` while one is in progress is ignored. If ``rst_n`` is
asserted during a snapshot, the copies are all from before the reset or all
from after it, and the order is free. A fabric reset abandons the snapshot.

A snapshot takes at most 13 cycles of ``hclk``, typically 9 or 10. The time is
counted from the data phase of the ``SNAPSHOT`` write (cycle 0) to the address
phase of the first read of STATUS that returns bit 1 as 0. The bound holds when
the write is made at least 7 cycles of ``hclk`` after the release of ``hresetn``
and at least 6 cycles of ``hclk`` after the release of ``rst_n``, and no reset
is asserted until the snapshot ends. Bit 1 covers the whole handshake, so the
snapshot ends only when the acknowledge has returned to 0. The request is
registered at the end of cycle 2. The acknowledge rises at most 33.3 ns later
and is synchronized from cycle 8 at the latest, the request falls at the end of
that cycle, and the acknowledge falls at most 26.7 ns later and is synchronized
from cycle 13 at the latest. These are the same steps as for the configuration
update, with every synchronizer flop resolving late.

======================  ======================================================
Counter                 Counted
======================  ======================================================
``CNT_SEGMENTS``        Segments accepted (second beats)
``CNT_MERGED``          Merged track records
``CNT_LOOPERS``         Looper link records
``CNT_FLUSHED``         Single records from the drain
``CNT_OVERFLOW``        Single records from a full bucket
``CNT_EVENTS``          End-of-event records
``CNT_PROTOCOL``        TLAST on a presumed first beat
======================  ======================================================

6 Registers
===========

The AHB-Lite slave decodes ``haddr[11:2]``. Every transfer completes with no
wait state and an OKAY response. A write writes all 32 bits of the word
whatever ``hsize`` says. An address that the following table does not list
reads 0 and ignores writes.

=======  ==================  ======  ============  =================================================
Offset   Name                Access  Reset         Fields
=======  ==================  ======  ============  =================================================
0x000    ``IDENT``           RO      0x544D0303    [31:16] 0x544D, [15:8] version, [7:0] ``WAYS``
0x004    ``STATUS``          RO      0             [0] update not yet taken by the compute domain,
                                                   [1] snapshot in progress, [2] memory test in
                                                   progress
0x024    ``MBIST_CONTROL``   RW      0             [0] start, reads 0, [1] diagnostic, [15:8]
                                                   diagnostic address (section 13.5)
0x028    ``MBIST_RESULT``    RO      0             Memory test result (section 13.5)
0x010    ``CUT_CURV``        RW      0x00000040    [15:0] ``cut_curv``
0x014    ``CUT_SLOPE``       RW      0x00000040    [15:0] ``cut_slope``
0x018    ``HASH_SHIFT``      RW      0x00000404    [3:0] ``shift_center``, [11:8] ``shift_radius``
0x01C    ``Z0_WINDOW``       RW      0x00000100    [15:0] ``z0_window``
0x020    ``SNAPSHOT``        WO      ..            A write starts a snapshot, unless one is in progress
0x040    ``CNT_SEGMENTS``    RO      0             Snapshot copy
0x044    ``CNT_MERGED``      RO      0             Snapshot copy
0x048    ``CNT_LOOPERS``     RO      0             Snapshot copy
0x04C    ``CNT_FLUSHED``     RO      0             Snapshot copy
0x050    ``CNT_OVERFLOW``    RO      0             Snapshot copy
0x054    ``CNT_EVENTS``      RO      0             Snapshot copy
0x058    ``CNT_PROTOCOL``    RO      0             Snapshot copy
0x060    ``MBIST_MACRO_0``   RO      0             First fail of macro 0 to 7 (section 13.5)
 to      to ``_7``
0x07C
=======  ==================  ======  ============  =================================================

The ``IDENT`` version is 3 from release 1.5, which adds the memory test
(section 13), 2 from release 1.2, whose end-of-event record carries the overflow
flag of section 3.2, and 1 in release 1.1, so that software can tell them
apart. Bits that a field does not cover read 0. ``SNAPSHOT`` reads 0. A read in the
cycle after a write to the same address returns the written value, except
that ``MBIST_CONTROL`` bit 0 reads 0 and a write that a running test ignores
leaves the old value.

A transfer is taken when ``hsel`` is high, ``htrans`` is NONSEQ or SEQ and
``hready`` is high. Writes to read-only registers are ignored. While
``hresetn`` is low, ``hreadyout`` is high, ``hresp`` is OKAY and ``hrdata`` is
0, and a data phase cut off by the reset has no effect.

7 Clocks, resets and modes
==========================

7.1 Clocks
----------

The clocks are given in the following table. They are asynchronous to each
other in every mode.

=========  ==================  ================  =========
Clock      Mode ``func``       Mode ``shift``    Domain
=========  ==================  ================  =========
``clk``    6.667 ns (150 MHz)  40 ns (25 MHz)    compute
``hclk``   15.15 ns (66 MHz)   40 ns (25 MHz)    fabric
=========  ==================  ================  =========

Setup uncertainty is 0.21 ns and hold uncertainty 0.05 ns on both clocks. In
``func`` mode ``scan_en`` and ``test_mode`` are 0. In ``shift`` mode
``test_mode`` is 1 and ``scan_en`` is timed as an input.

7.2 Resets
----------

Each domain has its own active-low reset, and each can be asserted alone.

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer, which ``test_mode`` bypasses. It must stay low for at least
4 cycles of ``clk``. A compute reset clears the pipeline, the in-flight writes,
the counters and the active configuration. After its release the block clears
the table, writing every way of every bucket invalid in 256 cycles, and requests
a fresh transfer of the fabric registers. ``s_axis_tready`` stays low during the
reset, during clearing, and until that configuration has arrived and is active.
``m_axis_tvalid`` is low during the reset. An event in progress at the reset is
lost.

``hresetn`` is asserted asynchronously and released synchronously to ``hclk``.
It drives the fabric flops directly, so an access in the first cycle after its
release is served. It must stay low for at least 2 cycles of ``hclk``. A fabric
reset returns the registers to their reset values and sends them to the compute
domain as an update, which becomes active as section 5.5 says. The snapshot
copies read 0 until the next snapshot.

Either reset may be asserted in any cycle of a transfer between the domains.
Both transfers use a four-phase request and acknowledge handshake through
two-flop synchronizers, whose halves each return to idle with their own reset,
and whose data register has no reset, so that the other domain never captures
changing data.

7.3 Clock gating
----------------

Registers that load in only some cycles sit behind a clock gate
(``tmu_clock_gate``, the kit's ``sg13g2_slgcp_1``) whose enable is their load
condition, and behind it they load in every clock edge that passes. The gated
groups are the pipeline stages from I0 to OUT, enabled by the accepted beat
or by the valid bit of the stage before, the way slices' command, address,
data and capture registers, and, since the
power measurement of release 1.0 named them as clocked without need, the
following groups, each with its own gate.

=====================================  ======  =======  ==============================
Group                                  Clock   Bits     Enable
=====================================  ======  =======  ==============================
Each event counter (seven)             clk     32       its count strobe
Counter snapshot, compute half         clk     224      the snapshot load
Counter snapshot, fabric copy          hclk    224      the copy at the acknowledge
Configuration transfer, fabric half    hclk    56       the launch of a transfer
Configuration capture, compute half    clk     56       the capture behind the request
Pending configuration                  clk     56       the configuration strobe
Active hash shifts and z0 window       clk     24       the activation of an update
Cut clones of each comparator lane     clk     32       the activation of an update
=====================================  ======  =======  ==============================

``overflow_seen`` (section 11.6) is the exception: it loads only at an overflow
or an end-of-event record but is clocked in every cycle, as release 1.2's metal
change built it, and the RTL keeps that form.

7.4 Test
--------

Full scan covers every flop of both domains in eight chains, the spare flops
included (section 11.4). Chains 0 to 6 are
on ``clk`` and chain 7 on ``hclk``. Clock gates take ``scan_en`` as their test
enable. A compute and a fabric reset must follow a scan test before functional
use.


7.5 Clock tree
--------------

The tree of ``clk`` is built from the pin on the west edge on Metal4 and
Metal5, with the tree builder's skew bound at 0.10 ns. A leaf spans at most
200 um and clusters at most 8 sinks, the fanout limit. The macros block
Metal4, and no signal or clock may run above Metal5, so a clock wire between
the two sides of a macro row runs round the row or through the gap between
its macros. Routed, such a leaf came out up to nine times its estimated
length in a trial of release 1.8 ("Balkhash-TMU flow and sign-off timing
correlation", section 3). A sink that the tree builder hangs on a leaf across a macro row from
the leaf's driver is therefore moved to a net of the same tree and phase on
its own side whose driver's arrival is nearest. The tree is balanced on
placement estimates, and the insertion is judged on sign-off's extracted
clock latency only.

A clock gate whose registers lie on both sides of a macro row gets a copy for
each band between rows that holds at least 8 of them, placed at the median
point of that band's registers, so that no gated tree crosses a row. The
copies take the gate's clock, enable and test enable. Gated trees still span
their registers within a band, up to about 1,500 um along a way's macro row
or over the refit's stages, and their upper nets are the clock nets over
700 um that remain. Copies per 500 um of spread took those nets from 23 to 5
at three ways, but every copy must be reached by the free-running tree, and
the 160 copies cost about 2.3 mW of clock power on the workload, more than the
block's power may rise ("Balkhash-TMU flow and sign-off timing
correlation"). No clock net is routed at double width, because sign-off's
extraction reads a wire of double width with the resistance of a single one.

The insertion costs each path the 5% derates on its launch and capture
branches below their common point, and it is the time by which the chip must
bring ``clk`` to the block ahead of its neighbours for the port budgets to
hold as sign-off counts them (section 10.1). The mean insertion to the
registers of ``clk`` at the slow corner in sign-off is planned at most
1.56 ns at three ways and 1.65 ns at four, which includes the memory test's
sinks (section 13.7). The clock power per cycle must not rise from release to
release.

The macros are not sinks of the tree builder. The flow takes both clock pins
of every macro, ``A_CLK`` and ``A_BIST_CLK``, off the tree while it is built,
and then hangs each macro on a clock buffer of its own (an inverter where the
net carries the inverted phase), fed from one net of the ``clk`` tree, one
macro to a net. The lead of a macro is the time from its clock pins to the
earliest flop that captures its read data, at the slow corner, and it must lie
between 0.15 and 0.40 ns at sign-off, planned at 0.25 ns. The tree stage
picks the net by placement estimates, and the routed gated trees of the
capture flops came out up to 0.9 ns later than that estimate in the trials of
release 1.8 (same record, section 3). The ECO
therefore takes each lead again on the routed layout's extraction, which is
sign-off's. A macro that leads by more than 0.40 ns gets delay cells
(``sg13g2_dlygate4sd3_1``, ``sd2`` or ``sd1``) in front of its buffer, timed
one by one, the largest that leaves a lead of at least 0.35 ns, else the one
that lands nearest 0.35 ns within the window. The aim lies near the top of
the window because every picosecond of delay is paid again in hold padding at
the macro's inputs. A macro that leads by less than 0.15 ns moves its
buffer's input to the net of its tree, with a driver within 200 um, that
restores 0.25 ns best. The macro read path
of section 10.3 gains the lead. The paths into the macro inputs give it up
from their setup slack, which the estimate of section 10.4 puts above 4 ns,
and gain it in hold. ``make check-macro-clocks`` checks the routed layout for
both pins of every macro on one net.

8 Verification
==============

8.1 Testbench figures
---------------------

The testbench prints the figures in the following table.

==============================  ================================================
Figure                          Meaning
==============================  ================================================
``latency_cycles N``            Every merged track, looper link and overflow
                                record of the run had the latency N
``cycles_per_segment X``        Cycles per accepted segment within events, with
                                the sender always valid
``drain_cycles D``              The longest drain of the run
``config_transfer_hclk N``      The longest configuration update time from an
                                idle handshake, in ``hclk`` cycles
``snapshot_transfer_hclk N``    The longest snapshot time, in ``hclk`` cycles
==============================  ================================================

The ``arith`` case ends with pairs one step inside and one step outside each
cut in every lane. They cover both channels and both signs, bit 4 of the
difference at 0 and at 1, and a small and a large cut.

8.2 Proofs
----------

The proofs in the following table run in the project's own checks, on the
RTL. Each has a target of the same name with ``-fails`` appended, which gives
it spoilt copies of the RTL and passes only when every copy is rejected.

===========================  ===============================================  ==========================================
Target                       Claim                                            Scope
===========================  ===============================================  ==========================================
``make ready-proof``         ``s_axis_tready`` equals the gate of             Sequencer and input stage, every other
                             ``input_enable``, ``held`` and ``phase`` in      input free, reset at any time, unbounded,
                             every cycle                                      mode ``func``
``make select-proof``        The derivative's parallel best-pair choice       Select stage at four ways, clock gates as
                             (section 12.3) selects the lane of the serial    the load enables of their registers,
                             scan                                             induction over two cycles
``make recovery-proof``      The in-flight carrier, lanes, select stage and   Three and four ways, scan enable low,
                             refit equal release 1.5's (commit 3d30f25)       clock gates as enables, induction over
                                                                              six cycles
``make recip-proof``         Bits 0 to 5 of the reciprocal's ``y1_product``   Reciprocal unit, unbounded, from any start
                             are 0, because ``y0`` is a multiple of 64        once an F2 load has followed an F1 load,
                                                                              and from a start of zeros in every cycle
``make launch-gate-proof``   The memory test's launch gate on the falling     Crossing unit, both clocks stepped,
                             edge of ``hclk`` changes no output (a surviving  unbounded, mode ``func``, under the clock
                             mutant of sign-off's draw)                       periods of section 7.1 and the reset
                                                                              lengths of section 7.2
===========================  ===============================================  ==========================================

The recovery proof holds two copies of the in-flight carrier, the lanes, the
select stage and the refit, wired as their tops wire them, with release 1.5's
units taken from the snapshot in ``formal/recovery/release_1_5/``. Both take
the same inputs: the new segment after the hash, the captured read data, the
phase, the configuration strobe and the active cuts and window. Every output
is compared in every cycle: the refit's record, the decision, the way and
write data that the table takes, and the write log. Registers of equal name
and meaning are paired and proved equal by induction over enough cycles that
every register of one copy only is reloaded from paired ones.

The select proof and the recovery proof model each clock gate as the load
enable of the registers it clocks, so a gated register holds while its enable
is low. The launch gate proof does not hold with the clocks left free: a
``clk`` that stalls for several ``hclk`` periods lets a capture fall between
the falling and the rising edge of a launch, so the mutant stays a survivor
of sign-off's draw, which takes the clocks as free.

9 Floorplan and power
=====================

9.1 Outline
-----------

The outline was fixed at RTL freeze from the area of the full synthesis. The
planned estimate is kept below for comparison with the measured netlist.

The planned size is 40,000 standard cells with the six macros. The first
estimate was about 30,000 cells. The first synthesis at three ways gave
40,503: the fixed latency of section 5.2 needs a pipeline register on every
field at every stage, which makes 6,255 registers against the 4,300 of the
estimate, and the repair buffers and multiplexers around them follow. The
planned size was corrected to the synthesized count, and the sign-off size
check allows 1.5 times it, 60,000 cells.

The outline is a rectangle near 1.6:1 with the long edge to the north, sized to
53% starting utilization. Utilization is the standard-cell area of the
synthesized netlist with its scan flops, before clock tree synthesis and
repair, plus the macro area, over the core area. It is measured at the
floorplan.

The planned estimate is built up in the following table. The kit has no
full-adder cell, so the multipliers dominate the logic.

==========================================  ==============  ===============
Item                                        Cells           Area (um2)
==========================================  ==============  ===============
28 multipliers                              about 20,000    about 220,000
Other logic, about 4,300 scan flops         about 12,000    about 370,000
Standard cells with scan                    about 32,000    about 590,000
3 x ``RM_IHPSG13_1P_256x64_c2_bm_bist``     3 macros        279,542
3 x ``RM_IHPSG13_1P_256x32_c2_bm_bist``     3 macros        148,465
Total                                                       about 1,018,000
==========================================  ==============  ===============

The synthesized netlist at ``WAYS`` = 3 holds 40,503 cells and 6,255
registers. With every flop counted as its scan twin its standard cells take
726,092 um2, against about 590,000 in the estimate. The fixed outline follows
from that figure, as the following table shows.

====================================  ===================================  ======================
Quantity                              Arithmetic                           Value
====================================  ===================================  ======================
Standard cells with scan flops        measured                             726,092 um2
Six macros                            LEF sizes                            428,007 um2
Core area at 53%                      1,154,099 / 0.53                     2,177,545 um2
Core                                  3,888 sites x 308 rows               1,866.24 x 1,164.24 um
Aspect ratio                          1,866.24 / 1,164.24                  1.603
Utilization at the floorplan          1,154,099 / 2,172,751                53.12%
Die                                   core plus 10.08 and 11.34 um a side  1,886.40 x 1,186.92 um
====================================  ===================================  ======================

The core is fixed at these 3,888 sites and 308 rows in the layout settings,
and the floorplan stops if the netlist moves the utilization more than one
point from 53%. The floorplan check holds the starting utilization of both
levels, with the scan flops, the ready flops, the test logic's tie cells and
the spare cells counted, at or below 53.00% with no band above it. The hold
padding of section 10.4 and the clock trees are added by repair and are not
part of the definition.

``make area-report`` splits the synthesized netlist, the placed layout and the
routed layout of a level by unit and by cell class, and lists the flops by
register, width and stage. Combinational cells carry no hierarchy in the flat
netlist, so each is counted to the units whose registers it feeds, in equal
shares.

9.2 Macro placement
-------------------

The three way slices are stacked along the south edge of the core and centered
on it. In each slice the 256x64 macro is placed to the west and the 256x32
macro to the east, with a 20 um gap between them. Every macro is placed in
orientation MX, so that its signal pins face north. An 80 um channel above each
slice holds that way's capture, address and write registers and the hold
padding of its inputs.

The main sizes of the stack follow from the LEF sizes, as shown in the
following table.

==============================  ===========================================  ============
Quantity                        Arithmetic                                   Value
==============================  ===========================================  ============
Slice width                     784.48 + 20 + 416.64                         1,221.12 um
Slice pitch, macro and channel  118.78 + 80                                  198.78 um
Stack height                    3 x 198.78                                   596.34 um
Side column width, each         (1,866.24 - 1,221.12) / 2                    322.56 um
Logic band above the stack      1,164.24 - 596.34                            567.90 um
Area left to standard cells     2,172,751 - 428,007                          1,744,744 um2
Cell density in that area       726,092 / 1,744,744                          42%
==============================  ===========================================  ============

The macros block Metal1 to Metal4, and signals cross them only on Metal5, which
runs east to west. Each channel therefore reaches the logic through the side
columns beside the stack. The lanes, the select unit and the in-flight patch
are placed together in the center of the logic band, directly above the stack.
Ingest and hash are placed in the northwest under the input pins, and refit and
output in the northeast under the output pins. The AHB-Lite registers and the
crossings are placed along the west edge near their pins.

9.3 Pins
--------

The pins are placed on two edges, as the following table gives. The south and
east edges carry no pins.

=====  =====  =========  ===================================================================
Edge   Pins   Layer      Order
=====  =====  =========  ===================================================================
North  261    Metal2     West to east: ``s_axis_tvalid``, ``s_axis_tready``,
                         ``s_axis_tlast``, ``s_axis_tdata[0]`` to ``[127]``,
                         ``m_axis_tdata[0]`` to ``[127]``, ``m_axis_tlast``,
                         ``m_axis_tvalid``
West   108    Metal3     South to north: ``scan_in``, ``scan_out``, ``scan_en``,
                         ``test_mode``, ``rst_n``, ``clk``, ``hclk``, ``hresetn``,
                         then ``hsel``, ``htrans``, ``hwrite``, ``hsize``, ``hready``,
                         ``haddr``, ``hwdata``, ``hreadyout``, ``hresp``, ``hrdata``
=====  =====  =========  ===================================================================

The north order is the segment finder's. Buses are placed with bit 0 first in
the order given. The input stream takes the west half of the north edge and the
output stream the east half. On the west edge the test ports, clocks and resets
take the south part, up to 45% of the height, and the AHB-Lite ports the north
half. Each group is spread evenly on the routing tracks, with 20 um kept clear
at the corners. On the fixed die this gives a pitch of about 7 um on the
north edge, which leaves room for the abutting wires.

9.4 Routing layers
------------------

Signals and clocks are routed on Metal1 to Metal5. Metal5 is the only signal
layer over the macros. TopMetal1 carries the power grid only. TopMetal2 is not
used by the block and is left to the chip.

9.5 Power grid
--------------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. The grid
consists of Metal1 rails along the rows and vertical TopMetal1 straps over the
whole core, joined by via stacks, and of horizontal Metal5 straps over the
macros. The TopMetal1 straps are the block's supply pins and run over its full
height. The macro supply pins ``VDD!`` and ``VDDARRAY!`` are joined to ``VDD``
and ``VSS!`` to ``VSS``. These pins run upright on Metal4, with the ``VDD!``
stripes in a band along the macro's pin edge and the ``VDDARRAY!`` stripes in
the rest of its height, so the Metal5 straps cross every macro in both bands
and connect up to TopMetal1. The strap widths and pitches are set in the grid
script and are sized against the IR-drop limit once a power figure exists.

Static IR drop must be at most 3% of the supply on each rail (36 mV at 1.2 V),
with the feed points at the TopMetal1 pins. This limit is the block's share of
the chip's budget, because the drop of the chip's grid down to those pins adds
to it.

9.6 Power
---------

Sign-off computes the power on the testbench's workload (``+test=workload``)
on the final netlist at the typical corner with the nominal extraction, and
holds it to at most 36.6 mW for ``balkhash_tmu`` and 44.6 mW for
``balkhash_tmu_4way`` (the latter an estimate, section 12.10). The area
recovery of release 1.6 set the tighter targets of 35.6 mW and 43.53 mW,
which sign-off's goals do not hold. The registers load only behind their
clock gates (section 7.3). The power and drop of a memory test are given in
section 13.10.

10 Timing budgets
=================

10.1 Ports
----------

Every port budget is an external delay counted from the mean clock arrival at
the block's registers. Every input is driven by an ``sg13g2_buf_4``, and every
output drives 10 fF, or 20 fF on AHB-Lite. The budgets and the time they leave
inside the block at the slow corner are given in the following table. The time
inside is the period less the external delay and the setup uncertainty of
0.21 ns, and it is divided by 1.05 for the 5% late derate.

=====================================  ======  =======  ==============  ===========  =========
Ports                                  Clock   Period   External, max   Inside       Derated
=====================================  ======  =======  ==============  ===========  =========
``s_axis_*`` in, ``m_axis_*`` out      clk     6.667    2.9             3.56         3.39
AHB-Lite in and out, with ``hresetn``  hclk    15.15    6.8             8.14         7.75
Scan, ``func``                         clk     6.667    1.67 (25%)      4.79         4.56
Scan, ``func``                         hclk    15.15    3.79 (25%)      11.15        10.62
Scan, ``shift``                        both    40.0     10.0 (25%)      29.79        28.37
=====================================  ======  =======  ==============  ===========  =========

The minimum external delays are 0.1 ns on stream and AHB-Lite inputs, 0 ns on
their outputs, and 1% of the period on scan inputs. About 3.4 ns is left inside
on both streams, so the stream port registers are placed under their pins.
``s_axis_tready`` is driven by a flop of its own (section 5.1).
``hreadyout``, ``hresp`` and ``hrdata`` are driven straight from flops.

The hand-off check also counts the stream budgets from the clock pin, where an
output path holds the tree's insertion and an input path gains it, and fails
on a miss in either form. An output flop by its pin needs about 0.45 ns of
clock to output and 0.2 ns of output buffer at the slow corner (estimates from
the kit's Liberty), so the output budget from the pin holds with up to about
2.9 ns of insertion.

10.2 Crossings and ``rst_n``
----------------------------

Every path between ``clk`` and ``hclk``, and every path from ``rst_n``, is
bounded by ``set_max_delay -ignore_clock_latency`` of 6.0 ns, and its
hold check is cut with ``set_false_path -hold``. The clocks are asynchronous, so
no hold relation between them exists. The bound keeps every crossing wire
within one compute period, and the request and acknowledge wires of a
configuration update within the 12.15 ns that its bound of section 5.5 leaves
for both in the late case: from the request registered at the end of ``hclk``
cycle 1 (30.3 ns) and 5 cycles of ``clk`` (33.3 ns) to the acknowledge sampled
at the end of cycle 4 (75.75 ns). The handshakes keep
the transferred data stable from request to acknowledge, which is at least two
cycles of the receiving clock, so the data is settled when it is captured.

10.3 Macro read path
--------------------

A read is launched by the macro clock at the read edge and captured by a flop
at the macro pins one cycle later. The budget of this path at the slow corner
is derived in the following table.

=========================================================  ==========
Item                                                       ns
=========================================================  ==========
Period                                                     6.667
Setup uncertainty                                          -0.21
Clock to ``A_DOUT``, 5.22 ns with 5% late derate           -5.48
Left for the wire, setup and derate of the clock paths     0.98
=========================================================  ==========

The 0.98 ns must cover the wire to the capture flop, its setup time and the
derate of the clock paths below their common point. The clock to output of
5.22 ns is taken from the kit's slow-corner Liberty of the macro at the
expected clock slew and a light load, and is an estimate until the routed
sign-off. The capture flops are therefore placed at the macro pins, with no
logic between: the flow fixes each in the free site of the macro's channel
nearest its ``A_DOUT`` pin before global placement. The macro's clock pins are
put a planned 0.25 ns ahead of the earliest capture flop (section 7.5), which
adds that lead to the 0.98 ns.

10.4 Macro input hold
---------------------

The macro inputs are driven by registers in the channel next to the pins, and
their hold time binds at the slow corner. The padding is derived in the
following table, from the kit's Liberty at light load. All values are estimates
until the routed sign-off.

===========================================================  ========  ========
Item (ns)                                                    Slow      Fast
===========================================================  ========  ========
Macro hold at ``A_DIN``                                      1.03      0.40
Macro hold at ``A_ADDR``                                     0.89      0.36
Hold uncertainty                                             0.05      0.05
Register clock to output                                     0.29      0.13
Padding needed at ``A_DIN``                                  0.79      0.32
Padding needed at ``A_ADDR``                                 0.65      0.28
One ``sg13g2_dlygate4sd3_1``, with 5% early derate           0.51      0.23
Two of them, with 5% early derate                            1.03      0.46
===========================================================  ========  ========

The padding needed falls by a factor of about 2.5 from the slow to the fast
corner, and the delay of a delay cell by only about 2.25, so padding sized at
the fast corner falls short at the slow one. The padding is therefore sized at
the slow corner, with two delay cells on each data and address pin, which also
covers the fast corner. That is 112 pins a
way, 672 cells in all and about 11,000 um2, placed in the channels. The enable
pins ``A_MEN``, ``A_WEN`` and ``A_REN`` need about 0.16 ns at the slow corner,
one delay cell each. The two cells add about 1.1 ns to the write path at the
slow corner, which still leaves more than 4 ns of setup slack into the macro.

10.5 Stage budgets
------------------

Every stage of section 5.2 must end at or above 0 ns of setup slack at
sign-off, at the slow corner with 5% on-chip variation and the maximum-RC
extraction, and the 150 MHz grade aims at +0.100 ns on both levels. The
routed stages of the flow time on sign-off's own extraction, scaled for each
corner as sign-off scales it, so a stage is planned on the flow's routed
timing with the ECO's margin of 0.15 ns. The tree stage's repair aims 0.20 ns
over its placement estimate, because the routed tree parts from that
estimate by up to 0.3 ns between branches. ``make stage-slack`` writes the worst slack of each
stage, with every cloned register beside its original and its placed fanout,
from sign-off's extraction of the routed database ("Balkhash-TMU setup slack
by stage"). No stage is retimed and no pipeline register is added on the path
of merged tracks, looper links and overflow records, so their latency stays
14 cycles. The crossings are bounded by section 10.2, not by the period.

10.6 Hold
---------

Hold must be met by sign-off at every corner in both modes with at least
+0.017 ns. The routed stages time on sign-off's own extraction, and ``make
correlation`` times the routed layout on the flow's parasitics and on
sign-off's at both corners and in both modes. With the same extraction on
both sides the residual is the timer's, at most 0.005 ns on the worst slacks
of release 1.7's layouts ("Balkhash-TMU flow and sign-off timing
correlation"). The last functional repair therefore aims at the bar plus that
residual plus 0.02 ns for what detailed routing changes on the repair's
estimated wires, 0.04 ns. On the final routes every endpoint still below
0.03 ns (the bar plus the residual, rounded up) gets a delay cell where its
setup slack exceeds 0.8 ns. The earlier repairs keep their margins of 0.1 ns,
and 0.15 ns at the macro inputs. Repair pads only the ends that miss the
margin, in the stage where they miss it: placement and clock tree, the repair
on the extracted routes, the shift stage for the scan paths of mode
``shift``, and the last functional stage. It keeps the size of drivers of
nets over 300 um.

11 Spare cells and metal-only changes
=====================================

11.1 Base and change
--------------------

Groups of spare cells are placed in the standard-cell area and fixed before the
main placement, so that a later functional change can be wired through them in
metal and vias alone. Release 1.2 was made so: its base was release 1.1's RTL
and flow with the spare groups, and the change of sections 3.2 and 6 was wired
through spare cells on the base's routed layout, with every cell keeping its
master and its place. From release 1.3 on, that change is part of the RTL, and
the layout is built with the spare groups from the start, free for the next
change.

11.2 Reach and count
--------------------

A metal change joins a spare cell to the logic around it, so the wire from the
nearest group sets its cost. The reach is the largest Manhattan distance from
a standard-cell site to the nearest group, and it is 175 um. A connection
through a spare then adds at most about 350 um of wire, about 61 fF at the
flow's 0.173 fF/um. At the slow corner, with a 0.2 ns input slew, the kit's
Liberty gives the delays in the following table for that load (estimates).

================  ==========  ===============
Spare             Delay (ns)  Transition (ns)
================  ==========  ===============
``inv_1``         0.40        0.40
``mux2_1``        0.49        ..
``nand2_1``       0.55        0.57
``nor2_1``        0.69        0.79
================  ==========  ===============

A connection through one spare therefore costs up to 0.7 ns by these
estimates, about 10.5% of the 6.667 ns period, so a change is planned on
paths with that much setup slack, and a long connection takes a NAND form or
the group's buffer.

The groups sit on a diamond lattice, 350 um apart along a row and 175 um
between rows, with alternate rows offset by 175 um, so that the Manhattan
circles of radius 175 um tile the core. A lattice point that falls on a macro
or its halo moves to the nearest row beside it, and a group is added wherever a
site is still out of reach. Distances go round the macro block, because a
signal crosses a macro row only on Metal5, so the channels between macro rows
reach the rest of the core only at their ends and get groups of their own. The
spare sites script generates the sites. The count and cost are given in the
following table, each with the run or the arithmetic behind it.

===================================  ====================================  ==================================================
Item                                 Value                                 Source
===================================  ====================================  ==================================================
Reach, Manhattan                     175 um                                Setting of the spare sites script
Groups                               56                                    Release run of release 1.7 on commit ae545a1
                                                                           ("Balkhash-TMU spare map")
Cells per group                      16                                    Section 11.3
Area per group                       199.6 um2 (185.1 with a plain flop)   LEF sizes
Spare cells                          896                                   56 x 16
Spare area                           11,177 um2                            56 x 199.6 um2
Share of the core                    0.51%                                 11,177 / 2,172,751 um2
Starting utilization without spares  52.45% (release 1.1)                  Release run of release 1.1 on commit 65e97a8
Starting utilization with spares     52.92% (release 1.2), 53.48%          Release runs of releases 1.2, 1.3 and 1.7 on
                                     (release 1.3), 52.21% (release 1.7)   commits e4d387f, 195d811 and ae545a1
Spare flops kept at the clock stage  46 of 56 (release 1.3), 49 of 56      Release runs of releases 1.3 and 1.7 on commits
                                     (release 1.7)                         195d811 and ae545a1
===================================  ====================================  ==================================================

The outline was sized at 53% starting utilization, and release 1.2 with its
spare cells kept to it. Release 1.3 lies 0.48 points above 53% in its release
run on commit 195d811, within the floorplan check's half point, because the
drained-record register and the ready flops add to the netlist and the spare
flops as scan flops add 0.04 points to the spares (LEF sizes).

11.3 Group contents
-------------------

The mix covers the metal changes that this logic most often needs: a new
register bit with its set and clear terms, a new source into a record field or
a read multiplexer, and a constant changed under an address decode, such as a
version field, which takes an AND and an OR of the decode with the read
transfer. Each group holds the cells in the following table.

========================  =====  ==============================================
Cell                      Count  Use
========================  =====  ==============================================
``sg13g2_nand2_1``        2      AND and OR terms, decodes
``sg13g2_nor2_1``         2      AND and OR terms, set and clear of a flag
``sg13g2_inv_1``          2      Polarity
``sg13g2_a21oi_1``        1      AND-OR term, such as a gated set
``sg13g2_o21ai_1``        1      OR-AND term, such as a gated enable
``sg13g2_mux2_1``         1      A new source into a register's data
``sg13g2_xor2_1``         1      Compare, parity, a polarity under control
``sg13g2_buf_2``          1      A long ECO wire or a split load
``sg13g2_dlygate4sd3_1``  1      Hold padding on a change's short path
``sg13g2_antennanp``      1      A diode for a change's long net
``sg13g2_sdfrbpq_1``      1      A new state bit, with asynchronous reset and scan
``sg13g2_tielo``          1      Ties every input of the group
``sg13g2_tiehi``          1      Holds the flop's reset inactive
========================  =====  ==============================================

The flop, the buffer, the delay cell, the diode and the ties fill the south row
of a group, and the gates its north row, about 25 um wide. A group is named ``spare_G``, its tie nets
``spare_G_low`` and ``spare_G_high``, and its cells ``spare_G_KIND`` or
``spare_G_KIND_N`` with the kinds ``dff``, ``buf``, ``delay``, ``antenna``,
``tielo``, ``tiehi``, ``nand2``, ``nor2``, ``inv``, ``aoi21``, ``oai21``,
``mux2`` and ``xor2``. A
spare is free while its inputs are on its group's tie nets.

11.4 Connections
----------------

Every input of a spare gate and the flop's data input are tied to the group's
``sg13g2_tielo``, and the flop's ``RESET_B`` to its ``sg13g2_tiehi``. The flop's
scan input, scan enable and output are on a scan chain. Outputs
are open. The tied gates never switch, so they draw leakage alone, and the
structure check needs no entry for them.

A metal change cannot add a clock buffer, so every spare flop is clocked in the
base. A flop that the clock tree builder took as a sink would get a leaf buffer
of its own wherever no register lies near, and the first base built so (base
A of "Balkhash-TMU release 1.2", signed off on commit 689122c) drew 1.18 mW
more than release 1.1. Each spare flop therefore joins, once the tree is
built, the nearest leaf net with a free fanout slot of the clock of its scan
chain, which is that of its nearest register: a leaf of that clock's
free-running tree within 100 um, else
the nearest leaf of one of its gated branches. No tree buffer is added, each
leaf takes one spare at most, and a leaf that clocks a macro takes none, so
each domain has spare flops where its logic lies. A spare flop with no such
leaf within 120 um is removed at that stage, and its chain is closed over it,
because no register lies near it and its long clock branch would break the
clock slew limit. Its group keeps its other cells. A free-running leaf feeds the clock gates, so a spare flop on
one is clocked about 0.8 ns ahead of the gated registers at the slow corner
(release run of release 1.2 on commit e4d387f), and a change that takes it
must hold its paths into gated registers to the hold goal, which the change's
sign-off checks. A spare on a gated leaf runs only while that gate is open,
so a change takes it only for a register that loads under that enable, or a
spare on a free-running leaf. The clock tree, its cells,
places and sinks, then stays as it is through a metal change.

The spare flops are scan flops. After global placement each joins a chain of
the clock of its nearest register, at its place in that chain's walk, with its
data input tied low, and takes ``scan_en`` as every other flop. No chain
starts or ends on a spare flop. A spare flop therefore shifts with its chain
in every scan test, and a flop that a change takes into use keeps its scan
path: the change connects its data input and leaves its scan pins alone. In
release 1.2 the spare flops were plain flops on no chain, so the flop that its
change took was not scanned.

The groups are placed at their sites and fixed before global placement, so no
later stage moves them. The spare cells are marked dont-touch, so repair
leaves them as they are.

11.5 Making a change
--------------------

A change starts as RTL, model and test changes in a patch, and the patched
copy's testbench must pass before the layout is touched. The layout step runs
on the released routed database. Release 1.2's change stage, its sign-off
configuration and the patched copy are kept at release 1.2's commit, which
rebuilds them (README). For every cell that the change needs, it takes
the nearest free spare of that type to the pins that the cell joins, frees the
spare's tied inputs, connects it, destroys the wires of every net whose pins
changed and reroutes them incrementally, and writes the change's database. No
cell is added, removed, moved or resized, so a hold miss or an antenna
violation of a change is mended by its routes, the group's delay cell or its
diode.

The change signs off with a configuration of its own, on the same limits. It
compares the final layout with the base's routed layout and holds the ports,
the placement, the base layers, the pins and their order, the outline and the
clock tree's cells, places and sinks. Only Metal1 to Metal5 and Via1 to Via4 may
change, and the router may move the wires of neighbouring nets on them, clock
wires included, which only timing judges. Its goals are no cell added,
removed, moved or resized, setup slack of at least +0.100 ns, hold slack of at
least +0.017 ns, a latency of exactly 14 cycles, and the locked rate and
outline goals. Its power goal is its base's released figure with room for
the spares that it takes: release 1.2's change was held to 33.6 mW on a base
that drew 33.45 mW in the release run of release 1.2 on commit e4d387f, and a
change on release 1.3 is held to release 1.3's figure plus 0.15 mW, under the
cap of 36.6 mW. Its equivalence checks compare the final
netlist with the patched RTL and its new synthesis.

The released layout is the last stage of the flow, a functional hold repair
after the shift stage. The shift stage resizes drivers for slew in mode
``shift``, and in the first base of release 1.2 (base A, signed off on commit
689122c) that took hold at a macro address input to -0.12 ns at the fast
corner. The last stage repairs functional hold with a margin of 0.1 ns, and
0.15 ns at the macro inputs, because in that base sign-off's minimum-RC fast
corner read 0.109 ns less than the flow at that input.

11.6 Release 1.2's change
-------------------------

Release 1.2's change, now part of the RTL, was made as follows. The flag of
section 3.2 is one register, ``overflow_seen``, on ``clk`` with the compute
reset, whose next state is (overflow record or flag) and not
end-of-event record. The end-of-event record takes it at bit 65 through the
output register's data multiplexer, whose select for the end-of-event record
is the net that already gates bit 64. The version of section 6 changes the read
data of ``hrdata[8]`` and ``hrdata[9]`` under the ``IDENT`` decode, after
their hold multiplexer. The change takes the spare cells in the following
table.

=====================  =====  ==================================================
Cell                   Count  Function
=====================  =====  ==================================================
``sg13g2_dfrbpq_1``    1      ``overflow_seen``, on a free-running ``clk`` leaf
``sg13g2_nor2_1``      2      Its next state
``sg13g2_mux2_1``      1      Bit 65 of the record: the old data, or the flag
                              for an end-of-event record
``sg13g2_nand2_1``     1      ``IDENT`` decode, ``haddr[11:6]`` and
                              ``haddr[5:2]`` zero
``sg13g2_nor2_1``      1      Read transfer of ``IDENT``
``sg13g2_nor2_1``      1      ``hrdata[8]`` data cleared for ``IDENT``
``sg13g2_nor2_1``,     1, 1   ``hrdata[9]`` data set for ``IDENT``
``sg13g2_inv_1``
=====================  =====  ==================================================

In release 1.2, ``overflow_seen`` was a spare flop on no scan chain. From
release 1.3 it is synthesized from the RTL as a scan flop on a chain. Like
every register, it holds shifted or random data after a scan test, so a
compute reset must follow a scan test before functional use.

12 The four-way derivative
==========================

12.1 Design
-----------

``balkhash_tmu_4way`` is the same block at four ways per bucket, for sector
groups of higher occupancy, released as a hard macro of its own beside
``balkhash_tmu``. It is the top of section 1 built with the define
``BALKHASH_TMU_4WAY``, which names the module ``balkhash_tmu_4way`` and sets
``WAYS`` to 4. Every other module, and every instance and register name
below the top, is shared with the three-way block. The function, the ports
and their pin order, the register map, the latency of 14 cycles, the rate of
one segment per two cycles, the clocks, the modes, the port budgets, the
layers and the limits are those of release 1.3. The derivative differs in the
items of the following table.

==============================  ===========================  ===========================
Item                            ``balkhash_tmu``             ``balkhash_tmu_4way``
==============================  ===========================  ===========================
Ways, comparator lanes          3                            4
Macros                          3 + 3                        4 + 4
Capacity                        768 segments                 1,024 segments
``IDENT`` from release 1.5      0x544D0303                   0x544D0304
Drain bound, full table         832 cycles                   1,088 cycles
Drain bound, two per bucket     560 cycles                   560 cycles
Planned size                    40,000 cells                 46,000 cells
==============================  ===========================  ===========================

The drain reads a bucket at most every second cycle and emits one record a
cycle, so a bucket of n segments takes max(2, n) cycles. With at most n
segments in any bucket the drain is therefore at most 256 x max(2, n) + 64
cycles: 560 for two, 832 for three and 1,088 for four. The testbench checks
the bound of two where no bucket holds more, and 1,088 otherwise.

12.2 Units at four ways
-----------------------

The way fields of the decision, the write log, the drain and the records are
two bits wide, which holds four ways. Each unit changes as the following table
gives.

======================  ===============================================================
Unit                    At four ways
======================  ===============================================================
``tmu_way``             Four instances, one macro pair each
``tmu_lane``            Four instances, each fed the new segment and its way's word
``tmu_inflight``        The C0 patch of section 5.3 for four words, in parallel; the
                        compare against the two logged writes and the segment one slot
                        ahead does not deepen with the ways
``tmu_select``          Pass tests and valid update for four lanes; the best pair is
                        chosen by comparing every pair of lanes at once (13.3); the
                        free way is the lowest of four invalid ways
``tmu_flush``           The drain emits up to four records a bucket
``tmu_ahb_regs``        ``IDENT`` reads ``WAYS`` = 4 in bits 7:0
``tmu_refit``           None; one pair leaves C2 at most
======================  ===============================================================

The new segment fans out to four lanes and to the write data of four ways, so
its C1 and C2 registers and the write data registers drive about a third more
loads than at three ways. The cuts reach four lanes in the same way, and the
reciprocal serves only the two refit channels. These nets are buffered by the
layout's repair.

12.3 Best pair and decision
---------------------------

At three ways the best pair is the passing way with the lowest score, the
lowest such way on a tie, found in a serial scan, and the z0 window is tested
on the chosen lane's difference. At four ways that scan and the test after it made the
C2 decision 0.26 ns late by synthesis's estimate at 6.667 ns (trial synthesis
record, four ways). The derivative
therefore compares the scores of every pair of lanes at once. Lane i wins when
it passes, no passing lane before it has a score lower than or equal to its
own, and no passing lane after it has a lower score, which selects the same
lane as the serial scan. Each lane's z0 test is made beside the comparators,
and the decision takes the test of the winning lane. The estimate then met the
period with 0.07 ns, and its latest path moved to the refit's F4 stage, as at
three ways. The three-way block keeps the serial scan, so that its
signed-off netlist stays unchanged.

12.4 Stage budgets
------------------

The stages are those of section 5.2, at 6.667 ns. The read-modify-write loop of
a bucket spans edges 3 to 10. C0 patches the registered read data with the two
logged writes and the segment ahead, C1 and C2 test the pairs, and the decision
reaches the macro inputs at edge 9. Only C2 deepens with the ways. The
following table gives the plan for each stage against the three-way block's
signed-off stage slack (stage slack table of release 1.3).

=========  ====  ==================================  ==============  ============================================
Stage      Edge  Work                                1.3, 3 ways     Plan at four ways
=========  ====  ==================================  ==============  ============================================
I2         2     Read address at the macro inputs    from the table  Drain or hash bucket to 32 address flops
CAP        4     Read data at the macro pins         from the table  A fourth slice, one more capture channel
C0         5     Patch, differences, variance sums   from the table  Capture to lanes up to 1.6 mm, repair
C1         6     Squares, limits, tag compare        from the table  Four lanes side by side above the stack
C2         7     Pass tests, best pair, decision     from the table  Parallel choice (13.3)
F0 to F5   8-13  Refit                               from the table  Unchanged logic, refit in the northeast
OUT        14    Output register                     from the table  Unchanged, drained-record register
=========  ====  ==================================  ==============  ============================================

A stage must end at or above 0 ns at sign-off, and hold at or above
+0.017 ns in both modes at every corner. The figures that the layout reached
are in the derivative's stage slack table, which replaces this plan.

The derivative's routed stages are timed in the flow at sign-off's RC corners:
the cut resistances of the technology LEF, where the platform's RC script
leaves them at a thousandth of an ohm, and the wire capacitance scaled by 1.12
at the slow corner and 0.88 at the fast one. On the platform's extraction the
first routed pass read +0.24 ns on the read address of way 2, where sign-off
read -0.26 ns, because weak drivers on the long drain address nets are slowed
most by the added capacitance. The three-way block keeps release 1.3's
extraction, so that its database stays as signed off.

12.5 Outline
------------

The outline is a rectangle near 1.6:1, long edge to the north, sized so that
the starting utilization with the scan flops, the ready flops and the spare
cells counted stays at or below 53.0%. The floorplan check holds this level at
53.0% with no band above it. The sizes follow in the following table, from the
synthesized netlist of the trial at four ways.

======================================  ======================================  ======================
Quantity                                Arithmetic                              Value
======================================  ======================================  ======================
Standard cells with scan flops          measured at the floorplan               808,676 um2
Eight macros                            4 x 93,180.7 + 4 x 49,488.3             570,676 um2
Spare groups at a reach of 175 um       68 x 199.6                              13,573 um2
Total                                                                           1,392,925 um2
Core                                    4,288 sites x 340 rows                  2,058.24 x 1,285.20 um
Core area                                                                       2,645,250 um2
Utilization, without and with spares    1,379,352 and 1,392,925 over the core   52.14% and 52.66%
Aspect ratio                            2,058.24 / 1,285.20                     1.601
Die                                     core plus 10.08 and 11.34 um a side     2,078.40 x 1,307.88 um
======================================  ======================================  ======================

The 0.34 point left under 53.0% holds the growth of the netlist between the
trial and the freeze. The outline is fixed in the level's layout settings
after the first routed pass.

12.6 Macro placement and channels
---------------------------------

The four way slices are stacked along the south edge and centered, as in
section 9.2, with the same orientation, gap and keep-outs, and the macros block
Metal1 to Metal4. The channel above each slice is 50 um high, against 80 um at
three ways. In the first routed pass with 80 um channels a way's own capture,
address and write registers took a fifth of its channel, and the placer filled
the rest with a third of the refit's registers and part of the lanes, which
left the F4 and output stages 0.1 ns short at sign-off's corners. A 50 um
channel holds a way's registers and the hold padding of its macro inputs. The ways lie against the lanes: way 3 is
nearest the logic band, and way 0's capture channel reaches the lanes through
the side columns. The lanes, the select unit and the in-flight patch stay in
the center of the band directly above the stack, ingest and hash in the
northwest under the input pins, and refit and output in the northeast under
the output pins. Both 128-bit buses keep the north edge, which is 192 um
longer than at three ways.

==============================  ===========================================  ============
Quantity                        Arithmetic                                   Value
==============================  ===========================================  ============
Slice width                     784.48 + 20 + 416.64                         1,221.12 um
Slice pitch, macro and channel  118.78 + 50                                  168.78 um
Stack height                    4 x 168.78                                   675.12 um
Side column width, each         (2,058.24 - 1,221.12) / 2                    418.56 um
Logic band above the stack      1,285.20 - 675.12                            610.08 um
Area left to standard cells     2,645,250 - 570,676                          2,074,574 um2
Cell density in that area       (808,676 + 13,573) / 2,074,574               40%
==============================  ===========================================  ============

The logic band is 42 um taller than at three ways, and the side columns are
96 um wider, for logic that grows by about a tenth.

12.7 Pins, grid and layers
--------------------------

The pins follow section 9.3 on the longer die, the north groups spread over
2,078 um at a pitch of about 7.7 um. The grid follows section 9.5: TopMetal1
straps at a 60 um pitch over the full height, which are the supply pins, and
Metal5 straps across each of the eight macros. The chip feeds the straps at
their ends, and sign-off's drop analysis takes the same feed points. Signals
use Metal1 to Metal5 and TopMetal2 stays free.

12.8 Clock tree
---------------

The tree is built as in section 7.5, on Metal4 and Metal5 with a skew bound of
0.10 ns. Each macro row's capture, address and write registers are clustered
by the tree builder within the row's channel, so each row gets its own
subtrees. The fourth way adds about 800 sinks to the tree, most of them in its
lane and its capture and write registers. The die is a tenth wider,
so the target is a mean insertion of at most 1.60 ns to the registers of
``clk`` at the slow corner in sign-off, against the 1.536 ns that the
three-way block reached. The port budgets from the clock pin of section 10.1
hold with up to about 2.9 ns of insertion.

12.9 Spare cells and scan
-------------------------

The spare groups follow section 11 with the reach of 175 um on the larger core,
which gives 68 groups from the spare sites script on the final floorplan. Scan follows section 7.4:
eight chains, chains 0 to 6 on ``clk`` balanced by length and chain 7 on
``hclk``, with the spare flops on the chains of their clock.

12.10 Power
-----------

The derivative's goal is at most 44.6 mW on its own workload at 150 MHz, 1.25
times release 1.3's 35.66 mW: four thirds of the macro and per-way share and
the rest unchanged. This is an estimate, and it is restated from the first
power run with its reason if it is wrong.

13 Memory built-in self-test
============================

13.1 Design
-----------

From release 1.5 (``IDENT`` version 3) both levels test their own macros. One
test engine on ``clk``, ``u_mbist``, drives the test port of every macro of the
level (``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``,
``A_BIST_REN``, ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``) through the
SRAM wrappers, and all macros are tested at once. Nothing is added on the
functional address, data and enable inputs. The read data is compared in each
way, in ``way[w].u_way.u_check``, from the existing capture registers of
section 5.2 (CAP), so nothing is added on ``A_DOUT``. The start and the
settings cross to the compute domain by a four-phase handshake like the
configuration's (section 5.5), and the results are read from the fabric
behind the synchronized acknowledge. No port is added: the pin list, the pin
order and the abstract's pins are those of releases 1.3 and 1.4.

13.2 Algorithm
--------------

The test is March C- on two data backgrounds, a checkerboard and then a solid
one, followed by three mask elements. Each element runs over all 256
addresses, up (address 0 to 255) or down (255 to 0), and performs its
operations at each address before it moves on. The elements are numbered as
the results report them.

=========  ==========  ============  ==========  ============================
Element    Background  Order         Operations  Mask on writes
=========  ==========  ============  ==========  ============================
0          checker     up            w0          all bits
1          checker     up            r0, w1      all bits
2          checker     up            r1, w0      all bits
3          checker     down          r0, w1      all bits
4          checker     down          r1, w0      all bits
5          checker     up            r0          ..
6 to 11    solid       as 0 to 5     as 0 to 5   all bits
12         solid       up            w1, rM      even bits only
13         solid       up            w0, rM      odd bits only
14         solid       up            w0, r0      all bits
=========  ==========  ============  ==========  ============================

A value d is written, or expected, as the following word. On the solid
background every bit is d. On the checkerboard every even bit is
d XOR a[0] XOR a[2] and every odd bit is its complement, where a is the
address. The datasheet's scrambling takes the column of a bit cell from the
low address bits and the row from the upper ones, so address bits 0 and 2
alternate between neighbouring columns and rows, and the pattern is a
checkerboard in both directions as far as that scheme holds. The scheme's
figures do not fit the 256-word macro exactly (it names address bits 8 to 2
for the rows of an 8-bit address), so the physical neighbours are not known
for certain, and the test makes no claim that rests on them.

Element 12 writes 1 with only the even bits unmasked, and rM expects the even
bits at 1 and the odd bits at 0, so a masked odd bit has kept its 0 under a
write of 1. Element 13 writes 0 with only the odd bits unmasked, and rM
expects the same word, so a masked even bit has kept its 1 under a write of 0.
Element 14 writes 0 everywhere and reads it back, so every word of every macro
is 0 when the test ends and the table is empty.

Each test runs 26 operations an address, one operation a cycle on every macro
at once: 26 x 256 = 6,656 operation cycles. Stuck-at, transition and address decoder faults, and coupling faults between
words, are detected as March C- detects them. Within one word, a coupling
fault between bits of opposite parity is detected, and one between bits of
equal parity is claimed only where it inverts the victim. A bit that ignores
its mask is detected in element 12 (odd bits) or 13 (even bits). The first
detecting element of each planted fault is checked by the memory test
simulation (section 13.11).

13.3 Engine and pipeline
------------------------

The engine holds the element, the address and the operation within the
element, and registers each operation on the test port of every macro. The
macro performs it at the next edge. A read's data is taken into the way's
capture registers one edge later, through their clock gate, whose enable
gains the engine's capture strobe, and it is compared in the following cycle.
The expected value, the address and the element travel with the read in
registers of the engine.

=====  ============================================================
Edge   A read issued at edge t
=====  ============================================================
t      Operation registered on the macros' test pins
t+1    Macro read edge
t+2    Read data in the capture registers of each way
t+3    Mismatch taken into the way's result registers
=====  ============================================================

The comparison of each macro's word needs no XOR on the data. For an expected
pattern with even bits e and odd bits o it is: even bits not all e, or odd
bits not all o. This is an AND and an OR tree over each half of the word with
a choice by e and o. The result registers of each macro are a fail flag, the
first failing address and the element of that first fail. They load at the
start of a test (to 0) and at the first mismatch of their macro, behind a
clock gate, so they do not toggle in functional operation.

A_BIST_EN rises one edge before the first operation and falls one edge after
the macro has performed the last one, so that, as the datasheet requires, no
operation meets a change of ``A_BIST_EN`` in the cycle before or after it. The
functional port is idle throughout, since the table is empty and the input
closed.

From the cycle in which the sequencer starts the test to the cycle in which
the engine reports it done are 6,656 operation cycles and five more: one
before the first operation, and four for the last read to reach the result
registers and for ``A_BIST_EN`` to fall, 6,661 cycles in all. Counted from the
compute half's capture of the start, a start between events adds at most the
end-of-event slot and a cycle, and one captured during the clearing after a
compute reset adds at most the 256 cycles of clearing, about 6,920 cycles,
against the limit of 8,192. A start during an event also waits for the
event's drain.

A diagnostic setting inverts the expected value of every read at one chosen
address. A fault-free macro then fails at that address in element 1, its first
read there, and every macro reports the same address, which shows the fail
path to a tester.

13.4 Sequencing with events
---------------------------

The sequencer of section 5.4 holds a captured start as pending and starts the
test only between events, in the open state with no event begun, outside the
end-of-event slot and with the pipeline empty, as for the activation of a
configuration. From that cycle the input is closed, so ``s_axis_tready`` is
low until the test is done, and no record leaves, since the pipeline and the
output register are empty. When the engine is done the input opens as it does
after an activation. A start captured during an event waits for the event's
end-of-event record. Both the pending and the running
test enter the next state from which ``s_axis_tready`` is registered
(section 5.1). A start captured in the cycle in which the next event's
first beat is taken therefore waits for that event's end, and one captured a
cycle earlier holds ``s_axis_tready`` low before the beat is taken. Seen from
the fabric, whose start crosses asynchronously, the order of a start and a
nearby first beat is free, and both orders leave the event's records
unchanged. A configuration update may be
captured and activated during a test, since neither touches the other's
state. A snapshot is independent of the test, and the test counts nothing.

13.5 Registers and crossing
---------------------------

=======  ====================  ======  =======  =============================================
Offset   Name                  Access  Reset    Fields
=======  ====================  ======  =======  =============================================
0x004    ``STATUS``            RO      0        [2] memory test in progress
0x024    ``MBIST_CONTROL``     RW      0        [0] start (reads 0), [1] diagnostic,
                                                [15:8] diagnostic address
0x028    ``MBIST_RESULT``      RO      0        [0] result valid, [1] any macro failed,
                                                [15:8] fail flag of macro 0 to 7
0x060    ``MBIST_MACRO_0``     RO      0        [31] fail, [11:8] element of the first
 to                                             fail, [7:0] first failing address
0x07C    ``MBIST_MACRO_7``
=======  ====================  ======  =======  =============================================

Macro i is way i/2's ``RM_IHPSG13_1P_256x64_c2_bm_bist`` for even i and its
``RM_IHPSG13_1P_256x32_c2_bm_bist`` for odd i, so ``balkhash_tmu`` has macros
0 to 5 and ``balkhash_tmu_4way`` 0 to 7. ``MBIST_MACRO`` words above the
level's last macro read 0, and so do the fail flags of ``MBIST_RESULT``
above it.

A write to ``MBIST_CONTROL`` while ``STATUS`` bit 2 is 1 is ignored
entirely. Otherwise it sets the diagnostic fields, and with bit 0 set it starts
a test: ``STATUS`` bit 2 reads 1 from the cycle after its data phase, and the
results read 0 until the test is done. The fabric half launches a request only when its
request, the synchronized acknowledge and its guard are all low, and loads
the diagnostic fields into a transfer register without reset at the launch,
as the configuration does. The compute half captures the fields behind the
synchronized request, when no test is pending or running there, and passes a
start to the sequencer. It keeps an accepted flag from that capture while the
synchronized request stays high, and raises the acknowledge when the engine
is done only with that flag set. A test whose request was withdrawn by a
fabric reset therefore ends without an acknowledge, and a standing new
request is captured as a test of its own once that test is done. At the synchronized acknowledge the fabric half drops the request,
sets result valid and clears ``STATUS`` bit 2. The result registers in the
ways change only while a test runs, which starts after the fabric half has
cleared result valid, so the read multiplexer takes them, selected by result
valid, without a synchronizer of their own. After the acknowledge the time to
``STATUS`` bit 2 at 0 is at most 3 cycles of ``hclk`` and 2 of ``clk``.

13.6 Resets and test
--------------------

A compute reset during a test abandons it: the engine clears its operation at
once, and ``A_BIST_EN``, a flop on the free clock, falls at the next edge, so
no operation meets its change. The macros' contents are undefined. After the
release the table is cleared as usual, the compute half, still seeing the
request, captures it again, and the test runs from element 0 once the clearing
has ended. ``STATUS`` bit 2 stays 1 throughout. The result registers have no
reset, like the snapshot's held counts, so a result already read valid stays
readable across a compute reset.

A fabric reset returns ``MBIST_CONTROL``, result valid and ``STATUS`` to 0 at
once. A test that the compute half has captured runs to its end, with the
input closed, and its result is not reported. A start written after the reset
is captured only once that test is done. A test that fails leaves the table
as the faulty macro holds it, so the records of later events are undefined
until the block is repaired or no longer used.

In test mode (``test_mode`` high) ``A_BIST_EN``, ``A_BIST_MEN``,
``A_BIST_WEN`` and ``A_BIST_REN`` are held at 0 by a gate after the engine's
registers, so in mode ``shift`` the macros' test port is inactive and the
functional port is selected, as in release 1.4. The engine's flops, the result
registers and the fabric control are ordinary scan flops on the chains of
their clock.

13.7 Clocking
-------------

The kit's Liberty times ``A_DOUT`` from ``A_CLK`` only, and the test inputs
against ``A_BIST_CLK``. Each wrapper therefore connects ``A_BIST_CLK`` to the
same net as ``A_CLK``: both pins are sinks of one leaf net, with the same
insertion to a few picoseconds of wire, so a test read is timed by the
functional read path of section 10.3 and the test inputs by their own setup
and hold arcs on the same clock. With ``A_BIST_MEN``, ``A_BIST_WEN`` and
``A_BIST_REN`` low, the Liberty gives ``A_BIST_CLK`` no internal power, so the
pin costs only its 3.8 fF in functional operation. Both pins of a macro hang
on the macro's own clock buffer (section 7.5). With both pins of a macro on
the tree, the tree builder keeps to buffers alone, which cost the three-way
block's first layouts about 1.1 mW of clock power. The engine's registers sit
behind a clock gate enabled while a test is pending, running or ending, the
compare registers behind their own, and the result registers behind one gate
each, so in functional operation the test logic draws no clock power beyond
those gates' inputs.

The test adds about 150 to 200 sinks to ``clk``, which the planned mean
insertion of section 7.5 allows for, 0.02 ns over the 1.50 ns and 1.60 ns
planned for the three-way block and the derivative before the test.

13.8 Placement and timing
-------------------------

The test inputs fan out from a few engine registers to every macro: the
data and mask words are built from an even and an odd bit each. They have a
whole cycle, and the slow-corner setup of the test pins is that of the
functional pins. The engine is fixed west of the macro stack and low, where
few cells lie, so that neither it nor its test inputs take room in the band
over the stack or in the channels, and its inputs reach each channel from its
west end. In the channels Metal3 gives the global router more of its tracks
for the test inputs and the compare trees that run along them. A_BIST_EN has
no timing check in the Liberty, so the constraints bound its paths to one
period less the setup uncertainty. The
test pins have the hold times of the functional ones, and the flow's hold
repair pads each test net where sign-off needs it, at the root of a
broadcast net where that serves every pin. The compare and result registers of each way are placed by
query: before global placement the flow fixes the result registers and their
clock gates in each ``u_check`` on free sites at the west end of their way's
macro row, beside the channel over the macro pins and toward the register
file that reads them. Only the two
compare outputs of a way then run along the channel. The compare trees are
placed by the placer beside the capture registers. Each capture register
gains one gate input, and the engine's capture strobe enters the capture
gate at its test enable, ORed with ``scan_en``, so the drain's enable path
through ``cap_hold`` keeps its length. The read path at the macro pins (CAP)
and the read-modify-write loop keep their drivers and lengths, and their
slack is compared with releases 1.3 and 1.4 in the stage slack tables.

13.9 Area
---------

The outlines are those of releases 1.3 and 1.4. The test logic adds its
engine, compare and result units to the netlist, 17,674 um2 at three ways and
22,792 um2 at four with flops counted as their scan twins (first synthesis of
release 1.5), about 0.81 and 0.86 point of each core. The scan swap also gives
each of its flops without reset a tie cell for the reset pin, about 1,200 um2.
Both levels are held to the starting utilization of section 9.1.

13.10 Power and drop
--------------------

In functional operation the engine is idle, the test inputs are constant and
the test logic's clocks are gated, so the goals stay 36.6 mW for
``balkhash_tmu`` and 44.6 mW for ``balkhash_tmu_4way``. The compare trees
follow the capture registers, which change at every functional read, and
their switching is part of the workload's power. A memory test accesses every
macro in every cycle. From the typical Liberty's access energies this is an
estimated 13 mW a way for the macros alone, about 39 mW at three ways and
52 mW at four, against about 6 mW a way in the workload. The power of a test
and the static drop at its activity are measured on the routed layout by
``make memory-test-power``: the routed netlist runs a fault-free test in the
simulator, the activity of the test window is dumped, and OpenROAD gives the
power with sign-off's typical extraction and the drop of each supply net from
its own power-grid analysis, fed at every TopMetal1 strap. The same analysis
on the workload's activity gives the functional drop beside it. The drop is
held to 3% of each rail.

13.11 Verification
------------------

The model gives the register-visible outcome of a test from the algorithm of
section 13.2, and the ``ahb`` and ``config`` cases of the testbench run
fault-free and diagnostic tests, writes during a test, starts during and
between events, a configuration update during a test, the duration of a test
read from ``STATUS``, and the events after a test, on both levels.
``make memory-test-sim`` runs a testbench of its own with fault-injecting
macro models and an independent reference of the algorithm, in the cases of
the following table, and checks every test-port operation, the results, the
port behaviour during a test, the duration and the datasheet's rule on
``A_BIST_EN``. ``make memory-test-sim-fails`` shows it rejecting a spoilt
compare, a test write enable held high and elements run in the wrong order.
``make memory-test-gates`` runs a fault-free test on each routed netlist.

=====================================  ========================================
Case                                   Runs
=====================================  ========================================
Fault-free, diagnostic                 Both levels
Stuck-at 0 and 1, transition           Both macro types, ways 1 to 3
Two addresses on one word              Both macro types
Coupling between opposite-parity bits  Both macro types
Inversion between equal-parity bits    Both macro types
Bit that ignores its mask              Both macro types
Second start, compute reset, fabric    Both levels
reset during and after a test
=====================================  ========================================

14 Revisions
============

The releases are given in the following table. Each was signed off by a
release run, whose record names its commit.

=======  =====  ==========================================================================
Release  IDENT  Change
=======  =====  ==========================================================================
1.0      1      First sign-off, ``clk`` at 7.142 ns (140 MHz)
1.1      1      Sixteen clock gates on groups clocked without need (section 7.3), clock
                leaves of 200 um
1.2      2      Overflow flag in bit 65 of the end-of-event record, made as a metal-only
                change through spare cells (section 11)
1.3      2      ``clk`` at 6.667 ns (150 MHz), drained-record register,
                ``s_axis_tready`` from a flop, tree on Metal4 and Metal5, spare flops on
                the scan chains
1.4      2      Four-way derivative ``balkhash_tmu_4way`` (section 12)
1.5      3      Memory built-in self-test on both levels (section 13)
1.6      3      Lanes, select stage and refit carry differences in place of the
                segments' fields (sections 4.6 and 5.2), 742 and 960 flops fewer,
                starting utilization at most 53.00%
1.7      3      Bit 16 of ``c2_dk``, ``c2_ds``, ``f0_dk``, ``f0_ds`` and ``f0_dz`` removed,
                read data flops fixed at their macro pins (section 10.3), each macro on a
                clock buffer of its own 0.25 ns ahead of its capture flops, long clock
                nets at double width (section 7.5), last hold repair at 0.17 ns
                (section 10.6)
1.8      3      Routed stages timed on sign-off's own extraction, clock gates copied per
                band between macro rows, no wide or double-spaced clock nets, clock sinks
                kept on their side of a macro row, macro leads taken again on the routed
                layout (section 7.5), last hold repair at 0.04 ns (section 10.6)
=======  =====  ==========================================================================

The ``IDENT`` column gives the version in bits 15:8. The four-way derivative
reads the same version with ``WAYS`` = 4 in bits 7:0.
