route-m4-02: the derivative signed off
======================================

Run route-m4-02 is route-m4-01's flow with the second functional ECO pass, to
GDS at 8 threads (commit 401cb29). Every stage
before the ECO passes gave the same database as route-m4-01.

The second pass found the wire buffer routed and sized it, and closed the
worst class above the target (flow's extraction)::

   before repair slow: setup WNS 0.259 TNS 0.000 hold WNS 0.259 TNS 0.000
   eco: 1 cells added, 8 nets rerouted
   slow setup_wns_ns 0.375 setup_tns_ns 0.000 hold_wns_ns 0.259 hold_tns_ns 0.000
     1    0.034    0.126    0.281    8.185 ^ wire17762/X (sg13g2_buf_2)

The capture pass added 1,372 hold cells and cost 16 ps of setup, and the final
database gave +0.359 ns. ``signoff run signoff/launeddas_wbd_m4.toml --record
--out build/signoff/m4-route01``::

   SIGNOFF PASS launeddas_wbd_m4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every project check of the base passed on it as well (``make -k
DESIGN=launeddas_wbd_m4 pin-table-check check-floorplan power-sources-check
density views scan-shift scan-shift-final clock-report-final area-report
four-state capture-hold bank-bit-report assertions``).

===============================  ====================  ====================
Figure                           route-10 (base)       route-m4-02
===============================  ====================  ====================
Setup, func, slow/typ/fast       +0.424/+3.421/+4.012  +0.359/+3.346/+4.043
Hold, func, slow/typ/fast        +0.236/+0.145/+0.081  +0.267/+0.151/+0.085
Hold, shift, slow/typ/fast       +0.236/+0.145/+0.081  +0.239/+0.136/+0.074
Hold in scan capture, slow/fast  +0.162/+0.060         +0.142/+0.021
Insertion, slow, mean/max        2.531/2.630           2.505/2.579
Skew, slow/fast                  0.297/0.118           0.253/0.112
Hold buffers                     619, 0.81%            1,465, 1.60%
Placed cells                     38,475                45,803
Utilization, start/final         51.62%/55.54%         51.94%/56.55%
Spare worst point                201.5 um              186.0 um
IR drop, VDD/VSS                 0.08%/0.07%           0.063%/0.052%
Power, timer/counted             17.07/20.00 mW        20.60/24.24 mW
DRC, LVS                         0, clean              0, clean
===============================  ====================  ====================

Worst classes
-------------

On the final databases (flow's extraction, slow corner), with the classes that
four modes bring:

=========================================================  ======================  ==============================
Class                                                      route-10                route-m4-02
=========================================================  ======================  ==============================
bank ``projection_shift`` to the mode filter operands      +0.638                  +0.359
``tag1_bank_rounding[0]`` to ``operand_im``                +0.424                  +0.399
``tag1_bank_rounding[1]``, ``[2]``, ``[3]``                +0.802, +0.795          +0.725, +0.459, +0.822
``tag1_bank_gain[0]`` to ``[3]``                           +0.893, +0.710, +0.976  +0.668, +0.848, +0.814, +1.046
history read through the mode multiplexer to the operands  +1.184                  +0.528
projection lanes 0 to 5, fourth pair (6, 7)                +0.821                  +0.645, +0.839
resynthesis lanes 0 to 5, fourth pair (6, 7)               +0.945                  +0.833, +0.828
resynthesis tree (sum of the modes)                        +2.411                  +1.271
``_b`` basis reads, projection and resynthesis             +2.204, +2.124          +2.511, +2.855
``filter_mode`` to the gain registers                      +0.672                  +0.621
=========================================================  ======================  ==============================

The four-way mode multiplexer after the history read costs that class 0.66 ns
and the four-mode sum 1.14 ns, and both keep more than 0.5 ns. The fourth lane
pair times like the other three, and the fourth bank-bit copies have the most
slack of their kind. The worst class is the one that route-m4-01 found, now at
+0.359 ns, 16 ps above the bar.


The skew schedule met its plan at both corners (``make
clock-report-final``)::

   basis_ram    slow      4   -0.800   -0.805   -0.005   -0.875   -0.742  PASS
   basis_ram    fast      4   -0.350   -0.323    0.027   -0.351   -0.297  PASS
   history_ram  slow      2   -1.200   -1.180    0.020   -1.183   -1.178  PASS
   history_ram  fast      2   -0.520   -0.476    0.044   -0.476   -0.476  PASS

Power
-----

``make DESIGN=launeddas_wbd_m4 POWER_RUN=build/signoff/m4-route01
power-breakdown`` on the sign-off power run (typical corner, the derivative's
workload of 41,496 cycles with every slot filled). There is no power target
for the derivative. The ``_b`` basis macros are read at every slice at four
modes, 8,192 reads each, where the base reads them at even slices only:

=============  ======  =====
group          mW      %
=============  ======  =====
clock          6.453   31.3
sequential     9.408   45.7
combinational  3.895   18.9
macro          0.846   4.1
total          20.601  100.0
=============  ======  =====

=======================  =====  ======  ========  ===========  ==========  ==========  =====
macro                    reads  writes  timer mW  accesses mW  leakage uW  project mW  ratio
=======================  =====  ======  ========  ===========  ==========  ==========  =====
u_history_a/u_macro      1472   518     0.033     0.413        0.40        0.414       12.72
u_history_b/u_macro      1728   518     0.038     0.464        0.40        0.465       12.21
u_proj_basis_a/u_macro   8192   32      0.193     0.900        0.15        0.901       4.67
u_proj_basis_b/u_macro   8192   32      0.193     0.900        0.15        0.901       4.67
u_resyn_basis_a/u_macro  8192   32      0.194     0.900        0.15        0.901       4.65
u_resyn_basis_b/u_macro  8192   32      0.196     0.900        0.15        0.901       4.60
=======================  =====  ======  ========  ===========  ==========  ==========  =====

Macros: timer 0.846 mW, counted accesses 4.481 mW, so the counted total is
24.236 mW against the timer's 20.601 mW. By unit:

=====================  =====  =====  ==========  =============  =====  ========  ====
unit                   cells  clock  sequential  combinational  macro  total mW  %
=====================  =====  =====  ==========  =============  =====  ========  ====
u_mode_filter          10737  1.568  3.376       0.881          0.000  5.824     28.3
u_resynthesis          8625   1.135  2.631       0.734          0.000  4.500     21.8
u_projection           9787   0.799  2.036       0.739          0.000  3.574     17.3
u_slice_input          338    0.253  0.576       0.004          0.000  0.834     4.0
u_config_sync          1797   0.251  0.191       0.001          0.000  0.443     2.2
u_proj_basis_b         55     0.144  0.075       0.005          0.193  0.416     2.0
u_resyn_basis_a        159    0.119  0.076       0.008          0.194  0.397     1.9
u_proj_basis_a         173    0.121  0.069       0.013          0.193  0.396     1.9
u_resyn_basis_b        40     0.113  0.071       0.013          0.196  0.393     1.9
u_ring_node            2508   0.128  0.127       0.026          0.000  0.281     1.4
u_history_a            230    0.072  0.053       0.047          0.033  0.204     1.0
u_kick_output          591    0.053  0.104       0.026          0.000  0.183     0.9
u_history_b            13     0.058  0.011       0.000          0.038  0.107     0.5
u_core_reset_sync      4      0.010  0.010       0.000          0.000  0.020     0.1
u_core_clock_mux       1      0.000  0.000       0.003          0.000  0.003     0.0
u_ring_reset_sync      4      0.001  0.002       0.000          0.000  0.003     0.0
clock tree             92     1.628  0.000       0.000          0.000  1.628     7.9
timing-repair buffers  5316   0.000  0.000       1.391          0.000  1.391     6.8
hold buffers           1465   0.000  0.000       0.004          0.000  0.004     0.0
tie cells              1169   0.000  0.000       0.000          0.000  0.000     0.0
spare cells            912    0.000  0.000       0.000          0.000  0.000     0.0
fill and decap cells   82139  0.000  0.000       0.000          0.000  0.000     0.0
antenna cells          1794   0.000  0.000       0.000          0.000  0.000     0.0
=====================  =====  =====  ==========  =============  =====  ========  ====

Not checked here: the derivative's views were built and checked by ``make
views`` on this database, but no chip-level integration was tried.
