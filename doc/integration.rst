.. ===========================================================================
.. integration.rst : Balkhash-TMU notes for chip integration
.. ===========================================================================

==============================
Balkhash-TMU integration notes
==============================

1 Design
========

Balkhash-TMU is the track-segment merger and looper finder of the TPC
reconstruction ASIC. It is delivered as one flat hard macro, ``balkhash_tmu``,
on IHP SG13G2, with six SRAM macros inside, closed at 140 MHz at the slow
corner. The segment finder abuts the block on its north edge, sends it segments
and takes every record back. The fabric reaches the configuration and the
counters through an AHB-Lite slave on its own clock. The behaviour at the ports
is given in the Balkhash-TMU interface, and the design in the Balkhash-TMU
block specification. The block is not signed off yet (section 9).

2 Hand-off views
================

The Makefile builds every view with ``make handoff`` into ``build/handoff/``,
from the routed database of the last complete run. The views are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - View
     - File
     - Content
   * - Layout
     - ``balkhash_tmu.gds``
     - Routed block with the cells and macros merged
   * - Abstract
     - ``balkhash_tmu.lef``
     - Outline, signal pins, supply pins and obstructions on Metal1 to
       TopMetal1
   * - Timing
     - ``balkhash_tmu_slow.lib``, ``balkhash_tmu_typ.lib``,
       ``balkhash_tmu_fast.lib``
     - Liberty at slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast
       (1.32 V, -40 C)
   * - Netlist
     - ``balkhash_tmu.v``
     - Routed netlist with the scan chains stitched
   * - Parasitics
     - ``balkhash_tmu_max.spef``, ``balkhash_tmu_min.spef``,
       ``balkhash_tmu_nom.spef``
     - Sign-off's extractions at maximum RC (slow corner) and minimum RC
       (fast corner), and the flow's own at nominal RC. ``make signoff``
       writes all three, ``make handoff`` alone the nominal one
   * - Constraints
     - ``balkhash_tmu.func.sdc``, ``balkhash_tmu.shift.sdc``
     - One SDC for each mode

The LEF leaves TopMetal2 free over the whole block. The SDC files hold the
block's own constraints, for timing the block alone, as read in each mode and
written out again. The Liberty views carry its port timing for the chip. Each
is written in a session with its own corner alone, from the constraints of
mode ``func`` without the ``set_driving_cell`` lines, so that no arc includes
the slow corner's input driver. Exceptions that name ``-through`` or ``-to``
points are left out of these views, which can only make their arcs tighter.
The flow extracts at nominal RC only, so the chip must add its own margin for
maximum and minimum RC until corner extractions are handed off. ``make
handoff`` fails unless every view exists, is not empty and is newer than the
routed layout, and unless the LEF's signal pins equal the netlist's ports.

3 Pins and edges
================

Pins are placed on the north and west edges only, as the following table
gives. The full order is in the Balkhash-TMU block specification, section 9.3.
The outline and the pin positions were fixed at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 12 62 10 16

   * - Edge
     - Pins
     - Count
     - Layer
   * - North
     - Segment input on the west half, record output on the east half, in
       the segment finder's order
     - 261
     - Metal2
   * - West
     - Test ports, clocks and resets in the south part, AHB-Lite in the
       north half
     - 108
     - Metal3
   * - South, east
     - None
     - 0
     - None

The north order is the segment finder's, so that the two streams connect by
abutment with no crossing. The die is 1,886.40 by 1,186.92 um.

4 Supplies
==========

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal, and no
other supply pins. Its supply pins are vertical TopMetal1 straps that run over
its full height. The chip connects them with its own TopMetal2 straps, which
cross the block. TopMetal2 is not used by the block. The macros' array supply
(``VDDARRAY!``) is joined to ``VDD`` inside the block.

5 Clocks and resets
===================

The clocks and resets are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Signal
     - Function
     - Requirement
   * - ``clk``
     - Compute clock, 140 MHz (7.142 ns) in ``func``, 25 MHz in ``shift``
     - Setup uncertainty 0.21 ns and hold uncertainty 0.05 ns are assumed
       for jitter and margin
   * - ``hclk``
     - Fabric clock, 66 MHz (15.15 ns) in ``func``, 25 MHz in ``shift``
     - Asynchronous to ``clk``. Same uncertainties
   * - ``rst_n``
     - Compute reset, active low, asserted asynchronously and released
       through a synchronizer inside the block
     - Low for at least 4 cycles of ``clk``, with ``clk`` running. The
       synchronizer is bypassed when ``test_mode`` is high
   * - ``hresetn``
     - Fabric reset, active low, asserted asynchronously
     - Released synchronously to ``hclk`` by the chip. Low for at least 2
       cycles of ``hclk``, with ``hclk`` running

Either reset can be asserted alone and in any cycle, and they can be released
in either order. After a compute reset the block clears its table in 256
cycles and takes a fresh copy of the fabric registers, so ``s_axis_tready``
stays low until ``hresetn`` has also been released and that copy is active.
The segment finder must wait for ``s_axis_tready`` after a reset. If ``rst_n``
is asserted between the two beats of a segment and the finder is not reset with
it, the block aligns the beats again at the end of the finder's event, and the
end-of-event record marks that event's records invalid (Balkhash-TMU
interface, section 2.3).

6 Timing budgets
================

Every budget is an external delay counted from the mean clock arrival at the
block's registers, and the block's Liberty views carry its clock insertion
delay. The chip's share of each port path is given in the following table.
``test_mode`` is constant in each mode and has no budget.

.. list-table::
   :header-rows: 1
   :widths: 30 12 22 18 18

   * - Ports
     - Clock
     - External max (ns)
     - External min (ns)
     - Drive and load
   * - ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tlast``
     - clk
     - 2.9
     - 0.1
     - Driven by ``sg13g2_buf_4``
   * - ``s_axis_tready``, ``m_axis_*``
     - clk
     - 2.9
     - 0.0
     - Load 10 fF
   * - AHB-Lite inputs, ``hresetn`` among them
     - hclk
     - 6.8
     - 0.1
     - Driven by ``sg13g2_buf_4``
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - hclk
     - 6.8
     - 0.0
     - Load 20 fF
   * - ``scan_in``, ``scan_en``
     - clk or hclk
     - 25% of the period
     - 1% of the period
     - Driven by ``sg13g2_buf_4``
   * - ``scan_out``
     - clk or hclk
     - 25% of the period
     - 0
     - Load 10 fF
   * - ``rst_n``
     - none
     - Asynchronous, bounded inside the block at 7.0 ns
     - None
     - Driven by ``sg13g2_buf_4``

The block keeps about 3.8 ns of each stream path inside, so the segment
finder's own port registers and the wire across the abutment must fit in the
2.9 ns. The derivation is in the Balkhash-TMU block specification, section 10.

7 IR drop
=========

The static IR drop inside the block is limited to 3% of the supply on each
rail (36 mV at 1.2 V), measured from the TopMetal1 pins. This is the block's
share of the chip's budget, because the drop of the chip's grid down to those
pins adds to it. The chip's grid must therefore stay within the chip's total
limit less 3% at the block's pins. The block's own figure will come from its
sign-off at the power of its workload, and none exists yet.

8 Scan and test mode
====================

Full scan covers every flop of both clock domains in eight chains, from
``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 are on ``clk`` and chain 7
on ``hclk``, so no chain crosses the domains. The chains are stitched by
location after the first placement, and their lengths are known only then.
In test mode ``test_mode`` is high, which bypasses the reset synchronizer so
that ``rst_n`` controls every compute flop directly. ``scan_en`` selects shift
and enables every clock gate. Shift runs at up to 25 MHz on both clocks. The
macros are not in the chains, and their BIST inputs are tied inactive, so the
memories are tested only through the functional path. In functional operation
``scan_en`` and ``test_mode`` are held low.

9 Status
========

The block is signed off. The sign-off command gave SIGNOFF PASS on the routed
database of commit 37490ec, in modes ``func`` and ``shift`` at the slow,
typical and fast corners, and the hand-off views were built from that
database in the same run. The outline, the macro placement and the pin
positions are fixed. The worst setup slack is +0.042 ns and the worst hold
slack +0.017 ns, so the block leaves little margin for a change of the chip's
clock or supply assumptions. The following items were not covered by the
sign-off run:

* the kit's extra DRC rules and the density rules
* the inside of the SRAM macros, which DRC and LVS take as black boxes
