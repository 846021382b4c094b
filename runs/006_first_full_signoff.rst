Run 6: the first make signoff from a clean checkout
===================================================

A fresh clone of commit e4853e7 was built with ``make THREADS=8 route``
from synthesis to detailed routing, and ``make signoff
SIGNOFF_FLAGS=--record`` then went on in the same clone at commit 3364b3b,
whose changes since e4853e7 touch no input of any stage up to routing
(the content stamps agreed). It holds the M6 and M7 pitch of run 5, the
slew repair and margins at global route, and the spacing-only trunk rule.
The clone lies outside the project's parent folder, so ``lock`` had no
lock folder to compare and reported N/A.

.. image:: images/final_run6.png

The picture is the routed layout without fill: the slots in blue, the
fill path in brown with its decoder in red, the read unit in olive, the
lookup unit in pink, the lookup decoder in purple, the registers in
black, the bridge in green, the clock tree in orange and top-level repair
buffers in cyan.

.. list-table::
   :header-rows: 1

   * - stage
     - run time
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
   * - clock tree, placement estimate
     - 30 min
     - −24.1
     - +5.3
   * - global route, after repair
     - 41 min
     - +18.6
     - +11.7
   * - detailed route, extracted
     - 21 min
     - +6.5
     - −7.9 (TNS −20.5)

Global routing had no overflow (19.3% of the resources used). Detailed
routing went from 20,145 violations to 0 in six iterations, and the
spacing-only trunk rule left no marker. Signoff's own verdict:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 123 s
           fail hold/func/FF: -0.0079 ns (at least 0), u_reset_walk/u_sync/q$_DFF_P_/QN to u_fill/install_data[37]$_SDFF_PP0_/SI; 6 of 15098 endpoints miss, by 0.02047 ns in all
           fail hold/shift/FF: -0.0079 ns (at least 0), ...; 6 of 15098 endpoints miss, by 0.02047 ns in all
   PASS  routing      7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   figures: ... power_mw=47.043 setup_slack_ns=0.006502 hold_slack_ns=-0.0079 ...
   SIGNOFF FAIL chinle_ptw (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, record

Every other check passed: bench, coverage (100% of lines and branches),
mutants (29 of 30 and 19 of 20), gatesim, equiv, rtl, structure,
crossings, electrical, clocks (clock-pin slew 45.0 ps at TT), sdc,
constrained, exceptions, power (47.0 mW), IR (1.55%, 10.8 mV), DRC,
LVS, goals and faults. Of the project's own checks, the memory release,
the four-state reset check and the Vt mix (3.25% SLVT) passed. Three
failed:

- The floorplan check stopped on the routed database, on a wire method
  that OpenROAD's dbWire does not have. It now decodes each wire and
  passes on this layout.
- The scan flush found no model for ICGx4, to which the clock tree stage
  sizes every gate. ``tests/icg_cell.v`` now has it, and all eight chains
  shift intact on this layout.
- The clock tree check read 126.7 ps of clk_walk skew at SS against its
  125 ps target (insertion delay 546.0 ps). At FF the skew is 82.9 ps.

The six hold misses at FF are scan-shift and macro write-data paths,
which lost up to 23 ps of hold from the global-route estimate to the
extracted wires. They are for the ECO stage.

``make handoff`` then built every hand-off view from this layout in the
same clone: GDS, LEF, Liberty at SS, TT and FF (each in a session with
one corner loaded), the netlist, SPEF, the SDC of each mode and the pin
order file. A clean clone of commit 5da9c6c passed ``.ci/run``
with an empty HOME in 7 min 50 s.

``make signoff-own`` was run again in the clone at commit 231c687, with
the two script fixes, on the same layout. The memory release, floorplan,
scan flush, four-state reset and Vt mix checks passed, and the clock tree
check failed on the skew at SS as before.
