Run 20: release 1.6, views that state each input's load range
==============================================================

Release 1.5's views failed ``make patched_check_views``: through them,
``req_valid`` read 1.7 ps more hold slack at SS than the block, and
1.0 ps more at TT, against the 1 ps tolerance of *Chinle-PTW
integration*, Port timing through the views. Run 20 finds the cause in
the view writing, mends it there for every input, and signs off both
configurations again with the renewed views.

The miss
--------

Run 19's record gives the check's lines on the release's views:

.. code-block:: text

   FAIL TLB port inputs at ss: 1 ports read more hold slack through the views than in the block, up to 1.7 ps (req_valid)
   FAIL TLB port inputs at tt: 1 ports read more hold slack through the views than in the block, up to 1.0 ps (req_valid)
   check_views: FAIL, 2 problems

Cause
-----

The hold path from ``req_valid`` was reported in the block (run 19's
patched database and SPEF, ``constraints/func.sdc``, SS) and in the
check's top (the committed views), with the net's load:

.. list-table::
   :header-rows: 1

   * - ``req_valid`` at SS
     - block
     - top through release 1.5's views
   * - load
     - ``u_slots/wire2668/A`` (``BUFx12f_ASAP7_75t_R``), 1.578 to
       2.176 fF, and 0.267 fF of wire
     - the view's pin, 2.443 fF
   * - load on the falling hold path
     - 1.85 fF
     - 2.44 fF
   * - ``BUFx2_ASAP7_75t_R`` driver delay, fall
     - 5.80 ps, slew 17.1 ps
     - 7.51 ps, slew 19.8 ps
   * - hold slack
     - 44.99 ps
     - 46.7 ps

The kit's cells state each pin's capacitance as a range
(``rise_capacitance_range``, ``fall_capacitance_range``), and OpenSTA
times early paths with the low end and late paths with the high end. The
block therefore drives 1.85 fF on its hold path. ``write_timing_model``
gives each input one ``capacitance``, the high end of the net's load
(2.4425 fF here), so the top drove 2.44 fF for hold as well, and the
driver's 1.71 ps of extra delay is the whole excess. The hold arcs
themselves are the block's.

Every input had the same cause. On inputs that drive a hold cell
(``HB4xp67_ASAP7_75t_R``, 0.391 to 0.677 fF) the excess was up to 0.9 ps,
under the tolerance: ``req_vpn[10]``, for example, read 231.8 ps of hold
slack at SS through the views against 230.8 ps in the block, its rising
hold path driving 0.62 fF in the block and 0.90 fF through the view.
``req_valid`` was over the tolerance because its load has the widest
range of any data input's (0.60 fF). In the patched layout the repair of
the global placement stage put a ``BUFx12f`` (``u_slots/wire2668``) on
the port's net, which then drove that buffer alone, and ``buffer_ports`` in the
placement stage leaves a port whose loads are all buffers without an
input buffer of its own (386 input buffers, against 387 in the base). In
the base the port drives an input buffer, and after hold repair a
``BUFx2`` hold cell. The base's largest excess was 0.9 ps, from the same
cause on hold-cell loads.

Mend
----

``scripts/handoff_timing.tcl`` reads each input net's capacitance at the
low and the high end (pins and extracted wire, ``Net capacitance`` of
OpenSTA at the view's corner) and writes, for every input pin of both
views of each corner::

    capacitance : 2.4425;
    rise_capacitance : 2.4425;
    rise_capacitance_range (1.8451, 2.4425);
    fall_capacitance : 2.4425;
    fall_capacitance_range (1.8451, 2.4425);

The script stops when the high end differs from the timing model's
figure by more than 0.1 aF. The rise and fall ranges are the same,
because OpenSTA gives the net's load over both transitions: on
``req_valid`` the rising path's low end is 1.869 fF in the block, so the
view's 1.845 fF is pessimistic there by 0.02 fF. Outputs, arcs and clock
references are unchanged; the renewed Liberty views differ from release
1.5's by added lines alone, and the abstract and the pin order file are
equal to release 1.5's.

The check on run 19's layouts
-----------------------------

The views were written again from run 19's databases at 342d2d6 and
checked with ``make patched_check_views`` and ``make check_views``. The
release's views now pass:

.. code-block:: text

   check_views: L2 port inputs           ss     setup      67.1      67.0        +0.1  axi_rdata[150]
   check_views: L2 port inputs           ss     hold       54.6      54.7        -0.1  axi_rdata[125]
   check_views: TLB port inputs          ss     setup      41.8      41.7        +0.3  req_vpn[21]
   check_views: TLB port inputs          ss     hold       42.3      42.4        -0.0  req_base[0]
   check_views: TLB port inputs          tt     hold       22.1      22.1        -0.0  req_base[0]
   check_views: TLB port inputs          ff     hold       11.8      11.9        -0.0  req_base[1]
   check_views: PASS

So do the base's, with the same largest excess (+0.3 ps setup at every
corner, no hold excess). The same check, run on the committed views of
release 1.5 with the same block timing, still fails with the two lines
above. Two inputs through both sets of views:

.. list-table::
   :header-rows: 1

   * - port, hold slack, views / block (ps)
     - SS
     - TT
     - FF
   * - ``req_valid``, release 1.5's views
     - 46.7 / 45.0
     - 31.2 / 30.2
     - 25.4 / 24.7
   * - ``req_valid``, new views
     - 44.9 / 45.0
     - 30.1 / 30.2
     - 24.5 / 24.7
   * - ``req_vpn[10]``, release 1.5's views
     - 231.8 / 230.8
     - 146.0 / 145.4
     - 99.6 / 99.2
   * - ``req_vpn[10]``, new views
     - 230.8 / 230.8
     - 145.3 / 145.4
     - 99.2 / 99.2

The remaining setup excess, +0.3 ps on ``req_vpn[21]``, is in the
driver's delay: 8.50 ps through the views against 8.83 ps in the block at
SS, where the top drives the 2.21 fF load as one lumped capacitance and
the block drives 1.53 fF of it as extracted wire.

The release build
-----------------

Run 20 is the release build of the mend. A clone of 342d2d6 with an
empty build folder built the base (``make gds``, eight threads) and the
patched layout (``make patched_gds``, seven threads) side by side, the
thread counts of run 19. 2114fb1 then set the patched views' run label
to 20; the views were written from run 20's patched layout and copied
into ``views/`` (``make patched_handoff``, ``make patched_update_views``,
commit 69441d0), and ``make signoff SIGNOFF_FLAGS=--record`` ran on that
commit. The renewed views differ from those of 342d2d6, written from
run 19, in their first line alone.

The databases were compared with run 19's by MD5, and the DEF written
from the tree and routing stages' databases by ``write_def``:

.. list-table::
   :header-rows: 1

   * - file
     - base
     - patched
   * - ``1_floorplan.odb`` to ``3_place.odb``
     - equal
     - equal
   * - ``4_cts.odb``
     - bytes differ; its DEF differs in the orientation of two clock
       delay buffers, ``u_lookup/g_line[2].u_gate/delaybuf_11_clk_walk``
       and ``delaybuf_12_clk_walk`` (FN and N swapped)
     - bytes differ; its DEF differs in the orientation of
       ``u_slots/_41430_``
   * - ``5_1_grt.odb`` to ``6_final.odb``
     - bytes differ; the DEF of ``5_2_route.odb`` is equal
     - bytes differ; the DEF of ``5_2_route.odb`` is equal
   * - ``6_final.def``, ``6_final.v``, ``6_final.gds``
     - equal
     - equal
   * - ``6_final.spef``
     - equal but for its ``*DATE`` line
     - equal but for its ``*DATE`` line

The tree stage's ``optimize_mirroring`` took another tie than in run 19
(HPWL after mirroring 409,191.5 um against 409,190.9 um on the base). By
the routed database the orientations were equal again; which step of
the global routing stage made them so, and what differs inside the odb
files of the later stages, was not traced. The final layouts and their parasitics are run 19's, so every layout
and timing figure of run 19 holds for run 20, and the measurements of
the sections above, made on run 19's databases, are run 20's as well.

Verdicts
--------

``make signoff SIGNOFF_FLAGS=--record`` found both layouts built and ran
the sign-off command and the own checks on each, eight jobs:

.. code-block:: text

   SIGNOFF PASS chinle_ptw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS chinle_ptw_patched: 31 passed; not applicable: antenna, levels, record
   PASS  rebuilt      8 of 8 items passed
   PASS  frozen       4 of 4 items passed
   PASS  faults       4 of 4 items passed
   PASS  mutants      2 of 2 items passed   (29 of 30 and 20 of 20, survivor 25)

The recorded figures are equal to run 19's: ``runs/signoff.csv`` did not
change. Every own check passed on both layouts: memory release,
floorplan and scan targets (5 synchronizer pairs on the base, 6 on the
release), scan flush, four-state reset, Vt mix, clock tree and the views
check, whose lines on the release are those of the check on run 19's
layouts above. ``signoff run --release`` then ran on each configuration
with four jobs, the patched one with ``--out build/signoff/release_patched``
so that the recorded run's folder stayed for the integration figures:

.. code-block:: text

   SIGNOFF PASS chinle_ptw: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS chinle_ptw_patched: 32 passed; not applicable: antenna, levels

``make patched_integration_figures`` and ``make patched_picture`` wrote
the integration tables and the layout picture from run 20; they differ
from run 19's in their run labels alone, and the picture is equal to
``runs/images/final_run19.png``.

What failed or went unchecked
-----------------------------

- The tree stage's mirroring tie (above): a clean build is not sure to
  repeat the tree stage's database, though run 20 repeated the final
  layouts.
- ``flow/place.tcl`` says that each port gets a buffer of its own, which
  is not true of ``req_valid`` on the patched layout; the views now state
  that port's load. The script was not changed, since the layouts read
  it.
- The views' rise and fall ranges are the same pair, the net's least and
  greatest load over both transitions, because OpenSTA's Tcl gives the
  net's capacitance by corner and side only.
- The views were not timed at other drivers or input slews than the
  ``BUFx2_ASAP7_75t_R`` of the block's constraints.
- Hold at FF on the patched layout is +2.1 ps; the +3 ps target is the
  base's alone, and the base has +3.5 ps.
- The walk reset proof does not cover the register port reset case, and
  sign-off's bench check does not run the unit bench that does.
- Mutant 25 survives, and held walks of one tag can fill all slots, as in
  release 1.5.
