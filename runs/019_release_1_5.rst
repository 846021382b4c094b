Run 19: release 1.5, the patched RTL laid out
=============================================

Run 19 is the development build of release 1.5. It lays out two netlists
with the same flow from an empty build folder: the frozen RTL, which is
the base (``chinle_ptw``), and the patched copy, the frozen RTL with
``eco/eco1_ack_write.patch`` and ``eco/eco2_probe_wait_cfg_reset.patch``
applied (``chinle_ptw_patched``), which is the release. The base was
built at eight threads with the flow of 3102ce9 (``make gds``) and the
patched layout at seven with the flow of 5c56a7b (``make patched_gds``),
side by side. Later commits change only the bench part of the second
patch, the layout picture target, documents, views and records, none of
which the layouts read.

Release 1.4 had three defects, each a rule of *Chinle-PTW interface* or
*Chinle-PTW specification* that the block broke. The stitching mend
changes the base's scan wiring and, through the scan link hold cells,
its cells, so no layout could keep release 1.4's base layers, and the
two RTL mends are laid out by the base flow rather than bound to spare
cells by a metal-only ECO. ECO 1's layout script and configuration are
no longer built (they run at a6754fa).

Probe wait
----------

A prefetch probe took the select from waiting continuations one cycle
after it was queued. The wait was aged by
``probe_entry_wait + 4'(~probe_entry_wait[3])``. A size cast returns what
an assignment to that width would give, so the bit was widened to four
bits before it was inverted, and the increment was 4'b1111 while bit 3
was clear and 4'b1110 once it was set. The count ran 0, 15, 13, 11, 9, 7,
6 and so on, so the urgent bit (bit 3) was set one edge after queueing
and then turned on and off. The patch ages the wait by a zero-extended
bit, so it saturates at 8, and sets it to 1 at the queueing edge, so the
select at Q+8 reads 8. An increment alone would select the probe at S+12,
because the select at S+11 reads the count registered at S+10. The other
size casts of the RTL take a name, a constant or an integer expression.

The bench's ``prefetch`` run now ends with ``prefetch_age``: 16 walk
slots, levels 0 to 2 and one level 3 line of each of 16 tables cached,
the L2 at 30 cycles, 16 requests on consecutive edges, the first missing
at level 3. The prefetch read must rise at exactly S+15. Sign-off allows
12 bench runs, so the case runs inside the ``prefetch`` run after an
invalidate-all rather than as a thirteenth.

.. code-block:: text

   release 1.4 RTL: CHECK FAIL prefetch_age: prefetch read rose at S+9, expected S+15 (probe selected at S+5, expected S+11)
   patched copy:    prefetch_age: demand read rose at S+4, prefetch read at S+15, 11 cycles apart

Write applied again after a register port reset
-----------------------------------------------

A write acknowledged before a walk reset was applied again when the
register port was then reset while ``cfg_req`` was still high. The
register port reset, passed into ``clk_walk`` by the third reset
synchronizer, cleared ``level_taken`` three edges after its pin fell. The
acknowledged request level was still high then, because the cfg side
lowers it only at its next edge or at the fourth edge of its reset, so
``start_access`` strobed the held write as a new access. The patch clears
``level_taken`` under the register port reset only once ``request_seen``
is low. A read acknowledged before the walk reset took the same path.

The unit bench test ``step_held_access_cfg_reset`` holds a CTRL write, and
then a read, after its ``cfg_ack``, resets the walk side for about 25 ns,
and resets the register port about 53 ns after the walk reset ends while
the host lowers ``cfg_req``. It runs one fixed case and 20 random rounds of
request phase, reset times and lengths, at each of the three clock phases
and the drift run of ``tests/run_regs_bridge.sh``.

.. code-block:: text

   release 1.4 RTL: 0 passed, 4 failed
     write: write strobed 1 times after the walk reset; CTRL: read 00004303, expected 00003f07
     read:  read strobed 1 times after the walk reset
   patched copy:    4 passed, 0 failed; regs_bridge: PASS

Synchronizer stitching
----------------------

No step of the flow put a synchronizer's second stage right after its
first stage, and no check held it. ``flow/scan_order.tcl`` now pairs each
crossing receiver whose output loads only the D of one flop of its clock
with that flop, and the spare flops of each group and clock in name
order. The first stitch and the restitch after the tree put each second
stage right after its first stage, and a chain cut never splits a pair.
``check_floorplan`` finds the pairs on the layout again and fails unless
each first stage's scan output reaches its own second stage alone and
the count is the design's.

.. code-block:: text

   scan: 47 flop pairs to keep next to each other                      (patched, placement)
   PASS synchronizer_stitching: 5 first stages, each followed by its second stage alone   (base)
   PASS synchronizer_stitching: 6 first stages, each followed by its second stage alone   (patched)

``make check_floorplan_split``, which CI runs, moves a flop between the
request synchronizer's stages on the placed base and passes only when the
check fails:

.. code-block:: text

   FAIL synchronizer_stitching: u_cfg_bridge/u_request_sync/first_stage$_DFF_P_ reaches {u_cfg_bridge/held_rdata\[12\]$_DFFE_PP_} , not u_cfg_bridge/u_request_sync/q$_DFF_P_ alone
   check_floorplan_split: PASS, the check fails on the split synchronizer

The build
---------

Both layouts ran side by side with the other work of the machine, so
their stage times are long: 2 h 20 min for the base from floorplan to
the final database and 2 h 30 min for the patched layout (detailed route 51 and 56 min, the
ECO rounds 34 and 34 min). The base ECO stage split two clock leaves and
stepped two hold cells down, the patched one split three leaves and
stepped none, and both stopped after a second round that found nothing
to repair.

.. code-block:: text

   base     5_3_eco_round1: setup at SS -20.7 -> +17.6 ps, hold at FF -4.4 -> +3.5 ps
   patched  5_3_eco_round1: setup at SS -10.7 -> +12.6 ps, hold at FF -10.1 -> +2.1 ps

.. list-table::
   :header-rows: 1

   * - figure
     - run 19, base
     - run 19, patched (release 1.5)
     - run 18, ECO 1 (release 1.4)
   * - setup at SS, TT, FF (ps)
     - +17.6, +219.2, +306.3
     - +12.6, +218.4, +297.4
     - +11.0, +206.7, +299.1
   * - hold at SS, TT, FF (ps)
     - +24.5, +11.8, +3.5
     - +22.9, +13.6, +2.1
     - +21.8, +10.8, +3.9
   * - synthesized cells, placed cells, cell area (um²)
     - 51,257, 54,228, 7,067.9
     - 51,294, 54,231, 7,060.4
     - 51,274, 54,261, 7,073.0
   * - hold cells, area (um²), on scan inputs
     - 1,170, 103.5, 399
     - 1,111, 97.6, 379
     - 1,202, 106.3, 408
   * - clk_walk skew at SS and FF, insertion at SS and FF (ps)
     - 67.3, 53.4, 520.9, 330.0
     - 65.2, 55.3, 485.6, 311.1
     - 72.5, 58.8, 524.8, 335.6
   * - power, IR drop (VSS)
     - 47.55 mW, 1.56%
     - 47.40 mW, 1.56%
     - 47.57 mW, 1.56%
   * - SLVT share
     - 4.85%
     - 4.31%
     - 4.76%
   * - scan chains
     - 1,007 to 1,008 and 92, 7,142 flops
     - 1,007 to 1,008 and 92, 7,147 flops
     - 1,007 to 1,008 and 92, 7,142 flops

Verdicts
--------

Sign-off ran on each configuration with ``--record`` and eight jobs, as
``make signoff`` runs it:

.. code-block:: text

   SIGNOFF PASS chinle_ptw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS chinle_ptw_patched: 31 passed; not applicable: antenna, levels, record
   PASS  rebuilt      8 of 8 items passed
   PASS  frozen       4 of 4 items passed
   PASS  faults       4 of 4 items passed
   PASS  mutants      2 of 2 items passed   (survivor 25, as on release 1.4)

The views were written from the patched layout and copied into
``views/`` before its sign-off run (``make patched_update_views``); the
abstract and the pin order differ from release 1.4's in their first line
alone. The own checks passed on the base: memory release, floorplan and
scan targets, scan flush, four-state reset, Vt mix, clock tree and the
views check. On the patched layout all passed but the views check:

.. code-block:: text

   FAIL TLB port inputs at ss: 1 ports read more hold slack through the views than in the block, up to 1.7 ps (req_valid)
   FAIL TLB port inputs at tt: 1 ports read more hold slack through the views than in the block, up to 1.0 ps (req_valid)
   check_views: FAIL, 2 problems

The base's largest input excess is 0.9 ps (``req_base[8]``, hold at SS).
The cause of the 1.7 ps on ``req_valid`` was not traced; the integration
notes tell the chip to add that much hold margin on the port.

A second build
--------------

A clone of 622c5b6 with an empty build folder was built beside the
development build, with the same two make commands and thread counts,
and its databases were compared with run 19's by MD5:

.. list-table::
   :header-rows: 1

   * - file
     - base
     - patched
   * - ``1_floorplan.odb`` to ``4_cts.odb``
     - equal
     - equal
   * - ``5_1_grt.odb``, ``5_2_route.odb``
     - equal
     - bytes differ; the DEF written from each is equal
   * - ``5_3_eco.odb``, ``6_final.odb``
     - equal
     - bytes differ
   * - ``6_final.def``, ``6_final.v``, ``6_final.gds``
     - equal
     - equal
   * - ``6_final.spef``
     - equal but for its ``*DATE`` line
     - not compared

So both final layouts repeat exactly in cells, places, wires and masks.
The patched databases differ in their bytes from global route on, with
equal DEF and GDS; what differs inside them was not traced. The tree
stage's mirroring tie of release 1.4 did not occur in this pair, which
does not show that it cannot. The second build was not signed off, and
``signoff run --release`` was not run.

What failed or went unchecked
-----------------------------

- ``make check_views`` on the patched layout, above.
- Hold at FF on the patched layout is +2.1 ps; the +3 ps target is the
  base's alone, and the base has +3.5 ps.
- The second build was not signed off, and ``--release`` was not run.
- The walk reset proof (64 edges) passes on release 1.4's bridge as well,
  so it does not cover the register port reset case; the unit bench test
  does, and it runs in CI but not in sign-off's bench check.
- ``prefetch_age`` derives S from the documented select order (E0+25
  after the first request is taken) and checks it only through the
  demand read at S+4, with one seed.
