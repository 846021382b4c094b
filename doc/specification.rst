Chinle-PTW specification
========================

Chinle-PTW is the page-table walker and walk cache of one CPU cluster. It
is hardened once, as the flat block ``chinle_ptw`` on ASAP7, and placed
twice on the application processor. TLB misses arrive on the south edge,
and each one becomes a walk in one of ``WALK_SLOTS`` walk slots (16
planned, 12 to 24 accepted after trial synthesis). Table lines of 64 bytes
are kept in a two-way walk cache of 512 lines that starts one lookup each
cycle, and missing lines are read from the L2 over an AXI4 read manager on
the north edge. Everything runs on ``clk_walk`` (1.25 ns) apart from the
register port side of a small bridge on ``clk_cfg`` (10 ns, asynchronous).

The ports, the register map, the latencies seen at the ports and the
outcome wherever requests meet are fixed in *Chinle-PTW interface*. This
page describes the design behind them, and you should read the two
together.

.. list-table::
   :header-rows: 1

   * - unit
     - contents
   * - ``ptw_slots``
     - the walk slots (request, level, table address, wait ID,
       accumulated table attributes, result and age), slot allocation,
       wake compare, continuation requests and response selection
   * - ``ptw_lookup``
     - select arbiter, macro controls, tag compare of both ways, way
       select, the 512-bit line register in four 128-bit channel slices,
       one LRU bit per set
   * - ``ptw_decode``
     - two instances (lookup path and fill path): eight descriptor checks
       in parallel, neighbour equality, span, fault codes
   * - ``ptw_fill``
     - R input register, first-beat buffers, install register
   * - ``ptw_read``
     - in-flight table, read queue, AR channel, prefetch probe queue
   * - ``ptw_regs``, ``ptw_cfg_bridge``
     - registers and event counters, register port crossing
   * - ``ptw_data_ram``, ``ptw_tag_ram``, ``ptw_clock_gate``,
       ``ptw_sync``, ``ptw_reset_sync``
     - wrappers for the macros, the clock gate cell and the synchronizers

Function
--------

A walk starts at the level 0 table given by ``req_base`` and reads one
descriptor at each level. The descriptor address is the table address
followed by the 9-bit index of that level and three zero bits, and its
line address (PA[39:6]) is what the walk cache and the L2 see. A table
descriptor gives the next table address, a block (levels 1 and 2) or a
page (level 3) ends the walk with a translation, and a fault ends it with
a fault code. Descriptor encodings, the fault order, the span rules and
the response fields are given in *Chinle-PTW interface*, sections Walk,
Span and Translation response.

``ptw_decode`` checks all eight descriptors of a line in parallel. For
each descriptor it finds the type, the address size fault (output address
bits [47:40] not zero), the access flag fault (bit 10 clear on a block or
page) and whether it continues its lower neighbour (bits [11:0] and
[54:48] equal, output address one page higher). The span of the requested
descriptor follows from these results, and from the alignment of each
group's first output address, for its aligned groups of 2, 4 and 8. The lookup instance decodes the line register between E3 and E4 for
the one slot that owns the lookup. The fill instance decodes a completed
line between F and F+1 for every slot waiting on it. Slots at different
levels can wait on one line, so the fill decoder's results for each
descriptor do not depend on the level, and each slot applies its own
level to the descriptor that it selects.

Each slot accumulates the table attributes of every table descriptor on
its way and applies them to the final descriptor as the interface page
states (NS, AP, PXN and UXN fields). The attribute bits are cleared when
the walk starts.

.. list-table::
   :header-rows: 1

   * - table descriptor bit
     - attribute
   * - 63
     - NSTable
   * - 62:61
     - APTable
   * - 60
     - UXNTable
   * - 59
     - PXNTable

A translation, address size or access flag fault is reported only from a
line read after the walk was taken. The rules that enforce this are in
Faults and errors below.

Lookup pipeline
---------------

The walk cache starts one lookup per cycle through five stages. Edge E0
is the request handshake, and each later stage is one ``clk_walk`` edge.

.. list-table::
   :header-rows: 1

   * - edge
     - registers loaded
   * - E0
     - new-request register, and the lowest free slot allocated to it
   * - E1
     - select decision: set index, chip enables and write enables at the
       pins of the ten macros
   * - E2
     - the macros register the index
   * - E3
     - tag compare of both ways and way select into the line register
       (four 128-bit slices), hit or miss, and the in-flight table compare
   * - E4
     - lookup decoder result in the owning slot: descriptor fields, fault
       and span, or on a miss the slot parks on a read or becomes a retry

With the walker idle, the first lookup is selected at E0+1 and its
descriptor is registered at E0+4, so the hit latency A is 4. A slot whose
table descriptor is registered at edge D is a select candidate in the
cycle that follows and is selected at D+1, which registers the next
descriptor at D+4 (continuation interval C = 4). A final descriptor
registered at D is moved into the response register at D+1, where
``rsp_valid`` rises (R = 1). A walk that hits at all four levels therefore
answers at E0+17.

A finished walk is moved into the response register only when no older
busy walk has its tag, so that walks with one tag respond in the order of
acceptance (review R2-5). The comparison is held in a register with a
bit for each pair of slots: when a walk's tag is written into its slot,
the slot's bits take the new tag's comparison with every other slot's
tag, so the response select starts from flops. ``make tag_pairs`` proves
that every bit equals the comparison of the two stored tags after the
first reset. A walk held so waits on the older walk's response,
not on its descriptor, and the latencies above count to the registered
descriptor, which an ordering wait never delays.

A lookup selected at S that misses is known at S+2. At S+3 the slot parks
on an in-flight read or takes an ID and a read queue entry, and with the
queue empty ``axi_arvalid`` rises at S+4. A fill whose last beat is taken
at edge F wakes its slots at F+1, and a woken slot with a table
descriptor has its next lookup selected at F+2.

Under load, the select rule below places every new request's first
lookup at E0+1 or E0+2, so a hit is registered at E0+5 at the latest.
That is the bound the cluster's MMU timing requires. Continuations and
retries have no fixed bound and are served oldest first.

Select arbiter and req_ready
----------------------------

The select arbiter gives the macro port to one source at each edge, in
this order.

.. list-table::
   :header-rows: 1

   * - priority
     - source
     - candidate during
   * - 1 (W)
     - new request that lost the select at E0+1
     - E0+1 to E0+2
   * - 2 (I2)
     - install at its second edge
     - F+1 to F+2
   * - 3 (N)
     - new request accepted at the previous edge
     - E0 to E0+1
   * - 4 (I1)
     - install at its wake edge
     - F to F+1
   * - 5
     - prefetch probe that has waited 8 cycles or more
     -
   * - 6
     - continuations and retries, oldest walk first by acceptance order
     -
   * - 7
     - other prefetch probes
     -

The invalidate sweep uses the select only after the walker has drained,
when nothing else competes for it.

``req_ready`` is a flop. The value registered at edge t is 0 when the
arbitration decided at the same edge leaves a request waiting (N lost at
t, so W is a candidate during t to t+1) or leaves an install waiting (I1
lost at t, so I2 is a candidate during t to t+1). It is also 0 during a
reset and the sweep that follows a walk reset, while an invalidate-all is
pending, draining or sweeping, while the walker enable is 0, and when no
slot is free, counting the one allocated at t. Because of this rule a W
never meets a new N behind it, so no request and no install waits more
than one edge, which gives the bound of E0+5 above. The cycle model
checks both bounds.

Fill path and installs
----------------------

Each table line is one INCR read of two 256-bit beats (ARLEN = 1), with
at most one read outstanding on each of the eight IDs. The R input
register captures every beat at its handshake edge (valid, data, ID,
RRESP, RLAST). ``axi_rready`` is a flop that is high whenever the walk
domain is out of reset, so the fill path takes one line every two cycles
at the full R rate. A first beat and its RRESP are written into the
first-beat buffer of their ID (8 x 256 bits, each with its own clock
gate).

At the last beat (edge F) the R register holds beat 2. During the next
cycle the fill decoder decodes beat 2 together with the buffer of the
same ID, and at F+1 every slot parked on that ID registers its own
descriptor, fault and span. This is the wake, and it does not use the
macro port. At F+1 the whole line is also loaded into the single 512-bit
install register, provided that it can be installed (no error, a valid
in-flight entry, cache enable 1).

An install takes the select at F+1 (I1) or F+2 (I2). The set index and
write enables are registered at the select edge and the write data comes
from the install register, so the macros write at F+2 or F+3. An install
writes all five macros of the victim way in the same cycle (four data
slices and the tag), so a line is never half present. The victim is the
way named by the set's LRU bit, except for a fault refetch, which
installs over the way that hit. The LRU bit is updated on walk hits and
installs and cleared by reset and by the sweep. A probe that hits leaves
it as it is.

The in-flight entry of a line is freed at the edge at which the macros
write it, at which its install is dropped, or at its wake if the line is
not installable. A lookup that read the macros before the write therefore
still finds the line in the in-flight table at E3, and retries.

Interleaved lines
~~~~~~~~~~~~~~~~~

Beats of different IDs can interleave (A0 B0 A1 B1), so two lines can
complete on consecutive edges. If line A's install lost the select at
F+1, the install register would be reloaded with line B at F+2 while A's
write was still pending, and A's set would be written with B's data. To
avoid this, a waiting install (I2) is dropped when another installable
line completes. Its walks were already woken at F+1, and the line is read
again by the next lookup that misses on it. A line that cannot be
installed, such as an error line, never loads the install register and
never displaces a waiting install.

Miss handling
-------------

Misses are handled at E3 and E4 against the in-flight table, which has
one entry per AXI ID.

.. list-table::
   :header-rows: 1

   * - in-flight field
     - bits
     - meaning
   * - valid
     - 1
     - a read for this ID is queued, outstanding or completing
   * - line address
     - 34
     - PA[39:6] of the line
   * - prefetch
     - 1
     - issued by a prefetch probe
   * - way hint
     - 2
     - valid and way, for a fault refetch
   * - state
     - 1
     - fetching, or completing (last beat in the R register)

Each ID also has an outstanding bit, which is set at its AR handshake and
cleared at its RLAST, and which is kept outside the in-flight table (see
Resets). An ID is free when its entry is invalid and its outstanding bit
is clear.

.. list-table::
   :header-rows: 1

   * - a walk lookup that misses finds
     - outcome
   * - a fetching entry for the line
     - the slot parks on that ID (MERGED)
   * - a completing entry for the line, or the line in the install
       register
     - the slot retries, and the retry hits the installed line, or reads
       it again if it was not installed
   * - no entry, with a free ID and room in the read queue
     - the slot takes the lowest free ID and a queue entry and parks on it
   * - no entry, and no free ID or no queue room
     - the slot retries once an ID and a queue entry are free

Two misses on the same line at consecutive edges must not both issue a
read, so the E3 compare also sees the allocation made at the previous
edge. The read queue has four entries and drives the AR channel, holding
``axi_arvalid`` and the AR fields until ``axi_arready``.

Faults and errors
-----------------

A descriptor that faults (translation, address size, access flag) and is
found on a cache hit counts as a miss. The line is read again like any
other miss, or the slot parks if the line is already in flight, and the
refetched line is installed over the way that hit, recorded in the way
hint. This is needed because the OS can make an invalid or access-flag
entry valid without any invalidation, and the cached copy would
otherwise fault for ever.

For the same reason, a slot that parked on a read that it did not issue
itself, and that receives a faulting descriptor from that fill, retries
the lookup once instead of reporting the fault. On the retry the line
either hits with the faulting descriptor and is refetched as above, or
misses and is read afresh, so a fault that is then reported comes from a
read made after the walk was taken. The per-slot flag is cleared when the walk moves to the next
level.

An SLVERR or DECERR on either beat makes the whole line an error. Every
slot waiting on it gets fault 4 (external abort) at its own level at
F+1, with no retry. The line is not installed, its entry is freed,
AXI_ERRORS counts one and ERROR records the line if it is empty. The
RRESP of beat 1 is kept with its first-beat buffer for this.

Prefetch
--------

A walk lookup that misses at level 3, with the cache and prefetch enables
set, queues a probe of the adjacent line (line address bit 0 inverted, in
the same table). The probe queue has two entries and a new probe is dropped
when it is full. A selected probe looks its line up. If it misses, the
line is not in flight, the read queue has room and an ID is free, the
line is read with the prefetch flag, otherwise the probe is dropped. A
prefetched line is installed with the prefetch bit of its tag set, and it
wakes only walks that merged onto it. Tags are written only by installs
and the sweep, so the prefetch bit stays set until the line is replaced,
and PREFETCH_HITS counts every walk hit on such a line.

A probe that has waited 8 cycles outranks continuations and retries, but
not requests or installs. Its wait count is set to 1 at the edge that
queues it and saturates at 8, and the select reads it as registered at
the edge before, so a probe queued at edge Q outranks continuations from
the select at Q+8 on. With every slot busy on walks that hit, no
request can be accepted. A demand miss selected at S then queues its
probe at S+3, the probe is selected at S+11, and its read rises on AR at
S+15, 11 cycles after the demand read at S+4. The install of the demand
line can cost one more edge, which stays within the 12 cycles that the
bench allows.

Invalidate-all
--------------

A write of CMD[0] = 1 reaches the walk domain at some edge. From that
edge ``req_ready`` is low and pending probes are dropped. Every walk
already taken runs to its response, and every read already queued or
issued, prefetches included, runs to its RLAST and is installed as usual.
When the walker has drained, the sweep writes zero into both tag macros,
one set per cycle for 256 cycles, and clears the LRU bits. STATUS[0] is 1
from the command until the sweep ends, and ``req_ready`` may rise after
it. A second command is merged into the first unless it arrives in the
last cycle of a sweep (*Chinle-PTW interface*, Invalidate-all).

Draining first means that no walk taken after the command can meet a
read issued before it, and no line read before it survives the sweep, so
no in-flight entry needs a stale mark. The same sweep runs after every
walk reset before ``req_ready`` rises, and STATUS[0] reads 1 during it.

Registers
---------

``ptw_regs`` holds the registers in the walk domain: CTRL (enables,
``axi_arcache``, ``axi_arprot``), CMD, STATUS, ERROR, ERROR_ADDR and ten
32-bit event counters, each counter behind its own clock gate. The map,
the reset values and the effect of each enable are in *Chinle-PTW
interface*, section Register port. The counters take one-cycle event
pulses from the datapath.

.. list-table::
   :header-rows: 1

   * - counter
     - event
   * - REQUESTS
     - request handshake
   * - LOOKUPS
     - walk or probe lookup selected
   * - HITS, MISSES
     - result of a walk lookup, with a faulting hit counted as a miss
   * - MERGED
     - walk miss parked on a fetching entry
   * - READS, PREFETCHES
     - AR handshake, all reads or prefetch reads
   * - PREFETCH_HITS
     - walk hit on a line whose tag has the prefetch bit
   * - FAULTS
     - response handshake with a fault
   * - AXI_ERRORS
     - line ended in SLVERR or DECERR

``ptw_cfg_bridge`` carries each register access across the clocks with a
four-phase handshake. The cfg side captures ``cfg_write``, ``cfg_addr``
and ``cfg_wdata`` in flops and raises a request level. The walk side sees
the level through a ``ptw_sync``, makes one access, captures the read
data and raises an acknowledge level, which the cfg side sees through its
own ``ptw_sync`` before it raises ``cfg_ack``. After ``cfg_req`` falls the
two levels fall in the same order. Address, write flag and write data are
held by the cfg side while the request level is high, and the read data
by the walk side while the acknowledge level is high.

Clocking
--------

``clk_walk`` clocks every register except the cfg side of the bridge and
the ``clk_cfg`` reset synchronizer. It enters on the west edge and runs
on a trunk, with three repeaters about 40 um apart, to a root at the
centre of the strip. The macros' clock pins are on the register tree.
``clk_cfg`` drives only the west end. In the shift mode both clocks run
at 10 ns with ``scan_en`` high.

``flow/cts.tcl`` builds the tree so that no clock wire needs splitting
after it: a clock gate whose registers span more than 80 um along the
strip (the install register slices over the four data channels, the
first-beat buffers, the slots) gets a copy for each 80 um, with the same
enables, each copy moves to its registers, and the tree builder splits
wires at 57 um while it balances. Gated branches that come out early get
a delay buffer ahead of their gate, and the leaf buffers at the extremes
are resized. A leaf whose registers all arrive over 25 ps before the
register mean then gets a delay buffer, and one whose registers all
arrive over 25 ps after it has its driver upsized.

The builder's estimate of a leaf's slew can be far from its routed slew
where a leaf reaches round a macro: in the first build of run 16 it hung
the spare flops east of the tag macros on a leaf driven from the channel
between them, and the routed leaf gave 80 ps at TT. The base ECO rounds
therefore split every leaf with a flop clock pin over 55 ps at SS on the
extracted layout. Its sinks are parted in two by their places, and the
part farther from the driver gets a copy of the driver at its centroid,
fed from the same net, so both parts stay at the same level of the tree.

Each macro pair is clocked early by design: 60 ps before the mean
arrival at the registers at SS (about 38 ps at FF), within 20 ps either
way. That covers most of the 50 ps of hold at the macro inputs, so hold
repair adds almost no buffers there, and gives the read path E2 to E3
the same 60 ps of setup. The write paths into the macros pay for it, and
kept about 540 ps of setup slack at SS after the tree of run 10.

The clock tree is held to these targets on the final layout, with
extracted parasitics and one corner loaded at a time. Skew is the spread
of the late arrivals over the register clock pins of the clock, the
macros aside, insertion delay is the latest arrival at any clock pin,
and each macro's offset is the register mean less its arrival.
``scripts/check_clock_tree.tcl`` (``make check_clock_tree``) measures
them, and sign-off itself holds the clock-pin slew to 60 ps at the
typical corner.

.. list-table::
   :header-rows: 1

   * - clock
     - skew, SS and FF
     - insertion delay, SS
     - insertion delay, FF
   * - ``clk_walk``
     - 125 ps (10% of the period)
     - 600 ps
     - 400 ps
   * - ``clk_cfg``
     - 50 ps
     - 200 ps
     - 200 ps

.. list-table::
   :header-rows: 1

   * - clock
     - macro offset, SS
     - macro offset, FF
   * - ``clk_walk``
     - 60 ps +- 20 ps
     - 38 ps +- 20 ps

Only these signals cross between the clocks:

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - into
     - scheme
   * - ``rst_walk_n``, ``rst_cfg_n``
     - pin
     - ``ptw_reset_sync`` of each domain
     - reset
   * - ``rst_cfg_n`` for power-on
     - pin
     - second ``ptw_reset_sync`` in ``clk_walk``
     - reset
   * - request level
     - ``clk_cfg``
     - ``ptw_sync`` in ``clk_walk``
     - synchronizer
   * - write flag, address, write data
     - ``clk_cfg``
     - walk side of the bridge
     - qualified by the request level
   * - acknowledge level
     - ``clk_walk``
     - ``ptw_sync`` in ``clk_cfg``
     - synchronizer
   * - read data
     - ``clk_walk``
     - cfg side of the bridge
     - qualified by the acknowledge level

Resets
------

Both resets are active-low pins, asynchronous at the pin. In its own
domain each one passes two ``ptw_sync`` flops and one reset register,
whose active-high output is the domain's synchronous reset. No ASAP7 scan
flop has an asynchronous reset, so every flop resets synchronously, and
every clock gate's enable includes its domain's reset so that gated
registers are cleared too.

.. list-table::
   :header-rows: 1

   * - edge of the domain's clock
     - after the pin falls
     - after the pin rises
   * - 1
     - stage 1 samples the pin
     - stage 1 samples the pin
   * - 2
     - stage 2
     - stage 2
   * - 3
     - reset register set, the reset acts; ready and valid outputs fall
     - reset register cleared, the reset ends
   * - 4
     - every register holds its reset value
     - first edge of normal operation

The table counts from a pin change that meets setup at edge 1. A change
inside the setup or hold window of edge 1 can be taken one edge later.
Handshakes at edges 1 to 3 complete, because the ready and valid outputs
seen at edge 3 were registered at edge 2. The ready and valid outputs
are computed from stage 2, so they fall at edge 3 together with the
reset register. Whatever such a handshake
started is discarded at edge 4, apart from the outstanding bits, which an
AR handshake still sets and an RLAST still clears. From edge 4 until the
domain is ready again, no port accepts a transfer.

.. list-table::
   :header-rows: 1

   * - reset
     - cleared
     - kept
     - the other domain sees
   * - ``rst_walk_n`` alone
     - every walk (with no response), the in-flight table, the read and
       probe queues, the R and install registers, CTRL, ERROR, the
       counters, the LRU bits and the walk side of the bridge. The tags
       are swept after the reset.
     - the outstanding bits, and the bridge's read data register, which
       has no reset
     - An access whose ``cfg_ack`` had risen when the reset took effect
       is never served again, and any other access is applied once after
       the reset (Register accesses across a walk reset below).
   * - ``rst_cfg_n`` alone
     - the cfg side's request level, ``cfg_ack`` and ``cfg_rdata``, and
       the walk side's pending replay
     - the cfg side's write flag, address and write data, which have no
       reset, and the rest of the walk domain, its walks and its reads
     - The request level falls. An access already made stays made, and
       the walk side drops its acknowledge once it sees the level low.
   * - both together
     - all of the above and the outstanding bits
     -
     -

Three details keep the bridge correct across a reset of one side. The
walk side's read data register has no reset, so a cfg side that sees the
acknowledge level late still captures the data read before the reset. The
cfg side's write flag, address and write data have no reset, so a request
level that the walk side still sees high after a cfg reset carries the
access it was raised for. Such a write can still be applied until the
walk side sees the level low, up to three ``clk_walk`` edges after the
fourth ``clk_cfg`` edge of the reset. The cfg side starts no new access
until it sees the acknowledge level low.

Register accesses across a walk reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In this section edges are ``clk_walk`` edges counted from the fall of
``rst_walk_n``. Stage 1 of the reset synchronizer samples the pin at edge
1, the reset register is set at edge 3, and the walk registers take their
reset values at edge 4, where the reset takes effect. If stage 1 goes
metastable, each of these is one edge later. A level that crosses from
``clk_walk`` into ``clk_cfg`` is seen by the cfg side's second stage at
the second ``clk_cfg`` edge after it changes, which is 9 to 16 edges
later at the 8:1 clock ratio, and one ``clk_cfg`` period later if stage 1
goes metastable, which can only happen when the level changes close to a
``clk_cfg`` edge. A level that crosses into ``clk_walk`` is seen two
edges after it changes, or three.

.. list-table::
   :header-rows: 1

   * - event
     - edge
   * - walk side's acknowledge level cleared
     - 4 (5)
   * - latest ``cfg_ack`` raised by the stale acknowledge level
     - 20 (21)
   * - stale ``cfg_ack`` seen by the walk side at the latest
     - 23 (24)
   * - hold-off ends, first replay or new strobe
     - 25 (26)
   * - first reload of ``held_rdata``
     - 26 (27)

The acknowledge level falls at edge 4. The cfg side's second stage holds
it high until the second ``clk_cfg`` edge after the fall, at edge 20 at
the latest. A ``clk_cfg`` edge close to edge 4 can leave stage 1
metastable for one period, but the level is then seen low two edges after
the next one, again at about edge 20. The cfg side can therefore still raise
``cfg_ack`` for an access acknowledged before the reset up to about edge
20, or 21 when the walk reset itself resolves an edge late. ``cfg_ack``
takes ``held_rdata`` with it, and the walk side sees it two edges later, at
edge 23 or 24. The walk side counts a hold-off of 20 cycles from the edge
where the reset takes effect and starts no access before edge 25.
``held_rdata`` is reloaded one edge after a strobe, so the stale
``cfg_ack`` always takes the data read before the reset, and the walk side
knows whether it has risen before it decides on a read.

At the edge where the reset takes effect, the walk side records two
facts in flops that the walk reset does not clear: whether it had made
the access (its strobe, capture or acknowledge level was set), and
whether it had seen ``cfg_ack`` through a third ``ptw_sync``, which
carries ``cfg_ack`` into ``clk_walk``. The record decides the access
once the reset has ended and the hold-off has run out.

.. list-table::
   :header-rows: 1

   * - made
     - ``cfg_ack`` seen
     - after the reset
   * - yes
     - yes
     - never served again; the level stays blocked until it falls
   * - yes
     - no
     - a write is strobed once from the access registers, which do not
       reload before it, and is acknowledged only if the same level is
       still high. A read is strobed again only if its level is still high
       and ``cfg_ack`` has not been seen by the end of the hold-off, and is
       dropped otherwise
   * - no
     - either
     - served as a new access when its level is seen

A replay is acknowledged only while the level it was made for has not
fallen since the reset, because a level raised during a long reset is a
new access that must still be served. A replay that is still pending when
another walk reset takes effect is dropped if ``cfg_ack`` has been seen
since the first reset, because that write was acknowledged before the
second. A register port reset, passed into ``clk_walk`` by the second
``ptw_reset_sync``, ends every access, so it drops a pending replay at
once. A blocked level stays blocked until the walk side sees it low,
because the cfg side lowers the request level only at the fourth
``clk_cfg`` edge of its reset, well after the walk side has seen the
reset. A write or read acknowledged before a walk reset is therefore
never served again, even when the register port is reset while
``cfg_req`` is still high after ``cfg_ack``.

The record reads the second stage of the new ``ptw_sync``, which holds
``cfg_ack`` as sampled two edges earlier. The reset takes effect at edge
4 or 5, so ``cfg_ack`` is seen if stage 1 sampled it high at edge 2 or 3,
and stage 1 itself can take a rising ``cfg_ack`` one edge late. A write
whose ``cfg_ack`` rises before edge 1 is therefore always seen, and is
cleared by the reset with every earlier write. A write whose ``cfg_ack``
rises after edge 3, or has not risen, is never seen, and is applied once
after the reset. Between edges 1 and 3 either outcome can occur. This
window of two edges lies inside the first 12 edges, which the testbench
leaves free.

The frozen RTL, which the base layout keeps, has neither the record nor
the new synchronizer, and its hold-off is 16 cycles. It serves any request level that is still high once
the hold-off ends, so a write whose
host holds ``cfg_req`` after ``cfg_ack`` is applied again after a reset
that should have cleared it. A write whose walk side acknowledged it just
before the reset, and whose ``cfg_req`` falls during a reset longer than
about 30 cycles, is never applied after the reset, although its
``cfg_ack`` rose after the reset took effect (review R4-1).

The outstanding bits are cleared only when the walk reset is pending
while ``rst_cfg_n``, passed into ``clk_walk`` through a second
``ptw_reset_sync``, is pending as well. Both are taken from the pins in
the same clock, so power-on is seen by every walk register at the same
edge whatever state the cfg domain starts in. A walk reset alone keeps them, because
the L2 is not reset with it and still returns the reads already issued.
Beats on an ID with no valid in-flight entry are taken and dropped, and
such an ID is not reissued before its RLAST.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
   * - ``rst_walk_n`` alone
     - 4 ``clk_walk`` cycles (5 ns)
   * - ``rst_cfg_n`` alone
     - 4 ``clk_cfg`` cycles (40 ns)
   * - both together (power-on)
     - 4 ``clk_cfg`` cycles with both low at once (40 ns)

A reset alone clears its domain at the first edge that sees its reset
register set, because every register, gated or not, loads its reset value at that
edge, and no handshake has to finish inside the reset. A
low time of four cycles holds four edges. At most one of them, at one
end of the pulse, can be lost to metastability, so stage 1 samples the
pin low at least three times. The reset register is then set before the
pin rises and stays set for at least three edges.

Power-on also has to clear the outstanding bits, which needs both pins
to be seen low together in ``clk_walk``. Both pins pass the same
three-stage structure there, so any overlap of four ``clk_walk`` cycles
(5 ns) is enough. The cfg domain itself needs four ``clk_cfg`` cycles,
which sets the power-on minimum at 40 ns with both pins low at once.

Integration notes
~~~~~~~~~~~~~~~~~

A walk reset alone lowers ``rsp_valid`` even when the response has not
been taken, so the TLB arbiter must drop an offered response at a walk
reset. ``axi_arvalid`` is never withdrawn: the AR register is cleared
only at power-on, so a read offered when a walk reset alone takes effect
stays offered until ``axi_arready`` and then counts as outstanding. No new
read is offered until the sweep after the reset has ended. After power-on
the walker has no record of reads outstanding, so the L2 must be reset
with it.

Scan and clock gating
---------------------

Every flop is a scan flop (SDFH, QN output only, so each chain inverts
at every stage). An odb script swaps them in and stitches them after
global placement into eight chains, each on one clock. Once the clock
tree is built, each chain is stitched again with the same flops, so that
the flops of one clock leaf follow each other (Hold repair below).

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - contents
   * - 0 to 6
     - ``clk_walk``
     - the walk domain's flops, balanced in length
   * - 7
     - ``clk_cfg``
     - the cfg domain's flops

The two stages of each synchronizer are stitched next to each other, and
no chain ends on a first stage, because a first stage must load nothing
but its second stage. The flow takes a flop as a first stage when its D
comes from a port or the other clock through buffers and inverters alone
and its output loads only the D of one flop of its clock, which then
follows it on the chain, both when the chains are first stitched and when
they are stitched again after the tree. ``make check_floorplan`` finds
the same pairs on the layout and fails unless each first stage's scan
output reaches its own second stage alone and the count is the design's
(five on the base, six on the patched layout). Chain lengths follow from
the synthesized flop count and are recorded in runs/.

Clock gates are instances of ``ptw_clock_gate`` (ICGx1_ASAP7_75t_R) with
the test enable on ``scan_en``, so every gated flop shifts. There is one
gate for each walk slot, each first-beat buffer, the line register, the
install register and each counter. Each gate's enable is its register's
load condition or the domain's reset. The clock tree stage sizes each
gate up to ICGx4 in LVT, because ICGx1 gave over 200 ps of clock slew at
SS on the larger gated groups.

Memories
--------

The cache data is held in eight ``fakeram_256x128`` macros and the tags
in two ``fakeram7_256x34`` macros, all behind the wrappers
``ptw_data_ram`` and ``ptw_tag_ram``. The set index is PA[13:6] and the
tag PA[39:14].

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - contents
   * - ``u_data_w<w>_s<k>`` (w = 0, 1 and k = 0 to 3)
     - ``fakeram_256x128``
     - way w, descriptor 2k in bits [63:0] and descriptor 2k+1 in bits
       [127:64]
   * - ``u_tag_w0``, ``u_tag_w1``
     - ``fakeram7_256x34``
     - tag word of way 0 or way 1

.. list-table::
   :header-rows: 1

   * - tag word bits
     - field
   * - 33:30
     - spare, written 0
   * - 29
     - valid
   * - 28:27
     - level of the read that installed the line
   * - 26
     - prefetch
   * - 25:0
     - tag, PA[39:14]

A lookup hits when valid is set and the tag matches. Level and prefetch
take no part in the compare, so a line reached at two levels is held
once. Beat 1 of a read fills slices 0 and 1 and beat 2 slices 2 and 3.

The first plan held the data in four 256x256 macros, a shape that the
current memory release withdraws. ``scripts/make_platform.sh``
builds the technology set-up under ``build/platform/asap7`` from the kit
without the 256x256 views and changes nothing else, and
``scripts/check_memory_release.sh`` fails if any 256x256 view remains in
that set-up or appears in a netlist. Each way is now four 128-bit column
slices, so the line spreads over eight macros along the strip, and the
floorplan below is built around that.

The kit's behavioural models of both macros OR each write into the old
word. From an all-ones start every tag would read valid and the sweep
would clear nothing, so the project uses its own models,
``tb/models/fakeram_256x128.v`` and ``tb/models/fakeram7_256x34.v``. They
have the kit's module names and pins, replace the word on a write, return
the old word on a read at the writing edge, and drive ``rd_out`` unknown
while ``ce_in`` is low. Every simulation and the sign-off configuration
use them.

The macros' Liberty views are typical only, and the same view stands for
every corner. They state 218 ps from clock to ``rd_out`` and 50 ps of
setup and hold on every input. The budgets below add 10% to these, and
every figure that rests on them is an estimate.

Floorplan
---------

The block is a strip of 3:1 between the L2 on the north edge and the
cores' TLB arbiter on the south edge, with the register port, clocks,
resets and scan on the west edge. The outline follows from the macro
area and the synthesized cell area at 50% starting utilization. Macro
sizes are taken from the LEF outlines.

.. list-table::
   :header-rows: 1

   * - quantity
     - formula
     - value
   * - data macros
     - 8 x 16.72 um x 84 um
     - 11,235.84 um²
   * - tag macros
     - 2 x 8.93 um x 42 um
     - 750.12 um²
   * - macro area A_m
     - sum of the two
     - 11,985.96 um²
   * - standard-cell area A_c
     - synthesis at ``WALK_SLOTS`` = 16 (run 2)
     - 5,798.2 um²
   * - core area
     - (A_c + A_m) / 0.50
     - 35,568.3 um²
   * - core height H
     - square root of (core area / 3)
     - 108.89 um, 108.810 um on the row grid (403 rows)
   * - core width W
     - 3 x H
     - 326.66 um, 327.024 um on the site and M5 track grid

On the grid the core is 35,583.5 um² and the starting utilization
49.98%. The die adds 2.16 um on each side, 331.344 um x 113.130 um.

Two checks hold the result to the macro placement. The height must hold
an 84 um macro, its 2 um halo and the north band for the install
register. The width must hold the four data pairs, at 47.44 um each (two
16.72 um macros, a 10 um channel between their pin edges and a 2 um halo
on each outer side, 189.76 um for all four), plus the centre region
(about 115 um) and the west end. If the formula gives less, the macro
row sets the width and the utilization starts below 50%. At 327.024 um
the macro row fits with a west end of 32.8 um and a centre region of
108.4 um, and the 108.810 um height leaves a north band of 22.8 um above
the macros.

.. list-table::
   :header-rows: 1

   * - region, west to east
     - contents
   * - west end
     - register block, cfg bridge, reset synchronizers, clock entry
   * - data pairs 0 and 1
     - slices 0 and 1 of both ways, with their channels
   * - centre region (about 115 um, full height)
     - In the south, the tag pair and compare, the TLB pins and the
       slots. In the middle, the select arbiter, lookup decoder,
       in-flight table, read queue and response selection. In the north,
       the AXI pins, R input register, first-beat buffers and fill
       decoder.
   * - data pairs 2 and 3
     - slices 2 and 3 of both ways, with their channels
   * - north band over the pairs (about 23 um)
     - install register slices above their channels, clock gates, repair
       room

Data macros stand upright, flush with the south core edge. In each pair
way 0 is mirrored (MY) on the west of the channel and way 1 (R0) on the
east, so both pin edges face the channel. The way select and line
register slice of the pair sit in the channel at the height of
``rd_out`` (the lowest 37 um of the macro). A channel leaves 6 um x 84 um
(504 um²) for cells, and its 128 flops and 128 selects need about 63 um²
(SDFHx1 and AO22x1). The two tag macros stand side by side, flush south
at the middle of the strip, with their pins facing their own compare
channel. Their ``rd_out`` pins lie in the lowest 17.5 um, at the height
of the data macros' read data, so the hit wire reaches the farthest
channel in about 150 um. Every macro has a 2 um halo.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - south, centre region
     - ``req_*``, ``rsp_*``
     - 136
   * - north, centre region
     - ``axi_*``
     - 329
   * - west
     - clocks, resets, ``cfg_*``, ``scan_*``
     - 96

The 329 north pins need 14% of the 2,395 M5 tracks (0.048 um pitch)
across the centre region, which lets them sit over the R input register
within 80 um of wire.

Signals route on M1 to M7. The macros obstruct M1 to M4, so traffic over
them uses M5 and M7 north to south and M6 east to west, and M6 over the
inner pairs is kept for the line from the channels to the lookup
decoder.

.. list-table::
   :header-rows: 1

   * - layers
     - power grid
   * - M1, M2
     - followpin rails
   * - M5
     - straps tying the rails to the macros' M4 power stripes
   * - M5
     - 0.12 um straps, 4.32 um pitch for each rail, over the macros too
   * - M6, M7
     - 0.288 um and 0.544 um straps, 10.8 um pitch for each rail
   * - M8, M9
     - 1.6 um mesh, 10.8 um pitch for each rail, with the block's supply
       pins on M9

Static IR drop must stay within 2% on VDD and on VSS, which is 14 mV at
the typical corner (0.7 V) used for the analysis. The chip's bumps are
modelled as 16 um pads, each rail on a 50 um grid with the two rails
staggered by 25 um, feeding the M9 straps under each pad. Macro power is
taken as 2.0 mW for each 256x128 and 0.8 mW for each 256x34, 17.6 mW in
all, and cell power comes from the workload activity on the final
netlist. The 2% covers this block from its M9 pins down. The chip's grid
above them adds its own drop and is budgeted separately by integration.
The feed points are generated from the M9 straps by
``scripts/power_sources.tcl`` (``make power_sources``) into
``signoff/chinle_ptw.sources.toml``.

M6 and M7 first had a 21.6 um pitch. On the layout of run 4 (47 mW) that
grid dropped 2.4% on VDD and 4.0% on VSS from the bumps, worst in the
macro channels and at the tag macros, where the current climbs through
M5 to the nearest M6 strap. At the 10.8 um pitch the same layout dropped
1.5% on VDD and 1.6% on VSS (runs/005). Widening M5 to 0.216 um as well
gained only 0.1 point and would take north-south tracks over the macros,
so M5 stays at 0.12 um.

RTL freeze
----------

The RTL is frozen at commit 439a1aa, the last change to ``rtl/``. From
then on an RTL change needs a reason from a report, a review row or a
failing test, named in its commit message. The frozen netlist has 49,956
cells and 5,798.2 um² after synthesis, the figure used for the outline
above, so the outline stands as a limit for every later layout.

.. list-table::
   :header-rows: 1

   * - quantity
     - limit
   * - die width
     - 331.344 um
   * - die height
     - 113.130 um
   * - die area
     - 37,484.9 um²
   * - core
     - 327.024 um x 108.810 um, 35,583.5 um²

``flow/floorplan.tcl`` builds this outline whatever the netlist's area.
Two RTL changes have been made since the freeze. The first, for review
row R2-5 (walks with one tag answer in acceptance order), added 1,505
cells (51,461 cells, 5,956.4 um², 50.42% of the core). The second
registers R2-5's tag comparison, because it began run 8's worst setup
path (``make setup_paths``: slot tag to ``rsp_data``, +5.8 ps at SS). The
netlist then has 51,257 cells and 5,931.5 um², and fills 50.35% of the
core.

Two later changes are kept as patches, and the frozen RTL stays as it is.
Make applies them in order to a copy of the sources in
``build/patched/src``.

.. list-table::
   :header-rows: 1

   * - patch
     - change
   * - ``eco/eco1_ack_write.patch``
     - the register port bridge across a walk reset (Register accesses
       across a walk reset), with its unit bench test and proof
   * - ``eco/eco2_probe_wait_cfg_reset.patch``
     - the probe wait count (Prefetch), and the bridge's taken level held
       through a register port reset, with a bench test of each

The block's layout is the patched copy laid out by the base flow in the
frozen outline (``make patched_gds``, in ``build/patched/pnr``), and the
sign-off configuration ``chinle_ptw_patched`` holds it to the copy and to
the base's ports, pins, pin order and outline. ``make`` still lays out the
frozen RTL as the base (configuration ``chinle_ptw``), which carries the
same spare cells (Spare cells).

Timing budgets
--------------

Setup is closed at SS, 0.63 V, 100 C with 5% OCV and 40 ps of
uncertainty, which leaves 1,210 ps of the 1,250 ps cycle before OCV.
Hold is closed at SS and FF with 10 ps of uncertainty. All entries are
estimates until the first placed run, because the macro figures come
from the typical-only model.

.. list-table::
   :header-rows: 1

   * - path
     - contents
     - budget
   * - select registers to the pins of all ten macros (E1 to E2)
     - fan-out across the strip, macro setup 55 ps
     - about 650 ps
   * - tag macro clock to the channel line registers (E2 to E3)
     - macro clock to output 240 ps, 26-bit compare, hit fan-out to 512
       way selects over about 150 um, select, setup
     - about 750 ps
   * - channel line registers to the slot descriptor registers (E3 to E4)
     - up to 130 um to the lookup decoder, decode, fan-out to the slots,
       8-to-1 select, setup
     - about 750 ps
   * - R register and first-beat buffers to the slot descriptor
       registers (F to F+1, the wake)
     - 8-to-1 buffer select by ID (256 bits), fill decode, fan-out to
       the slots, 8-to-1 select, setup
     - about 950 ps, with at least 100 ps of slack required
   * - R pins to the R input register
     - 625 ps input delay, at most 80 um of wire
     - 585 ps
   * - TLB pins to their capture flops, and ``rsp_ready`` to the
       response register's load enable and the slot release
     - 500 ps input delay
     - 710 ps
   * - register port pins to the cfg side flops
     - 4.5 ns input delay on ``clk_cfg``
     - 5.46 ns
   * - install register to the macros' ``wd_in`` (hold)
     - macro hold 55 ps at FF plus 10 ps uncertainty
     - hold buffers on every macro input, as for the address

The wake keeps its budget only because the AXI pins, the R register, the
first-beat buffers and the fill decoder are placed together in the north
of the centre region. The E3 to E4 path is the one place where the whole
512-bit line crosses into the centre region.


Hold repair
~~~~~~~~~~~

Hold is repaired at the clock tree stage, at global route and in the ECO
rounds, each time with SS and FF loaded. The kit's hold cells
(HB1xp67 to HB4xp67) are freed for hold repair alone. At FF an HB4xp67
gives 48.7 ps for 0.102 um2 and a BUFx2 17.6 ps for 0.073 um2 (RVT,
1.44 fF, 20 ps input slew), so a hold cell gives about twice the delay per
area. Its output is weak, though, and at SS it took up to 168 ps where
the repair had counted far less. A new hold cell on a shared net, or on a
path with under 25 ps of functional setup slack at SS, is therefore made
a BUFx2 of the same threshold voltage, and the repair runs again with the
hold cells barred.

A scan link is the wire from one flop's QN to the next flop's SI. Its
hold slack is the clock-to-output less the hold time and the skew
between the two flops, so it depends on whether the two flops share a
clock leaf. The chains are stitched again after the tree to walk each
leaf whole, and each link gets hold cells sized to its shortfall against
the margin of its class. Every other end point keeps the margins of the
earlier runs.

.. list-table::
   :header-rows: 1

   * - end point
     - clock tree (ps)
     - global route (ps)
     - ECO, extracted (ps)
   * - scan link, both flops on one leaf
     - 5
     - 4
     - 3
   * - scan link across two leaves
     - 8
     - 6
     - 3
   * - scan link over 40 um long
     - 15
     - 10
     - 3
   * - every other end point
     - 10
     - 15
     - 10

Links within one leaf never had less than 10.0 ps of hold slack in run
11, at the tree stage, at global route or after extraction, so their
margin takes no cell. Links across leaves change with the skew between
their leaves. Run 11 repaired them to 15 ps at the tree and 12 ps at
global route, and after extraction only 4 of its 757 such links had less
than 5 ps, so the margins were narrowed. The ECO rounds repair whatever
extraction leaves below 3 ps, which covers the difference between the
flow's extraction and sign-off's. The other end points keep the margins
of the earlier runs. Most of their hold cells sit behind the AXI read
inputs, whose least delay of 0 ps counts from the mean clock arrival
while their capture registers are clocked about 40 ps later at FF, so
each such input needs two or three HB4xp67 whatever the margin.

Hold cells can cost setup where the repair did not expect it. Each stage
judges setup on its own wires, and a hold buffer that a later stage puts
at a shared end point can make an earlier hold cell on the same path
needless. On run 13 an HB4xp67 from global route sat in R2-5's response
select with 47 ps of hold slack at FF once extracted, while the path
ended at +2.3 ps of setup at SS, and no later step could touch it, since
hold cells are barred from every other repair. The ECO rounds therefore
start on the extracted layout by stepping down each hold cell with under
25 ps of functional setup slack at SS, worst first, to the next smaller
hold cell and then to a BUFx2 of its threshold voltage, as long as its
hold slack with ``scan_en`` free stays at 10 ps. They then repair setup
below +6 ps at SS to a margin of 12 ps by sizing and threshold voltage,
because the base must reach +4 ps at SS by itself: a metal-only ECO can
neither resize nor swap a base cell.

Spare cells
~~~~~~~~~~~

Both layouts carry spare cells, so that a later fix can be made by
changing metal and via layers alone. ``flow/spares.tcl`` adds the
groups after global placement and before the scan chains are stitched,
and detailed placement legalizes them with the logic. Each group holds 22
cells.

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - inputs tied to
   * - SDFHx1 (LVT), ``clk_walk``
     - 2
     - D to TIELO, SE to ``scan_en``, SI on a chain
   * - INVx1 (LVT)
     - 4
     - TIELO
   * - NAND2x1, AND2x2 (LVT)
     - 2 each
     - TIEHI
   * - NOR2x1, OR2x2 (LVT)
     - 2 each
     - TIELO
   * - AOI22x1, AO21x1 (LVT)
     - 1 each
     - TIELO
   * - OAI22x1, OA21x2 (LVT)
     - 1 each
     - TIEHI
   * - BUFx2, HB1xp67 (RVT)
     - 1 each
     - TIELO
   * - TIEHIx1, TIELOx1 (RVT)
     - 1 each
     -

The mix follows the bridge change of ``eco/eco1_ack_write.patch``
mapped to these types. Its five flops are on ungated ``clk_walk``, and
its gates become about 29 inverters and two-input gates once its AND3,
AND5, NAND3 and AO32 cells are split into two-input gates and its AO22 is
made an AOI22 and an inverter (25 in the mapping that release 1.4 bound
to the spares). A group therefore
holds four inverters and two of each two-input gate, against one inverter
and one two-input gate of each kind in the first list. The groups beside the register port bridge also hold
two SDFHx1 on ``clk_cfg``, for changes on the cfg side of the bridge.

The groups lie on a grid of 12 x 5 tiles over the core, each 27.3 um x
21.8 um (593 um²). A tile that is at least 40% free of the macros and
their halos holds one group, at its free point nearest the tile's centre,
which gives 31 groups over the 20,200 um² of cell area, one for each
650 um². The bridge sits in the north-west corner, between the west and
north core edges and data pair 0, where only two grid groups lie within
30 um of its centroid. Four more groups are placed on rings of 14 um and
22 um round the centroid, at least 9 um from every other group, which
gives six groups within 30 um: room for the bridge change of
``eco/eco1_ack_write.patch`` (5 flops and 25 gates in five of them) with
one group to spare. The 35 groups hold 782 cells (82 flops,
12 of them on ``clk_cfg``) and 85.0 um², which is 1.5% of the cells and
0.24 points of the core's utilization. Their places are listed in
*Chinle-PTW integration* (Spare cells).

The gates, tie cells and tie nets are ``dont_touch``, so repair and
resizing leave them alone. The spare flops are not, because a
``dont_touch`` flop stops the tree builder. Their clock pins join the
root net of their clock before the tree is built, so the tree balances
them as sinks. They are stitched into the chains when the chains are
first made, and the restitch after the tree orders them with the rest,
so an ECO that uses a spare flop changes no chain. The two spare flops of
one group and clock are stitched next to each other in name order, so an
ECO can bind both stages of a synchronizer to one group with the first
stage ahead of the second. No chain ends on a spare flop, because an ECO
may bind a synchronizer's first stage to one, and the chain's last flop
drives ``scan_out``. ``make check_floorplan``
holds every group's mix, marks and clocks, the groups beside the bridge
and the chain ends.

Verification
------------

The reference model (``model/ptw_ref.sv``) is a SystemVerilog package,
written from *Chinle-PTW interface*, whose function walks the tables in a
memory image and returns the translation exactly as ``rsp_data`` encodes
it. The self-checking testbench (``tb/chinle_ptw_tb.sv``) is written from
the interface page by an engineer other than the RTL's author. It checks
every response against the model, the acceptance order of the responses
of walks with one tag, every port protocol rule, and every idle response
at its exact edge.

.. list-table::
   :header-rows: 1

   * - bench run
     - checks
   * - ``workload``
     - An idle phase checked at exact edges, an all-hit phase, and a
       fill-streaming phase of 32 lines back to back on 8 IDs, in order
       and interleaved, with a request offered every cycle. It prints
       the four figures and gives the activity for power.
   * - ``random``
     - random walks over random tables: blocks at levels 1 and 2,
       contiguous hints, aligned runs of equal attributes, every fault
   * - ``merge``
     - walks waiting on one read, lookups racing a completing line, walks
       of one tag held behind an older miss while another tag passes, and
       one line needed at level 0 and level 3 through a self-mapping entry,
       in flight and cached
   * - ``prefetch``
     - hits saturating the select with one level 3 miss
   * - ``invalidate``
     - invalidate-all while reads are outstanding and walks drain,
       requests offered during the sweep, and a read offered with
       ``axi_arready`` low across a walk reset on each of the eight IDs
   * - ``registers``
     - register port, enables, counters, ERROR record and clear
   * - ``axi_errors``
     - SLVERR on beat 1, DECERR on beat 2, with merged waiters
   * - ``resets``
     - a walk reset alone with a read of the same line outstanding (the
       line is read again on another ID, the old beats are dropped), then
       each reset alone in mid-traffic and both together, at the minimum
       lengths, from a random start state, and an access in the first
       cycle after each reset
   * - ``reset_transfer``
     - each reset in each cycle of a register transfer
   * - ``demand_fault``
     - invalid to valid and access flag 0 to 1 with no invalidate,
       a fault delivered by a joined read
   * - ``evict_interleave``
     - a new tag that is not a bit-superset of the old one, then
       invalidate-all and a walk that must miss, and beats A0 B0 A1 B1
       with a request taken at the edge A completes

The workload run prints these figures, which sign-off judges.

.. list-table::
   :header-rows: 1

   * - figure
     - measured as
     - limit
   * - ``hit_latency_cycles``
     - acceptance to ``rsp_valid``, less R and the continuations, the
       largest over loaded hits. The bench fails the run if a measured
       walk was taken while another walk of its tag was open, so no wait
       for the response order enters the figure.
     - at most 5
   * - ``fill_wake_cycles``
     - last beat to ``rsp_valid``, less R
     - at most 1
   * - ``lookups_per_cycle``
     - lookups per cycle in the all-hit phase
     - at least 0.95
   * - ``fill_cycles_per_line``
     - cycles per line in the fill-streaming phase
     - at most 2.0

Two faults that sign-off plants from the project's patches, an extra
register before the first select and a wake one cycle late, must each
make the bench fail.

Two Murphi models run under ``make model`` (rumur), outside CI, at two
slots, two lines and two IDs. The message model covers slots, the
in-flight table, IDs, fills with errors, installs, invalidate-all and a
walk reset alone with reads outstanding. The cycle model covers the five
stages with the select priority, ``req_ready``, the in-flight table with
its bypass, the wake and the install register. Together they check these
properties:

- at most one read of a line in flight, and no line in two ways
- every waiting slot woken exactly once, with its own line
- no walk taken after an invalidate-all sees a line read before it
- nothing installed from an error, and no faulting descriptor served
  from the cache
- a fault reported only from a read issued after the walk was taken
- every hit within five cycles of acceptance
- every install written before the next line lands, or dropped, and no
  line written with another line's data
- no deadlock

Each counterexample becomes a bench case. What each model leaves out is
stated in ``model/README.rst``.

The project's own scripts cover what sign-off does not measure: the
memory release check, a scan shift simulation through every chain, a
four-state (Icarus) simulation in which no control output is unknown
after reset, a check of the placed design against the floorplan and scan
targets (utilization, halos, pin sides, macro orientation, chains,
routing layers), and the Vt mix (at most 35% SLVT cells).
