Run 17: ECO 1 on spare cells, metal only
========================================

Run 17 is ECO 1 (``eco/eco1_ack_write.patch``, the rule of release 1.3)
made on the spare cells of run 16 (``runs/016_spare_cells.rst``) with
metal and vias alone. It ran in the clone of run 16 at four threads, and
the hand-off views of release 1.4 in ``views/`` were written from it.

Mapping and binding
-------------------

``flow/eco1.tcl`` finds the bridge's nets by query, as before, and maps
the change to the spare types by hand: 5 flops and 25 gates
(*Chinle-PTW specification*, RTL freeze, has the mapping). The mapping was
checked against the patched RTL's equations by an exhaustive truth table
of the 12 inputs, with no mismatch. Every gate uses all of its inputs,
so no bound gate keeps a tie connection.

.. code-block:: text

   eco1: the change has 30 functions, 5 of them registers
   eco1: 35 spare groups, 6 within 30 um of the bridge at 7.6 91.5 um: spare_13, spare_19, spare_31, spare_32, spare_33, spare_34
   eco1: 30 spares bound, 52 nets touched
   eco1: round 1, 0 touched end points below the hold margin

The binding report (``build/eco1/reports/eco1_binding.txt``) gives each
bound cell with its distance to the centre of its loads, scan inputs left
out. The flops:

.. code-block:: text

   function                                             spare              group      to loads loads
   u_cfg_bridge/replay_pending$_SDFFE_PP0P_             spare_31_flop0     spare_31        3.3     4
   u_cfg_bridge/level_taken$_SDFFE_PP0P_                spare_31_flop1     spare_31        1.5     1
   u_cfg_bridge/acknowledged_since$_SDFF_PP0_           spare_13_flop1     spare_13        7.2     3
   u_cfg_bridge/u_cfg_ack_sync/first_stage$_DFF_P_      spare_19_flop0     spare_19        2.1     1
   u_cfg_bridge/u_cfg_ack_sync/q$_DFF_P_                spare_19_flop1     spare_19        3.9     3
   u_cfg_bridge/eco1_first_inv                          spare_19_inv0      spare_19        0.8     1

The synchronizer's two stages and the inverter between them are all in
``spare_19`` (R5-6), and its first stage has a successor on chain 4
(R5-3). The 25 gates are in ``spare_13``, ``spare_19``, ``spare_31``,
``spare_32`` and ``spare_33``, 12.1 to 22.0 um from the bridge, and the
farthest gate is 24.8 um from its load (``eco1_replay_kept`` on
``spare_13_and0``). No touched end point fell below the 3 ps hold
margin, so no spare buffer or hold cell was used. The chains are those of
the base, flop for flop.

.. figure:: images/eco1_run17.png

   The register port bridge's corner of run 17, with the 30 bound spares
   in red.

Masks
-----

``make eco1_gds`` compares the ECO's GDS with the base's layer by layer
(``scripts/compare_masks.py``, an XOR of each metal and via layer):

.. code-block:: text

   layer   gds    shapes      xor um2  verdict
   V0       18   3855525       0.0000  unchanged
   M1       19    987242       0.0133  changed
   V1       21   2378281       0.0684  changed
   M2       20    867524       3.4697  changed
   V2       25    398856       0.2019  changed
   M3       30    756910       7.5868  changed
   V3       35    135871       0.0605  changed
   M4       40    244177       3.3658  changed
   V4       45     72117       0.0012  changed
   M5       50     81248       0.0057  changed
   V5       55     13027       0.0000  unchanged
   ...
   masks changed: 9 (M1, V1, M2, V2, M3, V3, M4, V4, M5)

The M1 change is 0.013 um² of via enclosure. The script's own comparison
of the two databases gives the same nine layers, and only the 52 touched
nets have new shapes. The layers below M1 are held by sign-off's
``base_layers``.

Results
-------

``signoff run signoff/chinle_ptw_eco1.toml`` in the clone, with the new
views in the working tree: SIGNOFF PASS, 32 checks passed (antenna and
levels not applicable), among them ``frozen`` (7 of 7: ports, pins, pin
order, outline, placement, base layers and clock tree), ``equiv``,
``crossings`` (the ``cfg_ack`` synchronizer found on the spare flops),
``rebuilt`` (8 of 8), ``drc``, ``lvs`` and the goals (15 of 15: cells
added, removed, moved and resized 0, setup at least +4 ps, hold at least
0). ``make eco1_checks`` passed every own check, among them
``make eco1_added_cells`` (no cell added, removed or resized, 30 bound
spares listed), the scan flush through the base's chains and the clock
tree against the base:

.. code-block:: text

   compare_clock_tree: PASS slow clk_walk skew 72.5 ps against 72.5 ps, at most 2.0 ps apart
   compare_clock_tree: PASS slow clk_walk insertion 524.8 ps against 524.8 ps, at most 2.0 ps apart
   compare_clock_tree: PASS fast clk_walk skew 58.8 ps against 58.8 ps, at most 2.0 ps apart
   compare_clock_tree: PASS fast clk_walk insertion 335.6 ps against 335.6 ps, at most 2.0 ps apart

Its first run failed ``spare_groups`` of ``check_floorplan``, because the
check wanted every spare gate ``dont_touch`` and the ECO clears the mark
on the gates it rewires. The check now counts a spare gate whose output
drives a net as in use.

.. list-table::
   :header-rows: 1

   * - figure
     - run 15 (release 1.3)
     - run 17
   * - cells added, removed, moved, resized
     - 25, 0, 0, 1
     - 0, 0, 0, 0
   * - masks changed
     - every layer
     - M1 to M5, V1 to V4
   * - setup at SS, TT, FF (ps)
     - +6.8, +230.7, +310.0
     - +11.0, +206.7, +299.1
   * - hold at SS, TT, FF (ps)
     - +13.3, +8.6, +4.0
     - +21.8, +10.8, +3.9
   * - clk_walk skew, SS and FF (ps)
     - 78.2, 57.8
     - 72.5, 58.8 (run 16: the same)
   * - clk_walk insertion, SS and FF (ps)
     - 532.9, 337.5
     - 524.8, 335.6 (run 16: the same)

The worst setup path at SS is the base's own (+11.0 ps in both layouts),
and the ECO's own paths have more slack.

A second walk reset in the hold-off
-----------------------------------

The patch's unit bench (``tests/regs_bridge_tb.sv``, run by ``make
eco1_regs_bridge`` and CI) gained ``step_walk_reset_in_hold_off``. A
first walk reset of 4 cycles is swept over a CTRL write and over a CTRL
read, and a second one follows 5 to 20 edges later, inside the 20-cycle
hold-off, with ``cfg_req`` dropped at ``cfg_ack`` or held. Each run is
judged against the rule from the second reset: a write acknowledged
before it is cleared and one acknowledged later is applied once, a read
is served at most once and returns the value that matches, and every
access gets one ``cfg_ack``. On the ECO's bridge the four groups of 400
runs pass in each of the bench's four simulations. With the fault that
reverts the bridge, the step fails 175 to 784 checks a group. It also
fails a mutant without ``acknowledged_since`` in the replay record,
which every earlier step of the unit bench passed.

On release 1.2's RTL (the frozen ``rtl/`` with only this step added, and
one port connection that 1.2 lacks taken out of the bench) the step
fails inside 1.2's own 16-cycle hold-off, as the rule expects of the bug
that ECO 1 fixes: 150 of 300 held writes are applied again although
their ``cfg_ack`` rose before the second reset, 264 of 300 held reads
and 10 of 300 released reads are served again after ``cfg_ack`` took the
old data, and released writes pass. Gaps of 17 to 20 edges fall beyond
1.2's hold-off and fail the step's own check that the second reset lands
inside it, so they say nothing of 1.2's rule.

.. code-block:: text

   FAIL write, walk resets of 4 cycles after edge 24 from cfg_req and 8 edges later, cfg_req held to edge 40 of the second, cfg_ack at edge -1 of the second: CTRL 00001506, expected the reset value 00003f07 (write acknowledged before the reset, applied 1 times after it)

What failed or went unchecked
-----------------------------

- Hold repair with spare buffers and hold cells is written but did not
  run, since no touched end point needed it. That part of the script has
  not been exercised.
- The gate mapping is written by hand for this change, checked by the
  truth table above and by sign-off's equivalence check. A later change
  needs its own mapping.
- The double-reset step runs only in the unit bench. Sign-off's bench
  check runs the block testbench, and whether the block testbench
  catches the ``acknowledged_since`` mutant was not run.
