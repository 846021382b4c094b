Run 5: sign-off checks on the run 4 layout, and the power grid
===============================================================

``signoff run`` was pointed at the routed layout of run 4 (a scratch copy
of the configuration with its files in the scratch folder) with the
logic, timing, layout and gatesim groups, to find every miss before the
first full run. DRC and LVS were not run.

.. code-block:: text

   FAIL  structure    29 constant outputs not listed under [[allow]]
   FAIL  crossings    75 crossings with no [[crossing]] entry
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   FAIL  electrical   slew/func/SS: 30 pins over; worst u_slots/place9342/A 0.4199 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.029833 ns; hold/func/FF: -0.007565 ns; hold/func/TT: -0.00018 ns
   PASS  clocks       16 of 16 items passed
   FAIL  ir           drop/VDD: 2.0519 %; drop/VSS: 2.896 % (at most 2)
   FAIL  routing      rules/Rect_Only/M4: 3; rules/Rect_Only/M5: 24
   PASS  gatesim      24 of 24 items passed
   figures: power_mw=47.018 setup_slack_ns=-0.029833 hold_slack_ns=-0.007565

Structure and crossings only lacked their entries. The constant outputs
are the fixed AXI read fields, ``axi_araddr[5:0]`` and the reserved
``rsp_data[63:54]``, and the crossings are the register-port handshake,
whose levels go through ``ptw_sync`` and whose data is held while the
level is high. With the entries in ``signoff/chinle_ptw.toml`` both checks
pass on the same layout.

The 27 routing markers are on M4 and M5, at the vias of the clock trunk
and of three nets split from it at global route, and not on M2 and M3 as
run 3 had concluded. The technology LEF gives every layer from M2 to M7
a rectangle-only rule and a width table that leaves out the doubled
widths, so the trunk's rule now doubles only the spacing.

IR drop ran with the M9 pins as ideal supplies. Fed from the bumps
instead (16 um pads, each rail on a 50 um grid, staggered by 25 um), the
same grid dropped 2.4% on VDD and 4.0% on VSS. The drop was worst in the
macro channels and at the two tag macros, where the current climbs
through 0.12 um M5 straps to M6 straps 21.6 um apart. The grid was
rebuilt on a copy of the layout with each change below, and the solver
run again with the same power and sources.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
   * - as built (M6 and M7 at 21.6 um)
     - 2.37%
     - 4.04%
   * - M5 widened to 0.216 um, M6 to 0.576 um
     - 1.77%
     - 2.77%
   * - M6 and M7 at 10.8 um
     - 1.59%
     - 1.60%
   * - M6 and M7 at 10.8 um, M5 at 0.216 um
     - 1.48%
     - 1.47%
   * - M6 and M7 at 10.8 um, pads at the east edge included
     - 1.48%
     - 1.60%

``flow/pdn.tcl`` now places M6 and M7 at 10.8 um and keeps M5 at 0.12 um,
whose tracks carry the north-south traffic over the macros. The last row
counts every pad whose centre lies over the die, as
``scripts/power_sources.tcl`` now does.

The slew misses are long nets that the global-route estimate
underrated, so ``flow/global_route.tcl`` now repairs slew and capacitance
with 20% margins, and raises the setup and hold repair margins to 40 ps
and 15 ps to cover the 40 ps and 12 ps lost from global route to
extraction. Hold at TT is checked by sign-off but not repaired by the
flow, which loads only SS and FF.
