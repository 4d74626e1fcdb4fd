Scan output hold against the reference register's pick
=======================================================

The top's 36 chain outputs (``scan_out[0]`` to ``scan_out[35]``) have a hold budget of 0 in
``scan_shift``, counted from the register nearest the shift clock's mean arrival
(``at_mean_arrival``). Many registers lie within a few picoseconds of the mean, and the pick
follows the timer. On the release pair at FF in shift, the router's reference session picked
``u_mgt.g_buffer[15].u_writer.payload[14]`` (306.6 ps) and flat timing read ``scan_out[15]``
at +5.5 ps. openroad's session on the same reading picked
``u_mgt.g_buffer[7].u_writer.write_data[9]`` (313.0 ps), 6.4 ps later, and flat timing read
``scan_out[15]`` at -1.6 ps and ``scan_out[14]`` at -0.5 ps (record 011). The hold of these
ports therefore rested on the pick.

Margin and where it is set
--------------------------

The routed-layout repair now asks for more hold on the chain outputs in shift only. The
requirement is the worst pick seen plus 10 ps, 6.4 + 10 = 16.4 ps, rounded up to 17 ps on top
of the stage's own hold margin of 4 ps, so repair aims at 21 ps against sign-off's budget on
these ports, at SS and FF. It is set as a tighter minimum output delay (-17 ps, counted from the
register that the constraints picked) in ``flow/ohp_top/eco_port_margins.tcl``, which the top's
config names as ``ECO_PORT_MARGINS`` and the repair stage sources after the modes' constraints
and before its first extraction. The file cites this derivation. The committed constraints and
the sign-off budget are unchanged, and the partition sets no such file.

Commits, in order:

- dbcd94e, the repair stage sources a level's ``ECO_PORT_MARGINS`` file,
- f0cdea0, the top's margin file and its config line,
- 2242272, the reference session reads LEF files when it runs in openroad, and the shift report
  lists hold and setup at each chain output,
- 8e801f6, ``make flat-timing-openroad`` and ``make flat-openroad-bad-input``,
- bc00728, both in ``own-timing``.

The openroad session of record 011 was not in the history, so it was written again. openroad
links only on a technology, so it reads the kit's LEF files and the partition's abstract. On the
release pair it picked ``u_mgt.g_buffer[7].u_writer.write_data[9]`` at FF in shift and the flat
session read ``scan_out[15]`` at -1.6 ps, as record 011 had found. Its bad case leaves out the
partition's abstract: the reference session stops (``ORD-2013``), writes no constraints, and the
flat session fails on the missing file (``make flat-openroad-bad-input`` passes). ``make
flat-bad-input`` still fails each of its five cases on its input.

Runs
----

The repair stage was first run by hand on a copy of the release top's ``5_2_route.odb``, at two
threads: it found 119 endpoints short of hold against 116 in the release run, added 81 hold
buffers against 76, and kept every chain output at 9.2 ps or more beyond the tighter budget at
FF in its own extraction (26.2 ps against sign-off's).

``make top-final`` with ``NUM_CORES=4`` then rebuilt both levels, since the repair stage's
script is an input of each level's content stamp. The partition came out with the GDS of
record 011 (``8367b8d0…``) and the same views. The top's routed database before repair was the
same file as the release's, and the repair gave the same counts as by hand. The top's GDS is
``ec23c6a8a04978ab973e9b62fb75b33ae69c1612b1250429715d8e71d1eff1a4`` (about 17.5 minutes).

Flat timing on the new pair with both reference sessions (``make flat-timing`` and ``make
flat-timing-openroad``, both PASS), against the release pair (record 011, router only):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / FF (ps), release
     - Hold SS / FF (ps), release
     - Setup SS / FF (ps), router
     - Hold SS / FF (ps), router
     - Setup SS / FF (ps), openroad
     - Hold SS / FF (ps), openroad
   * - ``func_400g``
     - +22.8 / +134.8
     - +24.4 / +9.5
     - +21.5 / +135.1
     - +24.4 / +9.5
     - +20.4 / +136.2
     - +24.4 / +8.0
   * - ``func_4x100g``
     - +22.8 / +134.8
     - +24.4 / +9.9
     - +21.5 / +135.1
     - +24.4 / +9.9
     - +20.4 / +136.2
     - +24.4 / +8.0
   * - ``scan_shift``
     - +13.8 / +304.5
     - +24.5 / +5.5
     - +13.8 / +304.7
     - +24.5 / +9.9
     - +13.8 / +304.7
     - +24.5 / +8.0

On the new top the router's session picked another register at FF in shift,
``u_output_p3_l0.fab_block_q[40]`` (307.3 ps), and openroad's the same one as before (313.8 ps).
The picks lie 6.5 ps apart in mean arrival and about 7.0 ps apart in the hold that they give a
port. The worst shift hold at FF is now a register of the top with the router's pick
(``u_mgt.u_readout.free_pointer[132]``, +9.9 ps) and a functional output with openroad's
(``fab_p3_l1_block[3]``, +8.0 ps).

Chain output hold at FF in shift (ps), release pair by hand with each reference file, new pair
from ``build/flat/scan_shift_fast.txt`` and ``build/flat/openroad/scan_shift_fast.txt``:

.. list-table::
   :header-rows: 1

   * - Port
     - Release, router
     - Release, openroad
     - New, router
     - New, openroad
   * - ``scan_out[0]``
     - +73.8
     - +77.9
     - +73.6
     - +77.9
   * - ``scan_out[1]``
     - +92.5
     - +79.1
     - +92.3
     - +79.0
   * - ``scan_out[2]``
     - +130.6
     - +104.5
     - +120.5
     - +104.5
   * - ``scan_out[3]``
     - +32.6
     - +25.6
     - +31.7
     - +24.8
   * - ``scan_out[4]``
     - +8.9
     - +1.9
     - +34.5
     - +27.6
   * - ``scan_out[5]``
     - +16.5
     - +9.5
     - +31.2
     - +24.4
   * - ``scan_out[6]``
     - +9.8
     - +2.8
     - +25.7
     - +18.9
   * - ``scan_out[7]``
     - +8.3
     - +1.2
     - +23.9
     - +17.0
   * - ``scan_out[8]``
     - +10.7
     - +3.7
     - +26.6
     - +19.7
   * - ``scan_out[9]``
     - +18.2
     - +11.2
     - +24.9
     - +18.1
   * - ``scan_out[10]``
     - +14.1
     - +7.1
     - +23.7
     - +16.8
   * - ``scan_out[11]``
     - +16.5
     - +9.5
     - +32.0
     - +25.2
   * - ``scan_out[12]``
     - +9.4
     - +2.4
     - +25.0
     - +18.1
   * - ``scan_out[13]``
     - +9.6
     - +2.6
     - +34.9
     - +28.1
   * - ``scan_out[14]``
     - +6.5
     - -0.5
     - +29.0
     - +22.2
   * - ``scan_out[15]``
     - +5.5
     - -1.6
     - +26.6
     - +19.7
   * - ``scan_out[16]``
     - +10.1
     - +3.1
     - +25.7
     - +18.8
   * - ``scan_out[17]``
     - +17.8
     - +10.8
     - +24.5
     - +17.6
   * - ``scan_out[18]``
     - +13.1
     - +6.1
     - +29.7
     - +22.8
   * - ``scan_out[19]``
     - +36.0
     - +28.9
     - +35.0
     - +28.2
   * - ``scan_out[20]``
     - +26.2
     - +19.2
     - +25.3
     - +18.4
   * - ``scan_out[21]``
     - +29.6
     - +22.6
     - +28.7
     - +21.8
   * - ``scan_out[22]``
     - +28.9
     - +21.9
     - +28.0
     - +21.1
   * - ``scan_out[23]``
     - +34.0
     - +27.0
     - +33.1
     - +26.2
   * - ``scan_out[24]``
     - +31.4
     - +24.3
     - +30.4
     - +23.6
   * - ``scan_out[25]``
     - +30.1
     - +23.1
     - +29.2
     - +22.3
   * - ``scan_out[26]``
     - +39.6
     - +32.6
     - +38.7
     - +31.8
   * - ``scan_out[27]``
     - +69.4
     - +62.4
     - +68.5
     - +61.6
   * - ``scan_out[28]``
     - +76.4
     - +69.4
     - +75.5
     - +68.6
   * - ``scan_out[29]``
     - +72.1
     - +65.1
     - +71.2
     - +64.3
   * - ``scan_out[30]``
     - +65.4
     - +58.4
     - +64.5
     - +57.6
   * - ``scan_out[31]``
     - +64.7
     - +57.7
     - +63.8
     - +56.9
   * - ``scan_out[32]``
     - +46.4
     - +39.4
     - +45.5
     - +38.7
   * - ``scan_out[33]``
     - +50.9
     - +43.9
     - +50.0
     - +43.1
   * - ``scan_out[34]``
     - +72.4
     - +65.3
     - +71.4
     - +64.6
   * - ``scan_out[35]``
     - +94.4
     - +87.4
     - +93.5
     - +86.6

The least chain output hold at FF is now +23.7 ps with the router's pick and +16.8 ps with
openroad's (``scan_out[10]`` in both), against +5.5 and -1.6 ps before, so the chain outputs keep
more than 10 ps beyond the latest pick seen.

The flow check (``make top-flow-check``) on the new top, against the release top:

.. list-table::
   :header-rows: 1

   * - Constraints
     - Setup SS / FF (ps), release
     - Hold SS / FF (ps), release
     - Setup SS / FF (ps), new
     - Hold SS / FF (ps), new
   * - ``func_400g``
     - +21.2 / +135.5
     - +24.5 / +4.6
     - +21.2 / +135.5
     - +24.5 / +4.6
   * - ``func_4x100g``
     - +21.2 / +135.5
     - +24.5 / +4.6
     - +21.2 / +135.5
     - +24.5 / +4.6
   * - ``scan_shift``
     - +136.3 / +374.9
     - +24.5 / +6.3
     - +136.3 / +375.1
     - +24.5 / +8.1
   * - flow's own, printed only
     - -30.3 / +132.4
     - +24.5 / +9.9
     - -30.0 / +132.3
     - +24.5 / +9.9

Not run, and open
-----------------

- Sign-off was not run on the new top, so the figures of record 011's sign-off table are those of
  the release layout. Neither were the own simulations (scan shift, the X run), the equivalence
  run of the routed netlists, the hand-off, the view accuracy table or the typical corner.
- The release pair was read with openroad's pick only in ``scan_shift`` at FF.
- Flat setup at SS in the functional modes reads +21.5 ps (router) and +20.4 ps (openroad)
  against +22.8 ps before, at the output ``txs_group_alarm[2]``. The reference register of
  CORE moved as well, and its budgets are within a few picoseconds of the pick in the same way.
  They stay positive and were not widened.
- Other outputs' hold in shift also counts from the same pick and was not widened:
  ``fab_p3_l1_block[3]`` reads +8.0 ps with openroad's pick, below the 10 ps kept at the chain
  outputs.
- The new top was built at four threads, against eight for record 011. Its routed database before
  repair came out the same.
