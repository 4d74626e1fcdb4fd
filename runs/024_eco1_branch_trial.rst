Release 1.2's ECO: a branch form for the shared request gates (trial)
======================================================================

Record 023 found that each lane's request register of the output stage and the group
alignment's ``request_q`` share one AND2(not reset, bit) gate. A trial script, run by hand
from the recipe of ``flow/eco1/eco1.mk`` on the routed top of record 023 after the release run
(not committed), follows each gate's output through its buffers and finds all 16 request gates
shared and the 16 acknowledge gates not. For a shared gate it leaves the gate as it is and puts
a spare NAND2 and inverter, AND2(gate output, locked), in front of the output register's D pin
alone, on a branch that feeds nothing else. The lane's locked net feeds the pair, since the gate
already holds the reset; a first try with X brought the late reset in (about -40 ps at SS). The
acknowledge bits keep the reset, local and bit forms.

.. list-table::
   :header-rows: 1

   * - Figure
     - Record 023 (run 7)
     - Branch form
   * - spares used
     - 18
     - 67 (19 NAND2, 19 INVx1, 29 buffers)
   * - nets rerouted (``frozen``)
     - 958
     - 894
   * - sign-off ``equiv`` and ``rtl``
     - fail, 16 registers
     - pass, 6 of 6 each
   * - worst setup of the 32 registers, SS
     - +4.7 ps
     - -30.7 ps (``p1_l2_acknowledge``)
   * - worst hold of the 32 registers, SS / TT / FF
     - n/a
     - +109.4 / +70.1 / +44.8 ps

Sign-off on the trial layout (``--only equiv,rtl,frozen,slack,electrical``):

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   FAIL  slack        61 of 63 items passed
         fail setup/func_400g/SS: -0.027862 ns (at least 0), u_core_reset_sync.sync_second$_DFF_PN1_/QN
         to u_output_p1_l2.txs_acknowledge_q$_SDFF_PP0_/D; 2 of 23605 endpoints miss

The free spare pairs nearest the output stage stand 60 to 90 um from its registers, and the
branch form's locked chains took the spare buffer that carried X to ``p1_l2_acknowledge`` in
run 7. Below zero at SS: ``p1_l2_acknowledge`` -30.7 ps, ``p0_l2_request`` -7.0 ps,
``p0_l1_request`` and ``p1_l0_request`` -4.3 ps. Choosing every bit's spares strictly by slack,
and the local form for ``p1_l2_acknowledge``, each left a request bit of P2 with no spare pair in
reach. The next trial is to give the reset form's X chains their buffers before the branch form
takes its own. Not run on this layout: the bench, flat timing and the other own checks.
