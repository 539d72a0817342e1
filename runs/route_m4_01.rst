route-m4-01: first routed run of the derivative
===============================================

Run route-m4-01 took ``launeddas_wbd_m4`` from the clock tree of cts-m4-01
through global and detailed routing and the ECO passes of the base, at 8
threads (flow of commit e045c0f before the second functional pass). It
decided that the derivative needs a second functional ECO pass.

Routing left setup short at the slow corner, and one functional pass did not
reach the target (flow's extraction)::

   before repair slow: setup WNS -0.198 TNS -0.376 hold WNS 0.226 TNS 0.000
   after repair, before routing slow: setup WNS -0.012 TNS -0.012 hold WNS 0.260 TNS 0.000
   eco: 67 cells added, 197 nets rerouted
   slow setup_wns_ns 0.259 setup_tns_ns 0.000 hold_wns_ns 0.259 hold_tns_ns 0.000

The ten worst paths all start at one bank flop,
``u_config_sync/g_bank[0].projection_shift[1]``, and end at the mode
filter's current-turn operands and the amplitude registers. Two causes add up
on the worst one (``operand_im[12]``, +0.259 ns):

* The flop sits behind the bank's projection gate, whose subtree the tree
  builder delayed with three buffers ahead of the gate. Its clock arrives at
  2.659 ns, and the capture leaf at 2.290 ns, 0.37 ns earlier.
* The pass put a 1x wire buffer on a 37 fF net of the path
  (``wire17762``, ``sg13g2_buf_1``, 0.346 ns). The pass times a cell that it
  adds before that cell is routed, so the buffer was never sized::

     1    0.037    0.243    0.346    8.249 ^ wire17762/X (sg13g2_buf_1)

The base closes with one functional pass (route-10, +0.427 ns after it), so
the derivative alone gets a second one from the first one's extraction, which
sees the routed buffers (``eco_func_2`` in the Makefile, derivative only). The
capture leaf's early arrival is the same pattern as the base's worst class in
route-10 (launch 0.22 ns later than capture) and was left to the repair.

The run did not reach a final database. ``flow/eco.tcl`` was edited while its
capture pass ran, and the running session read the changed file at a shifted
offset and stopped (``invalid command name "ak"``), in this run and in a
scratch rebuild of the base at the same time. Scripts are not edited under a
running stage since.
