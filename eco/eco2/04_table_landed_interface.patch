diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -146,7 +146,7 @@
 ===============  ===========  =======  ====================================================  ======
 Address          Name         Access   Bits                                                  Reset
 ===============  ===========  =======  ====================================================  ======
-0x00             IDENT        R        [15:8] 0x4C, [3:0] ``MODES``                          0x4C03
+0x00             IDENT        R        [15:8] 0x4C, [7:4] REVISION, [3:0] ``MODES``          0x4C13
 0x01             CONTROL      W        [0] COMMIT                                            0
 0x02             STATUS       R/W1C    see below                                             0x0100
 0x04             TABLE_DATA0  RW       [15:0] table word bits 15:0                           0
@@ -164,6 +164,10 @@
 Here *m* is 0 to 3 and *t* is 0 to 3. Registers of modes at or above
 ``MODES`` read as zero and ignore writes. CONTROL reads as zero.
 
+REVISION is 1 from release 1.3 on and 0 in releases 1.0 to 1.2, so IDENT
+reads 0x4C13 with ``MODES`` 3, where it read 0x4C03 before. A host reads
+REVISION to learn whether STATUS has TABLE_LANDED.
+
 The table word's macro field selects 0 ``u_proj_basis_a``, 1
 ``u_proj_basis_b``, 2 ``u_resyn_basis_a``, 3 ``u_resyn_basis_b``. The word
 layout is given in the specification under Memories.
@@ -179,9 +183,10 @@
 2    BANK_CLEAN          live    the ring bank equals the last commit
 3    CORE_IN_RESET       live    the core domain is in reset, as seen in the ring domain
 4    KICK_ENABLED        live    the core tags its turns with a landed configuration bank
+5    TABLE_LANDED        sticky  a table write landed and its word is in its macro
 8    BANK_LOST           sticky  the ring domain was reset; the ring bank holds reset values
 9    TABLE_DISCARDED     sticky  a table write addressed the set in use and was discarded
-10   TABLE_ABORTED       sticky  a table write was aborted by a core reset
+10   TABLE_ABORTED       sticky  a table write was aborted by a core reset, and its word may be in its macro
 11   WRITE_REFUSED       sticky  a register write or commit was refused because a transfer was busy
 12   RING_FRAME_ERROR    sticky  a frame of the wrong length arrived
 13   TURN_MARKER_ERROR   sticky  a turn marker came at the wrong count, or a turn start had none
@@ -190,6 +195,8 @@
 ===  ==================  ======  ==================================================================
 
 KICK_CLIPPED is present from release 1.1. In release 1.0 bit 15 reads zero.
+TABLE_LANDED is present from release 1.3. In releases 1.0 to 1.2 bit 5 reads
+zero.
 
 Sticky bits are cleared by writing one to them; an event in the same edge as
 the clearing write leaves the bit set. Live bits ignore writes. KICK_ENABLED
@@ -340,6 +347,21 @@
 pair reads, so every turn needs at least one empty slot for writes to land
 without waiting for the next one.
 
+TABLE_BUSY falls when the ring node has the core's decision, and in the same
+``clk_ring`` edge TABLE_LANDED or TABLE_DISCARDED is set. A read that shows
+TABLE_BUSY clear therefore shows the outcome too. The outcomes are these:
+
+* TABLE_LANDED means that the word is in its macro.
+* TABLE_DISCARDED means that it is not.
+* TABLE_ABORTED, or a ring reset while TABLE_BUSY is set, means that it may or
+  may not be, and the host writes the word again.
+
+Both open cases come from resets. A core reset after the macro write but
+before the ring node has seen the acknowledge returns the acknowledge to zero,
+so the node sets TABLE_ABORTED for a word that was written. A ring reset
+clears STATUS at once, while the core withdraws a waiting word only when it
+sees the ring's in-reset flag, so the word can still land in between.
+
 Outcomes where requests meet
 ----------------------------
 
@@ -357,8 +379,9 @@
 COMMIT while the core is in reset                           taken; the bank is sent once the core leaves reset
 Table write while the core is in reset                      aborted at once, TABLE_ABORTED set
 ``rst_core_n`` during a commit                              the commit is dropped and sent again after the reset
-``rst_core_n`` during a table write                         aborted, TABLE_ABORTED set
-``rst_ring_n`` during a commit or table write               the core drops the transfer; nothing lands
+``rst_core_n`` during a table write                         aborted, TABLE_ABORTED set, the word may have landed
+``rst_ring_n`` during a commit                              dropped unless the core has already landed it
+``rst_ring_n`` during a table write                         no outcome bit, the word may or may not land
 ``rst_ring_n`` in a commit's hold after another has landed  both are lost; the next turn keeps the bank in use
 ``rst_core_n`` while a core event is pending                lost, or in STATUS by the bound (see STATUS)
 ``rst_ring_n`` while a core event is pending                lost, or in STATUS once after the release (see STATUS)
@@ -399,7 +422,9 @@
   and stay low in reset. A frame passing at that time is cut short at a clock
   edge. The ring bank, table staging and status return to reset values and
   BANK_LOST is set. The core keeps running with its landed banks, and its
-  events from the reset on are reported after the release (see STATUS).
+  events from the reset on are reported after the release (see STATUS). A
+  table word that the core lands before it sees the ring's in-reset flag stays
+  in its macro, with no outcome bit in STATUS (see `Table writes`_).
   After the release the node forwards and parses nothing until it has seen
   ``ring_in_frame`` low, so it never starts inside a frame.
 
