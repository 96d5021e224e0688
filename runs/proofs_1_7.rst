.. ===========================================================================
.. proofs_1_7.rst : proofs on the RTL for release 1.7
.. ===========================================================================

===============================
Proofs on the RTL, release 1.7
===============================

1 Proofs
========

Three proofs on the RTL answer questions that release 1.6 left to reading or
to a simplified model: the low bits of the slope reciprocal's Newton
product, the memory test's launch gate on the inverted clock, and the clock
gates of the select proof. Each runs from the repository's top folder with
Yosys, sby and ABC, and each has a twin target that must see the same proof
fail on spoilt copies. The new targets stand in ``RTL_CHECKS``, so ``make
signoff`` runs them. The figures below come from the runs on commit e3efd01,
each target alone on one core (``PINNED="taskset -c 14"``) while the
recovery proof's spoilt copies ran on two others. The recovery proof ran
earlier on cores 12 to 14, on a working tree whose
``scripts/recovery_proof.sh`` and ``scripts/gate_enables.awk`` are those of
commit 2f5b17f. The run times are given in the following table.

==============================  ===============================================  =========  =========
Target                          Proof                                            Result     Time (s)
==============================  ===============================================  =========  =========
``recip-proof``                 sby, abc pdr, two tasks                          PASS       1.5
``recip-proof-fails``           one spoilt copy, two tasks                       PASS       3.9
``launch-gate-proof``           sby, abc pdr, multiclock, task rules             PASS       16.3
``launch-gate-proof-fails``     task free, one spoilt copy                       PASS       10.1
``select-proof``                Yosys equiv_simple and equiv_induct, -seq 2      PASS       4.1
``select-proof-fails``          two spoilt copies                                PASS       9.9
``recovery-proof``              unchanged, rerun on the shared enable rewrite    PASS       180
``recovery-proof-fails``        unchanged, rerun on the shared enable rewrite    PASS       1,200
==============================  ===============================================  =========  =========

2 Slope reciprocal
==================

2.1 Proof
---------

``y0`` is 16384 plus the seed entry shifted left by six, and ``f1_y0`` and
``f2_y0`` are its registered copies, so ``y1_product = f2_y0 * e`` should have
bits 0 to 5 at 0. Release 1.6 left the mutant with bit 1 of ``y1_product``
stuck at 0 as a survivor on that reasoning alone. ``formal/recip_product.sv``
now binds the claim to ``tmu_recip`` as written, with the kit's clock gate
modelled by ``formal/clock_gate_model.v`` and both clock edges stepped by
the solver (``multiclock on``). ``tmu_recip`` has no parameter, so one proof
serves both levels.

The registers of ``tmu_recip`` have no reset, and ``scan_en`` in the RTL only
opens the three clock gates, so ``scan_en``, ``stage_merge`` and ``f0_vsum``
are left free. Two tasks of ``formal/recip_product.sby`` are run, as given
in the following table.

==============  ===========================================  ====================================
Task            Start                                        Assertion
==============  ===========================================  ====================================
``any_start``   every register free, no assumption           ``low_bits_loaded``: bits 0 to 5 of
                                                             ``y1_product`` are 0 once an F2 load
                                                             has followed an F1 load
``zero_start``  ``f1_y0`` and ``f2_y0`` at 0, the rest free  ``low_bits_zero``: bits 0 to 5 are 0
                                                             in every step
==============  ===========================================  ====================================

The condition of ``any_start`` cannot be dropped, because at power-up
``f2_y0`` holds any value and no load of ``y0`` has reached it yet. A trial
run of ``any_start`` without it failed in the first step. Two flags in the
harness, clocked by the gated clocks ``f1_clk`` and ``f2_clk``, record the
loads; they are the only added state. ``zero_start`` is the start that
sign-off's mutant analysis takes, in which the claim holds from the first
step. Both tasks passed with abc pdr:

.. code-block:: text

   $ make recip-proof PINNED="taskset -c 14"
   ok    any_start: PASS, abc pdr, 1 s
   ok    zero_start: PASS, abc pdr, 1 s
   recip proof: PASS, y1_product[5:0] is 0 once f2_y0 holds a loaded y0, and from a start of zeros in every cycle

2.2 Spoilt copy
---------------

``make recip-proof-fails`` builds ``y0`` with ``{seed, 5'd0, 1'b1}`` in a
copy of ``rtl/tmu_recip.v`` and runs both tasks on it. Each must end in FAIL
with exactly one failed assertion, its own:

.. code-block:: text

   ok    y0_odd_any_start: FAIL, counterexample to low_bits_loaded at step 3, 1 s
   ok    y0_odd_zero_start: FAIL, counterexample to low_bits_zero at step 3, 2 s
   recip proof fails: 2 rejected as expected, 0 not

The survivor of release 1.6 is therefore proved unable to change
``y1_product``, and with it any output, from any start once the first F2
load after an F1 load has been made, and from a start of zeros in every
cycle. Sign-off's own analysis of the mutant was not rerun.

3 Launch gate on the inverted clock
===================================

3.1 Model
---------

The mutant of release 1.5 moves ``u_launch_gate`` of ``tmu_cdc_mbist`` to
``~hclk``, so ``transfer_data`` loads at the falling edge inside the launch
cycle instead of at the rising edge that ends it. Both loads take the same
fields, since ``diagnostic_fabric`` and ``diagnostic_address_fabric`` come
from the ``MBIST_CONTROL`` registers on ``hclk``. The outputs can differ only
if a ``clk`` edge captures in the half cycle between the two loads.

``formal/launch_gate.sv`` joins the module as written and a copy with the
gate on ``~hclk`` (``scripts/launch_gate_proof.sh`` makes it and checks that
exactly that line changed) and asserts that the five outputs agree in every
step. Both clocks are free inputs stepped by the solver, the clock gates
follow ``formal/clock_gate_model.v``, the compute reset passes through
``tmu_reset_sync`` with ``test_mode`` low, and the ``MBIST_CONTROL`` fields
are modelled as hclk registers with the fabric reset. ``scan_en`` is held
low (mode ``func``). Both resets are low in the first step, and the
registers without reset start equal in the two copies.

3.2 Results
-----------

Two tasks were run, with and without the clock and reset rules of the
specification (section 7). The rules are counted by a step monitor whose
registers load in every solver step (``formalff -clk2ff``). The results are
given in the following table.

=========  ======================================================  ======================  ========
Task       Added rules                                             Result                  Time (s)
=========  ======================================================  ======================  ========
``free``   none                                                    FAIL, step 40 to 56     3 to 4
``rules``  two or three ``clk`` rising edges in each ``hclk``      PASS, abc pdr           11 to 16
           period, ``hresetn`` low for 2 ``hclk`` edges and
           released while ``hclk`` is high, ``rst_n`` low for
           4 ``clk`` edges
=========  ======================================================  ======================  ========

Without the rules the outputs differ. The counterexamples of ``free`` are
not the same from run to run. In the two that were read in full, ``clk``
stalls for four or five ``hclk`` periods, so a synchronized request outlives the fabric reset
that withdrew it and the guard of seven cycles after it. Two ways to a
difference were read in the traces. In the first, the fabric half launches
again while ``request_synced`` is still 1, and a ``clk`` edge captures
between the falling and the rising edge of that launch cycle. In the
second, a fabric reset in the second half of a launch cycle cancels the
original's load after the mutant's has been made, and a stale synchronized
request is then captured before the next launch. Either way
``diagnostic_address`` takes one field in the mutant and another in the
original. Earlier trials with weaker rules showed the same kind of path
with ``clk`` bounded only to one edge in every three ``hclk`` periods, and
with ``clk`` at least as fast as ``hclk`` but ``hclk`` stalled after a
compute reset. Under the specification's periods (15.15 ns and 6.667 ns)
and reset lengths ``rules`` proves the outputs equal in every step:

.. code-block:: text

   $ make launch-gate-proof PINNED="taskset -c 14"
     rules: PASS, abc pdr, 16 s
   launch gate proof: PASS, the launch gate on ~hclk changes no output of tmu_cdc_mbist in mode func under the specification's clocks and resets

``make launch-gate-proof-fails`` requires ``free`` to fail, and a spoilt
copy whose launch gate is always enabled, in both halves of the pair, to
fail under ``rules``. Each must fail on ``outputs_equal`` alone:

.. code-block:: text

     free: FAIL, outputs differ at step 56, 4 s
     gate_always: FAIL, outputs differ at step 53, 6 s
   launch gate proof fails: PASS, both cases fail on outputs_equal

One counterexample of the spoilt copy (step 60, from an earlier run of the
same script and harness) was read in full. It obeys the clock rules, with
three ``clk`` edges at most in each ``hclk`` period, and captures a field
that the mutant loaded at the falling edge after an ``MBIST_CONTROL``
change.

3.3 What the proof does not cover
---------------------------------

The mutant stays listed as a survivor of sign-off's draw. Sign-off's
analysis takes the clocks as free, and with free clocks the mutant does
change an output, as ``free`` shows. The proof covers mode ``func`` alone.
With ``scan_en`` high the launch gate is open in every cycle and the
settings then load half a cycle early in every cycle. It also rests on the
rules above, which are the specification's and not the RTL's. Gate-level
timing of the falling-edge load is not part of the proof. ``test_start``,
``sequencer_busy`` and ``test_done`` are free in every step, which is wider
than the top drives them.

4 Select proof with clock gates as enables
==========================================

``make select-proof`` proves ``tmu_select`` at four ways equal to a copy that
makes the three-way serial scan, pairing registers and nets by name. Until
this release it read the clock gate with ``formal/clock_gate_model.v`` and
flattened it, and the solver then took every register as loading in every
cycle. Each gate is now rewritten as the load enable of the registers it
clocks, as the recovery proof does, so a gated register holds while its
enable is low. The rewrite is kept once, in ``scripts/gate_enables.awk``,
and both ``scripts/select_proof.sh`` and ``scripts/recovery_proof.sh`` call
it. The script stops if a gate is left, a gated register is left on its
gated clock, or the number of enables differs from the number of gates.
The proof is still ``equiv_simple -seq 2`` and ``equiv_induct -seq 2``,
closed by ``equiv_status -assert``.

The spoilt copies are checked by the first unproven nets that each edit
reaches, since ``equiv_induct`` takes every other pair as equal. The results
before and after the change are given in the following table.

=====================================  ==========================  ===================================
Case                                   Release 1.6 model           Gates as enables
=====================================  ==========================  ===================================
As built                               341 proven, 0 unproven      332 proven, 0 unproven, 3 to 4 s
Tie to the later lane                  256 proven, 85 unproven     247 proven, 85 unproven
                                                                   (``f0_way``, ``f0_merge``,
                                                                   ``f0_looper``, the selected fields)
F0 gate enable ``c2_valid && found``   not a case; rejected only   331 proven, 1 unproven
                                       at the gate's input pins    (``f0_clk_enable``)
                                       in a trial
=====================================  ==========================  ===================================

The nine pairs fewer are those of the flattened gate (its pins and latch),
replaced by the one enable net ``f0_clk_enable``. With the gate enable
changed, the release 1.6 script also ended with unproven pairs, but on the
gate's pins ``u_f0_gate.enable`` and ``u_f0_gate.u_gate.GATE``, whose load
the solver then ignored. The recovery proof was rerun on the shared rewrite with the same pair counts as in release 1.6 (4,676
at three ways and 5,255 at four ways, 168 s and 180 s), and
``make recovery-proof-fails`` rejected both spoilt copies at each number of
ways (``refit_sum`` with 15 unproven pairs at both, ``lane_dz_sign`` with 48
and 64), in 1,200 s on two cores.

5 Not done
==========

- Sign-off's mutant draw was not rerun, so its survivor list still shows
  both mutants of sections 2 and 3.
- The launch gate proof is conditional on the specification's clock and
  reset rules and on mode ``func``, as section 3.3 says. No proof was made
  for mode ``shift``.
- The select proof still covers four ways only. Its three-way case is
  covered by the recovery proof, which compares against release 1.5 and not
  against the serial scan.
