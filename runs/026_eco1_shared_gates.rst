Release 1.2's ECO: the shared request gates
===========================================

Record 023 found that synthesis shares each lane's request gate, AND2(not reset, bit), between
the output stage's ``txs_request_q`` and the group alignment's ``request_q``, so that every
form of record 022 also gated the group alignment, and record 024's trial, which gated the bit
on a branch of its own, missed setup at SS. The ECO script ``flow/eco1/eco1.tcl`` now finds
the shared gates (all 16 request gates, none of the acknowledge gates) and serves each of them
in one of two forms, each from a spare NAND2 and inverter:

* **branch**: the gate stays, and AND2(gate output, locked) goes in front of the output
  register alone, the locked net carried there through spare buffers;
* **keep**: the gate takes its form of record 022 (reset, bit or local), and the group
  alignment's register gets its own AND2(reset, bit) from the gate's bit net and a leaf of the
  reset tree.

A spare buffer follows the inverter where the pair stands more than 30 um from the register.
The acknowledge bits keep the forms of record 022. The five trials below ran on release 1.1's
routed top (GDS ``6d8b2407…``) rebuilt in the working build of commit 1558322 with the
uncommitted script; trial 5 is the script of commit f55f826. Slack is the router's reading at
SS in ``func_400g`` on each layout's own parasitics (``make top-eco1-paths``), at the D pins of
the 32 changed registers and of the 16 ``request_q`` registers.

.. list-table::
   :header-rows: 1
   :widths: 6 46 9 9 30

   * - Trial
     - Form and choice
     - Spares / nets
     - Worst setup, ps
     - Cause
   * - 1
     - branch for all 16, pairs chosen by an estimate of the D arrival
     - 62 / 142
     - -46.7 (``p0_l1_request``)
     - six request registers below 0; the pair's INVx1 drove legs of 87 to 110 um at 200 to
       244 ps slew, and P0's locked reached its pairs through two spare BUFx2 at 745 ps
   * - 2
     - keep for all 16, the reset from the gate's own reset net
     - 63 / 149
     - -52.7 (``p1_l3_acknowledge``)
     - 16 more pins on the reset tree's far end slowed every gate behind it: ``load_slew81956``
       at 58.3 fF, ``load_slew81967`` out at 777 ps; ``request_q[14]`` -34.5
   * - 3
     - per register the better form by the estimate, least estimated slack first
     - not kept
     - -16.7 (``p3_l0_request``)
     - P3's four branch bits -7 to -17: their gates read ``load_slew81967``, whose parent net
       carried the keeps of P0 to P2 (728 ps at the gate)
   * - 4
     - trial 3, the keep's reset from a leaf of the reset tree that feeds none of the ECO's
       gates (238 pins within 150 um), 20 ps counted for each earlier keep on a leaf
     - 64 / 152
     - +7.7 (``p1_l2_acknowledge``)
     - sign-off's ``electrical`` failed on slew at 3 pins: the bit net of ``p3_l3_request`` was
       drawn 100 um to its keep pair (``spare_77_nand/A`` 345 ps, ``_41231_/B`` 340 ps, limit
       320)
   * - 5
     - trial 4, the keep's bit within 60 um of its net's pins unless no pair is that near
     - 66 / 153
     - +1.0 (``p2_l1_request``)
     - none

Trial 5 gives eight registers each form. Keep: the requests of P0's four lanes, P1 lanes 0 and
2 and P2 lanes 2 and 3. Branch: P1 lanes 1 and 3, P2 lanes 0 and 1 and P3's four lanes. It uses
22 NAND2, 22 INVx1 and 22 BUFx2 in 24 groups and touches 66 new nets, 24 tie nets and 63 nets of
the released top. A plan that also carried the keep's bit through spare buffers from further up
the bit's chain was estimated at -87 ps and not routed.

Sign-off on trials 4 and 5, ``signoff run signoff/ohp_top_eco1.toml --only
equiv,rtl,frozen,slack,electrical``, each in its own output folder:

.. code-block:: text

   trial 4  PASS frozen 7 of 7, equiv 6 of 6, rtl 6 of 6, slack 63 of 63
            FAIL electrical 16 of 19
              fail slew/func_400g/SS: 3 pins over; worst spare_77_nand/A 0.3451 ns (at most 0.32)
            nets_rerouted 1177
   trial 5  PASS frozen 7 of 7, equiv 6 of 6, rtl 6 of 6, electrical 19 of 19, slack 63 of 63
            setup +11.9 ps SS (func_400g), hold +7.2 ps FF (scan_shift), nets_rerouted 1211

Trial 5 at SS, setup slack before and after at the registers with the least after the ECO:

.. list-table::
   :header-rows: 1

   * - Register
     - Before, ps
     - After, ps
     - Form
   * - ``p2_l1_request``
     - 165.6
     - 1.0
     - branch, 77 um from the pair to the register
   * - ``p1_l2_acknowledge``
     - 59.8
     - 9.1
     - reset, X through one spare buffer
   * - ``p0_l3_request``
     - 66.0
     - 12.4
     - local, its ``request_q`` kept
   * - ``p1_l1_acknowledge``
     - 80.5
     - 14.7
     - bit
   * - ``request_q[4]`` (P1 lane 0)
     - 123.0
     - 32.6
     - keep

Hold at the changed registers stayed at least +109.9 ps at SS, +70.6 ps at TT and +44.8 ps at
FF in every mode. The flat timing of trial 4 (``make flat-timing TOP_RELEASE=1.2``) passed in
every mode and corner: setup +7.7 ps SS, hold +18.3 ps SS and +7.7 ps FF (shift). Not run on
trials 1 to 5: the bench, the gate simulation and the other own checks, which the release run
(record 028) runs on trial 5's script.
