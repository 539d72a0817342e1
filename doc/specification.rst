launeddas_wbd specification
===========================

launeddas_wbd is the head-tail mode feedback processor of a wideband transverse
damper. The damper's processor chip holds two copies, one per transverse plane.
Each copy takes the bunch slices from the ADC capture block on its west edge,
measures ``MODES`` head-tail mode amplitudes per bunch, filters them turn by
turn, and streams kick slices to the kicker DAC block on its east edge. It is
a flat block in IHP SG13G2 with six SRAM macros, clocked at 120 MHz. Two
levels are hardened from the same RTL: ``launeddas_wbd`` with three modes and
``launeddas_wbd_m4`` with four (see `Four-mode derivative`_). From release 1.7
``launeddas_wbd`` also has a 133 MHz grade, signed off on the same database
(see `Grades`_).

Ports, registers, the ring frame and the outcome of every meeting of requests
are in the interface notes. This document gives the function, arithmetic,
pipeline, memories, clocks and grades, clock gating, floorplan, power grid,
spare cells, the four-mode derivative and the ECO procedure.

Function
--------

A turn has 64 bucket slots. A filled slot carries one bunch as 16 slices
*s*\ :sub:`k` (12-bit signed, *k* = 0 to 15). For every filled bucket *b* of
turn *n* and every mode *m* the block computes:

1. the mode amplitude *a*\ :sub:`m`\ [*n*, *b*], projected on the basis set
   of the turn;
2. the filtered amplitude, a four-tap complex FIR over turns with taps at
   programmable turn offsets, times a real gain;
3. 16 kick slices, the sum over modes of the filtered amplitudes projected back
   on the resynthesis basis.

``MODES`` is a parameter of 2 to 4. The register map and the macros are the
same for every value. Trial synthesis on the slow library, before scan and
buffering, gave 23,879 cells with two modes, 30,681 with three and 37,209 with
four. Three modes come nearest the planned 31,000 placed cells, so the base
level ``launeddas_wbd`` sets ``MODES`` to 3. The derivative
``launeddas_wbd_m4`` sets it to 4, and its first synthesis gave a scan netlist
of 33,744 cells and 564,160 um2, against 28,837 cells and 468,436 um2 at three
modes (run synth-m4-01). With fewer than four modes the upper mode fields of
the ``_b`` basis and history words are unused.

Arithmetic
----------

All values are two's complement. *Round* and *saturate* are defined once:

* round(*x*, *r*) = floor((*x* + 2\ :sup:`r-1`) / 2\ :sup:`r`) for *r* > 0,
  and *x* for *r* = 0 (round half up, an arithmetic shift after the add);
* sat\ :sub:`N`\ (*x*) clamps *x* to [-2\ :sup:`N-1`, 2\ :sup:`N-1` - 1].

The sums below are exact at the widths given; no intermediate value wraps.

Projection
~~~~~~~~~~

The projection basis *p*\ (*q*, *k*, *m*) is complex with 12-bit parts, for set
*q*, slice *k* and mode *m*. For each part (real and imaginary) one lane forms

   *A* = sum over *k* of *s*\ :sub:`k` x *p*\ (*q*, *k*, *m*)

Each product is at most 2\ :sup:`22` in magnitude, so the sum of 16 is at most
2\ :sup:`26` and the 28-bit accumulator cannot overflow. The stored amplitude is

   *a*\ :sub:`m` = sat\ :sub:`16`\ (round(*A*, PROJ_SHIFT))

per part. An empty or broken slot gives *a*\ :sub:`m` = 0.

Filter
~~~~~~

Tap *t* of mode *m* is *h*\ (*m*, *t*), complex with 12-bit parts (1.0 is
2048). Tap 0 takes the current turn. Taps 1 to 3 take turn *n* - *d*\ (*m*,
*t*), with the offset *d* from OFFSET (1 to 7). An offset of 0 switches the tap
off. A tap also reads zero when *d* exceeds the bucket's history credit *c*
(see `History credit`_). The complex product of a 16-bit amplitude and a
12-bit tap has parts of up to 2\ :sup:`27` in magnitude (29 bits signed, reached
at *h* = -2048 - 2048j and *a* = -32768 - 32768j), and the sum over four taps
fits the 32-bit accumulator:

   *F* = sum over *t* of *h*\ (*m*, *t*) x *a*\ :sub:`m`\ [*n* - *d*\ (*m*, *t*)]

   *f*\ :sub:`m` = sat\ :sub:`16`\ (round(*F*, 11))

   *y*\ :sub:`m` = sat\ :sub:`16`\ (round(*g*\ :sub:`m` x *f*\ :sub:`m`, 8))

per part, where *g*\ :sub:`m` is the 12-bit signed GAIN (1.0 is 256) and the
complex product is (Re *h* Re *a* - Im *h* Im *a*) + j (Re *h* Im *a* + Im *h*
Re *a*).

Resynthesis
~~~~~~~~~~~

The resynthesis basis *r*\ (*q*, *s*, *m*) is complex with 12-bit parts. Kick
slice *s* of the bucket is

   *K* = sum over *m* of (Re *y*\ :sub:`m` Re *r*\ (*q*, *s*, *m*) - Im *y*\ :sub:`m` Im *r*\ (*q*, *s*, *m*))

   *kick*\ :sub:`s` = sat\ :sub:`14`\ (round(*K*, RESYN_SHIFT))

Each product fits 28 bits and the sum of eight fits 31.

A slice of a kicked bucket whose rounded sum lies outside
[-2\ :sup:`13`, 2\ :sup:`13` - 1], so that sat\ :sub:`14` changes it, is a
clipped kick. It sets KICK_CLIPPED (STATUS bit 15) through the status word, as
the marker and framing errors do. An empty bucket gives no kick and never sets
it. The flag does not round. It compares the adder tree register with a
threshold pair chosen by the bucket's RESYN_SHIFT (*r*, held in ``kick_shift``,
see `Bucket tag`_):

   *K* >= 2\ :sup:`r+13` - 2\ :sup:`r-1` or *K* < -2\ :sup:`r+13` - 2\ :sup:`r-1`

with no half term for *r* = 0. This is the same test as the rounded compare
for every shift, and it needs neither shifter nor adder. The compare is
registered with the kick slice, beside the kick registers, and the event is
registered once more before it crosses to the status logic by the ring node
(see `Pipeline and latency`_). The STATUS bound of the interface notes has
room for two such stages at either grade, and one is used. KICK_CLIPPED came
in release 1.1 as an ECO on the routed release 1.0 database (see `Functional
ECO`_), and is part of the RTL from release 1.2.

History credit
~~~~~~~~~~~~~~

A turn is *valid* when the cycle counter was aligned at its start and it was
tagged with a landed configuration bank. The credit *c* of a turn is the number
of consecutive valid turns directly before it, at most 7. The first valid turn
after a core reset has *c* = 0, so its taps 1 to 3 read zero. Buckets of a turn
that is not valid are empty: they give no kick, write zero amplitudes and earn
no credit. This keeps amplitudes projected with reset values out of the
history. An aligned turn that is not valid sets the credit of the next turn to
0. A turn that starts without a marker is still valid and earns credit.

A history tap reads the amplitude as it was stored in turn *n* - *d*, that is
projected with that turn's set and PROJ_SHIFT. Taps, gains, offsets, the
resynthesis set and RESYN_SHIFT come from the bucket's own tag. The credit
belongs to the turn, so bucket 63 keeps its turn's credit while its work runs
into the next turn. Tap 0 is always on, and two taps with the same offset read
the same history value.

Pipeline and latency
--------------------

Edges are counted from the rising edge at which slice 0 of bucket *b* is
captured in the west port register (edge 0).

Every ``slice_*`` input goes straight to a port register, with no logic in
front of it. The cycle counter, the marker check, the set register and the tag
take the port registers. The framing check lags the tag by one edge, so
``slice_valid`` and ``slice_bunch_start`` have a second register beside the
data's, and each slice stays with its own framing. That takes 19 flops more
than release 1.3 had: the port registers of ``slice_turn_start`` and
``slice_set`` (5), the second stage of valid and bunch start (2) and of the
data (12). None of them shares its D, clock and reset with another register,
since synthesis would merge the two.

==========================================================  ============================================
Step                                                        Edge
==========================================================  ============================================
slice 0 captured in the port registers                      0
bucket tag formed (``tag0``)                                1
slice *k* and its framing in the second stage               *k* + 1
basis address for slice *k* registered                      *k* + 1
basis macro read of slice *k*                               *k* + 2 (``_b`` with three modes: even *k*)
coefficient and slice registered at the lane                *k* + 3
lane product registered                                     *k* + 4
product accumulated (slice 15 last)                         *k* + 5 (20)
bucket in ``tag1``, projection shift in ``rounding_shift``  17
amplitudes rounded into the amplitude register              21
current-turn MAC operands, modes 0 to 3                     21 to 24
history write of bucket *b* (macro edge)                    22
history MAC operands (12)                                   9 to 20
MAC sum of mode *m* complete                                23 + *m*
filtered amplitude *f*\ :sub:`m` and its gain registered    24 + *m*
gain product registered                                     25 + *m*
gained amplitude *y*\ :sub:`m` registered                   26 + *m* (29 for mode 3)
resynthesis address for kick slice *s* registered           29 + *s*
resynthesis macro read                                      30 + *s* (``_b`` with three modes: even *s*)
resynthesis operands loaded (whole bucket)                  31
coefficient registered                                      31 + *s*
resynthesis products registered                             32 + *s*
bucket in ``tag2``, resynthesis shift in ``kick_shift``     33
adder tree registered                                       33 + *s*
kick slice *s* in the east port register                    34 + *s*
clip flag of slice *s* registered                           34 + *s*
clip event registered for the status word                   35 + *s*
==========================================================  ============================================

With three modes an odd slice takes the upper half of the ``_b`` word read for
the slice before it (see `Paired slices`_).

The latency from slice 0 in to kick slice 0 out is 34 cycles for every
bucket, against the limit of 40. That is 283 ns at 120 MHz and 255 ns at
133 MHz. It was 33 cycles in releases 1.0 to 1.3, before the port registers.
The east framing outputs are the input framing delayed by the same 34 cycles.
The six spare cycles are kept as a reserve for a stage that placed timing may
demand. The 133 MHz grade keeps 34 cycles. Its timing fixes are the field
registers of `Bucket tag`_, which load ahead of their use and add no stage.

Every schedule of the block (basis reads, table-write decisions, history reads
and writes, MAC issues, bank commits, the sets in use and the buckets in
flight) is taken from the slot position and the tags. Both follow the port
registers, so the schedules keep their relations to each other and to the
stream.

MAC schedule
~~~~~~~~~~~~

One complex multiply-accumulate unit (four 16 x 12 multipliers) serves every
mode, so it must take exactly 16 issues in every 16-cycle slot. An issue is
counted at the edge that loads the MAC operand register. Slot edges are
counted like bucket edges, from the capture of the slot's slice 0, and run
past 15 into the next slot. At slot edges 5 to 8 the unit takes the
current-turn MACs of the previous bucket (its edges 21 to 24). At slot edges 9
to 20 it takes the 12 history MACs of the current bucket, in the order mode 0
taps 1 to 3, mode 1 taps 1 to 3, and so on. Their history addresses are
registered at edges 7 to 18 and read at macro edges 8 to 19.

The history pair is therefore read at slot edges 8 to 19, written at slot edge
6 (the previous bucket's edge 22), and idle at 4, 5 and 7. The write and the
reads come from disjoint slot positions in ``mode_filter``, so no history
write meets a read. Both macros of the pair are read with the same address,
and a mode multiplexer selects the amplitude of the mode at issue.

Each mode has one partial sum. The tap 1 product of mode *m* starts it at edge
11 + 3\ *m* of a bucket, the current-turn product completes it at edge
23 + *m*, and the filter takes it at the next edge. The next bucket starts it
again at edge 27 + 3\ *m* of the first, so one sum register per mode is
enough.

Bucket tag
~~~~~~~~~~

Every bucket gets a tag at edge 1, formed from slice 0 in the port registers:
the turn slot (turn number modulo 8), the basis set, the configuration bank,
the history credit, and the filled, valid-turn and turn-marker bits. It moves
from ``tag0`` to ``tag1`` at edge 17 and to ``tag2`` at edge 33. The tag
travels with the bucket's data, and every stage takes its history slot, set,
taps, gains and shifts from the tag, directly or through the field registers
below, never from a live counter or register.
Bucket 63 starts at turn cycle 1008, so its history reads, MACs and kicks run
into the next turn, which may already use another set and bank.

The bank bit of ``tag1`` is held in ``tag1_bank``, a register of its own,
for the tag pipeline and the history requests. The bank of a bucket is known
from its tag long before the arithmetic uses it, so every field that the bank
selects for the arithmetic is taken out of the bank into a register ahead of
its use. No bank bit then drives a bank multiplexer into a shifter or a
multiplier:

=====================  =================  ====  ======================  ===================================  ===============================
Register               Unit               Bits  Loaded at               Value                                Assertion
=====================  =================  ====  ======================  ===================================  ===============================
``rounding_shift[m]``  ``u_projection``   4     edge 17 (``tag_load``)  PROJ_SHIFT of the bank of ``tag0``   ``rounding_shift_follows_bank``
``filter_gain``        ``u_mode_filter``  12    edge 24 + *m*           GAIN of mode *m*, bank of ``tag1``   ``filter_gain_follows_bank``
``kick_shift``         ``u_resynthesis``  4     edge 33 (``tag_load``)  RESYN_SHIFT of the bank of ``tag1``  ``kick_shift_follows_bank``
=====================  =================  ====  ======================  ===================================  ===============================

``rounding_shift`` has one copy per mode for that mode's two projection lanes
(real and imaginary part), so that each copy can be placed by its own lanes.
The amplitude register rounds with it at edge 21. ``filter_gain`` loads with
the filtered amplitude of its mode, and the gain product takes it one edge
later, at 25 + *m*. The kick rounding and the clip compare take ``kick_shift``
for all 16 kick slices of the bucket. A field cannot change while it is used,
because a bank is in use from the ``tag_load`` that forms its bucket's tag
until the bucket leaves ``tag2``, and no commit is written into a bank in use
(see `Configuration banks`_). Each assertion holds its register to the bank
field that it replaces whenever an active bucket uses it, outside test mode.
In shift mode the clock gates are open and both banks take the ring bank at
every edge.

The copies of ``rounding_shift`` share D, clock and reset, so synthesis would
merge them. It keeps them and ``tag1_bank`` by name (``keep_registers`` in
the flow settings), counts them in ``copies.rpt`` and stops unless every one
of them survives. Releases 1.4 to 1.6 held copies of the bank bit itself
instead, ``tag1_bank_rounding`` and ``tag1_bank_gain`` (one of each per mode),
and selected the shift and the gain from them inside the units. Taken
0.833 ns shorter, route-10's worst setup classes start at those copies, at
the bank's projection shift or at ``filter_mode`` and pass a bank multiplexer
into arithmetic, and at 7.5 ns they fall below zero. Release 1.7 therefore
replaces the copies with the registers above.

The clear of the projection accumulators is a register too,
``accumulate_clear`` in ``u_projection``. It loads from the next slot position
and so equals ``slot_position`` = 3 at every edge (assertion
``clear_at_position_3``), and it reaches the 28-bit accumulators of every lane
with no compare in front of it.

At the slow corner with the flow's extraction (``scripts/grade_timing.tcl``),
the classes that start at these fields or at the clear have this setup slack,
on route-10 with the copies (run grade-133-01) and on route-11 with the
registers, in ns:

==========================  ================  ================  ==================
Class                       route-10, 7.5 ns  route-11, 7.5 ns  route-11, 8.333 ns
==========================  ================  ================  ==================
mode filter operands        -0.409            +0.403            +1.236
amplitude register          -0.115            +0.566            +1.399
gain registers              -0.161            +0.730            +1.563
projection lane accumulate  -0.012            +0.959            +1.792
kick data                   +0.078            +0.753            +1.586
==========================  ================  ================  ==================

On route-11 the operands are set by the history read into them, +0.403 ns
from ``u_history_a`` at 7.5 ns (see `Clock-skew schedule`_), and the paths
from the field registers start at +0.566 ns (``rounding_shift``) and
+0.730 ns (``filter_gain``).

The framing check compares each slice in the second stage with ``tag0``, one
edge behind the tag, so the filled bit formed from slice 0 is final only when
slice 15 has been checked, as the tag moves to ``tag1`` at edge 17. A slot
whose framing breaks is cleared to empty by then, before the amplitude
register loads at edge 21, so it writes zeros and gives no kick.

Configuration banks
~~~~~~~~~~~~~~~~~~~

The core holds two configuration banks of PROJ_SHIFT, RESYN_SHIFT and, per
mode, the four taps, the gain and the three offsets (476 bits, of which 359
are used with three modes). A commit is written into the bank that no bucket
in flight uses. The next turn's first bucket takes it. A bucket is in flight
from the capture of its slice 0 in the port registers (edge 0) to its last
kick slice (edge 49).

A landed bank that the next turn has not yet taken is *waiting*. The bank
handshake writes the other bank once no bucket in flight names it, and before
the first accepted turn marker, when nothing is in flight, that is the active
bank. It writes over the waiting bank only while ``turn_open`` is set, because
the target is withdrawn (not landed) at the edge that starts the capture and
lands five edges later, and a turn that chose its bank in that time would
fall back to the bank that both commits replaced. ``turn_open`` is a register
in ``u_slice_input``, set while the stream is aligned and the position is at
most 1017. A capture that starts while it is set lands at or before the edge
at which position 1023 chooses the next turn's bank (interface notes,
Configuration banks).

Each bank is held in three registers, one per destination unit:
``g_bank[b].projection_shift`` (bits 3:0, the projection lanes in the west),
``g_bank[b].modes`` (bits 358:8, the mode filter in the middle) and
``g_bank[b].resynthesis_shift`` (bits 7:4, the resynthesis lanes in the east).
Each register has its own clock gate (see `Clock gating`_).

Memories
--------

All six memories are single-port IHP macros behind wrappers (``ram_256x48``,
``ram_512x64``). BIST inputs are tied inactive and A_DLY is tied to 1. A_BM is
tied high on every macro but the two upper basis macros, which with three
modes write half words (see `Paired slices`_). A wrapper never asserts A_WEN
together with A_REN, so no access is a write-through. The read and write
registers that drive A_MEN, A_WEN and A_REN are in the wrapper and take a
synchronous reset. A_MEN is the OR of the two, so a cycle with neither is a
no operation.

The address registers are in the wrapper too and take no reset. A core reset
is asserted asynchronously, so it can reach the flops of one wrapper at
different edges, and an address register with a reset could send a write to
the reset address. A basis wrapper registers the read and the write address
apart, and A_ADDR takes the write address while the write register is set. The
write address comes from the table word register, which no reset clears, so a
table write that meets a core reset lands at its own address or not at all.
Synthesis merges address registers with equal inputs: the two projection
macros share one read address register, as do the two resynthesis macros, and
all four share the write address. The history address comes from the tag
pipeline, which the reset clears, so a history write that meets a core reset
can land in another turn slot. No turn reads that slot, because the first
valid turn after the reset has no credit (see `History credit`_).

=======================  ===============================  ========================  ==================================
Instances                Macro                            Address                   Word
=======================  ===============================  ========================  ==================================
``u_proj_basis_a, _b``   RM_IHPSG13_1P_256x48_c2_bm_bist  {set[3:0], slice[3:0]}    modes 0-1 in ``_a``, 2-3 in ``_b``
``u_resyn_basis_a, _b``  RM_IHPSG13_1P_256x48_c2_bm_bist  {set[3:0], slice[3:0]}    modes 0-1 in ``_a``, 2-3 in ``_b``
``u_history_a, _b``      RM_IHPSG13_1P_512x64_c2_bm_bist  {turn slot[2:0], bucket}  modes 0-1 in ``_a``, 2-3 in ``_b``
=======================  ===============================  ========================  ==================================

Basis words hold, from bit 0 upwards, Re and Im of the lower mode, then Re and
Im of the upper mode, 12 bits each. History words hold the same order at 16
bits each. With three modes the upper basis macros hold mode 2 only, two
slices to a word (see `Paired slices`_).

* The projection pair reads a slot from slice 0 when its slice 0 has
  ``slice_valid`` and ``slice_bunch_start`` high in a turn with a landed bank
  (``tag_next.active``). It reads to slice 15 unless the framing check clears
  ``tag0.active``. That takes one edge, so a broken slot is read to the slice
  after the one at which its framing breaks. The resynthesis pair reads for
  kicked buckets only, and neither pair reads in a turn without a landed bank.
  The ``_a`` macros read once per cycle, the projection macro at bucket edges
  2 to 17 and the resynthesis macro at 30 to 45. With three modes the ``_b``
  macros read on every other cycle, at the even slices (edges 2, 4, ... 16 and
  30, 32, ... 44), and with four modes on every cycle like the ``_a`` macros.
* The history pair takes 12 reads and one write per slot. Every bucket of a
  valid or aligned turn writes its amplitudes, zero for an empty slot, so a
  turn slot holds one whole turn. A turn slot not written since the reset reads
  as zero through the credit rule, since the macros themselves are not cleared.
* Table writes come from the ring and land at an edge at which the pair has no
  read (see `Table writes`_).

Paired slices
~~~~~~~~~~~~~

With three modes ``u_proj_basis_b`` and ``u_resyn_basis_b`` hold only mode 2,
24 bits a slice, so two slices share a word. Mode 2's coefficients of slices
2\ *j* and 2\ *j* + 1 sit in the word at address {set, 2\ *j*}, the even
slice in bits 23:0 and the odd slice in bits 47:24, each as Re then Im. Words
at odd addresses are not used.

* Each ``_b`` macro is read at the even slices only: ``basis_read_en_b`` also
  needs bit 0 of the basis address clear. The odd slice's data reaches the
  lanes one cycle after the even slice's, at an even slot position, and takes
  the upper half of A_DOUT through a 24-bit multiplexer at the lanes'
  coefficient input. The select is ``slot_position[0]``, bit 0 of the
  position counter in ``slice_input``, which already holds the slice parity,
  so no flop is added for it.
* The odd slice relies on A_DOUT still holding the even slice's word after the
  odd slice's macro edge, at which the macro neither reads nor writes. The
  macro datasheet (RM_IHPSG13_1P_256x48_c2_bm_bist, sections Operation Tables
  and Timing Diagrams) gives A_MEN low, or A_MEN high with A_REN and A_WEN
  low, as No Operation, and shows A_DOUT keeping MEMORY(A_ADDR2) through the
  NO OPERATION cycle. The kit's behavioural model changes A_DOUT only on a read
  or a write-through.
* A table word for ``_b`` at address {set, *s*} is written at {set, *s* with
  bit 0 cleared}. Its bits 23:0 drive both halves of A_DIN, and A_BM selects
  the half given by *s*\ [0], so the other half keeps its value. Bits 47:24 of
  the word, the mode 3 field, are ignored as before. The table addresses and
  the TABLE_DATA fields that the ring sees are those of the interface notes.
* The table writer still decides against the pair's read request, which is
  high at odd slices too (see `Table writes`_). No write reaches a ``_b``
  macro between an even read and its odd use, and every table-write window
  and outcome of the interface notes stays as it is.

With four modes the ``_b`` macros are read at every slice and written with
full words.

Table writes
~~~~~~~~~~~~

``table_writer`` decides a waiting word in a cycle in which its pair has no
read request. The wrapper registers the write at the next edge and the macro
writes one edge later, so a word decided in the cycle after edge *e* lands at
macro edge *e* + 2. A pair's read request and its write enable are formed in
the same cycle and registered at the same wrapper edge, and the enable is
blocked by the request, so no word lands at an edge at which its macro is read.
The request is that of the whole pair, so a ``_b`` macro with three modes takes
no write at an odd slice either, although it does not read there.

The set in use is taken from the pair's own read pipeline, the tags, and not
from the input stream or ``kick_valid``, because the resynthesis pair reads a
bucket 30 to 45 edges after its slice 0 is captured. A word is discarded when
its set is in use by its pair:

* projection pair: the set of ``tag_next`` in the cycle after edge 0, then of
  ``tag0`` until the last address of the bucket, so for a word that would land
  at edges 2 to 17, exactly the bucket's reads;
* resynthesis pair: the sets of ``tag0``, ``tag1`` and ``tag2`` until the last
  address of the bucket, so for a word that would land at edges 3 to 45.

At a turn boundary the new set reaches the projection pair's decision through
``tag_next`` while the marker that names it sits in the port register, in the
cycle after edge 0 of bucket 0, so a word for that set decided then is
discarded. One decided a cycle earlier, while the marker is still on the pins,
lands at macro edge 1, before the set's first read at edge 2. The resynthesis
window starts at ``tag0``, so that its decision needs no path from the west
inputs to the east macros.

Clocks
------

========== ======== ======== ========================= ==================================================
Clock      120 MHz  133 MHz  Source                    Domain
========== ======== ======== ========================= ==================================================
clk_core   8.333 ns 7.5 ns   chip clock block          datapath, table writer, core side of the crossings
clk_ring   50 ns    50 ns    configuration controller  ring node, ring bank, table staging
clk_scan   40 ns    40 ns    tester                    both domains in test
========== ======== ======== ========================= ==================================================

``clk_core`` is 16 times the bunch frequency, 7.5 MHz at 120 MHz and 8.33 MHz
at 133 MHz, and synchronous with both neighbours. ``clk_ring`` is
asynchronous to it, and a ``clk_ring`` cycle is 6 ``clk_core`` cycles at
120 MHz and 6.67 at 133 MHz. A ``clock_mux`` in each domain selects
``clk_scan`` while ``scan_mode`` is high. Clock gates are
``sg13g2_slgcp_1`` behind ``clock_gate``, with the test enable on
``scan_en``, so that every gate is transparent in shift. There is one per
projection lane, off in empty slots, one per ring register group, on for a
write to the group, and the nine gates of the rarely loaded core registers
(see `Clock gating`_).

Grades
~~~~~~

``launeddas_wbd`` is built once, with ``clk_core`` at 7.5 ns
(``core_period_ns`` in the flow settings), and that one database is signed off
at two grades:

=======  ========  ==================================  =========================================  ====================================
Grade    clk_core  Sign-off configuration              Limits                                     Design file
=======  ========  ==================================  =========================================  ====================================
120 MHz  8.333 ns  ``signoff/launeddas_wbd.toml``      ``signoff/launeddas_wbd.limits.toml``      ``design.json``
133 MHz  7.5 ns    ``signoff/launeddas_wbd_133.toml``  ``signoff/launeddas_wbd_133.limits.toml``  ``designs/launeddas_wbd_133.json``
=======  ========  ==================================  =========================================  ====================================

Each configuration gives ``constraints/func.sdc`` the period of its grade
through ``CORE_PERIOD_NS`` in its ``func`` mode, and the flow sets it from
its settings. Shift and scan capture run on ``clk_scan`` at both grades. The
testbench runs at the ``clk_core`` period of each design file.

The grade changes no function. Both grades have the same:

* function, register map and IDENT (0x4C23), so a host cannot tell the grades
  apart over the ring
* latency of 34 cycles
* ports, pin order and pin positions, die (2077.92 x 1038.96 um), macro
  origins and power grid
* ``clk_ring`` (50 ns) and ``clk_scan`` (40 ns)
* setup and hold uncertainties and port budgets in ns (see `Timing budgets`_)
* insertion, skew, offset, hold-buffer and IR-drop limits

The port budgets are not scaled with the period, because the neighbours'
clock-to-output and wire delays do not shrink with the clock. The figures that
follow from the ``clk_core`` period are given for both grades where they are
derived. The derivative ``launeddas_wbd_m4`` has the 120 MHz grade only.

Crossings
~~~~~~~~~

Three toggle handshakes cross between the domains: the configuration bank
(ring to core), the table word with its macro and address (ring to core), and
the status word (core to ring). Each has a request and an acknowledge through
``sync_2ff``, with the payload held stable and taken by the receiving side's
enable. In the core that enable opens the clock gates of the bank registers or
of the table word, so the payload is taken at the same edge as it would be by
a multiplexer, and the crossing scheme is the same. Each domain also sees the
other's in-reset flag through ``sync_2ff``. Every crossing path is bounded by
``set_max_delay`` with hold cut. The bound is the ``clk_core`` period less its
0.25 ns setup uncertainty, rounded down to 0.1 ns (``core_bound`` in the
functional constraints), which gives 8.0 ns at 120 MHz and 7.2 ns at 133 MHz.
It must stay under one ``clk_core`` period. The core holds a captured bank or
table word for four edges before it lands or offers it, and the fourth edge
covers the path of the ring's in-reset flag only while that path is shorter
than a period (interface notes, Configuration banks). The database is built
with 7.2 ns, so it meets the bound of either grade.

Counted from the ``clk_ring`` edge that starts a handshake (for the status
word, the edge that took the previous word), with every crossing path at its
bound, each handshake takes these steps:

===========  ======================================  ===============  ===============  =============================================
Handshake    ``clk_core`` edges                      Last core edge,  Last core edge,  Ring side
                                                     120 MHz          133 MHz
===========  ======================================  ===============  ===============  =============================================
bank         8: two synchronizer stages, arm,        58.3 to 74.7 ns  52.5 to 67.2 ns  COMMIT_BUSY falls at the fifth ``clk_ring``
             capture, four of hold, the last with                                      edge
             the acknowledge (more while the free
             bank is in use or a waiting bank is
             kept)
table word   8: two synchronizer stages, word        58.3 to 74.7 ns  52.5 to 67.2 ns  TABLE_BUSY falls with the outcome at the
             taken, four of hold, then decision                                        sixth ``clk_ring`` edge
             and acknowledge (more while the pair
             reads)
status word  3: two synchronizer stages for the      16.7 to 33.0 ns  15.0 to 29.7 ns  next word taken at the third ``clk_ring``
             acknowledge, then the next word                                           edge
===========  ======================================  ===============  ===============  =============================================

The last core edge comes more than seven ``clk_core`` cycles and at most one
bound and eight cycles after the starting edge (status word: more than two,
at most one bound and three). The acknowledge of a bank or table word
therefore reaches the ring between 58.3 and 82.7 ns after the starting edge
at 120 MHz, and between 52.5 and 74.4 ns at 133 MHz. At both grades it falls
between the first and second ``clk_ring`` edges, whatever the phase of the
two clocks, and the first synchronizer stage takes it at the second. A status
word reaches the ring at most 41.0 ns (120 MHz) or 36.9 ns (133 MHz) after
the edge that took the previous word, 9.0 ns or 13.1 ns before the next edge,
so words are taken exactly three ``clk_ring`` cycles apart. The ring side
therefore counts the same edges at a ratio of 6.67 as at 6, and the STATUS
bound of the interface notes holds at both grades.

Resets
~~~~~~

Each domain's reset is asserted asynchronously and released through
``reset_sync`` (two stages), so the domain runs from the third rising edge
after its pin rises. With ``scan_mode`` high the released reset is forced
inactive. The wrappers' read and write registers and the ring output
registers take the synchronized reset at a clock edge, so that a reset never
moves a macro input inside its setup or hold window and the next node never
sees a change between its clock edges. The wrappers' address registers take
no reset (see `Memories`_).

The ring node parses nothing until ``ring_in_frame`` has been low (``armed``).
The frame bit sampled at the second edge after ``rst_ring_n`` rises, the last
one in reset, is kept in ``frame_low``, a flop without reset, and arms the
node at the third edge. A frame whose byte 0 is sampled at the third edge is
therefore parsed.

The west port registers take the core reset like the rest of the core and are
cleared asynchronously. A slice held in them when the reset ends therefore
never starts a bucket. After the release the cycle counter is not aligned, and
every slot counts as empty until the port register samples the first turn
marker.

The ring node sees the core's in-reset flag through two ``clk_ring`` stages, so
``rst_core_n`` must stay low for at least three ``clk_ring`` edges. We set its
minimum at four ``clk_ring`` cycles (200 ns), which is 24 ``clk_core`` cycles
at 120 MHz and 26.7 at 133 MHz and so also covers the core's own two-stage
release at either grade. ``rst_ring_n`` needs two ``clk_ring`` edges to clear
the output registers and three ``clk_core`` edges (25 ns at 120 MHz, 22.5 ns
at 133 MHz) for the core to see it. Its minimum is also four ``clk_ring``
cycles (200 ns). Both minimums are set by the ring clock, so the grade leaves
them as they are.

The route from each reset pin has no clocked budget. It is bounded by
``core_bound`` like the crossings (8.0 ns at 120 MHz, 7.2 ns at 133 MHz),
under one ``clk_core`` period, with hold cut, since an asynchronous assertion
has no capturing edge to hold against.

Modes
~~~~~

====== ========= ======= =====================================
Mode   scan_mode scan_en Clocks
====== ========= ======= =====================================
func   0         0       clk_core, clk_ring
shift  1         1       clk_scan through both clock muxes
====== ========= ======= =====================================

Scan chains
~~~~~~~~~~~

Scan is full, with mux-D flip-flops (``sg13g2_sdfrbp_1``), in eight chains. No
chain crosses a domain, so the block needs no lock-up latch and has no
``clk_ring`` to ``clk_core`` scan path in functional mode. Each domain's flops
are split evenly over its own chains from west to east and then ordered by
placement, with the flops behind one clock gate kept together. A chain never
ends on a synchronizer's first stage, and its last flop must hold a known value
after reset, since it drives ``scan_out`` in functional use as well.

One shift load takes as many ``clk_scan`` cycles as the longest chain, so we
pick the split of the eight chains that makes it shortest. The synthesized
netlist has 2,495 scan flops on ``clk_core`` and 536 on ``clk_ring``, 3,031 in
all (``domain_scan_flops`` in the flow settings). The basis wrappers' address
registers take 24 flops where they took 32 (see `Memories`_), ``turn_open``
adds one in the core and ``frame_low`` one in the ring. Six core chains (ports 0 to 5) and two ring chains
(ports 6 and 7) give the shortest load, 416 x 40 ns = 16.64 us, and no chain
may be longer than that split's longest, 416 flops (``max_chain_length`` in
the flow settings). The load time is set by ``clk_scan`` and does not depend
on the grade.

=========== =========== ============= ============ ==================
Core chains Ring chains Longest core  Longest ring One load at 25 MHz
=========== =========== ============= ============ ==================
7           1           357           536          21.44 us
6           2           416           268          16.64 us
5           3           499           179          19.96 us
=========== =========== ============= ============ ==================

Chains must be balanced within 10% inside each domain. The domains differ by
design, so a ring chain is shorter than a core chain. The flops behind one
clock gate are not split between chains, so the chains of one domain can
differ by a few flops. The stitch report of run route-12 gives core chains
of 415 and 416 flops and ring chains of 266 and 270.

Spare flops (see `Spare cells`_) have the scan flop's master but belong to no
chain. TABLE_LANDED (``table_landed_flag`` in ``ring_node``) is an ordinary
ring-domain scan flop from release 1.4. In release 1.3 it was held on a spare
flop outside every chain (see `Using a spare`_), which scan test could neither
load nor observe.

Timing budgets
--------------

===================  =========  =========  =====================
Interface            Max delay  Min delay  Counted from
===================  =========  =========  =====================
``slice_*`` in       3.3 ns     0.4 ns     mean clk_core arrival
``kick_*`` out       3.8 ns     0.3 ns     mean clk_core arrival
``ring_*`` in        20.0 ns    0          mean clk_ring arrival
``ring_*`` out       22.5 ns    0          mean clk_ring arrival
every port in shift  16.0 ns    0          mean clk_scan arrival
===================  =========  =========  =====================

Setup uncertainty is 0.25 ns on clk_core and 1.0 ns on clk_ring and clk_scan;
hold uncertainty is 0.05 ns. Every port is driven by ``sg13g2_buf_2`` and
loaded with 20 fF. The budgets are the same at both grades, so the windows
that they leave at the port registers shrink with the period:

==================================  ============================  ==========================
Window                              120 MHz                       133 MHz
==================================  ============================  ==========================
slice input to its port register    8.333 - 3.3 - 0.25 = 4.78 ns  7.5 - 3.3 - 0.25 = 3.95 ns
the same, less 0.24 ns of derate    4.54 ns                       3.71 ns
kick output from its port register  8.333 - 3.8 - 0.25 = 4.28 ns  7.5 - 3.8 - 0.25 = 3.45 ns
==================================  ============================  ==========================

No logic stands between a ``slice_*`` pin and its port register, so the slice
window holds a wire and the flop's setup, less the 5% derate at both ends of
the clock tree (about 0.24 ns). The kick window holds the port register's
clock-to-output and a wire.

Clock-skew schedule
-------------------

The macro read paths close on a planned skew: the macros' clock pins are
clocked early against the mean arrival at the core registers.

=============== =========================== ========= ========= ===========================================================
Group           Sinks                       Slow      Fast      Path it serves
=============== =========================== ========= ========= ===========================================================
``basis_ram``   A_CLK of the basis macros   -0.80 ns  -0.35 ns  5.32 ns read into the lane coefficient register
``history_ram`` A_CLK of the history macros -1.20 ns  -0.52 ns  6.48 ns read, mode multiplexer and route to the MAC operand
=============== =========================== ========= ========= ===========================================================

The fast plan is the slow one times 0.42 to 0.44, the fast-to-slow delay ratio
of a buffered clock stage, so the macro branches use the register tree's cells
and stage length. Each offset must be met within 150 ps at both corners. Every
other sink is unskewed (skew within 0.6 ns, insertion at most 2.7 ns, gated
sinks included), and registers that are directly connected or neighbours on a
scan chain stay within 0.3 ns of each other.

At the slow corner the history macro clock is 1.20 ns early, so its data is
out 6.48 ns later, 5.28 ns after the mean register edge. That leaves
8.333 - 0.25 - 5.28 = 2.8 ns at 120 MHz and 7.5 - 0.25 - 5.28 = 1.97 ns at
133 MHz for the multiplexer, 400 um of route and setup. The basis read
leaves 8.333 - 0.25 - (5.32 - 0.80) = 3.56 ns at 120 MHz and
7.5 - 0.25 - (5.32 - 0.80) = 2.73 ns at 133 MHz for the route to the lane
coefficient register. Route-11 at 7.5 ns (flow's extraction, slow corner)
gives these reads +0.403 ns from ``u_history_a`` and +0.481 ns from
``u_history_b``, and the basis reads +1.306 ns or more, so the 133 MHz grade
keeps the offsets.

A larger basis offset would help neither class of the projection lanes, since
neither starts at the macro. The multiply from ``coefficient_q`` and
``slice_q`` to ``product_q`` runs on one lane clock and kept +0.775 ns on
route-10 at 7.5 ns. The class that failed there was the accumulate, whose
clear came from a slot position compare (-0.012 ns, run grade-133-01). The
clear is now the register ``accumulate_clear`` (see `Bucket tag`_), and on
route-11 at 7.5 ns the multiply has +0.782 ns and the accumulate +0.959 ns.

The early macro clock also relieves the macros' input hold (0.91 ns on A_ADDR,
up to 1.06 ns on A_DIN at a 0.15 ns slew): an address register launching at
the mean arrival plus 0.4 ns clock-to-output meets the A_ADDR hold of the
basis macros by about 0.3 ns. A_DIN of the basis macros can still miss hold by
up to 0.2 ns, so the table data registers are placed away from the macros.

Before the tree is built the schedule is given to timing as clock latency on
the macro clock pins, so that placed timing includes it.

The core register tree is delayed behind the macro branch point until the
longest macro branch can still be early by its offset, which puts its mean
insertion at about 2.4 to 2.5 ns at the slow corner. Every register sits on an
ordinary leaf. We expected the latest at about 2.59 ns, as in route-05
(2.593 ns), which built the release 1.2 netlist without a late branch, and
route-08, the layout of release 1.4, has it at 2.482 ns. The
ring tree needs much less, but in scan capture both trees carry ``clk_scan``
and the ring-to-core payload paths would then race the late core clock. The
ring tree is therefore delayed at its root to a mean insertion of 2.2 ns at
the slow corner, within the same range. The two trees are then about 0.2 ns apart at the slow corner
and 0.15 ns at the fast one, and the capture hold check is left with a few
paths for hold repair. The capture check runs on ``clk_scan`` (40 ns) at both
grades, and hold does not depend on the period, so the grade moves neither.

The tree builder balances each clock gate's subtree against the register tree
from its own estimate of the subtree. With the core gates of `Clock gating`_
it left the gated sinks about 0.2 ns earlier than the ungated ones at the slow
corner, and a trial of the clock-tree stage reached the ``clk_core``
registers between 2.304 and 2.769 ns (skew 0.465 ns), over the 2.7 ns limit.
Two steps of the clock tree stage correct this:

* After the builder, each ``clk_core`` gate whose sinks arrive on average more
  than 0.05 ns before the ungated registers (slow corner) gets buffers at its
  clock input, one at a time and at most eight, until its mean is within
  0.05 ns of theirs. This raises the early sinks and leaves the latest one
  where it is.
* The buffers that delay the register tree behind the branch point stand
  beside the branch point, so each adds one buffer delay (about 0.15 ns) and
  the long wire to the tree keeps a single driver. Spread along that wire they
  added about 0.26 ns each, a step too coarse for the mean to stop near the
  insertion that the macro branches need.

In release 1.5, with both steps, the trial reached the ``clk_core`` registers
between 2.308 and 2.589 ns at the slow corner (skew 0.281 ns, local skew at
most 0.241 ns), with every offset within 21 ps of plan. These figures were
from the clock-tree stage with placement parasitics (``runs/route_10.rst``).
In run route-12, routed and extracted, the ``clk_core`` registers are reached
between 2.200 and 2.498 ns at the slow corner, with 0.299 ns slow and
0.111 ns fast of skew and 0.259 ns of local skew. Its register tree needed a
mean of 2.468 ns and took two delay buffers, one fewer than route-11.

Measured with extracted parasitics (``make clock-report-final``) on route-11,
the layout of release 1.7, and on route-12, the layout of release 1.8, as the
mean arrival at each group's macro clock pins less the mean arrival at the
``clk_core`` registers:

=============== ========= ======== ======== ========= ======== ========
Group           Plan slow route-11 route-12 Plan fast route-11 route-12
=============== ========= ======== ======== ========= ======== ========
``basis_ram``   -0.800    -0.791   -0.769   -0.350    -0.320   -0.312
``history_ram`` -1.200    -1.181   -1.161   -0.520    -0.483   -0.476
=============== ========= ======== ======== ========= ======== ========

In route-11 every offset was within 37 ps of plan, and in route-12 it is
within 44 ps. The hold repair that the schedule and the two trees leave took
768 cells and 5,596 um2 in route-11, 0.98% of the cell area, and in route-12
315 cells and 2,308 um2, 0.40%, against the limit of 8%.

Clock gating
------------

Many core flops load on a small share of the edges but take every edge of the
core clock, and the library has no enable flop, so a register that holds its
value does so through a recirculating multiplexer on D. A core register group
of eight or more flops can run on a gated clock when its load enable in the
RTL holds on at most one edge in four by the design's own schedule. The gate
takes that enable, and its flops load on every edge of the gated clock with no
multiplexer. Groups that meet the rule are gated in turn while the
utilization floor allows (see `Utilization floor`_), and the table gives those
that are. Every gate is ``sg13g2_slgcp_1`` behind ``clock_gate`` with its
test enable on ``scan_en``, so every gated flop shifts with the others.

==========================================  ============  ===================  ==============================================
Group                                       Flops         Enable               Gate
==========================================  ============  ===================  ==============================================
``g_bank[b].projection_shift`` (bits 3:0)   4 per bank    ``bank_load[b]``     ``u_config_sync/g_bank[b].u_projection_gate``
``g_bank[b].modes`` (bits 358:8)            351 per bank  ``bank_load[b]``     ``u_config_sync/g_bank[b].u_mode_gate``
``g_bank[b].resynthesis_shift`` (bits 7:4)  4 per bank    ``bank_load[b]``     ``u_config_sync/g_bank[b].u_resynthesis_gate``
table word                                  58            ``table_word_load``  ``u_config_sync/u_table_word_gate``
==========================================  ============  ===================  ==============================================

``bank_load[b]`` is ``bank_capture`` with ``bank_target`` naming bank *b*. The
table word is ``table_macro``, ``table_address`` and ``table_data``, and
``table_word_load`` holds when ``table_state`` is idle with a word pending and
the ring not in reset. A bank loads only at a commit and the table word once
per table word.

The rule reads the RTL, not what a workload happens to toggle. ``tag0`` takes
``tag0_checked`` on every edge to carry the framing check, and
``framing_error`` is a one-edge pulse, so both stay on the core clock,
although in a workload without broken slots ``tag0`` changes only at
``tag_load``. Gated at ``tag_load``, a slot whose ``slice_bunch_start`` comes
on slice 7 alone would never clear ``tag0.active``, and the broken bucket would
be kicked. Port registers, accumulators and counters stay on the core clock as
well. The slot-rate registers (amplitude, filter, gain, filtered amplitude
with ``filter_gain``, and resynthesis operands) meet the rule but stay
ungated because of the utilization floor below.

``tag1`` and ``tag2`` meet the rule too (they load at ``tag_load``, once per
16-cycle slot). They were gated with the bank-bit copies of that release in
the trial layout route-09, but they stay on the core clock. A gate puts its
whole group on one clock net, and placement then pulls the group together
beside the gate. In route-09 ``tag2.bank``, which then drove the kick rounding
at the east edge, fell to -0.064 ns at sign-off to ``kick_data``, and
``tag1_bank_rounding`` to the mode filter operands to +0.424 ns, for 0.22 mW
of saving (power-01). The ``rounding_shift`` copies also load at ``tag_load``
and stay on the core clock for the same reason, since each copy must sit by
its own lanes. ``kick_shift`` has four flops, under the rule's eight.

A bank feeds the projection lanes in the west, the mode filter in the middle
and the resynthesis lanes in the east. A single gate per bank would drive
sinks across the die, and route-08 left only 0.218 ns of insertion headroom at
the slow corner (2.482 ns of 2.7 ns). Each bank therefore has one gate per
destination unit, placed with that unit's flops.

A gate's latch is clocked earlier than its flops by the gate's share of the
insertion, so its enable has less than a full period (under 8.333 ns at
120 MHz and under 7.5 ns at 133 MHz). Every enable here is a few gates from
registers. In route-10 the worst enable (``g_bank[0].u_mode_gate``) had
+4.820 ns at 8.333 ns. Route-11 was not timed by gate enable at 7.5 ns, and
its enables are among the endpoints of sign-off's setup check, which passes
at 133 MHz. The bank registers
take the ring bank, which the commit handshake holds for the capture edge
whether the bank is gated or not, so gating moves no capture edge and the
crossing stays as the sign-off configuration gives it (targets
``u_config_sync.g_bank[*]``).

Utilization floor
~~~~~~~~~~~~~~~~~

Removing multiplexers lowers the starting utilization, which the floorplan
check holds to 52% +- 0.5% (see `Floorplan`_). Run power-01 counted the
multiplexers in the release 1.4 netlist: a bank flop holds through a nand2 and
an o21ai, about 16 um2, and the other groups need 13 to 19 um2 a flop. The
floorplan of route-08 starts at (480,595 + 583,604) / 2,037,923 um2 = 52.22%,
cells and macros over the core. We keep at least 51.6%, 0.1 point inside the
check, which allows cells down to 0.516 x 2,037,923 - 583,604 = 467,960 um2,
or about 12,600 um2 less than release 1.4. The groups are taken in order
while the floorplan of the new netlist stays at or above that floor:

==========================================================  ===========  ===========
Netlist                                                     Cells (um2)  Utilization
==========================================================  ===========  ===========
release 1.4 (route-08)                                      480,595      52.22%
floor                                                       467,960      51.60%
banks, table word, ``tag1``, ``tag2``, amplitude (gates-a)  465,742      51.49%
banks, table word, ``tag1``, ``tag2`` (route-09)            468,714      51.64%
banks and table word (route-10)                              468,436      51.62%
==========================================================  ===========  ===========

The figures are from the floorplan stage of each netlist (``runs/route_09.rst``).
Synthesis maps each netlist afresh, so the area removed is not the sum of the
groups' counts in the release 1.4 netlist, which would have stopped after the
banks. The amplitude register (96 flops, loaded at slot position 3) takes the
netlist under the floor and under the check's 51.5%, so gating stops before
it. No cell is added to hold the size, since a multiplexer kept behind a gate
would be logic added to reach it.

Power
~~~~~

Run power-01 split release 1.4's power on the held workload (route-08, typical
corner) by group, macro and register group. Its activity covers the whole
bench run, in which slots are filled on 8,192 of 41,196 cycles, so a cost paid
on every edge outweighs one paid per filled slot. The timer weights a macro
read by the product of the duties of A_MEN and A_REN, which are one waveform
during reads, so it charges a macro that reads on 19.9% of the cycles about
0.04 of its read energy, and at half rate about 0.01. Beside the timer's
figure we therefore give the project's own, with the macros taken from the
accesses counted in the run times the typical Liberty energies (37.82 pJ a
basis read).

A bank flop spends 4.6 to 5.2 uW, nearly all of it internal power on clock
edges, and about 7 uW with its share of the leaf buffers. A gated flop and its
leaves see an edge only when the group loads. The half-rate reads save
2 x 4,096 reads x 37.82 pJ over the 343.29 us run.

==============================  ===============  =================  ================
Measure                         Timer (mW)       Counted (mW)       From power-01
==============================  ===============  =================  ================
banks gated                     5.01             5.01               flops and leaves
table word gated                0.36             0.36               flops and leaves
half-rate ``_b`` reads          0.27             0.90               macro reads
all measures, at most           5.64             6.27
release 1.4 (route-08)          23.411           26.972
release 1.4 less the measures   17.77            20.70
target, 15% under release 1.4   19.90            22.93
release 1.5 (route-10)          17.07            20.00
==============================  ===============  =================  ================

The gating figures are upper bounds. They count the whole power of the flops
and their leaf share as saved, and leave out the gates themselves, the leaves
built under them and the tree above. The timer's target is the goal on
``power_mw`` in the sign-off configuration. The counted figure is checked
against its target by ``make power-breakdown`` on the sign-off power run.

Release 1.7 is held to the same two targets at 120 MHz, on its database built
for 7.5 ns. At 133 MHz the power of the same workload is recorded in both
figures with no target, and ``signoff/launeddas_wbd_133.toml`` has no goal on
``power_mw``. The sign-off power runs of route-11 (``runs/route_11.rst``)
give, at the typical corner:

=======  ==========  ============  ============  ===============
Grade    Timer (mW)  Counted (mW)  Target (mW)   Workload cycles
=======  ==========  ============  ============  ===============
120 MHz  17.362      20.297        19.90, 22.93  41,196
133 MHz  18.838      21.872        none          44,851
=======  ==========  ============  ============  ===============

The workload is the same, and at 7.5 ns its ring steps take more core cycles.

Floorplan
---------

The outline is a rectangle twice as wide (west-east) as high. The core area
follows from 52% starting utilization, defined as the standard-cell area of
the scan-inserted netlist before placement plus the macro area, over the core
area. The six macros take 4 x (596.48 x 118.78) + 2 x (784.48 x 191.34) =
583,600 um2.

The macros sit on the north and south edges in three columns, one per stage, so
that data flows from west to east:

======== ================================ ================================= =============================================
Column   North edge, R0 (pins face south) South edge, MX (pins face north)  Logic between
======== ================================ ================================= =============================================
west     ``u_proj_basis_a``               ``u_proj_basis_b``                input registers, projection lanes 0-3 and 4-7
centre   ``u_history_a``                  ``u_history_b``                   MAC, mode multiplexer, gain, ring node
east     ``u_resyn_basis_a``              ``u_resyn_basis_b``               resynthesis lanes, adder tree, kick registers
======== ================================ ================================= =============================================

The macro rows need 596 + 784 + 596 = 1,976 um plus two gaps of at least 40 um,
so the core must be at least 2,056 um wide. In release 1.0 the three-mode
scan-inserted netlist had 477,911 um2 of cells, so 52% asked for a core of
2,037,900 um2. A 2:1 core of that area would be 2,019 um wide, too narrow for
the macro row. The die is therefore kept exactly 2:1 (2077.92 x 1038.96 um),
the core as wide as the macro row needs (2057.76 um, 10.08 um margins west and
east), and the rest of the height goes into the north and south margins, which
gives a core of 2057.76 x 990.36 um at 52.09%. Ring pins sit in the north gap
west of ``u_history_a``, scan pins and ``clk_scan`` in the south gap west of
``u_history_b``, ``clk_core`` and ``rst_core_n`` at the middle of the west edge
with the slice inputs, and the kick outputs on the east edge. The macros block
Metal1 to Metal4, so only Metal5 crosses them, and a channel is kept free of
cells along each pin edge for pin access.

This derivation fixed the floorplan of release 1.0, and from release 1.2 the
flow takes it as numbers from the settings instead of deriving it from the
netlist again:

============================  ==============================================
Item                          Value (um)
============================  ==============================================
Die                           (0, 0) to (2077.92, 1038.96)
Core                          (10.08, 22.68) to (2067.84, 1013.04), 262 rows
``u_proj_basis_a``, ``_b``    (10.08, 892.08), (10.08, 24.86)
``u_history_a``, ``_b``       (646.56, 820.26), (646.56, 24.12)
``u_resyn_basis_a``, ``_b``   (1471.20, 892.08), (1471.20, 24.86)
First pin, step               west (0.36, 505.26) step 0.84 in y,
                              east (2077.56, 521.22) step 0.84 in y,
                              north (618.72, 1038.60) step 0.96 in x,
                              south (612.00, 0.36) step 0.96 in x
============================  ==============================================

The macro origins are lower left corners. Derived again, 3,600 um2 more logic
would give 263 rows and move the south macros, the Metal5 straps and the west
and east pins. Starting utilization is now a result and must stay within
52% +- 0.5%, which leaves room for about 8,400 um2 more cells than release
1.0. Route-11, the layout of release 1.7, starts at 52.18%, with 479,847 um2
of scan-netlist cells (``runs/route_11.rst``). The pin table generated after
the power grid stage must equal ``doc/pin_table.rst``.

The ring pins sit in the north gap, some 390 um from the ring node, and global
placement can leave an output port's buffer beside its register. The port then
sees the slew of that wire, which the hand-off Liberty model does not follow at
large loads. Before placement repair, every output buffer more than 100 um
from its pin is moved to the core edge at the pin (``output_buffer_distance``
in the flow settings), and repair buffers the wire from the register.

Power grid
----------

* Metal1 follow-pin rails on every row.
* Metal5 horizontal straps over the logic and across every macro, where they
  meet the macros' Metal4 VDD, VDDARRAY and VSS pins. Their width and pitch
  leave at least 85% of the Metal5 tracks to signals.
* TopMetal1 vertical straps over the whole block, which are its VDD and VSS
  pins. The chip's TopMetal2 straps cross them. There is no core ring and no
  TopMetal2 in the block.

Static drop must stay within 3% of the supply on each rail. It is computed with
sources where an assumed chip TopMetal2 grid crosses the block's TopMetal1
straps of the same net, so that the figure belongs to the grid that the chip
is told to build (integration notes, Power).

The chip grid is not known yet, so we assume the usual form for a die of this
size and state it once here:

* TopMetal2 straps run west to east, alternating VDD and VSS, 75 um apart, so
  each net has one strap every 150 um. At that pitch every point of a
  TopMetal1 strap is within 75 um of a feed of its own net.
* The 14 straps that fit the die height span 13 x 75 = 975 um and are centred
  on the die, which leaves (1038.96 - 975) / 2 = 32 um below the first. VDD
  then lies at y = 32 + 150k um and VSS at y = 107 + 150k um from the block's
  origin, k = 0 to 6.
* A via stack joins TopMetal2 to every TopMetal1 strap of the same net that it
  crosses: 27 VDD and 28 VSS straps, 385 feed points in all.

``scripts/power_sources.py`` writes these points into the sign-off
configuration from the TopMetal1 straps of the power grid stage, and
``make signoff`` fails if the configuration and the straps disagree.

Spare cells
-----------

The block carries a reserve of spare cells, so that a later functional fix can
be made in the metal layers alone. Spares come in groups of 16 cells, and every
group holds the same mix, chosen from what the status, control and datapath
logic is made of: one scan flop for a new register or sticky bit, simple gates
for decodes and enables, a multiplexer, an XOR for compares, the two
and-or-invert forms for set and clear terms, and a strong buffer for a long or
loaded net. Each group brings its own tie cells.

=================== ===== ========== ==========
Cell                Count Width (um) Area (um2)
=================== ===== ========== ==========
``sg13g2_sdfrbp_1`` 1     18.24      68.95
``sg13g2_mux2_1``   1     4.80       18.14
``sg13g2_xor2_1``   1     3.84       14.52
``sg13g2_buf_4``    1     3.84       14.52
``sg13g2_a21oi_1``  1     2.40       9.07
``sg13g2_o21ai_1``  1     2.40       9.07
``sg13g2_and2_1``   1     2.40       9.07
``sg13g2_or2_1``    1     2.40       9.07
``sg13g2_nand2_1``  2     3.84       14.52
``sg13g2_nor2_1``   2     3.84       14.52
``sg13g2_inv_1``    2     2.88       10.89
``sg13g2_tielo``    1     1.92       7.26
``sg13g2_tiehi``    1     1.92       7.26
group               16    54.72      206.84
=================== ===== ========== ==========

The cells are 3.78 um high. A group is laid out in two rows of at most 28 um:
the flop, multiplexer and XOR in the first, the rest in the second, which gives
a block of 27.84 x 7.56 um.

We place 45 groups, 720 cells and 45 x 206.84 = 9,308 um2, about 1.7% of the
548,000 um2 of cells planned after routing. Spares enter after global
placement, so they are outside the starting utilization, and ``make
area-report`` counts them apart from the logic.

Names and ties
~~~~~~~~~~~~~~

Every spare is named ``spare_g``\ *NN*\ ``_``\ *type*\ ``_``\ *k* (for example
``spare_g07_nand2_1``, the second NAND of group 7), and its group's tie nets are
``spare_g``\ *NN*\ ``_low`` and ``spare_g``\ *NN*\ ``_high``. The ``spare_``
prefix is held in the flow settings, and stitching, the scan checks and the
scan shift simulation skip spare flops by it. ``RESET_B`` of the flop is tied
high. Every other input (the flop's ``CLK``, ``D``, ``SCD`` and ``SCE``, and
every gate input) is tied low, and every output is left open. Spare cells and
their tie nets are dont_touch in the database, so that no repair or ECO pass
sizes, buffers or removes them.

Grid and distance
~~~~~~~~~~~~~~~~~

The standard cells sit in three bands between the macro rows, each bounded by
the pin-edge channels of its own column's macros. The 30 um gaps between the
macro columns hold rows as far north and south as the basis bands reach, so
each gap is counted with its basis band. Each band gets a grid of groups, one
at the centre of every grid cell:

======== ================= =============== ====== ================ ===============
Band     x (um)            y (um)          Groups Pitch (um)       Worst point
======== ================= =============== ====== ================ ===============
west     10.08 - 641.56    158.64 - 877.08 3 x 4  210.5 x 179.6    195.0 um
centre   641.56 - 1436.04  230.46 - 805.26 4 x 3  198.6 x 191.6    195.1 um
east     1436.04 - 2067.84 158.64 - 877.08 3 x 4  210.6 x 179.6    195.1 um
======== ================= =============== ====== ================ ===============

A point in a band is at most half a pitch from a grid point in each direction,
so 195.1 um (Manhattan) at worst. The rows in the column gaps reach 5.55 um
beyond the basis bands (row centres at y = 153.09 and 882.63 um, against the
channel edges at 158.64 and 877.08 um), which raises the worst case to
200.7 um. A group is snapped to the site grid and to whole rows, which moves
its centre up to 2.1 um from its grid point. The limit is therefore:

* every row point outside the hard blockages must lie within 205 um
  (Manhattan) of the centre of a spare group.

Row points are taken along the middle of every row, and ``make area-report``
fails when the limit is exceeded.

The other nine groups are the dense share. Late fixes are likeliest in the
ring node and the status logic, so a 3 x 3 grid covers the middle 80% of the
cells of ``u_ring_node`` and ``u_config_sync`` in each direction, as global
placement left them. On route-07 that box is 538.7 - 1014.0 x
325.1 - 644.6 um, which puts a group every 158 um west to east and every
106 um south to north in that area, on top of the centre grid.

Each group takes the free spot nearest to its grid point, on whole rows and the
site grid, clear of every hard and soft blockage (pin-edge channels, macro
halos, the column gaps' soft blockages) and of the other groups. Groups are
placed FIRM before the place stage legalizes the logic around them, because
dont_touch does not stop the detailed placements of stitching and the clock
tree stage from moving a cell. The tree builder leaves
the tied spare clocks alone, and the clock tree stage stops if a spare flop's
clock pin is no longer driven by its group's tie-low cell
(``spare_clocks.rpt``). The area report checks each group's mix, its fixed
placement, dont_touch and ties on the final database, and on an ECO's
database holds the spares that the ECO uses to its list of them.

Using a spare
~~~~~~~~~~~~~

A fix is built from the cells of the nearest groups, and only the layers from
Metal1 to Metal5 with Via1 to Via4 change. The base layers (Activ, GatPoly, the
implants, Cont) keep their masks, as do TopVia1 and TopMetal1 with the supply
grid and the block pins:

* At each spare input taken into use, its branch of the tie net is cut and the
  new signal is routed to the pin. The tie cells and every unused spare stay
  as they are.
* The spare's output is routed to its loads, and where a load moves from an
  existing driver, that driver's branch is cut.
* A spare flop takes its clock from the nearest clock-tree leaf that is still
  under the fanout limit of 8, and ``RESET_B`` from its domain's reset net.
  ``SCE`` and ``SCD`` stay tied low, so the flop joins no scan chain.
* No cell can be added or sized, so a spare ``sg13g2_buf_4`` or a pair of
  inverters is the only buffer available. Timing and the electrical limits are
  checked with extracted parasitics, as for any ECO.
* A long new net into a small spare gate can break the antenna rule, and no
  diode can be added. New nets are kept short by the choice of group, and a
  violation must be repaired by routing alone (a layer change near the gate).

Release 1.3 edit
^^^^^^^^^^^^^^^^

Release 1.3 (release commit c0df3b4) is the one fix made this way so far, and
it serves as the worked example of the method. On release 1.2's routed
database it added TABLE_LANDED (STATUS bit 5, sticky) and set REVISION (IDENT
bits 7:4) to 1, both in the ring domain (interface notes, Register map, STATUS
and Table writes). From release 1.4 the function is in the RTL
(``ring_node``), its flop is an ordinary ring-domain scan flop, REVISION is 2,
and the nine spares that the edit used are plain spares again.

The edit built the sticky bit as

   *next* = *set* | (*Q* & ~\ *clear*)

where *set* is ``table_finish & ~table_result_ring`` in ``config_sync``, true
in the edge at which TABLE_BUSY falls for a word that is in its macro, and
*clear* is the STATUS write with write data bit 5. Two terms joined the read
data: bit 5 of ``read_value`` gained *load* & (``in_data`` = 0x02) & *Q*, and
bit 4 gained *load* & (``in_data`` = 0x00). ``read_value`` loads only at
``address_byte & read_ours`` (*load*), and the library has no enable flop, so
its D cone holds the register through a multiplexer. A term ORed in at D
without *load* would act at every edge and corrupt other reads. Each term was
therefore gated with *load* and ORed in after the old cone. The decode was
taken from ``in_data``, which addresses the read multiplexer while it holds
byte 1 of the frame.

Synthesis keeps the names of registers and ports only, so the write strobe,
the load enable and the address decodes have no net of their own name.
``eco/eco2/nodes.txt`` gave each as a function of register outputs, with the
registers whose D cones hold it (``sticky[*]`` or ``read_value[*]``).
``scripts/eco_nodes.py`` simulates every net of those cones whose support lies
within the function's registers over all their values, and keeps the nets
that equal the function or its complement. In release 1.2's final netlist it
found these, and the edit took the one nearest its cells that had fewer than
8 loads (run eco-02):

================  ===============================  =========================  ======================================
Node              Function                         Net taken                  Other nets found
================  ===============================  =========================  ======================================
``status_write``  write executed at STATUS (0x02)  ``_31185_``                ``_31948_``, ``net11050`` (complement)
``read_load``     ``address_byte & read_ours``     ``_20886_``, and           ``_20887_``, ``net11541``,
                                                   ``net11540`` (complement)  ``net11542`` (complement)
``read_status``   ``in_data`` = 0x02               ``_20824_``                ``net11939``
``read_ident``    ``in_data`` = 0x00               ``_20819_``                ``net11940``
================  ===============================  =========================  ======================================

Each spare is the first free cell of its type in the group whose centre lies
nearest the mean position of the cells that it joins. The change used one
flop and eight gates from four groups: two of the dense share by the ring
node (g42 and g43), one of the west grid (g08) and one of the centre grid
(g16).

========================  =====================================================================
Spare                     Function
========================  =====================================================================
``spare_g42_sdfrbp_0``    TABLE_LANDED
``spare_g42_o21ai_0``     *next* = o21ai(*Q_N*, *clear*, ~\ *set*), into D of the flop
``spare_g08_nand2_0``     ~\ *set* from Q of ``table_finish`` and Q_N of ``table_result_ring``
``spare_g42_and2_0``      *clear* = ``status_write`` & ``write_low[5]``
``spare_g42_nand2_0``     ~(STATUS decode & *Q*)
``spare_g42_nor2_0``      bit 5 term, from ~\ *load* and the nand2 above
``spare_g43_or2_0``       D of ``read_value[5]``, the old D or the bit 5 term
``spare_g43_and2_0``      bit 4 term, *load* & IDENT decode
``spare_g16_or2_0``       D of ``read_value[4]``, the old D or the bit 4 term
========================  =====================================================================

Counted from register outputs, the change would have taken up to about 40
gates. The netlist already had the write strobe, the load enable with its
complement and both decodes as nets, and the Q_N output of
``table_result_ring``, open in release 1.2, gave ~\ ``table_result_ring``
without an inverter. Only the new terms took spares, and no buffer was
needed.

The flop had to have the clock, edge and reset of the sticky bits in
``ring_node``, so that it added no crossing. The edit walked back from the
clock pin of ``sticky[15]`` through the tree's buffers to the root of the
ungated ring register tree, and took the leaf nearest the flop that drives
registers and has fewer than 8 loads. In run eco-02 that was
``clknet_5_14_0_ring_clock_regs``, the nearest of 32 such leaves, with 4 loads
before the change. ``RESET_B`` took the reset net of the nearest
``u_ring_node`` register whose net had fewer than 8 loads, ``net12358``, which
went from 7 loads to 8. ``SCE`` and ``SCD`` stayed on ``spare_g42_low``, so
the flop was on no chain and scan test could neither load nor observe it.
Every other input of the nine cells was in use. Branches were cut from five
tie nets (``spare_g08_low``, ``spare_g16_low``, ``spare_g42_low``,
``spare_g42_high`` and ``spare_g43_low``), and the other 711 spares stayed
tied with open outputs.

The edit changed the pins of 27 nets: the 10 new nets on spare outputs (named
``eco2_*``), 12 existing signal nets that gained or lost a load (the clock
leaf, the reset net and the old D nets of ``read_value[5]`` and
``read_value[4]`` among them) and the 5 tie nets. In run eco-02 the
incremental global route rerouted those 27 with no overflow, detailed routing
left no violation, and no net broke the antenna rule. The change was in the
ring domain, with a 50 ns period. The flow's own timing of the final database
(its own extraction, not sign-off's) gave +0.139 ns of setup at the slow
corner and +0.085 ns of hold at the fast corner, against +0.139 ns and
+0.086 ns on release 1.2's final database.

Four-mode derivative
--------------------

``launeddas_wbd_m4`` is the same design at ``MODES`` = 4, the requirements'
planned mode count, hardened from release 1.6 as a second flat level beside
``launeddas_wbd``. It uses the ``_b`` basis and history macros in full.
Every rule of the sections above holds for both levels: the function and
arithmetic, the pipeline and its latency of 34 cycles, the memories, clocks,
crossings, resets and modes, the timing budgets, the skew schedule, clock
gating, the floorplan method, the power grid (its assumed feed points are
given below), the spare rule (205 um) and the chain rule. This section gives
what four modes change, the figures derived for them and those of its
release 1.6 layout, run route-m4-02. Release 1.7 builds it again from the new
RTL on the held outline, as run route-m4-03, and gives it a clock pass after
its capture pass (see `ECO passes`_). The derivative has the 120 MHz grade
only (``core_period_ns`` is 8.333 in its flow settings), so where the sections
above give two grades, its figure is the 120 MHz one.

At four modes the MAC unit takes a product at every one of its 16 issues per
slot (four current-turn and twelve history MACs), so the schedule and the
latency stay as planned. The ``_b`` basis macros are read at every slice and
written with whole words (see `Paired slices`_), and the history pair takes up
to 12 reads per slot, six in each macro. Each configuration bank uses all 476
bits, so ``g_bank[b].modes`` holds bits 475:8, 468 flops behind its gate, and
each bank has 117 more bits in the core and in the ring than at three modes.
``rounding_shift`` has four copies, one per mode, and ``filter_gain`` serves
the four modes in turn (see `Bucket tag`_).

Selecting the level
~~~~~~~~~~~~~~~~~~~

``rtl/launeddas_wbd.sv`` takes its module name and the default of ``MODES``
from the define ``LAUNEDDAS_WBD_M4``. With the define set the top module is
``launeddas_wbd_m4`` and ``MODES`` is 4. Without it the file reads as before,
and in release 1.6 the base's synthesized netlist was byte-identical to
route-10's (``runs/route_10.md5``, run synth-m4-01). The define is set in the
derivative's design file ``designs/launeddas_wbd_m4.json``, among its RTL and
its bench defines, and by ``rtl_defines`` in its flow settings. The testbench
never overrides a parameter, so it selects the module and its case folder
(``tests/cases/m4``) by the same define.

``make DESIGN=launeddas_wbd_m4`` builds the derivative in ``build/m4``.
``flow/settings.tcl`` then reads ``flow/launeddas_wbd_m4.tcl`` at its end,
which holds the derivative's ``MODES``, define, scan counts, outline and spare
grid. A top file with one instance of ``launeddas_wbd`` at four modes was not
used. Flattening would put the instance's name in front of every name that
synthesis keeps and that the flow and the crossing table look up (the kept
registers, the macro instances, the clock muxes and the dense spare
modules).

Size
~~~~

The first synthesis at four modes (run synth-m4-01) replaces the estimate
scaled from trial synthesis, about 46,600 placed cells and 567,000 um2 of
scan-netlist cells:

============================  =================  ====================  ======
Figure                        ``launeddas_wbd``  ``launeddas_wbd_m4``  Ratio
============================  =================  ====================  ======
Synthesized cells             36,279             42,120                x 1.16
Scan netlist cells            28,837             33,744                x 1.17
Scan netlist cell area (um2)  468,436            564,160               x 1.20
Scan flops, core              2,479              3,106                 +627
Scan flops, ring              535                652                   +117
Cells after placement         34,927             40,944                x 1.17
Placed cells, routed          38,475             45,803                x 1.19
Kept bank-bit registers       7 of 7             9 of 9
============================  =================  ====================  ======

The cell area is 0.5% under the estimate. The core gains 627 flops: 234 in the
two banks, and the rest in the fourth lane pair of the projection and
resynthesis arrays, the fourth mode's filter state and the wider mode
multiplexers. The ring gains the 117 bits of its bank. The base's growth from
placement to the routed block (38,475 / 34,927) gave an expectation of about
45,100 placed cells. The routed derivative has 45,803 (route-m4-02, sign-off's
placed cells), and its hold repair alone took 1,465 cells, against 619 in
route-10. The derivative's limits set a ceiling of 93,000 cells, twice the
earlier estimate.

Outline
~~~~~~~

The floorplan stage derives a level's outline as release 1.0 did when
``derive_outline`` is set (``DERIVE_OUTLINE=1``), and prints the numbers in the
form of the settings. It ran once on the four-mode scan netlist (run
floorplan-m4-01), and the numbers are held in the derivative's settings. The
base leaves the setting unset.

At 52% the cells and macros ask for a core of (564,160 + 583,604) / 0.52 =
2,207,238 um2. The macro row needs 596.48 + 784.48 + 596.48 = 1,977.44 um plus
two gaps of 40 um, 2,057.44 um. A 2:1 die around that core area, with margins
of 10.08 um west and east and 10 um north and south, gives a core 2,110.56 um
wide on the site grid. That is wider than the macro row needs, so at four
modes the area sets the width, where in the base the macro row did. The core
then needs 2,207,238 / (2,110.56 x 3.78) = 276.7 rows, rounded to 277
(1,047.06 um). The die is 2130.72 x 1065.36 um (2:1, 2,269,984 um2), and the
9.15 um left north and south of the rows is rounded down to a multiple of the
row height, 7.56 um. Starting utilization is (564,160 + 583,604) /
(2,110.56 x 1,047.06) = 51.94%. The outline is held in release 1.7, and the
new RTL at four modes, with 568,192 um2 of scan-netlist cells, starts at
52.12% on it (route-m4-03).

The gaps between the columns are equal, (2,110.56 - 1,977.44) / 2 = 66.56 um,
and each column starts on the site grid. The pin edges of the north and south
macros lie on row boundaries. West and east pins are centred on the core's
middle row, and north and south pins in the gap between the west and centre
columns, every pin on a routing track and two tracks apart:

============================  ==============================================
Item                          Value (um)
============================  ==============================================
Die                           (0, 0) to (2130.72, 1065.36)
Core                          (10.08, 7.56) to (2120.64, 1054.62), 277 rows
``u_proj_basis_a``, ``_b``    (10.08, 933.66), (10.08, 9.74)
``u_history_a``, ``_b``       (672.96, 861.84), (672.96, 9.00)
``u_resyn_basis_a``, ``_b``   (1524.00, 933.66), (1524.00, 9.74)
First pin, step               west (0.36, 522.90) step 0.84 in y,
                              east (2130.36, 524.16) step 0.84 in y,
                              north (628.80, 1065.00) step 0.96 in x,
                              south (631.20, 0.36) step 0.96 in x
============================  ==============================================

The pin order, sides and layers are those of the base. The pin table
generated after the power grid stage must equal ``doc/pin_table_m4.rst``
(``make DESIGN=launeddas_wbd_m4 pin-table-check``). The die area is a goal of
the derivative's locked limits, ``signoff/launeddas_wbd_m4.limits.toml``
(2,258,600 to 2,281,400 um2), and its sign-off configuration keeps the goals
on the die's width and height.

Channel rows
~~~~~~~~~~~~

The row cut removes row segments under 40 um between macro halos. In the
66.56 um gaps it kept the segments that have a macro on both sides, beside the
shallower basis macros. Their Metal1 rails lie between two TopMetal1 straps of
one net, and the power grid stage stopped on them in floorplan-m4-01::

   [ERROR PDN-0179] Unable to repair all channels.

Those rows also lie outside every spare band. The floorplan stage therefore
removes every row segment that lies wholly between two macro columns, 136 in
the derivative. The base's 40.16 um gaps keep no such segment.

Spare grid
~~~~~~~~~~

The base's grid (3 x 4 per basis band, 4 x 3 in the centre) would leave row
points about 214 um from a group in the derivative's wider and taller bands
(design review, D1). Each band of the derivative takes a grid of 4 x 4
groups, which puts every band point within half a pitch of a group in each
direction, 179.2 um (Manhattan) at worst on paper:

======== ================= =============== ====== ================ ===========
Band     x (um)            y (um)          Groups Pitch (um)       Worst point
======== ================= =============== ====== ================ ===========
west     10.08 - 667.96    143.52 - 918.66 4 x 4  164.5 x 193.8    179.1 um
centre   667.96 - 1462.44  215.34 - 846.84 4 x 4  198.6 x 157.9    178.2 um
east     1462.44 - 2120.64 143.52 - 918.66 4 x 4  164.6 x 193.8    179.2 um
======== ================= =============== ====== ================ ===========

The dense share keeps its 3 x 3 grid over the middle 80% of the cells of
``u_ring_node`` and ``u_config_sync``, 592.2 - 1121.3 x 389.2 - 760.1 um in
floorplan-m4-01. That makes 57 groups, 912 cells and 11,790 um2, about 2.1% of
the scan netlist's cell area. Measured at the spare stage of floorplan-m4-01
(row points along every row, outside the hard blockages):

=======================  ======  ==========  ================================
Grid (west/centre/east)  Groups  Worst (um)  At (um)
=======================  ======  ==========  ================================
4 x 4 / 4 x 3 / 4 x 4    53      203.3       (1065.1, 217.3), above
                                             ``u_history_b``
4 x 4 / 4 x 4 / 4 x 4    57      186.0       (1462.6, 924.2), beside
                                             ``u_resyn_basis_a``
=======================  ======  ==========  ================================

With the centre at 4 x 3 the taller centre band left only 1.7 um to the rule,
so the centre takes 4 x 4 as well (``spare_grid`` in the derivative's
settings).

Chains
~~~~~~

The four-mode netlist has 3,124 scan flops on ``clk_core`` and 653 on
``clk_ring``, 3,777 in all (``domain_scan_flops`` in the derivative's
settings). The split of the eight chains is derived from the count as for the
base:

=========== =========== ============= ============ ==================
Core chains Ring chains Longest core  Longest ring One load at 25 MHz
=========== =========== ============= ============ ==================
7           1           447           653          26.12 us
6           2           521           327          20.84 us
5           3           625           218          25.0 us
=========== =========== ============= ============ ==================

Six core chains and two ring chains still give the shortest load,
521 x 40 ns = 20.84 us, and no chain may be longer than 521 flops
(``max_chain_length``). The mode field of each bank, 468 flops behind one
gate, nearly fills a chain. Stitching carries a gated group that does not fit
the chain being filled over to open the next one, and a group that would
overfill that next chain together with the groups already carried there waits
for a later chain. The rule is the same at both levels.

Clock tree and offsets
~~~~~~~~~~~~~~~~~~~~~~

The larger die and the 627 more core sinks were the derivative's main risk
against the 2.7 ns insertion limit. Its first clock tree (run cts-m4-01) was
built by the clock tree stage of release 1.5, unchanged, on the derivative's
stitched database. The latest macro branch is again the far south-west one,
``u_proj_basis_b``, and the mean it asks of the register tree is lower than in
route-10:

==========================  ==================  ==================
Figure (slow corner)        route-10 (final)    cts-m4-01 (placed)
==========================  ==================  ==================
Needed register mean        2.578 ns            2.553 ns
Register mean, max          2.531, 2.630 ns     2.555, 2.688 ns
Room above the needed mean  0.122 ns            0.147 ns
Register tree branch point  (1133.9, 546.3) um  (1099.1, 540.4) um
Latest basis branch         1.861 ns            1.840 ns
==========================  ==================  ==================

The room, the limit less the needed mean, is 0.147 ns. That is more than the
0.1 ns below which the offsets would have been planned again from the read paths'
slack and the macros' input hold, so the derivative keeps the base's schedule
(basis -0.80 ns slow and -0.35 ns fast, history -1.20 ns and -0.52 ns). In
cts-m4-01 the basis group arrives 0.777 ns and the history group 1.154 ns
before the register mean at the slow corner, within 23 and 46 ps of plan, and
the ``clk_core`` registers are reached between 2.382 and 2.688 ns (skew
0.305 ns). These figures rest on placement parasitics, on which the maximum
is 12 ps under the limit.

On the routed block of release 1.6 (route-m4-02, ``make clock-report-final``
with extracted parasitics) the registers of each tree, gated ones included,
were reached as follows, in ns:

============  ======  =====  =====  =====  =====
Clock         Corner  Min    Mean   Max    Skew
============  ======  =====  =====  =====  =====
``clk_core``  slow    2.326  2.505  2.579  0.253
``clk_core``  fast    0.959  1.040  1.070  0.112
``clk_ring``  slow    2.091  2.157  2.262  0.172
``clk_ring``  fast    0.832  0.861  0.899  0.067
============  ======  =====  =====  =====  =====

The latest register is 121 ps under the 2.7 ns limit, and the skew is under
half of the 0.6 ns limit at both corners. Sign-off's clock check gives
0.059 ns of skew at the ``clk_core`` port registers at the slow corner and
0.010 ns at the ``clk_ring`` ones. Planned against achieved arrival at the
macro clock pins (mean over the group, less the mean ``clk_core`` register
arrival), in ns:

===============  ==========  ========  ======  ==========  ========  ======
Group            Plan slow   Achieved  Error   Plan fast   Achieved  Error
===============  ==========  ========  ======  ==========  ========  ======
``basis_ram``    -0.800      -0.805    -0.005  -0.350      -0.323    +0.027
``history_ram``  -1.200      -1.180    +0.020  -0.520      -0.476    +0.044
===============  ==========  ========  ======  ==========  ========  ======

Every offset is within 44 ps of plan, against 150 ps allowed. The four basis
clock pins lie between -0.875 and -0.742 ns at the slow corner and between
-0.351 and -0.297 ns at the fast one.

Route-m4-03, on the release 1.7 netlist, needed a register mean of 2.564 ns,
which leaves 0.136 ns of room, so the schedule is kept again. The tree was
built to 2.607 ns at the slow corner with one delay buffer. Sign-off passed
the database of the capture pass, but ``make clock-report-final`` failed it
with 2.704 ns at one leaf. Every sink over 2.69 ns hung below one of three 8x fanout buffers,
``clkbuf_5_11__f``, ``clkbuf_5_14__f`` and ``clkbuf_5_15__f``, each driving
seven leaves over about 0.17 pF.

The derivative therefore takes a clock pass after its capture pass (stage
``eco_clock``, ``flow/eco_clock.tcl``). It takes the fanout buffer above each
leaf of a sink within 10 ps of the limit from 8x to 16x drive, legalizes it
with every other cell locked and routes the touched nets again. It stops if
the latest sink stays over 2.7 ns. On route-m4-03 it resized the three
buffers, which left 2.689 ns before routing, and rerouted 5 nets. Sign-off's
figures moved by no more than 3 ps. The base takes no clock pass, since its
latest register is at 2.498 ns (route-12).

On this outline the clock tree stage's estimate of the macro branches is
about 0.1 ns later than their extracted arrival, so the register tree mean
that it derives is longer than the schedule needs. With the base's 0.12 ns of
allowed shortfall the release 1.8 netlist took three delay buffers, and the
latest register ended at 2.804 ns, 2.739 ns after the clock pass (run
route-m4-04). The derivative therefore allows 0.16 ns (``cts_short_allowed``
in its settings), and its tree stops one buffer sooner. On the final database
of route-m4-05 (``make clock-report-final``) the registers are reached as
follows, in ns, and the clock pass resized nothing:

============  ======  =====  =====  =====  =====
Clock         Corner  Min    Mean   Max    Skew
============  ======  =====  =====  =====  =====
``clk_core``  slow    2.378  2.577  2.685  0.307
``clk_core``  fast    0.980  1.067  1.114  0.135
``clk_ring``  slow    2.171  2.275  2.356  0.185
``clk_ring``  fast    0.876  0.909  0.937  0.061
============  ======  =====  =====  =====  =====

The basis group arrives at -0.856 ns slow and -0.342 ns fast, and the history
group at -1.299 ns and -0.525 ns, every offset within 99 ps of plan.

Power grid and feed points
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid follows the rules of `Power grid`_ over the wider die, with 28 VDD
and 28 VSS TopMetal1 straps (27 and 28 in the base). The assumed chip
TopMetal2 straps keep the base's heights from the block's origin, VDD at
y = 32 + 150k um and VSS at y = 107 + 150k um (k = 0 to 6), which gives
28 x 7 + 28 x 7 = 392 feed points. On the taller die these 14 straps are not
centred. They leave 32 um below the first and 58.36 um above the last, and
the north end of a VDD strap is 133.36 um from its nearest feed (106.96 um in
the base). ``scripts/power_sources.py`` writes the points into
``signoff/launeddas_wbd_m4.toml``.

Sign-off configuration
~~~~~~~~~~~~~~~~~~~~~~

``signoff/launeddas_wbd.common.toml`` holds what every configuration shares:
the macro views, the scan ports that exist only in the layout, the crossings
with their reasons and the functional budget of ``scan_out``. Each
configuration (``signoff/launeddas_wbd.toml``,
``signoff/launeddas_wbd_133.toml`` and ``signoff/launeddas_wbd_m4.toml``) has
its own limits file, design file, outline goals and power sources, and names
its own modes, since its ``func`` mode sets ``CORE_PERIOD_NS`` for the
constraints (8.333 ns for the base at 120 MHz and for the derivative, 7.5 ns
for the 133 MHz grade). The base's 120 MHz configuration also carries the
power goal of release 1.5, and the grade and the derivative have no power
target.

Routed block
~~~~~~~~~~~~

Run route-m4-02 (commit 401cb29, ``runs/route_m4_02.rst``) was the
derivative's layout in release 1.6, and run route-m4-03
(``runs/route_m4_03.rst``) is its layout in release 1.7, the new RTL at four
modes on the held outline. The cell area is sign-off's, and the utilization
(cells and macros) and the shares of the cell area are those of ``make
area-report``, which counts the spare cells apart. The cell counts are every
cell of the final database. Sign-off's size check of release 1.7 sets buffers
and ties aside and counts 34,197 cells in route-m4-03.

===========================  ===============================  ===============================
Figure                       route-m4-02                      route-m4-03
===========================  ===============================  ===============================
Placed cells, spare cells    45,803, 912                      46,420, 912
Cell area, spare cells       677,820 um2, 11,790 um2          682,331 um2, 11,790 um2
Utilization, start / final   51.94% / 56.55%                  52.12% / 56.75%
Hold buffers                 1,465 cells, 10,654 um2, 1.60%   1,582 cells, 11,503 um2, 1.72%
Spare groups                 57, 1.77%                        57, 1.76%
Worst row point (205 um)     186.0 um at (1462.6, 924.2)      186.0 um at (1462.6, 924.2)
===========================  ===============================  ===============================

In route-m4-02 sign-off counts the spares in and gives 57.08% final
utilization, and the clock report gives the hold share over that area, 1.57%
(1.69% in route-m4-03). Both are far inside the 8% limit, and in route-10
hold repair took 0.81% (619 cells).

Sign-off gives setup in ``func`` of +0.359 ns at the slow corner, +3.346 ns
at the typical and +4.043 ns at the fast one, 16 ps above the base's bar of
+0.343 ns. The worst classes on the final database (the flow's own
extraction, slow corner) against route-10, in ns:

===============================================================  =================================  =================================
Class                                                            route-10                           route-m4-02
===============================================================  =================================  =================================
``g_bank[*].projection_shift`` to the mode filter operands       +0.638                             +0.359
``tag1_bank_rounding[0]`` to ``operand_im``                      +0.424                             +0.399
``tag1_bank_rounding`` copies 1 / 2 / 3                          +0.802 / +0.795 / --               +0.725 / +0.459 / +0.822
``tag1_bank_gain`` copies 0 / 1 / 2 / 3                          +0.893 / +0.710 / +0.976 / --      +0.668 / +0.848 / +0.814 / +1.046
history read through the mode multiplexer to the MAC operands    +1.184                             +0.528 from ``u_history_a``,
                                                                                                    +0.792 from ``u_history_b``
projection lanes 0 to 5 / fourth pair (6, 7)                     +0.821 / --                        +0.645 / +0.839
resynthesis lanes 0 to 5 / fourth pair (6, 7)                    +0.945 / --                        +0.833 / +0.828
resynthesis tree (sum over modes)                                +2.411                             +1.271
basis reads ``proj_b`` / ``resyn_b`` / ``proj_a`` / ``resyn_a``  +2.204 / +2.124 / +2.794 / +2.841  +2.511 / +2.855 / +2.634 / +2.617
``filter_mode`` to the gain                                      +0.672                             +0.621
===============================================================  =================================  =================================

The classes that four modes bring are the history read through the four-way
mode multiplexer, the fourth lane pair (6, 7), the four-mode sum of the
resynthesis tree and copy 3 of each bank-bit register. None of them set the
worst slack in route-m4-02. The history read lost most against the base,
0.656 ns from ``u_history_a``. The worst class was the bank's projection
shift into the mode filter operands, launched from flops behind the
projection gate, and it was the class for which release 1.6 gave the
derivative a second ECO pass (below). The bank-bit copies of the table are
gone in release 1.7 (see `Bucket tag`_).

In route-m4-03 sign-off gives setup in ``func`` of +0.447 ns at the slow
corner, +3.367 ns at the typical and +4.274 ns at the fast one, 0.104 ns above
the bar. The worst path runs from ``rounding_shift[1]`` through
``amplitude_first`` to ``u_mode_filter/operand_re``. The classes of
route-m4-03 (``scripts/grade_timing.tcl`` on the final database, after the
clock pass) against route-11's at the same period, in ns:

=========================================================  ===============  ===============
Class (slow corner, the flow's extraction, 8.333 ns)       route-11         route-m4-03
=========================================================  ===============  ===============
mode filter operands                                       +1.236           +0.447
amplitude register                                         +1.399           +0.472
kick data                                                  +1.586           +0.663
gain registers                                             +1.563           +0.708
projection lane accumulate                                 +1.792           +0.746
resynthesis lanes                                          +1.550           +0.817
history read, ``u_history_a`` / ``u_history_b``            +1.236 / +1.314  +0.906 / +0.875
projection lane multiply (``coefficient_q``, ``slice_q``)  +1.615           +0.939
resynthesis tree                                           +2.430           +1.424
=========================================================  ===============  ===============

Route-11 is built for 7.5 ns, and the derivative for 8.333 ns. In
route-m4-03 the history read through the four-way mode multiplexer, the worst
four-mode class of route-m4-02 (+0.528 ns), has +0.875 ns from
``u_history_b``, and the worst basis read has +2.518 ns
(``u_proj_basis_a``). The classes of the bank-bit copies are gone.

ECO passes
~~~~~~~~~~

Each level repairs its routed database in passes, each from the extracted
parasitics of the pass before:

* ``eco_func`` repairs functional setup, hold and electrical limits, in one
  pass at both levels.
* ``eco_shift`` repairs hold in scan shift.
* ``eco_capture`` repairs hold in scan capture. It is the base's last pass.
* ``eco_clock`` is the derivative's clock pass (``flow/eco_clock.tcl``), which
  strengthens the fanout buffers above its latest leaves (see `Clock tree and
  offsets`_).

The final stage starts from the last pass of the level (``FINAL_FROM`` in the
Makefile).

The first routed run, route-m4-01 (``runs/route_m4_01.rst``), had the base's
single functional ECO pass. Routed, the flow's extraction gave -0.198 ns at
the slow corner, and the pass reached +0.259 ns with 33 cells resized and 67
added, under the bar. The worst class was
``u_config_sync/g_bank[0].projection_shift[1]`` to
``u_mode_filter/operand_im``. Its launch leaf, behind the projection gate, was
reached at 2.659 ns and its capture leaf at 2.290 ns. In the path the pass
had added a 1x wire buffer (``wire17762``, ``sg13g2_buf_1``) driving 37 fF,
at 0.346 ns. The pass times a buffer that it adds on a long wire before that
wire is routed.

Release 1.6 therefore gave the derivative a second functional pass from the
extraction of the first, with every added wire routed. In route-m4-02 it
sized the buffer to ``sg13g2_buf_2`` (0.281 ns), which gave +0.375 ns by the
flow's extraction after the pass and +0.359 ns on the final database.

Release 1.7 takes one functional pass at both levels (ECO passes in the
Makefile). On the release 1.7 netlist, route-m4-03 gave +0.200 ns after
placement, and the flow's extraction gave +0.362 ns before the pass and
+0.446 ns after it with its wires routed (+0.458 ns at the end of repair,
before routing), above the bar of +0.343 ns. A second pass from that
extraction stopped in setup repair with RSZ-0074, on a net that the first
pass had changed, at the global route to one of its two pins. The derivative
therefore takes one pass like the base. Its final database, after the clock
pass, gives +0.447 ns at sign-off (see `Routed block`_).

Run route-m4-01 has no final database. It stopped in its capture pass because
``flow/eco.tcl`` was edited while the run was in progress, and Tcl read the
changed file.

Functional ECO
--------------

The RTL is frozen as of commit 45c8840 (release 1.7). A functional
change to a signed-off release can be made as an ECO on its routed database.
The release's RTL, constraints and flow scripts stay as they are, so that ``make
gds`` still rebuilds the release. The ECO has a name
(NAME below), and the targets of the Makefile build and check it with
``ECO=NAME BUILD=build/NAME``, once ``make gds`` has built the release's
final database under ``build/flow``. An ECO is either metal-only, which
rewires spare cells and changes only Metal1 to Metal5 and Via1 to Via4, or a
cone copy, which adds cells and so changes the base layers as well. Make
takes the metal-only kind when ``eco/NAME/edit.tcl`` exists. Both kinds start
the same way:

* The patches ``eco/NAME/*.patch`` change the RTL, model, bench, cases and
  interface notes. Make applies them to a copy under ``build/NAME/source``,
  with a ``design.json`` that points sign-off at the copy. Make stops if
  ``eco/NAME`` holds no patch.
* The patched RTL is synthesized with the release settings. This netlist is
  the one that sign-off's ``equiv`` compares with the ECO's final netlist.

Metal-only
~~~~~~~~~~

The cells and the rules are those of `Using a spare`_.

* ``scripts/eco_nodes.py`` finds the nets of the release's final netlist that
  ``eco/NAME/nodes.txt`` describes by function, and writes them for the edit.
* ``flow/eco_metal.tcl`` loads the release's final database and sources
  ``eco/NAME/edit.tcl``, a short script of database edits. The stage gives it
  procedures that take the free spare of a type from the group nearest a
  point, join a spare input to a net (which cuts its tie branch) and drive a
  new net from a spare output. The edit only connects and disconnects pins.
* Spare cells and their tie nets keep dont_touch. The stage lifts the flag
  for each pin change and sets it again, and stops if a spare or a tie net has
  lost it or a spare has lost its fixed placement.
* The stage writes the spares that it took with their input pins, and make
  stops unless that list equals the committed ``eco/NAME/used_spares.txt``,
  which the area report reads.
* Routing is incremental. Only the nets whose pins changed lose their wires,
  and global routing in incremental mode and detailed routing route them
  again. The stage stops if the edit touched a supply net, if a net is left
  unrouted, or on any antenna violation.
* No pass runs ``repair_design`` or ``repair_timing``, since no cell may be
  added or sized. The timing passes of the cone copy clear dont_touch on every
  instance, so they are not run. The final stage starts from the edit
  (``FINAL_FROM`` is ``edit``), extracts parasitics and writes the database,
  netlists and reports.
* The scan chains are those of the release, so ``scan-shift-final`` and
  ``clock-report-final`` take the chains from the release's stitch reports.

``make ECO=NAME BUILD=build/NAME edit`` runs the stage alone,
``eco-rerouted`` lists the nets whose wires changed, ``mask-changes``
compares the GDS with the release's, and ``eco-picture`` draws the used
spares and the rerouted wires.

Cone copy
~~~~~~~~~

Make takes this kind when ``eco/NAME`` holds no ``edit.tcl``. The stage adds
cells, so it changes the base layers as well.

* ``scripts/eco_cones.py`` takes as changed the registers that the new
  netlist adds, found by name, and the existing registers whose next state the
  change alters, listed one per line in ``eco/NAME/rewired``. It takes the
  fan-in cone of each from the new netlist back to registers, ports and
  macros. Synthesis buffers are passed through, since placement repair buffers
  where the load needs it. The script stops if a listed register is not in the
  netlist, if nothing is added or rewired, if a cone holds a constant or an
  undriven net, or if an added register also feeds logic outside the cones,
  which must then be listed as rewired.
* ``flow/eco_patch.tcl`` copies the cones into the release's final database,
  rewires the listed registers and removes the gates of their old cones that
  are left without loads. A cone input from an existing register, macro or
  port goes through a buffer of its own, so that an existing net gains at most
  one load. Each added register is placed beside the existing registers whose
  names are most like its own, and each gate at the mean of the pins it joins.
* An added register takes the nearest clock leaf, reset net and scan enable
  net that comes from the same root as its counterpart in the new netlist and
  still has a free load under the fanout limit of 8. The clock tree itself is
  not rebuilt.
* Each added register goes into the scan link of its own domain that it
  lengthens least, with a delay cell that holds the link's shift hold, so a
  chain grows by one flop per register that it takes.
* Every existing cell is locked while the new cells are legalized. Only the
  touched nets are routed again (incremental global route, then detailed
  route), followed by antenna repair. The stage stops if an existing cell
  moved or was resized, or if a net is left unrouted or breaks the antenna
  rule.
* ``flow/eco_timing.tcl`` runs the release's timing passes from extracted
  parasitics: functional twice, since the new wires are known only once
  routed, then shift and capture. Every existing cell but the rewired
  registers and every net that does not reach a new cell is held, so repair
  can only buffer and size the change. A pass stops if repair changed an
  existing cell.

Sign-off of an ECO
~~~~~~~~~~~~~~~~~~

The ECO has its own sign-off configuration,
``signoff/launeddas_wbd_NAME.toml``, with the same locked limits, its own
targets and a ``[frozen]`` table that starts from the release's final
database. That table keeps ports, pin shapes and order, the outline, the
placement of every existing cell and the clock tree. A metal-only ECO also
keeps the base layers, TopVia1 and TopMetal1. The except list names what the
change may alter, each kind with its own reason, and ``make ECO=NAME
BUILD=build/NAME eco-except`` writes it from the two final DEF files
(``scripts/eco_changes.py``). It holds the gates that a cone copy removed and
the flip-flops that it added, and every spare flop whose clock pin has left
its group's tie net. Such a spare keeps its master and place but is a new sink
of the clock tree. ``eco-except-check`` fails if the list differs from the DEF
files or an existing cell moved or was resized.

A metal-only ECO has ``cells_added``, ``cells_removed``, ``cells_resized``
and ``cells_moved`` at 0 as targets, and ``nets_rerouted`` in a range derived
from its edit. Every net whose pins change loses its wires and is routed
again, which gives the lower end. The router may also move neighbours to make
room, and we allow up to half as many again. The release 1.3 edit changed
the pins of 27 nets, so its range was 27 to 40 (27 x 1.5 = 40.5). Run eco-02
rerouted 28 nets, one of them a neighbour (``net14406``).

The project checks of the final database (``scan-shift-final``, with the
chain lengths that the cone copy stage traced or those of the release,
``clock-report-final``, ``area-report``, ``four-state``, ``capture-hold``,
``density``, ``views`` and ``power-sources-check``) run on the ECO build as on
the release, and ``eco-except-check`` with them. A metal-only ECO adds
``eco-rerouted``, which fails on a changed supply net, and ``mask-changes``,
which lists the layers that differ from the release's GDS and fails if any
other than the drawing layers of Metal1 to Metal5 and Via1 to Via4 does.
``scan-shift``, ``check-floorplan`` and ``clock-report`` check stages of the
release build and refuse to run with ``ECO`` set. For release 1.3, ``make
signoff`` built release 1.2 and the ECO eco2, ran the project checks and the
sign-off configurations of both, and failed if any of them failed.

Release 1.1 used the cone copy for KICK_CLIPPED (run eco-01), with patches of
the RTL, model and bench and ``u_ring_node/read_value[15]_reg`` as the
rewired register, since STATUS bit 15 joins the read multiplexer. Release 1.2
takes the change into the RTL of record (see `Resynthesis`_), so the patches
and the ECO's configuration are kept in the release 1.1 commit only. The cone
copy stage has not been run since, on release 1.2's database or a later one.

Release 1.3 is the metal-only ECO eco2 on release 1.2's database, for
TABLE_LANDED and the IDENT revision (see `Release 1.3 edit`_). Release 1.4
takes both into the RTL of record, so the patches, the edit and the sign-off
configuration of eco2 are kept in the release 1.3 commit only, from which
release 1.3 still builds. The metal-only stage, its scripts and its checks
stay for the next change.
