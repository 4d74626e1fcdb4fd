Keep-out in the top's abstract
==============================

The release abstract of ``ohp_top`` was written with ``write_abstract_lef
-bloat_occupied_layers``, which obstructs every layer that the block uses over its whole outline:
the six implant layers and M1 to M7. The keep-out that the floorplan leaves free below M5 was
therefore closed in the abstract, and the chip could not place its monitor there.

The top's view rule (commit 0440888) now keeps that abstract as ``ohp_top_closed.lef`` and
writes ``ohp_top.lef`` from it with ``scripts/keepout.py``. The keep-out is the routed DEF's one
placement blockage. The database also holds the M1 to M4 obstructions of the floorplan on the
same rectangle, but the routed DEF does not carry them, so the script reads the blockage and
stops if any layer blockage in the DEF lies elsewhere. The shapes over the keep-out come from the
merged GDS through the kit's layer map, drawing and pin datatypes, the partitions' shapes in
their notches included. Every layer is opened in the keep-out, and M5 to M7 take back exactly
the layout's own shapes there. The rest of the outline is obstructed as before, and the text
outside the OBS section, every pin included, is left as it was. The script stops if the layout
holds anything below M5 inside the keep-out, on M1 to M4, on V0 to V4, or on any layer other
than the cell outlines and placement blockages that the flow's GDS draws.

Runs
----

``make top-views`` was not run. In this build copy the views' stamp records a different hash of
the layout's stamp than the one now there, and the layout's stamp is newer than the flow's
netlist, so the rule would have started the top's layout again from the floorplan. Its
slow-corner session (``flow/common/abstract.tcl`` through the flow's ``run`` target, 2 threads,
into ``build/keepout/abstract``) ran alone instead and wrote the release abstract again, byte for
byte (``41eebb89…``), with the same slow Liberty view. The rule's post-step
(``$(TOP_KEEPOUT_OPEN)``) then ran on the copied results in ``build/ohp_top/abstract``
(``build/keepout/open.log``). The new abstract is ``d0b2e56c…``, with 612 obstruction
rectangles against 13, and the same 2,763 pins, which OpenROAD reads as well as the router.

Obstruction over the keep-out (85.919 to 125.919 um by 145.498 to 185.498 um, 1,600 um²):

.. list-table::
   :header-rows: 1

   * - Layer
     - Release 1.0 (um²)
     - Now (um²)
     - Layout's shapes there (runs/009)
   * - implants, M1 to M4
     - 1,600 each
     - 0
     - none
   * - M5
     - 1,600
     - 61.2
     - partitions' wires and straps in the notches, top straps in the channel
   * - M6
     - 1,600
     - 317.7
     - partitions' wires and supply pins, top wires and straps
   * - M7
     - 1,600
     - 130.6
     - three VDD and three VSS straps of the top

M5 and M6 are both free over 1,236.4 um² of the keep-out, 99.4 um² of it under the M7 straps.
The merged GDS also holds V5 and V6 cuts there. No cut layer is obstructed, as in the release
abstract, and each cut lies within the metal shapes that it joins.

The nearest shapes below M5 outside the keep-out, from the same run:

.. list-table::
   :header-rows: 1

   * - Layer
     - West (um)
     - East (um)
     - South (um)
     - North (um)
     - Corners (um)
   * - M1
     - 0.005
     - 0.009
     - 1.381
     - 1.369
     - 1.019
   * - M2
     - 0.018
     - 0.018
     - 1.156
     - 1.144
     - 1.037
   * - M3
     - 0.113
     - 0.225
     - 1.151
     - 1.139
     - 1.080
   * - M4
     - 0.102
     - 0.166
     - 1.234
     - 1.222
     - 1.047

To the north and south the keep-out lies in the partitions' notches. To the west and east the
top's rows and channel wiring run up to its edge, so the monitor has to keep its own spacing
inside those two edges. The integration notes say so under "Keep-out".

Bundle check
------------

``check_handoff.py bundle`` (commit 9c2c6e7) now takes the top's routed DEF and the layer map
and judges the bundle's abstract against the keep-out and the bundle's GDS, which adds about
15 s to the check. This build copy holds no sign-off folder, so the checks read the release
run's reports (``HANDOFF_SIGNOFF_ohp_port`` and ``HANDOFF_SIGNOFF_ohp_top`` given on the
command line). ``make handoff`` was not run. The bundle with the new abstract is a copy of the
release bundle (``build/handoff_keepout``) with ``ohp_top.lef`` replaced and the manifest
written again as ``make handoff`` writes it.

On the release bundle (``build/keepout/check_handoff_release.txt``)::

   FAIL  ohp_top/keepout_lower   M1 1600.00, M2 1600.00, M3 1600.00, M4 1600.00 um2 obstructed in the keep-out
   FAIL  ohp_top/keepout_upper   M5 1600.00 of 1600, M6 1600.00 of 1600, M7 1600.00 of 1600 um2 obstructed in
                                 the keep-out, off the layout's shapes 1538.77/1282.34/1469.44, shapes left bare 0.00/0.00/0.00
   PASS  ohp_top/outline         outline less the keep-out open on no layer of M1 to M7
   check_handoff: FAIL, 2 failed: ohp_top/keepout_lower, ohp_top/keepout_upper

On the bundle with the new abstract (``build/keepout/check_handoff_open.txt``)::

   PASS  ohp_top/keepout         85.919 145.498 125.919 185.498 um from the floorplan
   PASS  ohp_top/keepout_lower   M1 0.00, M2 0.00, M3 0.00, M4 0.00 um2 obstructed in the keep-out
   PASS  ohp_top/keepout_upper   M5 61.23 of 1600, M6 317.66 of 1600, M7 130.56 of 1600 um2 obstructed in
                                 the keep-out, off the layout's shapes 0.00/0.00/0.00, shapes left bare 0.00/0.00/0.00
   PASS  ohp_top/outline         outline less the keep-out open on no layer of M1 to M7
   check_handoff: PASS

``make check-handoff-bad`` on that bundle (``build/keepout/check_handoff_bad.txt``): the nine
earlier cases and ``source_gds`` fail on their items as before, and the four new ones fail on
theirs. The copy closed as at release 1.0 is the release abstract byte for byte.

.. list-table::
   :header-rows: 1

   * - Damaged copy
     - Fails on
   * - abstract closed on every layer, as at release 1.0
     - ``ohp_top/keepout_lower`` (and ``keepout_upper``)
   * - closed on M5 to M7 only
     - ``ohp_top/keepout_upper``, 1,538.77 / 1,282.34 / 1,469.44 um² off the layout's shapes
   * - M6 shapes over the keep-out left bare
     - ``ohp_top/keepout_upper``, 317.66 um² of M6 left bare
   * - M2 not obstructed
     - ``ohp_top/outline``, 86,046.75 um² open on M2

Placement in the keep-out
-------------------------

``make keepout-place`` (commits 84606e6 and 60b8193) places the stand-in monitor
(``tests/cases/keepout_monitor.lef``, 40 x 40 um, CLASS BLOCK, M1 to M4 obstructed, eight signal
pins and a supply pair on M4) on the keep-out of the routed DEF, with the top at the origin, in
a router session. Overlap is judged on each layer of the monitor as a monitor shape (obstruction
or pin) and a block shape on the same layer that share area. Shapes that only touch are not
counted. The outlines are rectangles that overlap by 1,600 um² by construction, and are not
judged. ``keepout-place-bad`` runs the same session against ``ohp_top_closed.lef`` and must fail
on overlaps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Block shapes, new abstract
     - Overlaps, new abstract
     - Overlaps, closed abstract (area summed over pairs)
   * - M1
     - 4
     - 0
     - 1 (1,600.0 um²)
   * - M2
     - 4
     - 0
     - 1 (1,600.0 um²)
   * - M3
     - 4
     - 0
     - 1 (1,600.0 um²)
   * - M4
     - 1,416 (1,412 pins)
     - 0
     - 11 (1,637.5 um²)

Excerpts: ``keepout_place: monitor placed in the keep-out with no overlapping shapes`` and, on
the closed abstract, ``keepout_place: 14 overlapping shape pairs``. Against the new abstract the
block leaves M5 free above the three west pins and ``code[0]``, above half of each of the other
four east pins and above 93.6% of each supply bar (``build/keepout/open/place.log``).

Not checked
-----------

- The view rule has not run in sequence. The release rebuild (record 017) is its first run of
  ``abstract.tcl`` followed by the post-step, and ``make handoff`` and ``make check-handoff``
  on that build are the first to copy and judge the new abstract from a clean build.
- Spacing between the monitor's shapes and the block's is not judged by the session. The
  stand-in's obstructions reach its edges, which would break M1 spacing against the top's
  shapes 5 nm west of the keep-out. That is left to the chip's DRC.
- The chip's router was not run against the new abstract, so no wire into the keep-out has been
  routed.
- Sign-off does not record the top's own abstract, so the changed file leaves the hashes that
  ``make handoff`` compares as they were.
