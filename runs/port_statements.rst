.. ===========================================================================
.. port_statements.rst : port statements corrected after release 1.8
.. ===========================================================================

===========================================
Port statements corrected after release 1.8
===========================================

1 Corrections
=============

Five statements about the ports in the interface, the integration notes and
the block specification were false or left the reader to guess. The block's
behaviour meets the requirements in each case, so only the documents changed.
The RTL, constraints, flow, testbench and layout are those of release 1.8
(af6195c), and no simulation, layout or sign-off run was made for this change.
The corrections are given in the following table.

===  ==============================  ==========================================  ==========================================
No.  Place                           Earlier text                                Corrected text
===  ==============================  ==========================================  ==========================================
1    Interface, section 9            Spare flops and the overflow flag of bit    Every flop, the spare flops and the
                                     65 on no scan chain                         overflow flag of bit 65 included, is a
                                                                                 scan flop on a chain of its clock
2    Interface, section 8.1;         Input closed while ``hresetn`` is low       A fabric reset keeps the input closed
     integration notes, section 5    after a compute reset                       only if it begins before the refreshed
                                                                                 configuration is captured
3    Interface, section 5.2, two     Reset values active from (or for) the       Reset values sent at the release of
     rows on fabric resets           next event                                  ``hresetn``. An event that starts while
                                                                                 it is low keeps the old values
4    Specification, sections 5.5     "6 cycles" and "7 cycles" with no clock     Cycles of ``hclk``
     and 5.6
5    Interface, section 3.2          Full-table drain bound of 832 cycles only   832 cycles, 1,088 at four ways
===  ==============================  ==========================================  ==========================================

2 Grounds
=========

Each corrected sentence restates what other sections already gave, so the
documents now agree with each other:

- Item 1 follows the specification, sections 7.4, 11.4 and 11.6, and the
  integration notes, section 8. In the RTL ``overflow_seen`` is an ordinary
  register of the output unit, which the scan swap replaces like any other.
- Item 2 follows from the compute half of the configuration transfer, which
  opens the input once clearing has ended and the refreshed configuration is
  active. Once that configuration is captured, a fabric reset does not reach
  the compute domain. The case of a fabric reset after the capture was not
  simulated for this change.
- Item 3 follows the specification, section 5.5, and the interface, section
  5.1, which send the reset values as an update at the release of
  ``hresetn``.
- Item 4 rests on the derivation in the specification, section 5.5. The
  compute half leaves its guard at most 13 cycles of ``clk`` (86.7 ns) after
  the release, before 6 cycles of ``hclk`` (90.9 ns).
- Item 5 follows the specification, section 12.1, and the integration notes,
  section 11 (1,088 cycles, 1,046 measured at four ways, as the record of
  release 1.8's release run gives).

``make section-citations`` passed after the change (243 citations, none to a
missing section).
