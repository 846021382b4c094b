Runs 13 and 14: a repeatable base and ECO 1
===========================================

Release 1.2 did not rebuild exactly: a clean ``make signoff`` of bb01ac2
on another machine of the same kind matched run 12's hold cell counts
through global route but ended with other slacks and views. Release 1.3
makes the build repeat, and fixes the register port bridge across a walk
reset by the block's first functional ECO.

Where the builds parted
-----------------------

A clean ``make gds`` of 788d0e7 (the flow of bb01ac2) at eight threads on
this machine was compared with run 12 stage by stage, by checksums of a
DEF written from each database:

.. list-table::
   :header-rows: 1

   * - stage
     - clean build against run 12
   * - ``3_gpl``, ``3_place``
     - equal DEF, and equal ``.odb`` bytes
   * - ``4_cts``
     - equal DEF, ``.odb`` 128 bytes longer
   * - ``5_1_grt``
     - equal DEF, the same set of route guides, but six nets (``net12654``
       and ``scan_hold_cts_2_net12658`` to ``_6_net12662``) list theirs in
       another order, and the nets themselves come in another order
   * - ``5_2_route``
     - DEF differs

Detailed routing was then run again from run 12's own ``5_1_grt.odb`` at
eight threads, and gave run 12's ``5_2_route`` DEF exactly, so the router
repeats on one database. The difference enters at the clock tree stage.
``flow/scan_restitch.tcl`` reads the chains in the hash order of the odb
handles of the scan flops (``array names``), and took the link buffers
left without loads out in that order. The handles hold memory addresses,
so the order, and with it the odb ids that the removed buffers and nets
free, changes from run to run. The hold cells and nets created after the
restitch take those ids, the DEF (which is written in name order) does not
show it, and global route and the router take the nets in id order.

Two changes make the build repeat:

- The link buffers are removed in name order (126c71c).
- ``flow/guides.tcl`` sorts every net's route guides by layer and position
  before each detailed route: at the end of global route, in each ECO
  round and in ECO 1 (cb6edfd). Global route was run three times at eight
  threads with the sort: twice from the clean build's ``4_cts.odb``, which
  gave the same guides in the same net order, and once from run 12's, which
  gave the same guides with the six nets in run 12's order.

With both changes the layout of release 1.2 cannot be rebuilt, so the base
of release 1.3 is a new run, run 13, and ECO 1 on it is run 14.

Two clean checkouts of 126c71c were then built side by side at eight
threads on this machine, the release build and a second one:

.. code-block:: text

   3_place.odb    031e9317290a6645a1e511d78badb0bb  both builds (and the build of 788d0e7)
   4_cts.odb      104936cf3727f5c839e912c7b49e7df0  both builds
   5_1_grt.odb    a84e481cef5e9f42eda4b9c231f84222  both builds
   5_2_route.odb  91966eea5ea4050bf6042c33693705de  both builds
   5_3_eco.odb    2917d8900f0c2e01431c20e401bf1c7f  both builds (round 2 found nothing and kept round 1)
   6_final.odb    0580d5470d0985177ba61d80da2010f8  both builds

The release build's ECO layout (run 14) and its views equal those of the
second build too: ``build/eco1/6_final.odb`` has the same checksum in both,
and sign-off's rebuilt check held the release build's views to the ones
committed from the second build (8 of 8 equal).


ECO 1
-----

The change is ``eco/eco1_ack_write.patch``, which make applies to a copy
of ``rtl/``, ``tb/``, ``tests/`` and ``model/`` in ``build/eco1/src``, and
``flow/eco1.tcl``, which applies the same change to ``build/pnr/6_final.odb``
and writes ``build/eco1/6_final.odb``, its DEF, netlist and SPEF. The RTL
part adds a ``ptw_sync`` that carries ``cfg_ack`` into ``clk_walk``, and two
record flops, ``replay_pending`` and ``level_taken``, that the walk reset
does not clear (*Chinle-PTW specification*, Register accesses across a walk
reset). The bench part adds the walk reset cases to the ``resets`` run and
to the register and bridge unit bench.

``flow/eco1.tcl`` finds every net it needs from a named register or net
and stops if a query matches more or fewer than one object. It creates 18
cells: four SDFHx1 scan flops with the names that synthesis gives the
patched RTL, three inverters for their Q, and eleven gates. Each is placed
in filler sites nearest its placed connections, with one site of fill left
on each side, and only the fillers under it are removed. The four flops go
to four of the six shortest ``clk_walk`` chains, behind the nearest member
on a leaf that no clock gate drives, never last and never between a
synchronizer's stages, and take that member's leaf. The changed nets are
routed incrementally, the layout is extracted and timed, and hold misses
would get kit hold cells and another route. The final database is written
from the routed one before extraction.

A first trial on run 12's database added 18 cells and no hold cell,
rerouted 41 nets, removed 25 fillers and kept setup at +5.4 ps (SS) and
hold at +3.3 ps (FF) on the flow's extraction. ``signoff`` on that trial
passed frozen, equiv, crossings, structure, rtl, slack, sdc, placement,
grid, routing, LVS, power and IR, and the patched copy passed the bench,
gate simulation, coverage, mutants and faults. Its first netlist failed
Yosys: five cells had the names of their own output nets, which the cells
now avoid.

The first fix carried no record of ``cfg_ack`` between two resets and
replayed reads. The bounded proof found both (a read acknowledged before the
reset got its ``cfg_ack`` at edge 20 and was strobed again at edge 21, and a
write whose ``cfg_ack`` rose and fell between two resets was applied after
the second). The fix now counts a hold-off of 20 cycles, replays a read only
while its level is high and ``cfg_ack`` unseen, and drops a pending replay
at a second reset if ``cfg_ack`` was seen in between: five flops and 25
cells in all. ``make eco1_rule`` then passes (bmc to 64 edges in 154 s,
cover, and the stale task fails as it must).

Run 14 is ECO 1 on run 13. ``flow/eco1.tcl`` reported:

.. code-block:: text

   cells added         25
     of them hold      0
   base cells moved    0
   base cells resized  0
   base cells removed  0
   fillers removed     34
   nets rerouted       54
   routing rounds      1
   u_cfg_bridge/replay_pending$_SDFFE_PP0P_ on chain 3 behind u_cfg_bridge/settle_count\[4\]$_SDFFE_PP1P_, leaf clknet_leaf_5_clk_walk_root_regs, 0.9 um away
   u_cfg_bridge/level_taken$_SDFFE_PP0P_ on chain 2 behind u_cfg_bridge/held_rdata\[11\]$_DFFE_PP_, leaf clknet_leaf_1_clk_walk_root_regs, 6.6 um away
   u_cfg_bridge/acknowledged_since$_SDFF_PP0_ on chain 4 behind u_cfg_bridge/access_wdata\[1\]$_DFFE_PP_, leaf clknet_leaf_4_clk_walk_root_regs, 9.4 um away
   u_cfg_bridge/u_cfg_ack_sync/first_stage$_DFF_P_ on chain 5 behind u_cfg_bridge/access_addr\[1\]$_DFFE_PP_, leaf clknet_leaf_6_clk_walk_root_regs, 5.8 um away
   u_cfg_bridge/u_cfg_ack_sync/q$_DFF_P_ on chain 1 behind u_cfg_bridge/access_wdata\[29\]$_DFFE_PP_, leaf clknet_leaf_119_clk_walk_root_regs, 21.1 um away

No end point that the ECO touched came below the 3 ps hold margin, so no
hold cell was added. A trial on run 12's database with the margin raised to
25 ps exercised the repair. Round 1 found seven touched end points under
25 ps (the ``acknowledged_since`` D pin at 6.0 ps and six scan inputs
behind new flops) and left untouched ones alone; seven HB1xp67 and HB2xp67
cells went in beside their pins, and round 2 routed them and found none.
Two earlier tries of that trial stopped in the repair on script faults (a
variable reused for a flag, and ``insert_buffer``, which appends a number
to the name it is given), which are fixed.

The first release build of the ECO showed two faults, and ECO 1 was run
again in the same build folder after each fix: the own clock tree check
found 90 SPEF names it could not place, because the timer finds a cell under
``u_cfg_bridge/u_cfg_ack_sync`` only through a module instance, which the
script now adds; and the fault that restores release 1.2's bridge no longer
applied to the final patch. Without the module instance the hand-off views
had no parasitics on the synchronizer's nets, and ``cfg_ack``'s arcs at SS
were 5.4 ps short. The base stages were not run again: ``make signoff
SIGNOFF_FLAGS=--record`` found them up to date, signed the base off again
and rebuilt every ECO stage.

.. code-block:: text

   SIGNOFF PASS chinle_ptw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  rebuilt      8 of 8 items passed
   PASS  faults       3 of 3 items passed
   OPEN  goals        13 of 14 items passed
           fail setup_slack_func_SS_ns: 0.00232 (at least 0.004) [open: ...]
   SIGNOFF OPEN chinle_ptw_eco1 (not signed off): 30 passed; open: goals; not applicable: antenna, levels, record

With the records committed (a3369a9), ``signoff run --release`` gave:

.. code-block:: text

   SIGNOFF PASS chinle_ptw: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   FAIL  goals        13 of 14 items passed, 0 s
   SIGNOFF FAIL chinle_ptw_eco1 (not signed off): 31 passed; failed: goals; not applicable: antenna, levels

``.ci/run`` passed on a fresh clone of a3369a9 with an empty HOME.

Sign-off's ``[frozen]`` figures: 25 cells added, 0 removed, 0 resized, 0
moved, 60 nets rerouted.

.. list-table::
   :header-rows: 1

   * - figure
     - run 13 (base)
     - run 14 (release 1.3)
   * - cells placed and routed
     - 53,540
     - 53,565
   * - cell area (um2)
     - 6,991.2
     - 6,994.9
   * - setup at SS (ps)
     - +2.3
     - +2.3
   * - hold at SS, TT, FF (ps)
     - +13.3, +8.6, +4.0
     - +13.3, +8.6, +4.0
   * - clk_walk skew, SS and FF (ps)
     - 78.2, 57.6
     - 78.2, 57.8
   * - clk_walk insertion, SS and FF (ps)
     - 532.9, 337.3
     - 532.9, 337.5
   * - IR drop, VDD and VSS
     - 1.47%, 1.55%
     - 1.47%, 1.55%
   * - power, workload (mW)
     - 47.400
     - 47.407
   * - leakage (mW)
     - 1.3647
     - 1.3648
   * - DRC, LVS
     - clean
     - clean
   * - mutants caught
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20 (the ECO copy's draw)

The ECO's clock check held skew and insertion within 2 ps of the base
(``scripts/compare_clock_tree.sh``), the chains hold 997 or 998 flops on
``clk_walk`` (7,065 scan flops), and the scan flush passed through all
eight.

.. image:: images/eco1_run14.png

The ECO's cells (red) among the register port bridge (green) and the
registers (black), in the west corner of the block: ``make eco1_picture``.

The new tests on release 1.2's RTL
----------------------------------

On release 1.2's RTL the ``resets`` run fails 21 checks, and each run of
the unit bench fails 156 to 172:

.. code-block:: text

   CHECK FAIL held write of CTRL with a walk reset of 4 cycles (...cfg_ack at edge -15 after the pin fell,
     cfg_req held to edge 24): CTRL 00001605, expected the reset value 00003f07 because cfg_ack rose before the reset
   CHECK FAIL write of CTRL with a walk reset of 40 cycles (...cfg_ack at edge 16 after the pin fell):
     CTRL 00003f07, expected the write 00001305 applied after the reset

On the patched copy all 12 runs of the top bench pass in 3.2 s, and the
unit bench passes 749,818 checks in four runs. The outcome changes between
``cfg_ack`` at edges 1 and 2 at the fixed clock phases, and between 0 and 3
with ``clk_cfg`` drifting, inside the window of the specification.

Not checked
-----------

- ECO 1's setup target of +4 ps is missed at +2.3 ps on a base path that
  the ECO does not touch; it stands in ``signoff/pending``, so the ECO's
  configuration is SIGNOFF OPEN and ``signoff run --release`` cannot pass
  it. No attempt was made on the base's setup. Run 15 meets the
  target by a threshold-voltage swap of one base cell
  (``runs/015_release_1_3.rst``).
- The release build was not one run from an empty folder: its base stages
  came from the first ``make signoff`` of the commit before the two ECO
  fixes, which touch no base input, and a second build gave the same base
  bytes.
- ``make added_cells`` counts the base layout; on the ECO layout it stops
  on the 25 ECO cells, whose names it has no cause for.
- The walk reset rule is proved to 64 edges only. A second walk reset
  inside the first one's hold-off is covered by the proof alone.
