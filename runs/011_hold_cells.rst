Runs 11 and 12: hold cells at their causes
==========================================

Run 10 (release 1.1) carried 5,251 hold buffers, all BUFx2: one standard
cell in eleven and 382.8 of its 7,258.4 um2. Two causes gave most of
them. The scan chains were stitched by clock gate before the tree, and
the tree then split 25 gates, so 2,752 links joined flops on two clock
leaves. Every scan link was also repaired to the one 15 ps margin of
global route, which put a buffer on 1,197 links within one leaf. The
other large class sat behind the AXI read inputs, about seven BUFx2 on
each of 288 capture register inputs.

Both runs start from the placement of one build at eight threads, which
the placement inputs of run 10 give again. They change only the clock
tree stage and what follows it:

- Each chain keeps its flops and is stitched again once the tree is
  built, walking each clock leaf whole (``flow/scan_restitch.tcl``). This
  left 757 links across leaves and 6,269 within one leaf, with the chain
  lengths of run 10 (997 or 998 flops on clk_walk, 80 on clk_cfg).
- Scan links get hold cells sized to their shortfall against a margin by
  class (*Chinle-PTW specification*, Hold repair), and are held out of
  ``repair_timing -hold``, which repairs every other end point with
  HB1xp67 to HB4xp67 freed for it alone.
- A new hold cell on a shared net or with under 25 ps of functional
  setup slack becomes a BUFx2. The first tree stage of run 11 without
  this rule ended at -60.7 ps of setup at SS: an HB4xp67 behind the
  ``axi_arready`` port buffer took 128 ps there.
- Every cell added for hold carries an odb property ``hold_stage``, and
  ``make added_cells`` counts hold cells by that property, by HB master or
  by the old names, whatever the stage.

Run 11
------

Commit 460c1cc, with scan link margins of 5, 15 and 20 ps (same leaf,
across leaves, over 40 um) at the tree and 4, 12 and 15 ps at global
route. It was built with ``make gds`` through the ECO (two rounds) and
not signed off. It ended at +5.7 ps of setup at SS and +4.6 ps of hold
at FF (flow extraction), with 1,427 hold cells and 120.6 um2. The scan
link reports of each stage showed where the margins went:

.. code-block:: text

   cts, scan links by hold slack (ps), worst of the corners loaded
   class          links     < 0     0-5    5-10   10-15   15-25   25-50   >= 50     worst
   same_leaf       6269       0       0       0    2024    3564     679       2      10.0
   cross_leaf       757     159      87     142     178     136      53       2     -38.0

   5_3_eco_round1_before, scan links by hold slack (ps), worst of the corners loaded
   same_leaf       6269       0       0       0    2112    3421     730       6      10.0
   cross_leaf       757       1       3      14      58     360     317       4      -1.7

No link within one leaf had less than 10.0 ps at any stage, so their
margin cost nothing. Across leaves, 646 hold cells went onto scan inputs,
over the 500 of the target, yet after extraction only 4 of the 757 links
stood under 5 ps.

Run 12
------

Commit 364f8b9 narrows the margins across leaves to 8 ps at the tree and
6 ps at global route, and over 40 um to 15 and 10 ps. The ECO's 3 ps on
the extracted layout stays. ``make gds`` ran from the tree stage on run
11's placement at eight threads; the later commits up to 0fd5c5f touch
no input of those stages. The ECO stage ran two rounds: the first found
16 hold misses at FF and a setup miss of -44.5 ps at SS on the extracted
layout, and added 100 cells (13 on scan links) and resized 29. The second
found nothing.

``make signoff SIGNOFF_FLAGS=--record`` at 0fd5c5f, a clean checkout beside
the lock, gave:

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  slack        36 of 36 items passed, 111 s
   PASS  clocks       16 of 16 items passed, 319 s
   PASS  ir           2 of 2 items passed, 470 s
   SIGNOFF PASS chinle_ptw: 30 passed; not applicable: frozen, antenna, levels, record
   clock_tree: slow: clk_walk register skew 75.8 ps of at most 125, insertion delay 531.8 ps of at most 600
   clock_tree: fast: clk_walk register skew 57.3 ps of at most 125, insertion delay 337.5 ps of at most 400
   check_views: PASS

and every own check passed: memory release, floorplan and scan targets,
scan flush, four-state reset, Vt mix (SLVT 4.97%), clock tree and the
hand-off views. With the records committed (bb01ac2), ``signoff run
signoff/chinle_ptw.toml --release`` gave SIGNOFF PASS with 31 checks, the
record check included. Release 1.2 is bb01ac2.

``make added_cells`` from ``3_place.odb`` to ``6_final.odb``:

.. code-block:: text

   hold buffers and delay cells, every stage    run 10: 5251  382.80    run 12: 1240  110.90
   stage            cts 732, cts scan 333, grt 42, grt scan 33, eco 1 87, eco 1 scan 13
   master           HB4xp67 842, HB1xp67 303, HB2xp67 42, HB3xp67 18, BUFx2 34, BUFx8 1

Run 10 against run 12
---------------------

Figures from sign-off (``build/signoff/chinle_ptw/report.json``) unless
named otherwise.

.. list-table::
   :header-rows: 1

   * - figure
     - run 10 (release 1.1)
     - run 12 (release 1.2)
   * - hold cells, count and area
     - 5,251, 382.8 um2
     - 1,240, 110.9 um2
   * - hold cells on scan inputs
     - 3,167 (1,197 within a leaf, 1,924 across leaves, 46 from ports)
     - 388 (0 within a leaf, 379 across leaves, 9 from ports)
   * - hold cells on functional D pins
     - 2,066 on 288 pins
     - 833 on 268 pins
   * - other hold cells (macro pins, scan enable, mixed)
     - 18
     - 19
   * - clock tree cells (clkbuf, clkload, delaybuf, flow/cts.tcl, clock repair)
     - 1,430
     - 1,430
   * - repair_design and setup buffers and clones
     - 110
     - 128
   * - standard cells, placed and routed
     - 57,516
     - 53,514
   * - standard-cell area
     - 7,258.4 um2
     - 6,988.8 um2
   * - setup WNS and TNS, SS
     - +5.3 ps, 0
     - +5.4 ps, 0
   * - hold WNS at SS, TT and FF
     - +33.0, +18.1, +7.5 ps
     - +12.6, +8.0, +3.3 ps
   * - clk_walk register skew, SS and FF (make check_clock_tree)
     - 77.9, 58.5 ps
     - 75.8, 57.3 ps
   * - clk_walk insertion delay, SS and FF (make check_clock_tree)
     - 529.1, 336.5 ps
     - 531.8, 337.5 ps
   * - static IR drop, VDD and VSS
     - 1.47%, 1.55% (10.9 mV)
     - 1.47%, 1.55% (10.9 mV)
   * - leakage power
     - 1.3646 mW
     - 1.3647 mW
   * - power at the workload run's activity
     - 47.416 mW
     - 47.402 mW
   * - wire length
     - 502,709 um
     - 496,016 um

Of the 4,011 hold cells that went away, the restitch and the leaf margin
took the 1,197 within a leaf, the margins across leaves and the shorter
list of links across leaves took 1,582 more on scan inputs, and the hold
cells took the functional chains from 2,066 BUFx2 to 833 cells, mostly
HB4xp67 (two or three behind each AXI read input).

The hold slack kept is smaller than run 10's, because the margins are
now sized to the change each class showed from estimate to extraction.
The ECO repairs to 3 ps on the flow's extraction, and sign-off read
+3.3 ps at FF.

Early clock trial
-----------------

``scripts/early_clock_trial.tcl`` read run 11's tree stage database, took
its 1,321 hold cells out, and counted the HB4xp67 that the 262 fill
capture registers and the 3,474 end points that they launch to would
need for each offset of an early clock on that group (10 ps margin, 42 ps
a cell):

.. code-block:: text

   offset (ps)   input cells launched cells    total
   0                     768              3      771
   10                    667             47      714
   20                    525            190      715
   30                    519            412      931
   40                    508            920     1428

The best offset saves 57 cells of 771 and would need an offset target, a
trim exemption and a ``[[timing.offset]]`` entry, so the group stays on
the mean (review row R3-1).

Views
-----

The early and late views of run 12 pass ``make check_views`` within the
1 ps tolerance at every input, and read less slack than the block at the
outputs, by the reference register's early-to-late spread (69.9 ps at SS,
46.9 ps at TT and 42.6 ps at FF on clk_walk). The same check on release
1.1's views
(``views/`` at 5479209) with run 10's layout failed:

.. code-block:: text

   FAIL the ss views state no reference for clk_walk
   FAIL L2 port inputs at ss: 264 ports read more setup slack through the views than in the block, up to 92.2 ps (axi_arready)
   FAIL TLB port inputs at ss: 70 ports read more setup slack through the views than in the block, up to 96.6 ps (req_valid)
   check_views: FAIL, 48 problems

Not done
--------

- The insertion delay of clk_walk is 2.7 ps above run 10's at SS and
  1.0 ps at FF. The latest register is now ``u_slots/rsp_data[47]`` at SS.
  The tree is built by the same steps on the same placement, so the
  difference comes from the routes around the new cells. No attempt was
  made to take it back.
- Only one narrower set of margins was routed. A margin across leaves
  below 6 ps at global route, and the ordering of the leaves of a chain
  by clock arrival, were not tried.
- Run 11 was not signed off, and the trial counts cells from estimated
  slack rather than building the early tree.
