Runs 9 and 10: a clock tree that needs no split after it
========================================================

Run 8 met every target, but its clk_walk skew (123.2 ps at SS) sat just
inside the 125 ps of the specification. Its tree read 68.8 ps at the tree
stage; global route then split 24 leaf wires over 60 um, and the final
layout added the rest. Runs 9 and 10 carry the registered tag comparison
of the walk slots (make setup_paths had its R2-5 compare at the head of
run 8's worst setup path) and a clock tree built so that no wire needs
splitting after it.

Run 9
-----

A clone of commit af58164 was built with ``make gds`` at eight threads
from synthesis. ``flow/cts.tcl`` split 25 clock gates whose registers
span more than 80 um (the install gate, the first-beat gates and the slot
gates) and moved every gate to its registers, the builder split wires at
57 um, the trunk got three repeaters and the macros were clocked about
60 ps early. Global route split no wire.

.. code-block:: text

   clock_tree: slow: clk_walk register skew 99.4 ps of at most 125, insertion delay 528.7 ps of at most 600,
                     earliest u_reset_walk/rst$_DFF_P_/CLK, latest u_reset_cfg_walk/rst$_DFF_P_/CLK
   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -8.6e-05 ns (at least 0), u_fill/install_data[363]$_SDFF_PP0_/QN to u_fill/install_data[375]$_SDFF_PP0_/SI
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 4 pins over; worst u_slots/g_slot[7].u_gate/u_icg_split_1/ENA 0.3383 ns (at most 0.32)

The ungated branch alone spread over 100 ps: the walk side of the bridge
at the west end came late through the builder's own wire repeaters, and
the walk reset register sat early on a leaf of its own. The ECO stage ran
three rounds with the one scan-in pin at -0.1 ps, which repair_timing
reported and left without a cell. Run 9 was not signed off.

Fixes
-----

- ``flow/cts.tcl`` trims the leaves after the tree: a leaf whose registers
  all arrive over 25 ps before the register mean gets a BUFx4 ahead of it,
  and the driver of a leaf whose registers all arrive over 25 ps after it
  is upsized. At the tree stage on run 9's placement this took the
  register skew from 100.1 to 65.9 ps at SS.
- ``flow/eco.tcl`` lists the hold misses from the extracted timing before
  the repair, and buffers each that the repair left (on run 9's third
  round: one cell).
- ``flow/eco.tcl`` also repairs slew on the extracted layout, because
  global route's 20% slew margin on its own estimate left long nets of
  repair buffers in the slots over the limit once extracted (50 pins at SS
  on run 10's first build, up to 348 ps against 320).

Run 10
------

A clone of commit af04371 (the leaf trim) was built from the tree stage on
run 9's placement, which the same RTL and floorplan scripts give. Its ECO
stage and everything after it ran at commits 907c776 to 2e49393, which
touch no input of the earlier stages: the ECO's hold and slew steps, the
views of this run and documents. Synthesis gave 51,257 cells and
5,931.5 um2 (50.35% of the core). ``make signoff SIGNOFF_FLAGS=--record``
from that clone, beside the lock, gave SIGNOFF PASS with every own check
passing.

.. image:: images/final_run10.png

The picture is the routed layout without fill, in the colours of run 8.

.. list-table::
   :header-rows: 1

   * - stage
     - run time
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
   * - clock tree, placement estimate
     - 19 min
     - +0.5
     - +7.1
   * - global route, before repair
     - 35 min in all
     - -47.3
     - -6.0
   * - global route, after repair
     -
     - -28.9 (TNS -52.4)
     - +6.8
   * - detailed route, extracted
     - 26 min
     - -74.0 (TNS -268.9)
     - -3.9 (TNS -4.2)
   * - ECO round 1
     - 15 min
     - +5.3
     - +7.5
   * - ECO round 2
     - 3 min
     - nothing to repair
     -

Global routing had no overflow (19.9% of the resources used), and
detailed routing went from 21,479 violations to 0 in five iterations.
ECO round 1 resized 18 cells and added 22 for timing and slew (5 slew
drivers upsized, one BUFx24 in the scan enable tree split, one scan-in
pin buffered) and rerouted 96 nets. Before that, the same routed database went through the ECO stage five
times. At af04371 it met setup and hold and failed sign-off's electrical
check (50 pins over the slew limit at SS). The next four builds came with
the slew step: the first left an OR3x1 and a BUFx24 driver unrepaired,
the second was stopped to add the case of a flop driver, the third left
an inserted buffer's net unrouted because the step ran ahead of the
incremental route, and the fourth wrote its database under the split
pin's handle. Their databases were discarded, and the stage that counts
ran at df27824.

Sign-off
--------

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rebuilt      4 of 4 items passed
   figures: ... synth_cells=51257 cell_area_um2=7258.4 wire_length_um=5.0271e+05 power_mw=47.416 setup_slack_ns=0.005274 hold_slack_ns=0.007521 ...
   SIGNOFF PASS chinle_ptw: 30 passed; not applicable: frozen, antenna, levels, record

``signoff run signoff/chinle_ptw.toml --release`` on the same layout, in
the same clone at 7aeeae2, gave SIGNOFF PASS with 31 checks passed, its
record check against ``runs/signoff.csv`` included.

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS chinle_ptw: 31 passed; not applicable: frozen, antenna, levels

   clock_tree: slow: clk_walk register skew 77.9 ps of at most 125, insertion delay 529.1 ps of at most 600
   clock_tree: slow: clk_walk macro offset 53.4 to 76.7 ps before the register mean, target 60 +- 20 ps
   clock_tree: fast: clk_walk register skew 58.5 ps of at most 125, insertion delay 336.5 ps of at most 400
   clock_tree: fast: clk_walk macro offset 31.1 to 54.0 ps before the register mean, target 38 +- 20 ps

The worst hold is ``u_read/event_read`` into the scan-in of
``u_cfg_bridge/access_addr[4]`` (+7.5 ps at FF); at TT it is +18.1 ps and
at SS +33.0 ps. The worst setup at SS is ``g_slot[13].slot_level[0]`` into
the slot's own table attributes (+5.3 ps). IR drop is 1.47% on VDD and
1.55% on VSS (10.9 mV), at the tag macro ``u_tag_w1``. The own checks
passed: memory release, floorplan and scan targets (utilization 50.35%),
scan flush through all eight chains, the four-state reset check, the Vt
mix (SLVT 4.60%), the clock tree and ``make check_views`` on the views.

.. list-table:: Run 8 against run 10
   :header-rows: 1

   * - figure
     - run 8
     - run 10
   * - clk_walk register skew at SS and FF (ps)
     - 123.2, 81.6 (macros included)
     - 77.9, 58.5
   * - clk_walk insertion at SS and FF (ps)
     - 580.0, 359.4
     - 529.1, 336.5
   * - macro offset at SS (ps)
     - -15.9 to +41.0 (on the register tree)
     - 53.4 to 76.7
   * - setup WNS at SS, extracted (ps)
     - +5.8
     - +5.3
   * - hold WNS at FF, TT and SS (ps)
     - +7.3, +18.0, +32.3
     - +7.5, +18.1, +33.0
   * - hold buffers
     - 6,045
     - 5,251
   * - macro inputs with a hold buffer chain
     - 647 of 1,192
     - 0 of 1,192
   * - cells added after placement, fill aside
     - 7,225
     - 6,791
   * - standard cells in the final database
     - 58,218
     - 57,516
   * - cell area (um2)
     - 7,233.2
     - 7,258.4
   * - power, workload (mW)
     - 47.1
     - 47.4
   * - static IR drop, VSS
     - 1.55%
     - 1.55%
   * - SLVT share
     - 3.41%
     - 4.60%

Run 8's check measured skew over every clock pin, macros included, and
its macro offsets above are the mean of all pins (511.9 ps at SS) less
the macros' arrivals (470.9 to 527.8 ps), from its clock-tree report.

Cells added after placement
---------------------------

``make added_cells`` on run 10, from ``3_place.odb`` to ``6_final.odb``:

.. code-block:: text

   clock_tree_synthesis clock buffers (clkbuf_)              803      235.50
   clock_tree_synthesis dummy loads (clkload)                491       63.16
   clock_tree_synthesis latency buffers (delaybuf_)           59       18.92
   flow/cts.tcl trunk, macro and trim buffers and split clock gates       56       13.01
   repair_clock_nets buffers (clock nets)                     21        3.67
   repair_design buffers (signal nets)                        99       15.29
   repair_timing -setup buffers                               11        0.89
   repair_timing -hold buffers                              5251      382.80

   scan shift, SI of a scan flop                3167      230.87           0      2928
   functional, D of a flop                      2066      150.61         378       288
   macro write data (wd_in)                        3        0.22           3         0
   added_cells: 0 of 1192 macro data, address and enable inputs have a hold buffer chain on them

The 21 clock-net buffers are the builder's own 57 um repair inside the
tree stage; global route split no clock wire. The scan-in class is about
the same as run 8's, since the chains are still stitched by the RTL's
clock gates before the tree, and a split gate's copies can now sit on
either side of a chain link.

Worst setup paths
-----------------

.. code-block:: text

     #   slack    data  wire%  depth  buf  unit      start -> end
     1     5.3  1138.7  12.1%     17    5  u_slots   g_slot[13].slot_level[0] -> g_slot[13].slot_table_attributes[0]
     2     7.5  1121.7   6.1%     23    4  u_slots   g_slot[15].slot_level[1] -> address[11]
     5    11.7  1116.6   6.5%     23    4  u_slots   g_slot[15].slot_level[1] -> g_slot[15].slot_attributes[7]
    10    14.9  1115.3  12.8%     19    5  u_read>u_lookup  resource_ready -> l1_line[9]

The response select no longer appears among the ten worst: the tag
comparison is a register. The worst class is again the slot's level
select into its own registers (run 6's class), which an earlier trial
of a registered level select made worse after synthesis.

Not done
--------

- The integration notes' port timing tables, power split, pin and strap
  geometry and IR figures are still run 6's, marked so; this run's
  ``check_views`` lines above were not carried into them.
- Splitting the clock gates after the scan chains are stitched was not
  weighed against re-stitching by leaf; the scan-in hold buffers (3,167)
  are still the largest class.
- The kit's HB hold cells were not tried on this tree.
