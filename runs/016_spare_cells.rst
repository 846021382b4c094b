Run 16: the base with spare cells
=================================

Run 16 is the frozen RTL laid out again with 35 spare cell groups, the
base of release 1.4. It was built from an empty folder in a clean clone
at eight threads. Its first build failed one sign-off check, the clock
pin slew, and the base ECO stage was then run again from the same routed
database with a repair for it. Run 17 (``runs/017_eco1_metal_only.rst``)
is ECO 1 on this base.

Spare groups
------------

``flow/spares.tcl`` adds the groups after global placement, before the
chains are stitched (*Chinle-PTW specification*, Spare cells):

.. code-block:: text

   spares: 12 x 5 tiles of 27.3 x 21.8 um, 31 grid groups and 4 cluster groups, bridge at 7.6 91.6 um
   spares: 35 groups, 782 cells, 82 flops (12 on clk_cfg), 85.0 um2
   scan: chain 0, clk_walk, 1007 flops, spare_00_flop0 to u_lookup/line\[62\]$_SDFF_PP0_
   global_place: check_setup lists only the 82 spare flop D pins, which are tied low

``check_floorplan`` on the placed database, as CI runs it, passed every
item, among them ``chain_cover`` (7,142 of 7,142 scan flops), the chain
ends, ``spare_groups`` (35 groups, 782 cells) and ``spare_bridge`` (6
groups within 30 um of the bridge). It failed, as it must, on a copy of
that database with one spare inverter removed, one spare flop marked
``dont_touch``, one spare NOR2 unmarked and the last flop of chain 0
marked as a spare::

   FAIL chain_0: ends on u_lookup/line\[62\]$_SDFF_PP0_, a spare flop
   FAIL spare_groups: 36 groups, 782 cells, spare_05 has 3 INVx1, expected 4; spare_07_flop1 is dont_touch; spare_08_nor0 is not dont_touch; ...

``make added_cells`` counts the spares as their own class and keeps the
spare HB1xp67 cells out of the hold cells. It stopped on a copy of the
tree database whose ``spare_group`` mark on one cell was emptied
(``FAIL added_cells: spare_03_nor1 carries an empty spare_group``).

Setup at SS: cause and fix
--------------------------

Run 13 ended at +2.3 ps on ``u_slots/busy[1]`` to ``u_slots/rsp_data[41]``,
the R2-5 response select. Its path held the hold cell
``u_slots/hold13991``, an HB4xp67 of 110 ps at SS, between the OR3 and
AND5 gates of the select, and a BUFx2 hold buffer in front of the
register. Timed on run 13's extracted layout, every path through the
HB4xp67 had 47.4 ps of hold slack at FF, while the buffer at the end
point alone set that end point's hold slack (21.7 ps). The hold cell came
from an earlier stage, which judged setup on its own wires, and the
later buffer at the shared end point made it needless. No later step
could touch it, because the hold cells are barred from every repair but
hold repair, and the ECO rounds repaired setup only to a 5 ps margin.

Two changes to ``flow/eco.tcl`` meet the +4 ps goal in the base itself:

- Each round begins on the extracted layout by stepping down every hold
  cell with under 25 ps of functional setup slack at SS, worst first,
  through the smaller hold cells to a BUFx2 of its threshold voltage,
  while its hold slack with ``scan_en`` free stays at the 10 ps hold
  margin.
- A round repairs setup whenever it is below +6 ps at SS, the goal and
  2 ps of margin, and it repairs to a 12 ps margin instead of 5 ps.

``signoff/chinle_ptw.toml`` holds the result with a goal of at least
+4 ps (``setup_slack_func_SS_ns``). On run 16 the first round gave:

.. code-block:: text

   eco: hold cell u_slots/hold13915, -6.5 ps of setup at SS, HB4xp67_ASAP7_75t_R to BUFx2_ASAP7_75t_R
   eco: 1 hold cells under 25 ps of setup slack, 1 stepped down
   eco: 22 cells added, 15 resized

   corner check  WNS before  WNS after   TNS before    TNS after
   slow   setup       -32.6       11.0       -216.5          0.0
   fast   hold         -3.3        3.9         -7.3          0.0

The second round found nothing to repair. Sign-off reads +11.0 ps at SS.

Clock pin slew
--------------

The first build passed every check but ``clocks``::

   fail slew/func/TT: 79.509 ps (at most 60), u_slots/age[6]$_SDFFE_PP0P_/CLK; 21 of 7142 pins over

The tree builder hung the spare flops of ``spare_02`` and ``spare_03``,
east of the tag macros, on ``clknet_leaf_96_clk_walk_root_regs``, whose
driver sits in the channel between the two tag macros and whose other
sinks lie west of them, 74 um away. The flow's estimate at the tree stage
gave 60.2 ps at the worst pin; global route gave 114 ps. Three other
leaves round the tag macros also passed 55 ps at SS.

Each base ECO round now lists the leaves with a flop clock pin over 55 ps
at SS and splits them: the sinks are parted by 2-means on their places,
and the part farther from the driver gets a copy of the driver at its
centroid, fed from the driver's input, so the copy is at the same level
of the tree. The macro pairs' buffers are left out, since flow/cts.tcl
sizes them for their clock offset. The ECO stage ran again on the same
routed database:

.. code-block:: text

   eco: 4 clock leaves with a register clock pin over 55.0 ps
   eco: clock leaf clknet_leaf_94_clk_walk_root_regs, 8 of 16 sinks moved to eco_clock_1_1 at 175.5 57.3 um
   eco: clock leaf clknet_leaf_100_clk_walk_root_regs, 4 of 16 sinks moved to eco_clock_1_2 at 177.9 41.7 um
   eco: clock leaf clknet_leaf_96_clk_walk_root_regs, 4 of 16 sinks moved to eco_clock_1_3 at 218.4 13.4 um
   eco: clock leaf clknet_leaf_99_clk_walk_root_regs, 6 of 16 sinks moved to eco_clock_1_4 at 169.8 28.6 um

The worst clock pin of the final layout is now 57.1 ps at SS, on a tag
macro, and ``clocks`` passed. The timing figures of both ECO stages are
in the table below.

Results
-------

``signoff run signoff/chinle_ptw.toml``: SIGNOFF PASS, 30 checks passed,
with frozen, antenna, rebuilt and levels not applicable.

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - run 16, first build
     - run 16
   * - setup at SS, TT, FF (ps)
     - +2.3, +230.7, +310.0
     - +13.3, +207.7, +298.9
     - +11.0, +207.8, +299.8
   * - hold at SS, TT, FF (ps)
     - +13.3, +8.6, +4.0
     - +21.8, +10.8, +3.9
     - +21.8, +10.8, +3.9
   * - worst flop clock pin slew at TT (ps)
     - under 60
     - 79.5 (fails)
     - under 60
   * - placed cells
     - 53,540
     - 54,258
     - 54,261
   * - cell area (um²)
     - 6,991.2
     - 7,072.6
     - 7,073.0
   * - power, workload (mW)
     - 47.40
     - 47.56
     - 47.57
   * - IR drop (%)
     - 1.55
     - 1.56
     - 1.56

``make signoff-own`` passed every own check on run 16: memory release,
floorplan and scan targets (chains of 1,007 to 1,008 flops on
``clk_walk`` and 92 on ``clk_cfg``, 7,142 scan flops, the spare checks),
scan flush, four-state reset, the Vt mix (SLVT 4.76%) and the hand-off
views. ``make added_cells`` counts 1,202 hold cells of 106.3 um², 408 of
them on scan inputs, against release 1.2's targets of 1,500, 150 um² and
500. The clock tree, against run 13:

.. list-table::
   :header-rows: 1

   * - clk_walk registers
     - limit
     - run 13
     - run 16
   * - skew at SS, FF (ps)
     - 125
     - 78.2, 57.6
     - 72.5, 58.8
   * - insertion delay at SS, FF (ps)
     - 600, 400
     - 532.9, 337.3
     - 524.8, 335.6

What failed or went unchecked
-----------------------------

- The first build's clock slew failure is described above. Its fix
  was made on the routed database of the same build, so this run's
  layout comes from one clean build through detailed routing and a
  second run of the ECO and final stages. The release build (run 18)
  builds all stages from an empty folder.
- Hold at FF is +3.9 ps, against the target of +3 ps, with no margin
  beyond that.
