Interface
=========

launeddas_wbd has three functional interfaces: the slice stream from the ADC
capture block on the west edge, the kick stream to the kicker DAC block on the
east edge, and the chip's register ring on the north edge. A scan interface on
the south edge is used in test only. Everything a host or a neighbour can see
is defined here; the arithmetic behind the kicks is in the specification.

The same RTL is built at two levels, ``launeddas_wbd`` with three modes and
``launeddas_wbd_m4`` with four. Both have the ports, timing, ring frame,
register map and outcomes given here. Where ``MODES`` changes what a host sees
(IDENT, the registers of mode 3 and the upper half of a ``_b`` table word),
both cases are given.

From release 1.7 ``launeddas_wbd`` has two grades, with ``clk_core`` at
120 MHz or at 133 MHz (specification, Grades). The grade changes only the
``clk_core`` period and the times that follow from it, which are given here
for both grades. The ports, pins, register map, IDENT (0x4C23), the latency of
34 cycles, the ring frame and the outcomes are the same at both.
``launeddas_wbd_m4`` has the 120 MHz grade only.

Ports
-----

Every port is synchronous to the clock given in the table. All resets are
active low.

=====================  =====  ====  =========  ===================================================
Port                   Width  Dir   Clock      Meaning
=====================  =====  ====  =========  ===================================================
``clk_core``           1      in               core clock, 120 MHz (8.333 ns) or 133 MHz (7.5 ns)
``rst_core_n``         1      in    async      core reset
``slice_data``         12     in    clk_core   signed slice sample, two's complement
``slice_valid``        1      in    clk_core   high on all 16 cycles of a filled bucket
``slice_bunch_start``  1      in    clk_core   high on the first slice of a filled bucket
``slice_turn_start``   1      in    clk_core   high on the first cycle of bucket slot 0
``slice_set``          4      in    clk_core   basis-set index, read with ``slice_turn_start``
``kick_data``          14     out   clk_core   signed kick slice, zero while ``kick_valid`` is low
``kick_valid``         1      out   clk_core   high on all 16 cycles of a kicked bucket
``kick_bunch_start``   1      out   clk_core   high on the first kick slice of a kicked bucket
``kick_turn_start``    1      out   clk_core   accepted turn marker, delayed by the latency
``clk_ring``           1      in               register ring clock, 20 MHz (50 ns)
``rst_ring_n``         1      in    async      ring reset
``ring_in_data``       8      in    clk_ring   ring bytes from the previous node
``ring_in_frame``      1      in    clk_ring   high on every byte of a frame
``ring_out_data``      8      out   clk_ring   ring bytes to the next node
``ring_out_frame``     1      out   clk_ring   high on every byte of a forwarded frame
``ring_node_id``       4      in    static     this instance's ring address (strap)
``clk_scan``           1      in               scan shift clock, 25 MHz
``scan_mode``          1      in    static     test mode, selects ``clk_scan`` in both domains
``scan_en``            1      in    clk_scan   shift enable
``scan_in``            8      in    clk_scan   scan chain inputs
``scan_out``           8      out   clk_scan   scan chain outputs
=====================  =====  ====  =========  ===================================================

In functional use ``scan_mode``, ``scan_en`` and ``scan_in`` are held low and
``clk_scan`` may be stopped. ``ring_node_id`` must not change while
``rst_ring_n`` is high.

Slice stream
------------

A turn is 64 bucket slots of 16 cycles, 1,024 ``clk_core`` cycles in all. The
stream is continuous: the block counts cycles from the accepted turn marker and
derives the slot (0 to 63) and the slice (0 to 15) from that count.

A slot is *filled* when ``slice_valid`` is high on all 16 of its cycles and
``slice_bunch_start`` is high on slice 0 and low on slices 1 to 15. A slot is
*empty* when both are low on all 16 cycles. Any other pattern is a *broken*
slot: it is treated as empty and sets ``SLOT_FRAMING_ERROR``. Framing is
checked in every slot of an aligned turn, whether or not the turn has a landed
bank.

``slice_set`` is read in the cycle in which a turn marker is accepted, and
selects the basis set (projection and resynthesis) of every bucket of that
turn. At a cycle-counter wrap without a marker the previous set is kept.

Turn markers
~~~~~~~~~~~~

After ``rst_core_n`` the cycle counter is not aligned and every slot is empty.
The first ``slice_turn_start`` seen after the reset is accepted wherever it
comes, and aligns the counter: that cycle is slice 0 of slot 0. From then on a
marker is expected exactly every 1,024 cycles. A marker at any other count is
ignored and sets ``TURN_MARKER_ERROR``: its ``slice_set`` is not read, it gives
no ``kick_turn_start``, and its slot is framed as usual. A turn start (count 0)
without a marker also sets ``TURN_MARKER_ERROR``; the turn runs as usual with
the previous set, but gives no ``kick_turn_start``. The counter keeps its phase
in both cases. ``slice_data`` of empty and broken slots has no effect.

Kick stream
-----------

The kick stream follows the slice stream at a fixed latency of 34 ``clk_core``
edges (283 ns at 120 MHz, 255 ns at 133 MHz), counted from the edge that
samples an input to the edge that drives the matching output. If slice 0 of
bucket *b* is sampled at a rising edge *n*, kick slice 0 of the same bucket is
driven from rising edge *n* + 34, and kick slice *s* from edge *n* + 34 + *s*. The latency is the same for every bucket. It was
33 edges in releases 1.0 to 1.3.

``kick_valid`` is high on the 16 cycles of a bucket when all of these hold:

* the slot was filled (not empty or broken);
* the bucket's turn was tagged with a configuration bank that had landed in
  the core before that turn began (see `Configuration banks`_);
* the cycle counter was aligned when the bucket's slice 0 arrived.

``kick_bunch_start`` is high on kick slice 0 of every bucket with
``kick_valid`` high. ``kick_turn_start`` is high 34 cycles after every accepted
turn marker, whether or not the bucket in slot 0 is kicked. ``kick_data`` is
zero whenever ``kick_valid`` is low. All four outputs are low while the core is
in reset.

Register ring
-------------

Frames
~~~~~~

A frame is exactly four bytes on consecutive ``clk_ring`` cycles with
``ring_in_frame`` high on each. Frames are separated by at least one cycle
with ``ring_in_frame`` low.

====  ===============  ============================================================
Byte  Bits             Meaning
====  ===============  ============================================================
0     [7:4] node       destination ``ring_node_id``
0     [3] ack          set by the addressed node as it forwards the frame
0     [2:0] opcode     ``001`` write, ``010`` read, others reserved (no action)
1     [7:0] address    register address
2     [7:0] data high  write data [15:8]; read data [15:8] after the addressed node
3     [7:0] data low   write data [7:0]; read data [7:0] after the addressed node
====  ===============  ============================================================

Every node forwards every byte with a latency of two ``clk_ring`` cycles:
``ring_out_data`` and ``ring_out_frame`` at rising edge *n* + 2 equal
``ring_in_data`` and ``ring_in_frame`` sampled at edge *n*, except for these
changes in a frame whose node field equals ``ring_node_id``:

* byte 0 leaves with bit 3 set;
* for a read, bytes 2 and 3 leave with the register's value, taken after the
  register address arrives;
* for a write, bytes 2 and 3 leave unchanged.

A write takes effect at the fifth ``clk_ring`` edge after the one that samples
byte 0, the edge after the one that samples ``ring_in_frame`` low. Read data
is the register's value after the edge that samples byte 1, and it replaces
bytes 2 and 3 even when the frame then proves too short or too long, since
those bytes leave before the length is known. A frame that ends early or runs past four bytes
is forwarded as it came (byte 0 still gets its ack bit, and a read its data),
has no effect, and sets ``RING_FRAME_ERROR`` whatever its node field. Reserved opcodes are forwarded with the ack bit and
have no effect. Addresses not listed below read as zero and ignore writes.

Register map
~~~~~~~~~~~~

All registers are 16 bits. Unused bits read as zero. Registers marked *bank*
form the ring configuration bank, which takes effect in the core only through a
commit. Reset values hold after ``rst_ring_n``.

===============  ===========  =======  ====================================================  ==============
Address          Name         Access   Bits                                                  Reset
===============  ===========  =======  ====================================================  ==============
0x00             IDENT        R        [15:8] 0x4C, [7:4] REVISION, [3:0] ``MODES``          0x4C23, 0x4C24
0x01             CONTROL      W        [0] COMMIT                                            0
0x02             STATUS       R/W1C    see below                                             0x0100
0x04             TABLE_DATA0  RW       [15:0] table word bits 15:0                           0
0x05             TABLE_DATA1  RW       [15:0] table word bits 31:16                          0
0x06             TABLE_DATA2  RW       [15:0] table word bits 47:32                          0
0x07             TABLE_WRITE  RW       [9:8] macro, [7:4] set, [3:0] slice; a write starts   0
0x10             PROJ_SHIFT   RW bank  [3:0] projection shift, 0 to 15                       0
0x11             RESYN_SHIFT  RW bank  [3:0] resynthesis shift, 0 to 15                      0
0x20 + 16m + 2t  TAP_RE       RW bank  [11:0] real part of tap *t* of mode *m*, signed       0
0x21 + 16m + 2t  TAP_IM       RW bank  [11:0] imaginary part of tap *t* of mode *m*, signed  0
0x28 + 16m       GAIN         RW bank  [11:0] gain of mode *m*, signed                       0
0x29 + 16m       OFFSET       RW bank  [2:0] d1, [6:4] d2, [10:8] d3 of mode *m*             0
===============  ===========  =======  ====================================================  ==============

Here *m* is 0 to 3 and *t* is 0 to 3. Registers of modes at or above
``MODES`` read as zero and ignore writes. In ``launeddas_wbd`` these are the
registers of mode 3 (0x50 to 0x59), and in ``launeddas_wbd_m4`` every mode
register exists. CONTROL reads as zero.

IDENT is a constant of the level:

====================  =========  ========  ======
Level                 ``MODES``  REVISION  IDENT
====================  =========  ========  ======
``launeddas_wbd``     3          2         0x4C23
``launeddas_wbd_m4``  4          2         0x4C24
====================  =========  ========  ======

A host tells the two blocks apart by bits 3:0. REVISION is 2 from release 1.4
on at both levels. It was 1 in release 1.3 (0x4C13) and 0 in releases 1.0 to
1.2 (0x4C03), and releases before 1.6 have only the three-mode block. A host
reads REVISION to learn whether STATUS has TABLE_LANDED (REVISION 1 or more)
and which kick latency applies (34 cycles from REVISION 2, 33 before).

The table word's macro field selects 0 ``u_proj_basis_a``, 1
``u_proj_basis_b``, 2 ``u_resyn_basis_a``, 3 ``u_resyn_basis_b``. Its layout
is given under `Table words`_.

STATUS
~~~~~~

===  ==================  ======  ===========================================================================
Bit  Name                Kind    Meaning
===  ==================  ======  ===========================================================================
0    COMMIT_BUSY         live    a commit (or the resend after a core reset) has not yet landed
1    TABLE_BUSY          live    a table write has neither landed nor been discarded or aborted
2    BANK_CLEAN          live    the ring bank equals the last commit
3    CORE_IN_RESET       live    the core domain is in reset, as seen in the ring domain
4    KICK_ENABLED        live    the core tags its turns with a landed configuration bank
5    TABLE_LANDED        sticky  a table write landed and its word is in its macro
8    BANK_LOST           sticky  the ring domain was reset; the ring bank holds reset values
9    TABLE_DISCARDED     sticky  a table write addressed the set in use and was discarded
10   TABLE_ABORTED       sticky  a table write was aborted by a core reset, and its word may be in its macro
11   WRITE_REFUSED       sticky  a register write or commit was refused because a transfer was busy
12   RING_FRAME_ERROR    sticky  a frame of the wrong length arrived
13   TURN_MARKER_ERROR   sticky  a turn marker came at the wrong count, or a turn start had none
14   SLOT_FRAMING_ERROR  sticky  a broken slot was seen
15   KICK_CLIPPED        sticky  a kick slice of a kicked bucket was saturated at the resynthesis output
===  ==================  ======  ===========================================================================

KICK_CLIPPED is present from release 1.1. In release 1.0 bit 15 reads zero.
TABLE_LANDED is present from release 1.3. In releases 1.0 to 1.2 bit 5 reads
zero.

Sticky bits are cleared by writing one to them; an event in the same edge as
the clearing write leaves the bit set. Live bits ignore writes. KICK_ENABLED
clears at the ``clk_ring`` edge after CORE_IN_RESET rises and reads zero while
CORE_IN_RESET stays set. BANK_CLEAN is cleared by every
accepted bank write, even of an unchanged value. Writes to IDENT, to unlisted
addresses, to modes at or above ``MODES`` and to CONTROL with bit 0 low are
ignored and never refused. A refused write changes nothing else.

COMMIT_BUSY keeps its value while CORE_IN_RESET is set, and a COMMIT taken then
sets the bit. The resend sets it at the ``clk_ring`` edge after CORE_IN_RESET
falls. A commit that waits for the next turn to take a waiting bank keeps the
bit high until it lands (see `Configuration banks`_).

Bit 3 follows the core's in-reset flag by the third ``clk_ring`` edge after
each change of the flag. The flag rises when ``rst_core_n`` falls and falls at
the third ``clk_core`` edge after ``rst_core_n`` rises. After a ring reset the
bit's synchronizer starts again at the third edge after ``rst_ring_n`` rises.
A core held in reset therefore shows in every read whose byte 1 is sampled at
the fourth edge or later.

Bits 4 and 13 to 15 come from the core in the status word. Each event belongs
to one ``clk_core`` edge:

==================  ==========================================================================
Bit                 Edge of the event
==================  ==========================================================================
KICK_ENABLED        the edge that samples count 0 of a turn (or the marker that aligns the
                    counter) whose tag changes between a landed bank and none
TURN_MARKER_ERROR   the edge that samples a misplaced marker, or count 0 of a turn without one
SLOT_FRAMING_ERROR  the edge that samples the first cycle after the broken slot
KICK_CLIPPED        the edge that drives the clipped slice onto ``kick_data``
==================  ==========================================================================

A kick slice is clipped when its rounded sum round(*K*, RESYN_SHIFT)
(specification, Resynthesis) is above 8191 or below -8192, so that
``kick_data`` carries 8191 or -8192 in its place. A rounded sum of exactly
8191 or -8192 is not clipped. Only slices with ``kick_valid`` high can set the
bit, so empty and broken slots never do, whatever their ``slice_data``. Every
clipped slice is an event, and the slices of one bucket are less than three
``clk_ring`` cycles apart (at most 125 ns at 120 MHz and 112.5 ns at
133 MHz), so they can be reported together.

From eight ``clk_ring`` cycles after both resets have been released, an event
is in STATUS by the eighth rising ``clk_ring`` edge after its ``clk_core``
edge. A read whose byte 1 is sampled at that edge or later shows it. A sticky
bit is set once for each event, so a bit that is cleared by a write taking
effect after that edge stays clear until a new event. Events of one kind less
than three ``clk_ring`` cycles apart can be reported together.

The bound holds at both grades, with ``clk_core`` at 8.333 ns or 7.5 ns and
``clk_ring`` at 50 ns. The core sends a new word as soon as the ring domain
has acknowledged the last one. The acknowledge crosses two ``clk_core``
stages, so the next word is sent more than two ``clk_core`` cycles after the
``clk_ring`` edge that took the last one, and at most three cycles and one
crossing bound after it. With the bound once more it reaches the ring domain
ahead of the next ``clk_ring`` edge. Counted from the edge that took the last
word:

=======  ==============  ===============  ====================  ==================
Grade    Crossing bound  Next word sent   Reaches the ring, at  Before the next
                                          most                  ``clk_ring`` edge
=======  ==============  ===============  ====================  ==================
120 MHz  8.0 ns          16.7 to 33.0 ns  41.0 ns               9.0 ns
133 MHz  7.2 ns          15.0 to 29.7 ns  36.9 ns               13.1 ns
=======  ==============  ===============  ====================  ==================

Words are therefore taken exactly three ``clk_ring`` cycles apart at both
grades.

Each event passes one ``clk_core`` register after its own edge, behind the
west port registers for KICK_ENABLED, TURN_MARKER_ERROR and
SLOT_FRAMING_ERROR and behind the kick port for KICK_CLIPPED. It therefore
joins the first word sent at or after the second ``clk_core`` edge after its
own. In the worst case the event just misses a word sent one ``clk_core``
cycle after its edge, and travels in the next one. Since words leave more than
two ``clk_core`` cycles after a ``clk_ring`` edge, no ``clk_ring`` edge falls
between the event edge and the word that misses it, and the count is the same
for every bit. Counted in ``clk_ring`` edges after the event edge:

====  ================================================================
Edge  Step
====  ================================================================
1     first synchronizer stage takes the word that missed the event
2     second stage
3     word taken and acknowledged
4     first stage takes the next word, which carries the event
5     second stage
6     word taken
7     event registers and KICK_ENABLED updated
8     sticky bit set
====  ================================================================

Resets and the core's events
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sticky bits are held in the ring domain. A core reset alone therefore
leaves bits 13 to 15 as they were, and a read in the first ``clk_ring`` cycle
after ``rst_core_n`` rises still shows them. A ring reset alone returns them to
zero with the rest of STATUS. A read whose byte 0 is sampled at the third or
fourth ``clk_ring`` edge after ``rst_ring_n`` rises, the first that the node can
take, shows the reset value 0x0100, with CORE_IN_RESET set if the core is in
reset. KICK_ENABLED returns with the first status word after the release.

An event is *pending* from its ``clk_core`` edge until its sticky bit is set.
Either reset can meet a pending event, and each one leaves the event shown at
most once:

* ``rst_core_n`` falls while the event is pending. The core's status word is
  cleared with the reset, so the event is lost unless the ring domain has
  already taken the word that carries it. It is always lost when the reset
  falls before the second rising ``clk_core`` edge after the event's edge. If
  it is not lost, it is in STATUS by the usual bound (the eighth ``clk_ring``
  edge), never later.
* ``rst_ring_n`` falls while the event is pending. The event is either in
  STATUS by the tenth rising ``clk_ring`` edge after ``rst_ring_n`` rises, or
  lost. It can be lost because the reset returns the acknowledge toggle to
  zero, which the core can take as the acknowledge of a word that the ring
  domain never took.
* The event's ``clk_core`` edge comes while ``rst_ring_n`` is low. The core
  keeps it, and it is in STATUS by the tenth rising ``clk_ring`` edge after
  ``rst_ring_n`` rises.
* The event is already in STATUS when ``rst_ring_n`` falls. It is cleared
  with the reset and does not show again.

As with the usual bound, a read whose byte 1 is sampled at the tenth edge or
later shows the bit.

Configuration banks
-------------------

The host writes the bank registers in the ring node, then writes CONTROL.COMMIT.
The node sends the whole ring bank to the core, which writes it into whichever
of its two banks no bucket in flight uses. The bank has *landed* when that
write is complete; COMMIT_BUSY then falls. The first bucket of the next turn
takes the most recently landed bank, and so do all later buckets until another
commit lands. A commit that reaches the core while the free bank is still in
use by buckets of the previous turn waits until they have left the pipeline.

A landed bank that the next turn has not yet taken is *waiting*. A commit is
written over a waiting bank only if it lands at or before the ``clk_core``
edge that samples count 0 of that turn, that is, if its request reaches the
core (the second synchronizer stage) at least six edges before it. A later
commit waits with COMMIT_BUSY high: the next turn takes the waiting bank, and
the commit is written into the other bank once the buckets of the turn before
have left the pipeline, for the turn after. Before the first accepted turn
marker no bucket is in flight, and a commit is written into the bank that is
not waiting.

The core captures the payload and commits it only if the ring domain has not
been reset while it was captured: it holds the captured bank back for four
``clk_core`` edges and drops it if the synchronized ring in-reset flag rises in
that time. Three edges cover a two-stage synchronizer whose first stage goes
metastable, and the fourth covers the bound on the flag's own path, 8.0 ns at
120 MHz and 7.2 ns at 133 MHz, which is under one ``clk_core`` period at
either grade. A table word is held back in the same way before it is offered
to the macro.

The captured payload is written into the free bank at once, so a commit that
is dropped during its hold has already overwritten that bank. The bank is then
marked as not landed. If it held a commit that landed earlier in the same
turn, that commit is lost too, and the next turn keeps the bank in use. This
can happen only with a ring reset, after which the host must write and commit
the bank again anyway (BANK_LOST).

Table writes
------------

The host writes TABLE_DATA0 to TABLE_DATA2, then TABLE_WRITE. The word is sent
to the core and written into the selected macro at an edge at which that
macro's pair has no read. A macro pair is the two projection macros or the two
resynthesis macros.

The projection pair reads from slice 0 of every slot whose slice 0 has
``slice_valid`` and ``slice_bunch_start`` high. It reads to slice 15, or in a
broken slot to the slice after the one at which the framing breaks. The
resynthesis pair reads for kicked buckets only. Neither pair reads in a turn
without a landed bank.

The *set in use* by a pair is the set tagged on a bucket, filled or empty,
while that bucket can still read it. Buckets are tagged from the first
accepted turn marker after a core reset, and before that marker no set is in
use. Edges are counted from the edge that samples the bucket's slice 0 (edge
0), and a word is said to land at the edge at which its macro writes it:

===========  =====================  ============================
Pair         Reads of the bucket    Set in use for words landing
===========  =====================  ============================
projection   edges 2 to 17          at edges 2 to 17
resynthesis  edges 30 to 45         at edges 3 to 45
===========  =====================  ============================

A write whose set is in use at the edge at which it would land is discarded
and sets TABLE_DISCARDED. A write waits while its pair reads, so every turn
needs at least one empty slot for writes to land without waiting for the next
one.

A set that a turn marker switches to therefore comes into use by the
projection pair at edge 2 of bucket 0, its first read. A word for that set
that lands at edge 1 or earlier is kept, and one that would land at edge 2 or
later is discarded. For the resynthesis pair the set comes into use at edge 3,
and a word that lands at edge 2 is complete 28 edges before that pair's first
read of the bucket.

TABLE_BUSY falls when the ring node has the core's decision, and in the same
``clk_ring`` edge TABLE_LANDED or TABLE_DISCARDED is set. A read that shows
TABLE_BUSY clear therefore shows the outcome too. The outcomes are these:

* TABLE_LANDED means that the word is in its macro.
* TABLE_DISCARDED means that it is not.
* TABLE_ABORTED, or a ring reset while TABLE_BUSY is set, means that the word
  may or may not have landed, and the host writes it again.

Both open cases come from resets. A core reset after the macro write but
before the ring node has seen the acknowledge returns the acknowledge to zero,
so the node sets TABLE_ABORTED for a word that was written. A ring reset
clears STATUS at once, while the core withdraws a waiting word only when it
sees the ring's in-reset flag, so the word can still land in between.

Table words
~~~~~~~~~~~

A table word holds the basis of one slice of one set for two modes, 12 bits
signed each, Re then Im of the lower mode from bit 0 upwards and then the
upper mode. TABLE_WRITE gives the set in bits 7:4 and the slice (for the
resynthesis pair, the kick slice) in bits 3:0.

=====  ==========================  ==========================
Bits   Macros 0 and 2 (``_a``)     Macros 1 and 3 (``_b``)
=====  ==========================  ==========================
11:0   Re, mode 0                  Re, mode 2
23:12  Im, mode 0                  Im, mode 2
35:24  Re, mode 1                  Re, mode 3
47:36  Im, mode 1                  Im, mode 3
=====  ==========================  ==========================

The layout and the addresses are the same at both levels, so the same words
can be loaded into either block:

* In ``launeddas_wbd_m4`` every bit of a word is stored, at its own macro
  address {set, slice}, and the ``_b`` macros are read at every slice like the
  ``_a`` macros.
* In ``launeddas_wbd`` bits 47:24 of a ``_b`` word (mode 3) are ignored. The
  block keeps mode 2 of slices 2\ *j* and 2\ *j* + 1 in one macro word
  (specification, Paired slices), which a host does not see. Each table word
  still lands, is discarded or is aborted on its own.

A table write to a ``_b`` macro meets the reads as one to an ``_a`` macro
does. The pair's read request covers the odd slices too, at both levels, so
the windows and outcomes of this section hold in both blocks.

No ring request reaches the history macros. A history word at address {turn
slot, bucket} holds the amplitudes of two modes, 16 bits each in the same
order, modes 0 and 1 in ``u_history_a`` and modes 2 and 3 in
``u_history_b``. Every bucket of an aligned turn writes both macros at one
edge with the same address, with zero amplitudes for an empty slot. In
``launeddas_wbd`` bits 63:32 of ``u_history_b`` are written as zero. The
history reads of a bucket go to ``u_history_a`` for modes 0 and 1 and to
``u_history_b`` for modes 2 and 3, so at four modes each macro takes up to six
reads per slot. The write and the reads come from different slot positions
(specification, MAC schedule), so they never meet at either level.

Outcomes where requests meet
----------------------------

==============================================================  =================================================================================================
Case                                                            Outcome
==============================================================  =================================================================================================
Bank register write while COMMIT_BUSY                           refused, WRITE_REFUSED set, ring bank unchanged
COMMIT while COMMIT_BUSY                                        refused, WRITE_REFUSED set
TABLE_DATA or TABLE_WRITE write while TABLE_BUSY                refused, WRITE_REFUSED set
Write that takes effect as COMMIT_BUSY or TABLE_BUSY falls      as while the bit is high (refused, WRITE_REFUSED set)
Table write to the set in use                                   discarded, TABLE_DISCARDED set, TABLE_BUSY falls
Table write to another set while the pair reads                 waits for an edge without a read, then lands
Table write to the set that a turn marker switches to           lands by edge 1 (projection) or 2 (resynthesis), else discarded
Commit while the core's free bank is in use                     waits; COMMIT_BUSY stays high
Two commits land in one turn                                    the next turn takes the second
Commit that would land after a waiting bank's turn begins       waits; the next turn takes the waiting bank, the turn after the commit
Commit and table write together                                 independent; either may land first
Table words for slices 2\ *j* and 2\ *j* + 1 of one ``_b`` set  neither changes the other, in either order
``_b`` table word with bits 47:24 set                           mode 3 stored in ``launeddas_wbd_m4``, ignored in ``launeddas_wbd``
Write to a mode 3 register                                      taken like any bank write in ``launeddas_wbd_m4``, ignored and never refused in ``launeddas_wbd``
History write and history read                                  never in one cycle, at either level
COMMIT while the core is in reset                               taken; the bank is sent once the core leaves reset
Table write while the core is in reset                          aborted at once, TABLE_ABORTED set
``rst_core_n`` during a commit                                  the commit is dropped and sent again after the reset
``rst_core_n`` during a table write                             aborted, TABLE_ABORTED set, the word may have landed
``rst_ring_n`` during a commit                                  dropped unless the core has already landed it
``rst_ring_n`` during a table write                             no outcome bit, the word may or may not have landed
``rst_ring_n`` in a commit's hold after another has landed      both are lost; the next turn keeps the bank in use
``rst_core_n`` while a core event is pending                    lost, or in STATUS by the bound (see STATUS)
``rst_ring_n`` while a core event is pending                    lost, or in STATUS once after the release (see STATUS)
STATUS clear and an event in the same ``clk_ring`` edge         the bit stays set
Core leaves reset with BANK_CLEAN set                           the ring bank is sent again; kicks resume after it lands
Core leaves reset with BANK_CLEAN clear                         nothing is sent; no kicks until the host commits
Ring leaves reset                                               the core keeps its banks and kicks on; BANK_LOST set
Frame shorter or longer than four bytes                         forwarded, no effect, RING_FRAME_ERROR set
Frame arrives within two edges of the ring's reset release      not parsed or forwarded (see `Resets`_)
Slot with broken framing                                        treated as empty, SLOT_FRAMING_ERROR set
Turn marker at the wrong count                                  ignored, TURN_MARKER_ERROR set, phase kept
==============================================================  =================================================================================================

Resets
------

Each reset is asserted asynchronously and released inside the block after two
rising edges of its own clock. Inputs of a domain are taken from the third
rising edge after its reset pin rises.

==============  ==============================  ======================================================================================================
Reset           Minimum low time                Reason
==============  ==============================  ======================================================================================================
``rst_core_n``  4 ``clk_ring`` cycles (200 ns)  the ring node must see the core's in-reset flag
``rst_ring_n``  4 ``clk_ring`` cycles (200 ns)  the ring output registers clear at a ``clk_ring`` edge, and the core must see the ring's in-reset flag
==============  ==============================  ======================================================================================================

Both minimums are counted in ``clk_ring`` cycles, so they are the same at both
grades (24 ``clk_core`` cycles at 120 MHz, 26.7 at 133 MHz).

Core reset alone
  The kick outputs go low, and kicks and turn starts still in the pipeline are
  dropped. The core's banks, history credit, alignment and status word are
  cleared, which can lose a pending event (see STATUS). The sticky bits of
  STATUS are kept. The ring node aborts any transfer, and when the core's
  in-reset flag falls it sends its bank again if BANK_CLEAN is set.
  Kicks resume on the first turn that begins after that bank has landed and
  after the first accepted turn marker.

Ring reset alone
  ``ring_out_frame`` and ``ring_out_data`` go low at the next ``clk_ring`` edge
  and stay low in reset. A frame passing at that time is cut short at a clock
  edge. The ring bank, table staging and status return to reset values and
  BANK_LOST is set. The core keeps running with its landed banks, and its
  events from the reset on are reported after the release (see STATUS). A
  table word that the core lands before it sees the ring's in-reset flag stays
  in its macro, with no outcome bit in STATUS (see `Table writes`_).
  After the release the node forwards and parses nothing until it has seen
  ``ring_in_frame`` low, so it never starts inside a frame. It takes that low
  level from the second edge after ``rst_ring_n`` rises, so a frame whose byte
  0 is sampled at the third edge is parsed and forwarded.

Both resets
  Both domains return to reset values. Kicks resume only after the host has
  written and committed a bank.

Scan
----

``scan_mode`` high selects ``clk_scan`` as the clock of both domains and holds
both internal resets inactive. With ``scan_en`` high every flip-flop shifts
from ``scan_in[i]`` to ``scan_out[i]`` along chain *i*, one place per rising
``clk_scan`` edge. A bit driven on ``scan_in[i]`` before edge *n* appears on
``scan_out[i]`` after edge *n* + *L* - 1, where *L* is the length of chain *i*.

===== ============== =============== ====== ========================
Chain Input          Output          Domain Clock in functional use
===== ============== =============== ====== ========================
0     ``scan_in[0]`` ``scan_out[0]`` core   ``clk_core``
1     ``scan_in[1]`` ``scan_out[1]`` core   ``clk_core``
2     ``scan_in[2]`` ``scan_out[2]`` core   ``clk_core``
3     ``scan_in[3]`` ``scan_out[3]`` core   ``clk_core``
4     ``scan_in[4]`` ``scan_out[4]`` core   ``clk_core``
5     ``scan_in[5]`` ``scan_out[5]`` core   ``clk_core``
6     ``scan_in[6]`` ``scan_out[6]`` ring   ``clk_ring``
7     ``scan_in[7]`` ``scan_out[7]`` ring   ``clk_ring``
===== ============== =============== ====== ========================

Each domain's flops are split over its own chains within 10% of each other,
with the flops behind one clock gate on one chain, so chains of one domain can
differ by a few flops. The flop counts and the longest chain are given in the
specification (Scan chains, and Four-mode derivative for ``launeddas_wbd_m4``),
and the stitch report of each build gives the lengths that its scan shift test
uses.

In functional mode each ``scan_out`` is driven by the last flop of its chain.
That flop is known after reset, so ``scan_out`` is never unknown once the
domain's reset has been released. Note that ``scan_out[6]`` follows
``clk_ring`` from release 1.2 on. It followed ``clk_core`` in releases 1.0 and
1.1. Spare flops are on no chain, and from release 1.4 TABLE_LANDED is on chain
6 or 7 with the other ring flops. In the RTL the chains are not yet stitched
and ``scan_out`` is tied low.
