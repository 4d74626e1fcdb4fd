Release 1.2: the ECO top's own equivalence check decides
========================================================

Record 023's own equivalence run on the ECO top (``make equivalence-final-eco1``) ended with no
answer. The target now gives the checker the stages of the patched synthesis as hints, and a new
target, ``make equivalence-final-eco1-bad``, shows the check refuting two wrong netlists with a
counterexample. Every run below used 4 threads.

Inputs
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Input
     - Source
   * - reference
     - the patched RTL (``build/eco1/src``) with ``scan_out`` taken off, the four partitions
       as black boxes; 20 boxes (partitions and SRAMs) are compared at their pins
   * - hints
     - ``build/eco1/synth/ohp_top/stages`` from ``make eco1-synth`` (5.5 s, 32,461 cells)
   * - ECO top
     - ``6_final.v`` ``1385c23ddeb1112b8695e1597226f6ff3be634ae0e2501bb1a1a61b724313e14``,
       built on release 1.1's routed top by a trial of the ECO script of record 026 (trial 2)
   * - release 1.1's top
     - ``6_final.v`` ``49ebb587278081a313d1a90e32280a85dcd95fe6efd8d872a28d5d8115c12b55``

In that ECO top every one of the 16 ``u_group_align.request_q`` registers reads a spare NAND2
and inverter of its own on the ungated bit and the reset, and the output stage's 32 registers
read their bit gated with the lane's ``locked``; it uses 22 NAND2, 22 INVx1 and 19 BUFx2 spares
(``eco1_spares.txt``). This was read in the netlist by tracing each register's input cone, not
by sign-off.

Runs
----

Each run held ``scan_en`` at 0, as ``make equivalence-final`` does.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Hints
     - Exit
     - Result
     - Time
   * - ECO top
     - patched synthesis
     - 0
     - proved, the checker's certificate accepted
     - 6 s
   * - ECO top
     - release 1.1's synthesis
     - 0
     - proved
     - 166 s
   * - release 1.1's top
     - patched synthesis
     - 1
     - refuted at ``txs_p0_l3_request`` in frame 2
     - 16 to 22 s
   * - ECO top, ``spare_29_nand`` pin A on P0 lane 1's ``locked`` (``_10955_``)
     - patched synthesis
     - 1
     - refuted at ``txs_p0_l0_request`` in frame 3
     - 14 to 20 s
   * - ECO top, ``u_group_align.request_q[12]`` on ``_19441_``, the gated request of P3 lane 0
     - patched synthesis
     - 2
     - no answer: the registers differ, and no run was found that shows it at a port
     - 840 s

Times are of two runs of each target, but for the run with release 1.1's stages and the
group alignment copy, which ran once. ``make equivalence-final-eco1`` took 7 to 8 s in all, the
reference and job included, and ``make equivalence-final-eco1-bad`` 33 to 46 s. An earlier ECO
top (``538d7574…``), with the branch form on every request bit (record 026, trial 1), gave the same results:
proved in 5 s with the patched stages and in 156 s with release 1.1's, release 1.1's top
refuted in 15 s and the wrong lane copy (``spare_103_nand``, P3 lane 0 on lane 1's ``locked``)
in 18 s, and the copy with ``request_q[12]`` on the gated request no answer after 519 s of a
600 s budget.
A later ECO top (``be1dedd4…``, 22 spare buffers, record 026's trial 5), in which again no group alignment request
register and all 32 output registers read a ``locked`` net, was proved in 5 s, and the bad
target passed on it in 35 s with the same two counterexamples.

The bad target failed, as it must, when release 1.1's top was replaced by the ECO top (``base:
exit 0, not refuted``), and when the netlist was missing. The routed tops were copied into the
build folder, and ``-o top-eco1`` kept make from laying them out again.

Findings
--------

* Both hint sets prove the ECO top of this record, and record 023's fault put back on one lane
  leaves the check with no answer, so the undecided runs of record 023 came from that record's
  netlist.
* The check compares outputs with the registers free, and ended with no answer, well inside its
  3,600 s budget, on record 023's fault put back on one lane. ``request_q`` reaches a port only
  through ``arm`` of a lane in a group (``instance_group``, written over the register ring).
  With ``core_rst_n`` and ``ring_rst_n`` named as the reset for 4 ticks, as the checker
  proposed, it ended with no answer as well, after 563 s of a 900 s budget. Sign-off's ``equiv``
  and ``rtl`` checks, which pair the registers, stay the check for such faults.
* The wrong lane copy is made by ``tests/cases/eco1_wrong_lane.py``, which takes the first
  request or acknowledge bit whose ECO gate is a NAND2 on the lane's ``locked`` and fails when
  there is none, as on release 1.1's top.

Commands
--------

.. code-block:: text

   make eco1-synth
   make equivalence-final-eco1
   make equivalence-final-eco1-bad
