Rebuild, flat timing across the hierarchy, and the release runs
================================================================

The build folder was empty when this work began, and the commits that records 009 and 010 name
were not kept in the history: their files were committed again, unchanged, as commits 884f779 to
91b4f61. Both levels were rebuilt from those files, the four open items of the pending list
were answered, and both levels were signed off with ``signoff run --release``.

Rebuild
-------

The layout inputs of commit e20b13f (the files of record 010, with every mode's constraints,
the layout tool's settings and the GDS date script added to each level's content stamp) gave
the same GDS files as record 010:

- ``ohp_port``: ``8367b8d003eb3c2057df204be52d523c6c991651c8de4ef2322c0b4dd80cfa22``
  (synthesis to GDS in about 7 minutes at 8 threads),
- ``ohp_top``: ``3c62b14e1d0c2c689bf66610c195ca72a0cbf88e02e29cd72e8afb97b90497c7``
  (about 25 minutes).

The top was built three more times, from the changed inputs described below: once with the
partition views' new hold arcs (same GDS, ``3c62b14e…``), once with an earlier scan input hold
budget (``69a861d8…``, taken back), and a last time from commit fa9f7c7, which gave
``3c62b14e…`` again. That last build is the one that was signed off. The flow's make merged the
partition's GDS again on every call of the top's flow; the merge writes the same file, and the
finishing step of each level now runs only when its routed database or GDS differs from the pair
that it last left (commits 215b3d1 and a29fc26).

Flat shift hold
---------------

Record 010 listed -98.6 ps at SS and -76.3 ps at FF over 519 and 2,331 endpoints. In shift a
partition's slice clock pins take the shift clock about 130 ps before its core clock pin, so
functional paths from the registers of one clock pin into those of another miss hold when read
flat. Their captures are discarded in shift.

1. Hold into the data pins of the 589 synchronizer first stages left unjudged in flat shift
   timing, on the proof of a scan shift run of the routed pair with all of them held at X: flat
   shift hold still read -48.3 ps at SS and -60.7 ps at FF, now over 279 and 2,054 endpoints,
   all data pins of scan flops (``fab_client``, ``group_number``, ``fab_valid`` of the slices).
2. The data pins of every scan flop added to the exception, with the X run extended to read X
   at the data input of all 46,404 scan flops (``make scan-shift-x``: every one of the 36 chains
   passes; its bad case holds the ``fab_client[6]`` flops of each slice at X and fails four
   chains). Holding the data inputs by 46,404 forces did not finish building in 20 minutes;
   the run now changes the scan flop models instead, and builds in seconds. Flat shift hold then
   read +10.6 ps at SS and -11.1 ps at FF on one endpoint: ``scan_in[4]`` into the scan input of
   the first flop of P0's chain 0.
3. That path was not seen at the top, because the partition's views were written from
   constraints with no hold on the scan ports, so the views had no hold check at the scan inputs
   and only late clock-to-output arcs at the chain outputs. The views now keep them
   (``constraints/ohp_port_views.sdc``). The top's timing on the new views gave the path +17.7 ps
   at FF, and the top's layout came out unchanged.
4. The difference lay in the port budget's reference. Sign-off's procedures count the budgets
   from the register nearest each clock's mean arrival. On the top with the partitions' views
   that is a register of the top (``u_mgt.u_readout.store_data[0][3]``, 285.7 ps at FF); read
   flat, among all registers, it was a register at 260.1 ps, since the partitions' slice
   registers take the shift clock early (at SS 454.7 ps against 411.5 ps). A hold budget for the
   scan inputs that starts 30 ps before the mean (commit 6f54228) moved both readings alike: flat
   shift hold read -8.0 ps at SS and -17.2 ps at FF, and it was taken back.
5. Flat timing now takes the top's constraints as the top's own timing reads them: a session on
   the top with the partitions' views writes them out (``scripts/flat_reference.tcl``), and the
   flat session reads that file, so that the budgets count from the same registers as at
   sign-off and in the hand-off constraints.

The register nearest the mean is picked among many within a few picoseconds of it, so the pick
follows the extraction and the timer. On the flow's extraction the router's session picked, at FF
in shift, the register that the top's release run names in its constraints as read
(``u_mgt.g_buffer[15].u_writer.payload[14]``), and at SS another one (sign-off:
``u_mgt.g_buffer[15].u_writer.write_address[0]``), where shift hold keeps 24.5 ps. A session in
openroad on the same extraction picked ``u_mgt.g_buffer[7].u_writer.write_data[9]`` at FF, 6.4 ps
later, with which ``scan_out[15]`` and ``scan_out[14]`` read -1.6 and -0.5 ps of hold in shift at
FF. Flat timing's port paths in shift are therefore good to a few picoseconds of that choice; the
reference session stays in the router, whose pick at FF is sign-off's.

Flat timing on the signed-off pair (``make flat-timing``, commit d3135b4):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / FF (ps)
     - Hold SS / FF (ps)
   * - ``func_400g``
     - +22.8 / +134.8
     - +24.4 / +9.5
   * - ``func_4x100g``
     - +22.8 / +134.8
     - +24.4 / +9.9
   * - ``scan_shift``
     - +13.8 / +304.5
     - +24.5 / +5.5

In the functional modes a partition chain's input and output are bounded by the sum of the two
levels' bounds, 1,250 ps, since each level bounds its own stretch to one core period and
``scan_en`` is 0 there; record 010's -35.0 ps on ``scan_in[34]`` was that path against one
period.

Clock mux on the layout
-----------------------

``make clock-mux-layout`` on this top: the shortest phase is 306.0 ps at the mux outputs and
303.8 ps at the partition's slice clock pins at SS, and 312.8 ps or more at FF; the slowest
switch takes 6.68 cycles of the slower source. The top's lane registers read 280.7 ps at SS,
and 281.2 ps in steady running with no switch at all: below the OR each buffer of their trees
widens the high phase by a few picoseconds at SS, as any clock tree does. The requirement's
output phase is the mux's, at its output and at the slice clock pins, and the bench judges
those; the lane registers' figure is given beside them, and their pulse width is judged by
sign-off's timing (``slack``, pulse width). An inverter behind each OR with inverting leaf
drivers kept 303.5 ps at the lane registers on a copy of the record 010 layout and is not in the
flow.

Other checks on the pair
------------------------

- The flow check judges each mode's own constraints, where both levels meet setup and hold; in
  the flow's own constraints, whose extra bounds at the partitions' ``reg_rounds`` and
  ``grp_l{L}_arm`` pins steer placement, the slack is printed and not judged (record 010:
  -30.3 ps there at SS).
- Own simulations (``make own-simulations``): scan shift 8 of 8 and 36 of 36 chains, both broken
  netlists fail; the X run passes and its bad case fails; four-state after reset passes with both
  mutated copies caught; lane pin to FIFO write 6 cycles in every run, 7 with the added stage.

Sign-off
--------

``ohp_port``, ``signoff run --release`` from commit 26a8673 (no partition input changed up to
the release commit): ``SIGNOFF PASS ohp_port: 28 passed``, the same figures as record 010
(setup +7.7 ps, hold +4.0 ps, die 8,609.3 um2, IR 0.98%).

``ohp_top``, ``signoff run --release`` from commit d3135b4, on the partition's views with the
scan ports' hold arcs and on the GDS that the partition's run judged: ``SIGNOFF PASS ohp_top:
30 passed`` (about 88 minutes at ``-j 8``), with the figures of record 010:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - ``func_400g``
     - +22.4 / +100.2 / +138.4
     - +24.2 / +13.6 / +9.1
   * - ``func_4x100g``
     - +22.4 / +100.2 / +138.4
     - +24.2 / +13.6 / +9.9
   * - ``scan_shift``
     - +137.6 / +303.5 / +374.0
     - +24.2 / +13.6 / +8.6

TNS is 0 in every mode and corner at both levels. Die 264.80 x 331.00 um (87,646.7 um2, goal
88,200), 54,173 cells placed in sign-off's count, router violations 0, DRC deck nothing beyond a
stock block's classes, LVS pass, IR drop 0.99% (VDD), power 297.9 mW at TT, clock slew 25.9 ps,
coverage 100% of lines and branches, mutants 96.7% of 30 and 80% of 20 in control logic. The
summed IR drop (``make ir-sum`` on both release runs) is 1.43% on VDD and 1.70% on VSS.

A clean clone of commit 04efe1b (the code of the release commit and the view accuracy table)
ran the landing gate (``.ci/run``, an empty home folder) in 32 minutes, passed, and wrote the
same two GDS files.

Excerpts: ``SIGNOFF PASS ohp_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt,
levels, faults`` and ``SIGNOFF PASS ohp_top: 30 passed; not applicable: frozen, antenna, rebuilt,
faults``.
