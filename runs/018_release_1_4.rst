Run 18: release 1.4 from a clean build
======================================

Run 18 is the release build of release 1.4: one ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` in a clean clone of 54246df beside the
lock, with an empty build folder. The clone was fast-forwarded to 768e672
while the clock tree stage ran; that commit changes only
``scripts/check_floorplan.tcl``, which the build runs as a check and which
writes nothing into a layout (runs/017 describes the change).

The build
---------

The stages took 1 h 8 min from synthesis to the base GDS (global route
7.8 min, detailed route 18.9 min, ECO rounds 14.5 min), then the base's
sign-off and own checks, ECO 1, its views, its sign-off and its own
checks. The base ECO stage did what it did on run 16: four clock leaves
split, one hold cell stepped down, setup from -32.6 to +11.0 ps at SS and
hold from -3.3 to +3.9 ps at FF, and the second round found nothing to
do. ECO 1 bound the same 30 spares as run 17, with the same distances,
and changed the same nine masks.

Two clean builds
----------------

Run 16's build and this one ran the same flow from empty folders at
eight threads. Their databases are equal byte for byte (MD5) through
``3_place.odb``, and part at the tree stage:

.. list-table::
   :header-rows: 1

   * - database
     - run 16
     - run 18
   * - ``1_floorplan.odb``
     - 52bc8c5b…
     - equal
   * - ``3_gpl.odb``
     - e9f910dc…
     - equal
   * - ``3_place.odb``
     - 0bb262a4…
     - equal
   * - ``4_cts.odb``
     - 3d0a789a…
     - d5f051fa…
   * - ``6_final.odb``
     - d3b9c1ab…
     - cfd04362…

The two ``4_cts.odb`` differ only in the orientation of two identical
delay buffers stacked at one x,
``u_lookup/g_line[2].u_gate/delaybuf_11_clk_walk`` and ``_12`` (R0 and MY
in run 16, MY and R0 here). The logs part at ``optimize_mirroring``, the
last placement step of the stage: both read the same HPWL before it
(413,383.2 um) and mirror 18,221 cells, and end at 409,163.2 and
409,162.5 um. A third run of the tree stage from this build's placed
database gave run 16's database exactly, so the step does not decide
this tie the same way from run to run. The routes then differ on a few
nets. The final layouts have the same cells, masters, places,
orientations and connections (a listing of both databases compared
equal), and an XOR of the two base GDS files per layer finds wires that
differ on M2 to M7, 1.6 um² in all, and nothing on V0, M1, V1 or M8 and
above. The GDS itself is now written without time stamps: streaming run
16's final DEF twice gave the same file.

The goal of two equal builds is therefore missed. Leaving the mirroring
out of the tree stage, or breaking its ties by name, is the next step;
it was not tried in this release, because it needs two more full builds.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS chinle_ptw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS chinle_ptw_eco1: 31 passed; not applicable: antenna, levels, record

Every own check passed on both layouts: memory release, floorplan and
scan targets with the spare checks (``spare_groups``: 25 gates in use on
the ECO layout), scan flush, four-state reset, Vt mix (SLVT 4.76%), clock
tree, hand-off views (``check_views``), ``make eco1_added_cells`` (no
cell added, removed or resized) and the ECO's clock tree against the
base (72.5 and 58.8 ps of skew, 524.8 and 335.6 ps of insertion, equal to
the base's). The make took 1 h 56 min.

``signoff run --release`` was then run on both configurations, each with
its own ``--out``:

.. code-block:: text

   SIGNOFF PASS chinle_ptw: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS chinle_ptw_eco1: 32 passed; not applicable: antenna, levels

.. list-table::
   :header-rows: 1

   * - figure
     - run 18, base
     - run 18, ECO 1
   * - setup at SS, TT, FF (ps)
     - +11.0, +207.8, +300.5
     - +11.0, +206.7, +299.1
   * - hold at SS, TT, FF (ps)
     - +21.8, +10.8, +3.9
     - +21.8, +10.8, +3.9
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0 (52 nets rerouted)
   * - placed cells, cell area (um²)
     - 54,261, 7,073.0
     - 54,261, 7,073.0
   * - power, IR drop
     - 47.57 mW, 1.56%
     - 47.57 mW, 1.56%
   * - rebuilt views
     -
     - 8 of 8 (LEF and pin order equal to the committed ones, Liberty
       figures within 1%)

What failed or went unchecked
-----------------------------

- The repeatability of the build from the tree stage on, above.
- The views in ``views/`` were written from run 17. Run 18's own views
  differ from them only through its wires; sign-off's rebuilt check held
  them to run 18's within its tolerance (LEF and pin order equal,
  Liberty figures within 1%).
- The clone was fast-forwarded once during the build, as stated at the
  top.

