Run 15: release 1.3, ECO 1 with its setup target
=================================================

Run 14 (ECO 1 on run 13, ``runs/013_eco1.rst``) passed every check but one
goal of the ECO's configuration: setup at SS was +2.3 ps against ECO 1's
target of +4 ps. The path was the base's own, ``u_slots/busy[1]`` to
``u_slots/rsp_data[41]`` through the R2-5 response select, which no new
cell touches, so the ECO's repair of touched paths left it alone. Run 15
is ECO 1 on the same base with a step that meets the target, and it is
the release build: one ``make signoff SIGNOFF_FLAGS=--record`` from a
clean checkout of 9dc7f22 beside the lock, with an empty build folder, at
eight threads.

The setup target step
---------------------

``flow/eco1.tcl`` now ends with a step on the extracted ECO layout. Each
end point below +5 ps at SS (the target and 1 ps of margin) gets one
combinational base cell of its worst path moved to a faster threshold
voltage in place, nearest the end point first. A swap that does not raise
the end point's slack, or that brings the worst hold slack at SS or FF
(``scan_en`` free) below the ECO's 3 ps hold margin, is undone. Hold cells
and registers are never swapped. The footprint, pins and wires of the
cell stay, so the routed database takes the swap in the session that
writes the final layout, and nothing is routed again. The script's check
of the base cells lets only the swapped cells change master; the rest
must keep their masters and places.

The issue's ECO repairs setup on touched paths only. The base path cannot
be reached that way, and the base flow is frozen, so this step changes a
base cell beyond the touched paths. The cell is resized, not moved or
removed, which ``[frozen]`` placement allows and the ECO's targets do not
bar.

Why this cell: on run 14's path the last cells before the register are
``u_slots/_45720_`` (OR3x1, RVT, 141 ps behind a BUFx5 with 12 loads),
the hold cell ``u_slots/hold13991`` (HB4xp67, 110 ps), ``u_slots/_45724_``
(AND5x1, RVT) and ``u_slots/_45746_`` (AOI22x1, RVT, 24 ps), then the
hold buffer ``hold14060``. The step tries ``_45746_`` first, nearest the
end point, which shares the fewest other paths. The first trial, on the
release 1.3 candidate's build of run 13, gave:

.. code-block:: text

   eco1: setup target step, setup 2.32 ps at SS, hold 3.09 ps
   eco1: u_slots/_45746_ from AOI22x1_ASAP7_75t_R to AOI22x1_ASAP7_75t_L, u_slots/rsp_data[41]$_DFFE_PP_/D 2.32 to 8.47 ps, hold 3.09 ps
   eco1: setup target step done, 1 base cells swapped, setup 6.78 ps at SS, hold 3.09 ps

The next end point, ``u_slots/g_slot[7].slot_table_attributes[2]``, is at
+6.8 ps, above the step's +5 ps. ``signoff run --only slack,frozen`` on
that layout passed both checks (setup +6.781 ps).

Each new cell of the ECO now also carries an ``eco_stage`` property, and
``make added_cells`` counts such cells as functional ECO cells instead of
stopping on them. On a copy of the trial layout with one mark emptied it
stops, as it must (``FAIL added_cells: ... carries an empty eco_stage``).

The release build
-----------------

A clean clone of 9dc7f22 was placed beside the lock (``signoff lock``
passes), with ``build`` linked to an empty folder, and ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` ran every stage from synthesis on, from
18:41 to 20:38 (1 h 57 min) on this machine, with ``.ci/run`` on another
clone beside it for the first 19 minutes. Stage times:

.. code-block:: text

   synth: finished in 71 s
   pnr: 3_gpl finished in 148 s
   pnr: 3_place finished in 127 s
   pnr: 4_cts finished in 423 s
   pnr: 5_1_grt finished in 645 s
   pnr: 5_2_route finished in 1143 s
   pnr: 5_3_eco_round1 finished in 873 s
   pnr: 5_3_eco_round2 finished in 130 s
   pnr: 6_final finished in 96 s
   eco1: finished in 619 s

The base databases ``3_place``, ``4_cts``, ``5_1_grt``, ``5_2_route``,
``5_3_eco_round1``, ``5_3_eco`` and ``6_final`` have the same SHA-256 as
those of the release 1.3 candidate's build of run 13 (at a3369a9's flow),
so the base of run 15 is run 13, byte for byte, and the base's recorded
figures in ``runs/signoff.csv`` did not change. The two GDS files differ,
and were not compared further. The ECO's views equal the ones committed
from the trial (rebuilt: 8 of 8 equal).

``flow/eco1.tcl`` reported:

.. code-block:: text

   cells added         25
     of them hold      0
   new cells made faster  0
   base cells moved    0
   base cells resized  0, besides the setup target's swaps
   base cells swapped for the setup target  1
   base cells removed  0
   fillers removed     34
   nets rerouted       54
   routing rounds      1
   setup target step: setup 2.32 ps at SS before, 6.78 after; hold 3.09 ps before, 3.09 after
     u_slots/_45746_ from AOI22x1_ASAP7_75t_R to AOI22x1_ASAP7_75t_L, u_slots/rsp_data[41]$_DFFE_PP_/D 2.32 to 8.47 ps

The five new flops went to the same chains and places as in run 14.

.. code-block:: text

   SIGNOFF PASS chinle_ptw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rebuilt      8 of 8 items passed
   PASS  goals        14 of 14 items passed
   PASS  faults       3 of 3 items passed
   SIGNOFF PASS chinle_ptw_eco1: 31 passed; not applicable: antenna, levels, record

Every own check passed on both layouts: memory release, floorplan and
scan targets (997 to 998 flops on each ``clk_walk`` chain, 7,060 and 7,065
scan flops on a chain), scan flush, the four-state reset check, the Vt mix
(4.97% SLVT), the clock tree, the hand-off views (largest excess of the
views over the block 0.9 ps at an input, against 1 ps), and the ECO's
clock tree against the base:

.. code-block:: text

   compare_clock_tree: PASS slow clk_walk skew 78.2 ps against 78.2 ps, at most 2.0 ps apart
   compare_clock_tree: PASS slow clk_walk insertion 532.9 ps against 532.9 ps, at most 2.0 ps apart
   compare_clock_tree: PASS fast clk_walk skew 57.8 ps against 57.6 ps, at most 2.0 ps apart
   compare_clock_tree: PASS fast clk_walk insertion 337.5 ps against 337.3 ps, at most 2.0 ps apart

``signoff run --release`` in the release build's folder, with the
recorded ``runs/signoff.csv``, gave:

.. code-block:: text

   SIGNOFF PASS chinle_ptw: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  rebuilt      8 of 8 items passed
   PASS  goals        14 of 14 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS chinle_ptw_eco1: 32 passed; not applicable: antenna, levels

Sign-off's ``[frozen]`` figures: 25 cells added, 0 removed, 1 resized, 0
moved, 60 nets rerouted (the script counts the 54 nets that it rerouted
itself).

.. list-table::
   :header-rows: 1

   * - figure
     - run 13 (base)
     - run 14 (candidate)
     - run 15 (release 1.3)
   * - cells placed and routed
     - 53,540
     - 53,565
     - 53,565
   * - cell area (um2)
     - 6,991.2
     - 6,994.9
     - 6,994.9
   * - setup at SS, TT, FF (ps)
     - +2.3, +229.8, +311.8
     - +2.3, +230.7, +310.0
     - +6.8, +230.7, +310.0
   * - hold at SS, TT, FF (ps)
     - +13.3, +8.6, +4.0
     - +13.3, +8.6, +4.0
     - +13.3, +8.6, +4.0
   * - clk_walk skew, SS and FF (ps)
     - 78.2, 57.6
     - 78.2, 57.8
     - 78.2, 57.8
   * - clk_walk insertion, SS and FF (ps)
     - 532.9, 337.3
     - 532.9, 337.5
     - 532.9, 337.5
   * - IR drop, VDD and VSS
     - 1.47%, 1.55%
     - 1.47%, 1.55%
     - 1.47%, 1.55%
   * - power, workload (mW)
     - 47.400
     - 47.407
     - 47.407
   * - leakage (mW)
     - 1.3647
     - 1.3648
     - 1.3648
   * - DRC, LVS
     - clean
     - clean
     - clean
   * - mutants caught
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20 (the ECO copy's draw)
     - 29 of 30, 20 of 20 (the ECO copy's draw)

``make added_cells ADDED_AFTER_DB=build/eco1/6_final.odb`` now counts the
ECO layout against ``3_place.odb``:

.. code-block:: text

   functional ECO cells (eco_stage property)                  25        3.67
   hold buffers and delay cells, every stage                1266      113.13
   resized, threshold voltage only                           144       +0.00
   eco 1                                             112        0       10.53
   eco 1 scan                                         14        0        0.82
   all hold cells                                   1266        0      113.13

(``eco 1`` there is the base flow's ECO stage, whose hold cells carry that
stage name; ECO 1 added no hold cell.)

.. image:: images/eco1_swap_run15.png

The swapped cell ``u_slots/_45746_`` (red) among the walk slots (blue),
south of the middle of the block, drawn by ``scripts/layout_picture.py``
with the highlight ``u_slots/_45746_$`` and the window 203 to 235 um by 22
to 52 um. The ECO's new cells lie where run 14 put them
(``images/eco1_run14.png``, the same picture for run 15), and the whole
layout is ``images/final_run15.png``.

The target's attempts
---------------------

ECO 1's setup target was met by the first attempt made on it, the
threshold-voltage swap above. No attempt changed the base flow, which the
release keeps frozen.

Not checked
-----------

- The swap goes beyond the touched paths to which the issue's ECO limits
  its setup repair: one base cell of the base's own path is resized in
  place. ``[frozen]`` keeps every base cell's place, and no base cell is
  removed.
- The step's margin (+5 ps on the flow's extraction for a +4 ps target)
  rests on the flow's extraction matching sign-off's here: both read
  +2.32 ps on run 13's path and +6.78 ps after the swap.
- The GDS files of the base were not compared byte for byte between the
  two builds of run 13.
- The walk reset rule is proved to 64 edges only, and the proof's
  unbounded engine did not decide. A second walk reset inside the first
  one's hold-off is covered by the proof alone, not by a bench test.
- Mutant 25 (the ``cfg_req`` rule) survives in both draws, as before.
