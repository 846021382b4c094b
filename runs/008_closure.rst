Run 8: closure to SIGNOFF PASS
==============================

A fresh clone of commit 4d05fc5, placed beside the project's other
checkouts so that ``lock`` compares the lock, was built with ``make
THREADS=8`` from synthesis to detailed routing. It carries the R2-5 RTL
change (equal tags answer in acceptance order), the frozen outline in the
floorplan script and the scan chains stitched by clock group. The ECO
stage, the hand-off views and the empty pending list were added in the
same clone as they landed (efff7da to 2abe3ae); none of those commits
touches an input of a stage up to detailed routing. ``make signoff
SIGNOFF_FLAGS=--record`` failed only on the two pending hold rows, since
nothing failed under them any more, and after the rows were removed
``signoff run signoff/chinle_ptw.toml --record`` and ``--release`` each
gave SIGNOFF PASS on the same layout (the release run with 31 checks
passed, its record check included).

.. image:: images/final_run8.png

The picture is the routed layout without fill, in the colours of run 6:
the slots in blue, the fill path in brown with its decoder in red, the
read unit in olive, the lookup unit in pink, the lookup decoder in
purple, the registers in black, the bridge in green and the clock tree in
orange.

Cells added after placement
---------------------------

``make added_cells`` counts the cells that each step adds between
``3_place.odb`` and a later database, and follows every hold buffer to
the pins that its chain ends on. On run 6 hold repair had added 12,878 of
the 13,938 cells added before routing, and 9,505 of those fed scan-in
pins. Of the Q-to-SI links, 4,029 of 6,932 joined flops under different
clock gates (or a gate and the ungated root), and 96% of those links
carried hold buffers, since the tree builder balances gated branches
only coarsely. ``flow/scan_chains.tcl`` now visits each clock group as a
whole: links that change group fell from 4,070 to 70 at global
placement, for 47% more scan wire (36,426 um).

.. list-table:: Cells added after placement, to the final database
   :header-rows: 1

   * - cause
     - run 6
     - run 8
   * - clock tree buffers, dummy loads and latency buffers
     - 962
     - 955
   * - trunk and macro clock buffers
     - 7
     - 7
   * - long clock wires split
     - 35
     - 30
   * - slew and capacitance repair
     - 45
     - 60
   * - setup repair (buffers and clones)
     - 11
     - 128
   * - hold repair
     - 12,878
     - 6,045
   * - all but fill
     - 13,938
     - 7,225
   * - standard cells in the final database
     - 63,383
     - 58,218

.. list-table:: Hold buffers by the pins their chains end on
   :header-rows: 1

   * - end pins
     - run 6
     - run 8
   * - scan-in of a scan flop
     - 9,505
     - 3,013
   * - D of a flop (functional)
     - 1,976
     - 1,976
   * - macro write data, address and enables
     - 769
     - 905
   * - scan enable
     - 8
     - 1
   * - more than one class
     - 620
     - 150

The clock tree stage needed 3,254 hold buffers (8,939 in run 6) and ran
in 9 minutes instead of 30. The scan-in buffers now come mostly from the
15 ps hold margin at global route, about one buffer on each of 3,014
pins. The functional class is unchanged: 1,976 buffers on 303 pins, most
of them the fill line registers behind the AXI read data inputs. The
macro pins need their 50 ps of hold at every corner, 647 of 1,192 macro
inputs have a chain.

Run record
----------

.. list-table::
   :header-rows: 1

   * - stage
     - run time
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - clk_walk register spread at SS (ps)
   * - clock tree, placement estimate
     - 9 min
     - +16.0
     - +4.6
     - 63.5
   * - global route, before repair
     - 46 min in all
     - −132.4
     - −13.8
     - 123.0
   * - global route, after repair
     -
     - −8.6
     - +10.6
     - 123.0
   * - detailed route, extracted
     - 27 min
     - −23.3 (TNS −600.2)
     - −7.6 (TNS −18.2)
     - 117.1
   * - ECO round 1
     - 14 min
     - −2.3 (TNS −2.5)
     - +7.3
     -
   * - ECO round 2
     - 13 min
     - +5.8
     - +7.3
     -
   * - ECO round 3
     - 3 min
     - nothing to repair
     -
     -

Global routing had no overflow (20.2% of the resources used). The hold
repair at global route added 2,758 buffers and took setup from +40.3 to
−8.6 ps. Detailed routing went from 20,861 violations to 0 in seven
iterations. The stage figures are OpenROAD's own, with its extraction.

The first ECO run stopped in setup repair with RSZ-0074 (a net whose
global route no longer reached its pins) during rebuffering, so setup is
now repaired by sizing and threshold voltage alone. Round 1 (33 cells
resized, 30 cells added for 46 hold endpoints, 145 nets rerouted) met
its 5 ps margin on its own estimate and was 2.3 ps short on the new
extraction, so the stage now runs up to three rounds. Round 2 resized 3
cells and added 3, rerouted 13 nets, and routed clean after one more
pin-access iteration. Round 1 was the first run of the ECO stage at
commit efff7da, whose script differs from the three-round one only in
its file names; its database was renamed as round 1, and rounds 2 and 3
ran with ``make eco_round``.

Sign-off
--------

.. code-block:: text

   PASS  slack        38 of 38 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  goals        9 of 9 items passed
   figures: ... cell_area_um2=7233.2 wire_length_um=5.0489e+05 power_mw=47.075 period_ns=1.25 setup_slack_ns=0.00579 hold_slack_ns=0.007331 ...
   SIGNOFF PASS chinle_ptw: 30 passed; not applicable: frozen, antenna, levels, record

The worst hold is ``u_fill/install_data[475]`` into ``wd_in[91]`` of
``u_data_w0_s3`` (+7.3 ps at FF); at TT it is +18.0 ps and at SS +32.3
ps, both on ``scan_in[7]`` into the clk_cfg chain. Worst setup at SS is
``g_slot[2].slot_tag[0]`` to ``rsp_data[47]``. IR drop is 1.47% on VDD and
1.55% on VSS (10.9 mV), both at the tag macro ``u_tag_w1``.

.. list-table:: Run 6 against run 8
   :header-rows: 1

   * - figure
     - run 6
     - run 8
   * - setup WNS at SS, extracted (ps)
     - +6.5
     - +5.8
   * - hold WNS at FF (ps)
     - −7.9 (TNS −20.5)
     - +7.3
   * - cell area (um2)
     - 7,559.5
     - 7,233.2
   * - clk_walk skew at SS and FF (ps)
     - 126.7, 82.9
     - 123.2, 81.6
   * - clk_walk insertion at SS and FF (ps)
     - 546.0, 341.7
     - 580.0, 359.4
   * - hold WNS at TT (ps)
     - +3.8
     - +18.0
   * - static IR drop, VSS
     - 1.55%
     - 1.55%
   * - power, workload (mW)
     - 47.0
     - 47.1
   * - SLVT share
     - 3.25%
     - 3.41%
   * - mutants caught
     - 29 of 30, 19 of 20
     - 29 of 30, 20 of 20

The own checks all passed on the final layout: memory release, floorplan
and scan targets (utilization 50.42%), scan flush through all eight
chains, the four-state reset check, the Vt mix and the clock tree check.
``make check_views`` passed on the views built from it.

Hand-off views
--------------

``make handoff`` built the views from the final database with
``HANDOFF_RUN`` = 8, ``make update_views`` copied the LEF and the three
Liberty views into ``views/``, and sign-off's rebuilt check passed on
them (4 of 4). ``make check_views`` loaded them as chip integration
would, the LEF in a fresh OpenROAD session and each Liberty view in
OpenSTA under a small top with the integration notes' port budgets:

.. code-block:: text

   check_views: L2 port       329 pins, north edge, M5, 128.892 to 235.308 um
   check_views: TLB port      136 pins, south edge, M5, 128.892 to 235.308 um
   check_views: register port  75 pins, west edge, M4, 62.556 to 108.972 um
   check_views: supply VDD M9, 30 straps 1.600 um wide, pitch 10.800 um
   check_views: ss clk_walk insertion delay 401.9 to 536.7 ps, the chip's registers at 469.3 ps
   check_views: ff clk_walk insertion delay 247.6 to 335.0 ps, the chip's registers at 291.3 ps
   check_views: ss L2 port   46 outputs clock to output 608.9 to 711.6 ps; slack setup 342.7, hold 129.6
   check_views: ff TLB port  70 inputs hold 211.6 to 230.6 ps; slack hold 50.7 (req_base[0])
   check_views: PASS

Every port has arcs except the 29 constant outputs, ``scan_en`` and the
supplies. The views model the functional mode only, the macros through
their typical view at every corner, and no on-chip variation; on run 6
they read up to 92 ps more setup slack and 56 ps more hold slack at the
ports than the block's own timing (``doc/integration.rst``). That
comparison was not repeated on run 8.

Mutants
-------

The sign-off draw on the R2-5 RTL left two survivors in
``ptw_cfg_bridge``. Mutant 91 (``request_level`` stuck at 1 in the
``cfg_rdata`` load) loads a replayed read's data when a master holds
``cfg_req`` past the acknowledge across a walk reset; ``reset_transfer``
now holds a read across a walk reset at every release edge and checks
that ``cfg_rdata`` changes only when ``cfg_ack`` rises, which catches it.
Mutant 23 (``!cfg_ack`` stuck at 1 in the rule that raises the request
level) differs from the RTL only at an edge where the request level is
low, ``cfg_ack`` is high and ``cfg_req`` is high. The request level falls
only while ``cfg_ack`` is high and ``cfg_req`` is low, and ``cfg_ack``
falls only while the level is low, so that state lasts only until
``cfg_ack`` falls, and the interface forbids raising ``cfg_req`` before
``cfg_ack`` has been seen low. A register port reset clears both flops
at one edge. ``make cfg_request_rule`` proves the rule with the walk
side's acknowledge left free (unbounded, PDR), and its loose task, which
drops the seen-low rule, fails as it must. The mutant cannot change an
output under the interface's rules and stays listed. Run 8 caught 29 of
30 and 20 of 20.

The same work found that a master holding ``cfg_req`` past a walk reset
has an already acknowledged access served again after the reset. For a
read this is harmless; a CTRL or CMD write would be applied twice. The
interface applies again a write in progress at the reset, and whether a
held but acknowledged access counts as in progress is not stated. This
case was not tested for writes.

Worst setup paths
-----------------

``make setup_paths`` on the final layout, SS, func mode:

.. code-block:: text

     #   slack    data  wire%  depth  buf  unit          start -> end
     1     5.8  1169.7   5.3%     20    5  u_slots       g_slot[2].slot_tag[0] -> rsp_data[47]
     2     6.1  1159.3   3.8%     33   10  u_fill>u_slots beat_id[1] -> g_slot[13].slot_span[1]
     3     8.3  1168.0   4.5%     20    5  u_slots       g_slot[2].slot_tag[0] -> rsp_data[50]
     4     8.7  1145.8  10.9%     32   11  u_fill>u_slots beat_id[0] -> g_slot[14].slot_attributes[2]
     6     9.3  1142.7   3.5%     25    7  u_slots       g_slot[4].slot_tag[2] -> rsp_data[39]
     7    10.2  1067.3   4.2%     22    5  u_slots       g_slot[10].slot_level[1] -> done[10]

All ten are logic depth, with 3 to 11% of their delay in wires. Two
classes remain: the response select, which the R2-5 tag compare
lengthened (slot tags through the compare, the eligibility and the
oldest-first pick into ``rsp_data``), and the fill wake path (DR-8), from
the first-beat ID through the fill decoder into a slot's registers. The
same-tag matrix depends only on registers and could be registered to
take the compare out of the response path; that RTL change was not
made. On run 6 the worst ten were all ``slot_level`` to the slot's own
``done``, ``pending`` and attribute registers. Registering the level's
three select bits (``slot_entry``) was tried on the synthesized netlist:
the worst slack into the slot attribute registers moved from +76 to −32
ps (the fill path took over after synthesis restructured it) and
utilization rose to 50.66%, so the change was not kept.

Trials not in this run
----------------------

A clock tree that keeps the builder's wire limit at 57 um (so no wire is
split after the tree), moves each clock gate to its registers, adds
trunk repeaters, trims early gated branches and clocks the macros 60 ps
early at SS, was built on run 8's placement and measured at placement
and global-route estimates only: register skew 71.7 and 83.7 ps at SS
(108.1 with this run's tree), no long wire left, the macros 55 to 67 ps
early, and the macro inputs with negative hold at FF down from 673 to 4
of 1,192. Its setup repair, routing and extraction were not run, so it
is not in the flow. The kit's hold buffers HB1xp67 to HB4xp67 give about twice the delay
per area of BUFx2 at FF, and the stock ``*xp*`` bar in ``set_dont_use``
excludes them. A trial on run 6's placement freed them for hold repair
alone, with any HB cell left on a shared net swapped back to BUFx2
(freed outright, one HB4xp67 on a 7 fF net took 168 ps at SS and setup
fell by 110 ps). Every HB pin had an access point, in a test placement
of all orientations and in the full route. Hold cells after global route
fell from 12,878 (938.8 um2) to 6,829 (682.2 um2), and the routed result
missed setup by 2.5 ps and hold by 9.4 ps at FF, both on endpoints with
no HB cell on them; it was not combined with the scan order of run 8 or
signed off, so it is not in the flow either.

What was not run
----------------

``make model`` passes on the released RTL's rules (message and cycle
models). Neither model has request tags, so the R2-5 order is checked by
the testbench alone (``model/README.rst``).

Hold at TT is not repaired by the flow, which loads the slow and fast
corners; sign-off timed it at +18.0 ps.
No ECO round ran under ``make signoff`` from a clean start; its rounds
ran in the clone as described above.
