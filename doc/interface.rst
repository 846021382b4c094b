Chinle-PTW interface
====================

Chinle-PTW translates the TLB misses of one CPU cluster. You send it a
virtual page number and the physical address of a level 0 table, and it
walks the VMSAv8-64 stage 1 tables (4 KB granule, 48-bit VA, 40-bit PA,
levels 0 to 3) and returns one 64-bit translation. Table lines are kept in
a two-way walk cache and fetched from the L2 over an AXI4 read manager.
This page gives everything that is seen at the ports and registers. The
design behind it is in the specification.

All times are counted in rising edges of ``clk_walk`` unless a port is on
``clk_cfg``. "Edge t" is the rising edge at which a handshake completes or
a register takes a new value, and a registered output that changes at
edge t holds its new value until at least edge t+1.

Ports
-----

Every output is driven from a flip-flop. Every input except the resets
and ``scan_en`` is captured in a flip-flop within a few gates of its pin.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk_walk``
     - in
     - 1
     -
     - west
     - walk clock, 1.25 ns
   * - ``clk_cfg``
     - in
     - 1
     -
     - west
     - register port clock, 10 ns and at most 8.5 ``clk_walk`` periods
       (10.6 ns at 1.25 ns), asynchronous to ``clk_walk``
   * - ``rst_walk_n``
     - in
     - 1
     - async
     - west
     - walk domain reset, active low
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - west
     - register port reset, active low
   * - ``req_valid``
     - in
     - 1
     - clk_walk
     - south
     - TLB miss offered
   * - ``req_ready``
     - out
     - 1
     - clk_walk
     - south
     - the walker takes a request at this edge
   * - ``req_vpn``
     - in
     - 36
     - clk_walk
     - south
     - VA[47:12]
   * - ``req_base``
     - in
     - 28
     - clk_walk
     - south
     - level 0 table address PA[39:12]
   * - ``req_tag``
     - in
     - 4
     - clk_walk
     - south
     - requester tag, returned with the translation
   * - ``rsp_valid``
     - out
     - 1
     - clk_walk
     - south
     - translation offered
   * - ``rsp_ready``
     - in
     - 1
     - clk_walk
     - south
     - the arbiter takes the translation at this edge
   * - ``rsp_data``
     - out
     - 64
     - clk_walk
     - south
     - translation, see below
   * - ``axi_ar*``
     - out/in
     -
     - clk_walk
     - north
     - AXI4 read address channel: ``axi_arvalid``, ``axi_arready`` (in),
       ``axi_araddr[39:0]``, ``axi_arid[2:0]``, ``axi_arlen[7:0]``,
       ``axi_arsize[2:0]``, ``axi_arburst[1:0]``, ``axi_arcache[3:0]``,
       ``axi_arprot[2:0]``
   * - ``axi_r*``
     - in/out
     -
     - clk_walk
     - north
     - AXI4 read data channel: ``axi_rvalid``, ``axi_rready`` (out),
       ``axi_rdata[255:0]``, ``axi_rid[2:0]``, ``axi_rresp[1:0]``,
       ``axi_rlast``
   * - ``cfg_req``
     - in
     - 1
     - clk_cfg
     - west
     - register access request
   * - ``cfg_ack``
     - out
     - 1
     - clk_cfg
     - west
     - register access acknowledge
   * - ``cfg_write``
     - in
     - 1
     - clk_cfg
     - west
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 8
     - clk_cfg
     - west
     - byte address, bits [1:0] ignored
   * - ``cfg_wdata``
     - in
     - 32
     - clk_cfg
     - west
     - write data
   * - ``cfg_rdata``
     - out
     - 32
     - clk_cfg
     - west
     - read data of the last acknowledged read, not specified after a
       write, 0 after a register port reset
   * - ``scan_en``
     - in
     - 1
     - shift
     - west
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 8
     - shift
     - west
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift
     - west
     - chain outputs (low in the RTL, driven after scan insertion)

``scan_en`` must be low in functional operation. Each ``scan_out`` then
shows the last flop of its chain, which may be a flop without a reset, so
it is undefined after reset and must not be used outside scan shift.

Translation request
-------------------

A request is taken at an edge where ``req_valid`` and ``req_ready`` are
both high. That edge is called E0 of the walk. ``req_vpn``, ``req_base``
and ``req_tag`` must be stable while ``req_valid`` is high, and you must
not drop ``req_valid`` before the handshake. ``req_ready`` does not depend
on ``req_valid`` in the same cycle.

``req_ready`` is low while any of these holds:

- the walk domain is in reset, or the invalidate sweep after a walk reset
  has not finished;
- the walker enable is 0;
- an invalidate-all is pending or running;
- for one edge after a request has been deferred at the select, or while
  an install is waiting for the select (at most one edge at a time);
- every walk slot is busy, counting the one taken at this edge. A walk
  leaves its slot when it moves into the response register, so
  ``WALK_SLOTS`` + 1 walks can be outstanding while ``rsp_ready`` is low.

Each accepted request becomes one independent walk, and every accepted
walk gets exactly one response unless a walk reset discards it. Walks
complete out of order, except that walks with the same tag respond in
the order in which they were accepted, as AXI returns the transactions of
one ID. The tag is not otherwise interpreted: two walks with the same tag
are both walked and both answered.

Translation response
--------------------

A response is taken at an edge where ``rsp_valid`` and ``rsp_ready`` are
both high. While ``rsp_valid`` is high, ``rsp_data`` is stable. A
finished walk may respond only when no older walk that is still busy
has its tag; a walk waits for the response of an older walk with its
tag, whether or not that walk has finished. Among the finished walks that
may respond, the oldest accepted one is offered first. Walks with
different tags therefore still respond out of order, and a requester that
keeps two walks of one tag outstanding gets their answers in the order of
its requests, since ``rsp_data`` carries neither the VPN nor a slot.

.. list-table::
   :header-rows: 1

   * - ``rsp_data`` bits
     - field
     - meaning
   * - 3:0
     - tag
     - ``req_tag`` of the walk
   * - 5:4
     - level
     - level of the last descriptor read (the faulting one on a fault)
   * - 8:6
     - fault
     - 0 none, 1 translation, 2 address size, 3 access flag,
       4 external abort; 5 to 7 are not used
   * - 36:9
     - pa
     - PA[39:12] of the requested page; 0 on a fault
   * - 39:37
     - attr_index
     - AttrIndx, descriptor bits [4:2]
   * - 40
     - ns
     - descriptor bit 5, or 1 if any NSTable bit on the way was 1
   * - 42:41
     - ap
     - AP[2:1], descriptor bits [7:6], with APTable applied
   * - 44:43
     - sh
     - descriptor bits [9:8]
   * - 45
     - ng
     - descriptor bit 11
   * - 46
     - pxn
     - descriptor bit 53, or 1 if any PXNTable bit was 1
   * - 47
     - uxn
     - descriptor bit 54, or 1 if any UXNTable bit was 1
   * - 48
     - contiguous
     - descriptor bit 52
   * - 53:49
     - span
     - log2 of the translation's size in 4 KB pages
   * - 63:54
     -
     - 0

On a fault, bits [63:9] are 0 apart from fault and level.

APTable is applied as follows: if any APTable[0] (table bit 61) on the way
was 1, AP[1] (EL0 access) is returned as 0, and if any APTable[1] (table
bit 62) was 1, AP[2] (read-only) is returned as 1. NSTable is table bit
63, UXNTable bit 60 and PXNTable bit 59.

Walk
----

The level indexes are VA[47:39], VA[38:30], VA[29:21] and VA[20:12].
The walk cache holds a line in the set given by PA[13:6], so lines that
differ only in PA[39:14] compete for the two ways of one set. A
descriptor's address is the table address (PA[39:12]) followed by the
9-bit index and three zero bits. Its line address is PA[39:6], and the
low three bits of the index select one of the eight descriptors in the
line. Descriptors are little-endian 64-bit words, descriptor k in bytes
8k to 8k+7 of the line.

.. list-table::
   :header-rows: 1

   * - descriptor
     - level 0
     - levels 1 and 2
     - level 3
   * - bit 0 = 0
     - translation fault
     - translation fault
     - translation fault
   * - bits [1:0] = 01
     - translation fault
     - block
     - translation fault
   * - bits [1:0] = 11
     - table
     - table
     - page

Faults are checked in this order: translation; address size (output
address bits [47:40] not 0, on table, block and page descriptors); access
flag (bit 10 clear on a block or page). A level 1 block maps 1 GB and
takes PA[39:30] from the descriptor and PA[29:12] from the VA; a level 2
block maps 2 MB, PA[39:21] from the descriptor and PA[20:12] from the VA.

Span
~~~~

The span is the log2 of the translation's size in 4 KB pages:

.. list-table::
   :header-rows: 1

   * - final descriptor
     - span
   * - level 1 block
     - 18, or 22 with the contiguous bit
   * - level 2 block
     - 9, or 13 with the contiguous bit
   * - level 3 page with the contiguous bit
     - 4
   * - level 3 page without it
     - the largest k of 0 to 3 such that the aligned group of 2^k
       descriptors of the line that holds the requested one are all valid
       pages without a fault, with bits [11:0] and [54:48] equal, output
       addresses that rise by one page from the first, and a first output
       address aligned to 2^k pages
   * - fault
     - 0

Latency
-------

With the walker idle (no other walk, no fill, no waiting install, the
response port free), the edges are exact:

.. list-table::
   :header-rows: 1

   * - event
     - edge
   * - request taken
     - E0
   * - first lookup selected
     - E0+1
   * - descriptor of a level that hits registered in the walk slot
     - E0+4 for the first level (the hit latency A = 4)
   * - next level's descriptor, when it hits
     - 4 edges after the previous one (the continuation interval C = 4)
   * - ``rsp_valid`` rises
     - 1 edge after the last descriptor is registered (R = 1)
   * - ``axi_arvalid`` rises for a lookup that misses
     - 4 edges after that lookup was selected (E0+5 for level 0)
   * - descriptor of a fill registered in the walk slot (the wake)
     - F+1, where F is the edge of the line's last R beat
   * - next level's lookup selected after a wake
     - F+2

So a walk that hits at all four levels answers at E0+17, and a walk whose
level 3 line arrives at F answers at F+2.

Under load, every lookup of a new request is selected at E0+1 or E0+2,
so its descriptor is registered within 5 edges of E0 when it hits.
``hit_latency_cycles`` and ``fill_wake_cycles`` in the bench are measured
against these rules.

Throughput
~~~~~~~~~~

The walk cache starts one lookup each cycle. The fill path takes one line
every two cycles with ``axi_rready`` high. While lines stream in, a new
request is taken at most every other cycle.

L2 read manager
---------------

Each table line is one read: ``axi_araddr`` = line address followed by six
zero bits, ``axi_arlen`` = 1, ``axi_arsize`` = 5 (32 bytes),
``axi_arburst`` = 1 (INCR), ``axi_arcache`` and ``axi_arprot`` from the
CTRL register. At most one read is outstanding on each of the eight IDs,
and a line is never requested twice at the same time. The one exception
follows a walk reset alone: a line whose read is still outstanding from
before the reset can be requested again on another ID, and the beats of
the old read are dropped. ``axi_arvalid`` and
the AR fields hold until ``axi_arready``.

The first R beat carries descriptors 0 to 3 and the second descriptors 4
to 7. The beats of one ID arrive in order, and beats of different IDs may
interleave in any way. ``axi_rready`` is high whenever the walk domain is
out of reset, so the walker never stalls the R channel.

An RRESP of SLVERR or DECERR on either beat makes the whole line an error.

Register port
-------------

The register port is a four-phase handshake on ``clk_cfg``. You raise
``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable, and
hold them until ``cfg_ack`` rises. For a read, ``cfg_rdata`` is valid
while ``cfg_ack`` is high. You then lower ``cfg_req``, and the block lowers
``cfg_ack`` at most 8 ``clk_cfg`` edges after ``cfg_req`` is first seen
low. A new request must not be raised before ``cfg_ack`` has been seen
low. With both domains out of reset, ``cfg_ack`` rises at most 8
``clk_cfg`` edges after ``cfg_req`` is first seen high. Accesses take
effect in the walk domain, in the order in which they are made.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - CTRL
     - RW
     - 0x0000_3F07
     - [0] walker enable; [1] cache enable; [2] prefetch enable;
       [11:8] ``axi_arcache``; [14:12] ``axi_arprot``
   * - 0x04
     - CMD
     - W, reads 0
     -
     - write [0] = 1: invalidate-all; write [1] = 1: clear every counter
   * - 0x08
     - STATUS
     - R
     -
     - [0] invalidate-all pending or running; [1] no walk in flight and
       no read outstanding; [12:8] WALK_SLOTS
   * - 0x0C
     - ERROR
     - R, write [31] = 1 clears ERROR and ERROR_ADDR to 0
     - 0
     - [31] valid; [29:28] RRESP of the first beat that failed;
       [26:24] AXI ID; [1:0] line address bits [33:32] (PA[39:38])
   * - 0x10
     - ERROR_ADDR
     - R
     - 0
     - line address bits [31:0] (PA[37:6])
   * - 0x20
     - REQUESTS
     - R
     - 0
     - requests taken
   * - 0x24
     - LOOKUPS
     - R
     - 0
     - lookups selected for walks and prefetch probes (installs and the
       sweep are not counted)
   * - 0x28
     - HITS
     - R
     - 0
     - walk lookups that hit a valid line with a descriptor that does
       not fault
   * - 0x2C
     - MISSES
     - R
     - 0
     - walk lookups that are not hits
   * - 0x30
     - MERGED
     - R
     - 0
     - misses that wait on a read already in flight
   * - 0x34
     - READS
     - R
     - 0
     - AR handshakes, prefetches included
   * - 0x38
     - PREFETCHES
     - R
     - 0
     - AR handshakes of prefetch reads
   * - 0x3C
     - PREFETCH_HITS
     - R
     - 0
     - walk hits on a line that a prefetch installed
   * - 0x40
     - FAULTS
     - R
     - 0
     - responses taken with a fault other than 0
   * - 0x44
     - AXI_ERRORS
     - R
     - 0
     - lines that ended in SLVERR or DECERR

Other addresses, and the unused bits of CTRL, read 0 and ignore writes.
Counters are 32 bits and wrap. The register port serves accesses during
the sweep after a walk reset.
ERROR records the first line that ended in an error after the record was
last cleared; later errors only count.

With the walker enable at 0, no request is taken, and walks already taken
finish. With the cache enable at 0, every lookup misses, no line is
installed and no prefetch probe is made. Turning the cache enable back on
does not clear the cache: run an invalidate-all after it if tables
changed meanwhile. With the prefetch enable at 0, no prefetch probe is
made.

Invalidate-all
~~~~~~~~~~~~~~

Writing CMD[0] = 1 starts an invalidate-all. A request taken at or before
the edge at which the command reaches the walk domain belongs before it.
From that edge ``req_ready`` is low, pending prefetch probes are dropped,
and every walk already taken runs to its response and every read already
issued, prefetches included, runs to its last beat. Then the tags of all
512 lines are cleared, one set each cycle for 256 cycles. STATUS[0] is 1
from the command until the sweep has ended, and ``req_ready`` returns
after it. A walk taken after the command never sees a line that was read
before the command. A second invalidate-all that arrives while one is
pending, draining or sweeping is merged into it, and so is one that
arrives during the sweep after a walk reset. The one exception is a
command in the last cycle of a sweep, which starts another sweep.

Cases where requests meet
-------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two walks need the same line, and it is not cached
     - the first miss issues one read; the other walk waits on it and both
       are woken by the same fill; only one read of the line is issued
   * - a walk looks up a line whose read is in flight
     - it waits on that read (counted in MERGED)
   * - a walk looks up a line in the cycle of its last beat, or while its
       install waits
     - the lookup is repeated after the install; no second read of the
       line is issued while the first is in flight or waiting to install
   * - a walk waits on a read that was issued before the walk was taken,
       and the fill gives a descriptor that faults
     - the walk looks the line up once more, which reads it afresh; a
       fault is reported only from a read issued after the walk was taken
   * - a descriptor that faults is found on a cache hit
     - the lookup counts as a miss, the line is read again and installed
       over the way that held it; a fault is reported only from a fill
   * - two lines complete in consecutive cycles (interleaved beats)
     - both lines wake their walks; a line whose install would be
       overwritten before it is written is not installed
   * - a fill arrives while an invalidate-all drains
     - it wakes its walks and is installed; the sweep that follows clears
       it
   * - an error on the first, the second or both beats
     - every walk waiting on the line gets fault 4 at its level; the line
       is not installed; AXI_ERRORS counts one and ERROR records it if
       empty
   * - two requests with the same tag
     - both are walked, and they are answered in the order of acceptance:
       a younger walk that finishes first holds its response until the
       older one has responded. Walks with different tags are not held
   * - a register access during a walk reset
     - a write whose ``cfg_ack`` rose before the reset took effect is
       cleared with the other registers and never applied again. Any
       other write is applied exactly once after the reset ends, whether
       or not ``cfg_req`` is still high then, and its ``cfg_ack`` can rise
       during the reset. A read is never served again once its
       ``cfg_ack`` has risen, and ``cfg_rdata`` keeps that data. Either
       outcome can occur for a ``cfg_ack`` that rises between the first
       and the third ``clk_walk`` edge after ``rst_walk_n`` falls. This
       holds also when the register port is reset afterwards while you
       still hold ``cfg_req`` high
   * - a register access during a register port reset
     - a write under way when ``rst_cfg_n`` falls may or may not be
       applied; ``cfg_ack`` is low from the fourth ``clk_cfg`` edge
       of the reset, and the next access may start once the reset ends.
       ``cfg_ack`` can still rise at one of the first three edges for an
       access that was under way, so you must ignore it while
       ``rst_cfg_n`` is low. You must hold ``cfg_req`` low from the fall
       of ``rst_cfg_n`` until the reset ends, because a request still high
       then is taken as a new access

Resets
------

Both resets are asynchronous at the pin and act synchronously, and both
clocks must run during either reset. ``clk_cfg`` may stop while no
register access is under way, outside a reset. A reset takes effect at
the third edge of its own clock after its pin falls: at that edge the
reset register is set and ``req_ready``, ``rsp_valid`` and
``axi_rready`` fall, and at the fourth edge every other register,
``cfg_ack`` included, holds its reset value. Handshakes at the first
three edges complete as usual. The reset ends at the third edge after
the pin rises.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - effect
   * - ``rst_walk_n`` alone
     - 4 ``clk_walk`` cycles, and ``rst_walk_n`` stays high for at least
       4 ``clk_walk`` cycles between two walk resets
     - every walk is discarded without a response; counters, ERROR and
       CTRL return to their reset values; the tags are swept after the
       reset (256 cycles), and ``req_ready`` rises 258 edges after the
       reset ends; the register port waits for the walk domain
   * - ``rst_cfg_n`` alone
     - 4 ``clk_cfg`` cycles
     - the register port's own side is cleared; walks go on
   * - both together (power-on)
     - 4 ``clk_cfg`` cycles, both low at once
     - as both above, and the record of reads left outstanding is
       cleared. Any overlap of the two resets, however short, can act as
       power-on, so reset the L2 with it

From the third edge after ``rst_walk_n`` falls until the sweep has ended,
``req_ready`` and ``rsp_valid`` are low, and no new read is issued.
``axi_rready`` is low from that edge until the reset ends. A read whose
``axi_arvalid`` is already high when a walk reset alone takes effect is
held until ``axi_arready``, as AXI requires, and counts as outstanding.
READS and PREFETCHES count that AR handshake only when it comes after the
reset has ended. In either domain, no handshake completes from the fourth
edge of a reset until the domain is ready again, apart from that AR
handshake.

A walk reset alone does not reset the L2, which still returns the reads
issued before it. The walker remembers which IDs are outstanding across
a walk reset alone: after the reset, beats on those IDs are taken and
dropped, and such an ID is not used again before its RLAST. A reset of
both domains together forgets them, so the L2 must be reset with it.
