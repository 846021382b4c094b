Chinle-PTW design review
========================

Readers who had only the requirements and the plan worked concrete cases
through the plan and reported each fault that they could demonstrate with
a failing case. The plan was then fixed, and the revised plan went through
the same kind of review, which added rows R2-1 to R2-6. The plans for
release 1.2, 1.3 and 1.4 added rows R3-1 to R3-5, R4-1 to R4-6 and R5-1
to R5-6, three defects of release 1.4 added R6-1 to R6-3, and a miss of
release 1.5's views added R7-1. Entries marked planned name a test or run
that does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covering test or run
   * - DR-1
     - serious
     - With a single install register, ``axi_rready`` dropped while it is
       full, and new requests ranked above installs, lines arriving back
       to back finish only every 3 or 4 cycles. A steady stream of short
       walks then keeps the install out of the select for good,
       ``axi_rready`` stays low and every walk waiting on a read starves.
     - The install takes the select at its wake edge or the one after,
       and at the second edge it outranks the request accepted one edge
       earlier. ``req_ready`` falls for one acceptance while a request or
       an install waits. ``axi_rready`` stays high outside reset.
     - ``workload`` fill-streaming phase (32 lines on 8 IDs, in order and
       interleaved, a request offered every cycle):
       ``fill_cycles_per_line`` at most 2.0, ``axi_rready`` never low,
       every hit within 5 cycles, every parked walk answered (passes).
       Cycle model: each install written before the next line lands, no
       deadlock (holds).
   * - DR-2
     - serious
     - A line is read on one ID before the OS rewrites one of its
       descriptors. An invalidate-all follows, then a new walk for the
       same page misses on that line, joins the old read and returns the
       translation that was removed.
     - First fixed by marking in-flight entries stale. Replaced by
       draining before the sweep: after the command no request is taken
       until every earlier walk has answered, every earlier read has
       ended and the tags are swept, so no later walk can join an older
       read.
     - ``invalidate``: the L2 model returns the line's old contents long
       after the AR while the bench rewrites the descriptor and
       invalidates, and the next walk returns the new translation
       (passes). Message model invariant: nothing from before an
       invalidate survives the sweep.
   * - DR-3
     - serious
     - Latency figures derived from slopes and differences hide extra
       stages: a design with A = 6 and a wake of 3 cycles would report 4
       and 1. Measuring lookups and fills in one window cannot pass both
       rates, since installs take every other select while lines stream.
     - The specification gives A, C, R and the wake edge exactly. The
       bench asserts each idle response at its edge and each loaded hit
       against the bound, and takes each figure from its own phase.
     - ``workload`` idle and figure phases (passes). Sign-off faults
       ``tests/faults/extra_select_register.patch`` and
       ``tests/faults/late_wake.patch`` each make ``workload`` fail; the
       sign-off faults check itself has not been run yet.
   * - DR-4
     - serious
     - A page is touched before it is mapped, so its invalid level 3
       descriptor is cached. The OS then writes a valid entry, which
       needs no invalidate, and every retry hits the cached invalid copy
       and faults again. Setting the access flag behaves the same way.
     - A faulting descriptor found on a hit counts as a miss. The line is
       read again and installed over the way that held it. Faults are
       reported only from fills.
     - ``demand_fault``: invalid to valid with no register access, access
       flag 0 to 1, and a line brought in by a prefetch, each retry
       translating after exactly one more read (passes).
   * - DR-5
     - serious
     - A walk reset alone hits while all eight IDs have reads
       outstanding. The L2 still answers them after the sweep, and an old
       line on ID 0 wakes a new walk on ID 0 and is installed under the
       new tag.
     - Each ID keeps an outstanding bit that a walk reset alone does not
       clear. Beats on such an ID are taken and dropped, and the ID is
       not reused before its RLAST. Power-on clears the bits.
     - ``resets``: eight reads outstanding at the walk reset, returned 1 to
       500 cycles after the sweep among new reads on the same IDs, every
       response checked and no old line ever hit (passes). Message model
       invariant: outstanding bit matches the L2 (holds).
   * - DR-6
     - serious
     - An SLVERR on the first beat of a line with three walks waiting is
       lost because the buffer keeps no RRESP. The walks take undefined
       data as descriptors and the line is installed as valid.
     - The first beat's RRESP is kept with its buffer and combined with
       the second. An error line gives every waiting walk fault 4, is not
       installed, frees its ID and updates ERROR and AXI_ERRORS.
     - ``axi_errors``: SLVERR on beat 1 only, then DECERR on beat 2 only,
       three merged walks each, three faults per line, AXI_ERRORS up by
       one per line, ERROR set, a new read on the next walk through the
       line (passes). Message model invariant: no error line cached
       (holds).
   * - DR-7
     - serious
     - The kit's macro models OR a write into the old word. From an
       all-ones start every tag reads valid and the sweep clears nothing,
       and an eviction merges two tags into a false hit.
     - The project's own models of both macros, with the same pins and a
       replacing write, are named for every simulation and for sign-off.
     - ``evict_interleave``: a new tag that is not a bit-superset of the
       old one, then invalidate-all and a walk that must miss (passes).
       Sign-off gate simulation from all ones (planned).
   * - DR-8
     - serious
     - The wake path picks the first beat from 8 buffers by the captured
       ID and carries it up to 150 um to the fill decoder before the
       decode and the slot select, about 1.0 to 1.1 ns against 800 ps
       budgeted.
     - The AXI pins, R input register, first-beat buffers and fill
       decoder are placed together in the north of the centre region,
       and the path is budgeted at about 950 ps with the ID select.
     - Runs 1 and 2 (``runs/``): at placement with ideal clocks the path
       read −2.4 ps, then +97.8 ps after repair with a 100 ps margin, and
       +104.2 ps in run 2. To be read again after the clock tree.
   * - DR-9
     - minor
     - The plan claimed that the 512-bit line never crosses the strip,
       but at E3 to E4 all of it travels 80 to 130 um from the channels
       to the lookup decoder, and that path had no budget.
     - The claim is removed. The path is budgeted at about 750 ps, the
       lookup decoder sits mid-centre and M6 over the inner pairs is kept
       for the line.
     - Runs 1 and 2: +115.2 ps and +102.0 ps at placement with ideal
       clocks. To be read again after the clock tree.
   * - DR-10
     - minor
     - With the two tag macros stacked, the upper one's read data is up to
       60 um above the channel selects, and the hit wire grows to about
       190 um.
     - The tag macros stand side by side, flush south, with their pins
       facing their own compare channel.
     - Run 2: +316.0 ps at placement from the tag macro clock to the line
       registers. ``scripts/check_floorplan.tcl`` checks the macro
       orientations in CI (passes).
   * - DR-11
     - minor
     - A walk reset alone arrives while slot 5 waits on ID 3. The slot's
       gate enable stays low, so it keeps its busy bit and ID, and a new
       read on ID 3 after the sweep wakes it with a stale tag.
     - Every clock gate's enable includes the domain's synchronized
       reset.
     - ``resets``: walk reset in mid-traffic, with no response until new
       requests arrive (passes). Sign-off gate simulation from all ones
       (planned).
   * - DR-12
     - minor
     - The synchronized reset acts several edges after the pin falls, so
       handshakes in those edges still complete. Gating the outputs with
       the raw pin was rejected, because sign-off lets the raw reset reach
       only synchronizers and the L2 link is not reset by a walk reset
       alone.
     - The specification states the edge at which each reset acts and
       counts those edges in each minimum reset length (*Chinle-PTW
       specification*, section Resets).
     - ``resets`` and ``reset_transfer``: no handshake from the fourth
       edge until the domain is ready again, the minimum lengths alone and
       together, resets in each cycle of a register transfer, and an
       access in the first cycle after each reset (both pass).
   * - DR-13
     - minor
     - With 16 hitting walks keeping the select busy, the probe for a
       level 3 miss's neighbour line never wins, and the line is not
       prefetched although the read queue has room.
     - A probe that has waited 8 cycles outranks continuations and
       retries, though not requests or installs.
     - ``prefetch``: saturated hits with one level 3 miss, the prefetch
       read on AR within 12 cycles of the demand read and PREFETCHES
       advancing (passes).
   * - R2-1
     - serious
     - Beats arrive as A0 B0 A1 B1, so line B completes one edge after
       line A. A request taken at the edge A completes wins the select,
       A's install waits, and the install register is reloaded with B
       before A is written, so A's set and way receive B's descriptors.
     - A waiting install is dropped when another installable line
       completes. Its walks were woken already, and the line is read
       again on the next miss. A line is never written with another
       line's data.
     - ``evict_interleave``: no later walk gets B's descriptors at A's
       set, over six alignments of the beats (passes). Cycle model: an
       install is written from its own line or dropped (holds).
   * - R2-2
     - serious
     - With stale marking, a read issued before an invalidate-all can
       still install its old descriptors after the sweep has passed its
       set, and a request taken during the sweep can hit a set that has
       not been swept yet.
     - Invalidate-all drains walks and reads before the sweep, and
       ``req_ready`` stays low from the command until the sweep ends. The
       same sweep follows every walk reset.
     - ``invalidate``: a walk taken before the command misses on page P's
       line while the walker drains, the old line is installed, the
       bench clears P after STATUS[0] falls, and the next walk through P
       must not hit the old descriptors. A request offered during the
       sweep must not be taken (passes). Message model invariant:
       nothing from before an invalidate survives the sweep (holds).
   * - R2-3
     - serious
     - A prefetch reads line L while its entry 3 is invalid, and the data
       is slow to return. The OS makes entry 3 valid, a new walk for that
       page joins the read in flight and receives the invalid entry, and
       a translation fault is reported for a page that is mapped.
     - A walk that joined a read it did not issue retries once when that
       fill gives it a faulting descriptor. The retry refetches the line,
       so a fault is reported only from a read issued after the walk was
       taken.
     - ``demand_fault``: the walk returns the new valid translation after
       one more read (passes). Message model: a fault comes only from a
       read issued after the walk was taken (holds).
   * - R2-4
     - serious
     - A walk reset alone takes effect while ``axi_arvalid`` is high and
       ``axi_arready`` is low. Clearing the AR register would withdraw a
       read that AXI requires to stay offered, and a read that is kept
       but not counted as outstanding lets its ID be given to a new read
       before its RLAST, whose beats would then wake the wrong walk.
     - The AR register is cleared only at power-on, so the read stays
       offered until ``axi_arready`` and sets its outstanding bit at the
       handshake. An ID is not free while it is on AR.
     - ``invalidate``: a read offered with ``axi_arready`` low when a walk
       reset acts, on each of the eight IDs, stays on AR for 40 cycles
       after the sweep while a new walk misses, and its ID is not reused
       before its RLAST (passes). A copy of the RTL that clears the AR
       register at a walk reset, and one that frees the ID on AR, each
       fail this run. ``resets`` does not catch either copy.
   * - R2-5
     - serious
     - Two walks carry the same requester tag. The older one misses and
       waits on the L2, the younger one hits and answers first. The
       response holds no VPN or slot, so the requester takes it for the
       older miss and loads the wrong translation.
     - A finished walk may respond only when no older busy walk has its
       tag, so walks of one tag respond in the order of acceptance. Walks
       with different tags still respond out of order.
     - ``merge``: a hit of tag 6 taken behind a held miss of tag 6 is not
       answered before the miss, a hit of tag 7 in the same place is, and
       of three walks of tag 8 the middle one finishes first and still
       answers second, with a hit of tag 9 passing all three (passes).
       The testbench checks in every run that each response belongs to
       the oldest open walk of its tag. With the RTL change reverted,
       ``merge`` and ``workload`` fail. A separate harness written
       from the requirements and the change alone passed 540 runs and
       found one weakness, listed in ``tests/cases/equal_tag_order.rst``:
       held walks of one tag can fill every slot and hold back requests
       of other tags.
   * - R2-6
     - serious
     - A level 0 table maps itself (a self-mapping entry), so one 64-byte
       line is a level 0 line for one walk and a level 3 line for
       another, and both can be parked on one read. If the fill decoded
       the line at the level of the walk that issued the read, or if the
       level took part in the tag compare, one walk would take a table
       descriptor as a page or the reverse, or the line would be read and
       held twice.
     - None needed. The fill decoder's results do not depend on the
       level and each slot applies its own, and the level in the tag word
       takes no part in the compare, so the line is held once.
     - ``merge``: a level 0 read in flight joined by a level 3 lookup, and
       the reverse, each with one read of the line, MERGED up by one and
       both walks answered as the model walks them, then the cached line
       hit at the other level with exact edges and no read (passes). A
       copy of the RTL whose tag compare includes the level fails this
       run.
   * - R3-1
     - minor
     - The AXI read inputs reach their capture registers (``beat_data``,
       ``beat_id``, ``beat_resp``, ``beat_last`` and the fill line) with a
       least delay of 0 ps from the mean clock arrival, and those registers
       are clocked about 40 ps later at FF, so each input needs a chain of
       hold cells. Clocking the group early shortens the chains but takes
       the same amount of hold from the 3,474 end points that the group
       launches to, among them the first-beat buffers and the install data.
     - Not adopted. The trial on run 11's tree counted 771 hold cells for
       both sides at no offset, 714 at 10 ps, 715 at 20 ps, 931 at 30 ps
       and 1,428 at 40 ps, so an early group would save at most 57 cells
       for an offset target, a trim exemption and a timing exception of
       its own.
     - ``scripts/early_clock_trial.tcl`` on run 11's clock tree database,
       with the hold cells of the stage taken out
       (``runs/011_hold_cells.rst``).
   * - R3-2
     - serious
     - A register group clocked early on purpose fails the clock tree
       check's skew limit and sign-off's window for registers on port
       paths, and the leaf trim pulls it back toward the mean, unless it
       has its own offset target, is left out of the trim and is listed
       under ``[[timing.offset]]``.
     - The fill capture registers stay on the mean (R3-1), so the macros
       remain the one early group. They have their own offset target in
       ``scripts/check_clock_tree.tcl``, the trim reaches registers only,
       and no macro pin is on a port path.
     - ``make check_clock_tree`` and sign-off's clocks check on run 12
       (passes).
   * - R3-3
     - minor
     - A hold margin narrowed at global route looks cheap there, but the
       links it leaves short show up only after extraction, where each
       miss costs an ECO round.
     - Margins by scan link class, judged on two routed and extracted runs
       with the ECO's cells counted: run 11 with 15 and 12 ps across
       leaves, run 12 with 8 and 6 ps.
     - ``make added_cells`` and the scan link reports of each stage on
       runs 11 and 12 (``runs/011_hold_cells.rst``).
   * - R3-4
     - serious
     - An output has one clock-to-output arc, used for setup and for hold,
       so one view per corner cannot bound both. Release 1.1's views also
       left out the block's derates and counted the budgets from the
       middle of the tree, and read up to 96.6 ps more setup slack and
       76.2 ps more hold slack than the block at SS.
     - An early and a late view for each corner, with the block's derates
       and the clock reference of the budgets in each view's head
       (*Chinle-PTW integration*, Timing views).
     - ``make check_views``, which fails where a port reads more than 1 ps
       more slack through the views than in the block: it fails on release
       1.1's views (48 problems) and passes on run 12's.
   * - R3-5
     - minor
     - The locked limits hold the least input delay of every AXI input at
       0 ps from the mean clock arrival, so the chip gives these inputs no
       hold time, and the block must repair hold at each of them itself.
     - Hold cells behind each AXI read input inside the block, sized by
       the flow at every stage (*Chinle-PTW specification*, Hold repair).
     - Sign-off's sdc check of the input delays and its hold timing at
       SS, TT and FF on run 12 (passes).
   * - R4-1
     - serious
     - The walk side acknowledges a CTRL write at edge -5 (edges of
       ``clk_walk`` after ``rst_walk_n`` falls). The stale acknowledge
       level raises ``cfg_ack`` at edge 16, the host lowers ``cfg_req``
       and the level falls at edge 32. A 40-cycle walk reset ends at edge
       43, the walk side sees no level, and the write is never applied,
       although its ``cfg_ack`` rose after the reset took effect. Release
       1.2 also applies a held write again after a reset that should have
       cleared it.
     - At the edge where the reset takes effect the walk side records, in
       flops that the walk reset does not clear, whether it had made the
       access and whether it had seen ``cfg_ack`` through a new
       ``ptw_sync``. A made access whose ``cfg_ack`` was not seen is
       applied once after the hold-off from the access registers, with no
       acknowledge if its level has fallen (*Chinle-PTW specification*,
       Register accesses across a walk reset).
     - ECO 1's patch: the resets run of the top bench (held writes, long
       resets, held reads at 4, 20, 40 and 80 cycles) and the unit bench's
       walk reset steps, which fail on release 1.2's RTL and pass on 1.3's,
       and ``make eco1_rule``, a bounded proof of the rule over 64
       ``clk_walk`` edges, which found a replayed read and a replay across
       two resets in the first fix.
   * - R4-2
     - serious
     - Two synchronizer stages and a record flop on the nearest chain of
       997 flops give 1,000 against 997, and chain balance allows one flop
       of difference.
     - The new flops go to the shortest ``clk_walk`` chains, one each,
       behind a member on an ungated leaf, never last and never between a
       synchronizer's stages, and are clocked from that member's leaf.
     - Floorplan and scan check and scan flush on the ECO's final database
       (``make eco1_checks``).
   * - R4-3
     - serious
     - The ECO's configuration, as first listed, lacks the platform, modes,
       macros, scan insertion, allowed constants, crossings, scan port
       budgets and power sources, and including the base configuration
       instead sets keys twice. Its faults patch ``rtl/``, which never
       reaches the patched copy.
     - The shared tables are in ``signoff/chinle_ptw.common.toml``, read by
       both configurations. The ECO's configuration has its own design file
       of the patched copy, files, ``[frozen]``, rebuilt views, goals, and
       faults whose build remakes the copy. No filler entry stands under
       ``except``.
     - ``signoff validate`` on both files, and ``signoff run`` of the ECO's
       configuration after make builds the copy.
   * - R4-4
     - minor
     - ``runs/signoff.csv`` has rows for ``chinle_ptw`` only, so the record
       check of the ECO's configuration fails on a clean checkout.
     - A recorded run of the ECO's configuration, with its rows committed.
     - The release run.
   * - R4-5
     - minor
     - Extraction drops the router's patches, and cells added by repair
       after routing are left unrouted.
     - ``flow/eco1.tcl`` writes its final database from the routed
       database before extraction, as the final stage does, and routes
       again after any repair.
     - DRC and LVS of the ECO run.
   * - R4-6
     - minor
     - A ``cfg_req`` that is still high when a register port reset ends is
       taken as a new access, so a held ERROR clear is applied again and
       can erase an error recorded since.
     - The interface requires ``cfg_req`` low from the fall of
       ``rst_cfg_n`` until the reset ends.
     - Interface text. The bench keeps to it.
   * - R5-1
     - serious
     - 25 to 35 groups on a uniform grid give one group for each 580 to
       810 um² (a pitch of 24 to 29 um). The register port bridge sits in
       the north-west corner between the west and north core edges and
       data pair 0, so only about 2,080 um² of cell area lies within
       30 um of it, which holds two to five groups. ECO 1 mapped to spare
       types needs about 29 gates and 5 flops, so it needs at least five
       groups there.
     - Groups of 22 cells (four INVx1 and two each of NAND2, NOR2, AND2
       and OR2 among them) on a grid of 27.3 um x 21.8 um tiles, and a
       local cluster that brings the groups within 30 um of the bridge to
       six (*Chinle-PTW specification*, Spare cells).
     - ``flow/spares.tcl`` report and ``check_floorplan`` (spare_bridge)
       on run 16. ECO 1's binding report, run 17.
   * - R5-2
     - serious
     - With the west-end groups on ``clk_cfg`` for changes on the cfg
       side, the groups beside the bridge leave zero to two ``clk_walk``
       flops within reach. All five of ECO 1's flops are on ungated
       ``clk_walk``, and ``[frozen]`` keeps ``clock_tree``, so a spare
       cannot be clocked again.
     - Every group has two ``clk_walk`` flops, and each group beside the
       bridge has two more on ``clk_cfg``.
     - ``check_floorplan`` (spare_groups) on run 16. ECO 1's binding
       report and sign-off's frozen check with ``clock_tree`` kept, run 17.
   * - R5-3
     - serious
     - The chain order ends a chain on the flop nearest its scan output.
       A spare with D tied low always qualifies, and the spares below the
       bridge are the nearest flops to the west-edge scan outputs. If
       ECO 1 binds ``u_cfg_ack_sync``'s first stage to such a spare, the
       first stage drives ``scan_out`` and crossings fails, and a
       metal-only ECO cannot stitch the chain again.
     - No chain ends on a spare flop, and the ECO binds a first stage only
       to a spare with a successor on its chain.
     - ``check_floorplan`` (chain_N) on runs 16 and 17, seen to fail on a
       copy whose last flop of chain 0 was marked a spare. Crossings on
       the ECO layout, run 17.
   * - R5-4
     - minor
     - Spares stitched only in the restitch after the tree fail CI's chain
       cover check on the placed database, and stop the restitch on an
       unconnected SI.
     - The spares are made before the chains are first stitched and are
       reordered by the restitch.
     - CI's floorplan and scan check on the placed database (chain_cover,
       7,142 of 7,142 scan flops, run 16).
   * - R5-5
     - minor
     - Spare cells made from a table keyed by odb handle take ids in
       memory order, the fault that made release 1.2 unrepeatable.
     - Cells and nets are made in grid order and then in a fixed cell
       order, and named by that order.
     - Database and GDS checksums of two clean builds, runs 16 and 18:
       equal through placement, then parted at the tree stage by the
       orientation of two delay buffers (missed, ``runs/018_release_1_4.rst``).
   * - R5-6
     - minor
     - Binding each flop to its nearest spare can split a synchronizer's
       two stages across groups (run 14 had them on leaves 6 and 119).
     - Both stages and the inverter between them are bound within one
       group.
     - ECO 1's binding report, run 17.
   * - R6-1
     - serious
     - A prefetch probe outranks continuations one cycle after it is
       queued. The wait was aged by ``4'(~wait[3])``, and a size cast
       widens the bit before inverting it, so the count ran 0, 15, 13 and
       so on, and its bit 3 turned on and off. With 15 walks hitting, the
       probe read rose at S+9 instead of S+15.
     - The wait is aged by a zero-extended bit, saturates at 8 and counts
       the queueing edge (``eco/eco2_probe_wait_cfg_reset.patch``). The
       other size casts of the RTL take a name, a constant or an integer
       expression, whose value the cast does not change.
     - The ``prefetch_age`` case of the bench's ``prefetch`` run
       (prefetch read at exactly S+15): fails on release 1.4's RTL,
       passes on the patched copy. Sign-off fault
       ``reverted_probe_wait``.
   * - R6-2
     - serious
     - A write acknowledged before a walk reset is applied again when the
       register port is reset while ``cfg_req`` is still high. The
       register port reset cleared the taken level three ``clk_walk``
       edges after its pin fell, while the request level was still high,
       so the access started again.
     - The register port reset clears the taken level only once the walk
       side sees the request level low.
     - Unit bench test ``step_held_access_cfg_reset`` (write and read,
       one fixed case and 20 random rounds at each of three clock
       phases): fails on release 1.4's RTL, passes on the patched copy.
       The walk reset proof (64 edges) does not reach this case.
   * - R6-3
     - serious
     - No step of the flow put a synchronizer's second stage right after
       its first stage, so a first stage could drive the scan input of an
       unrelated flop (run 14 had ``u_cfg_ack_sync``'s stages on chains 5
       and 1).
     - The first stitch and the restitch after the tree keep each first
       stage and its second stage together, and the spare flops of each
       group in pairs.
     - ``check_floorplan`` (synchronizer_stitching) on both layouts, seen
       to fail on a copy of the placed base with a flop moved between the
       request synchronizer's stages (``make check_floorplan_split``, run
       by CI).
   * - R7-1
     - serious
     - The hand-off views gave each input one capacitance, the high end of
       its load, where the block times hold with the low end of the
       cells' pin capacitance range. The chip's driver was timed for hold
       on the larger load, so through release 1.5's views ``req_valid``,
       which drives a ``BUFx12f`` directly, read 1.7 ps more hold slack at
       SS than the block, and other inputs up to 0.9 ps.
     - The views state each input's rise and fall capacitance with their
       ranges, from the block's extracted load
       (``scripts/handoff_timing.tcl``).
     - ``make patched_check_views`` and ``make check_views``: fail on
       release 1.5's views, pass on the renewed views of run 19's layouts
       and on run 20's.
   * - M-1
     - minor
     - Found by the message model. After a walk reset alone the in-flight
       table is empty while a read of line L is still outstanding on ID 0.
       A new walk misses on L and reads it again on ID 1, so the line is
       requested twice at once, which the interface had ruled out.
     - No walk can get wrong data, because the beats of ID 0 are dropped
       and ID 0 is not reused before its RLAST. The interface now states
       this as the one exception, rather than keeping 34-bit line
       addresses across the reset.
     - Message model invariant "one read of a line on the bus", reads left
       by a walk reset aside (holds). Bench case
       ``tests/cases/walk_reset_same_line.rst``, run at the start of
       ``resets`` (passes).
