Run route-11: the base built for 7.5 ns
=======================================

Route-11 is the layout of ``launeddas_wbd`` at release 1.7: the RTL with the
field registers of run grade-133-01 (``runs/grade_133_01.rst``), synthesized
and built for ``clk_core`` at 7.5 ns on the unchanged floorplan, and signed
off at both grades on the one database::

   signoff run signoff/launeddas_wbd.toml --record --out build/signoff/route11
   SIGNOFF PASS launeddas_wbd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff run signoff/launeddas_wbd_133.toml --record --out build/signoff/route11-133
   SIGNOFF PASS launeddas_wbd_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every project check passed on it (``make -k`` of the own checks, with
``make assertions`` at both grades).

Synthesis and floorplan
-----------------------

The new registers add 23 core flops: 12 ``rounding_shift``, 12
``filter_gain``, 4 ``kick_shift`` and ``accumulate_clear``, less the six
bank-bit copies. Synthesis gives 2,502 core and 535 ring scan flops, six core
chains of 417 and ring chains of 265 and 270.

The first synthesis of the new RTL gave 487,264 um2 of scan netlist, 52.55%
at the start, above the 52.5% bound. The RTL before the change gives
468,436 um2, and of the single changes the gain register alone gave 29,000 um2
more cell area with the same pre-mapping logic in the mode filter, so the
growth came from the mapping of the flattened netlist, not from logic. With
the amplitude as the first operand of the gain product, as in the MAC
products, the scan netlist is 479,847 um2:

=========================================  ==========  ===========
Netlist                                    Scan area   Start util.
=========================================  ==========  ===========
route-10 (release 1.5 RTL)                 468,436     51.62%
release 1.7 RTL, ``gain * filter_re``      487,264     52.55%
release 1.7 RTL, ``filter_re * gain``      479,847     52.18%
=========================================  ==========  ===========

Synthesis at 7.5 ns and at 8.333 ns gave the same netlist, since the mapping's
own delay estimate is far above either period and it sizes for delay
throughout.

Placement and clock tree
------------------------

Placed timing at the slow corner at 7.5 ns, with scan flops, clock gates,
derates, uncertainty and the planned offsets as ideal latency, is +0.281 ns,
the worst path ``rounding_shift[4]`` to the amplitude register. The register
tree needed a mean of 2.568 ns behind the latest macro branch and was built to
2.602 ns at the slow corner, and the offsets were kept.

Global routing estimated -0.625 ns at the slow corner (route-10: -0.704 ns at
8.333 ns, with the same estimate). The routed and extracted database gave
+0.334 ns before the functional ECO pass and +0.394 ns after it, and the final
database +0.403 ns with the flow's extraction.

Results
-------

=============================  ==================================  ==================================
Figure                         120 MHz (``launeddas_wbd.toml``)    133 MHz (``launeddas_wbd_133.toml``)
=============================  ==================================  ==================================
Setup, func, slow/typ/fast     +1.236 / +3.949 / +4.256 ns         +0.403 / +3.116 / +3.423 ns
Hold, func, slow/typ/fast      +0.280 / +0.156 / +0.085 ns         +0.280 / +0.156 / +0.085 ns
Hold, shift, slow/typ/fast     +0.275 / +0.155 / +0.077 ns         +0.275 / +0.155 / +0.077 ns
Crossing and reset bound       8.0 ns                              7.2 ns
Power, timer / counted         17.362 / 20.297 mW                  18.838 / 21.872 mW
IR drop VDD / VSS              0.063% / 0.057%                     0.070% / 0.063%
Bench                          17 of 17, latency 34, 1.0 slice     17 of 17, latency 34, 1.0 slice
=============================  ==================================  ==================================

The worst setup path is the read of ``u_history_a`` through the mode
multiplexer to ``operand_re[14]`` at both grades. Both runs pass DRC (862
rules, no marker) and LVS, gate simulation 24 of 24, coverage 98.36% of lines
and 98.08% of branches, and mutants 29 of 30 (survivor 13, as since release
1.2) and 20 of 20.

The project's checks on the final database:

=============================  ==================================================
Check                          Result
=============================  ==================================================
Insertion, unskewed sinks      2.621 ns max, 2.529 mean (slow); 1.091 ns max (fast)
Skew, unskewed sinks           0.277 ns slow, 0.111 ns fast
Local skew                     0.201 ns max against 0.3 ns
basis_ram offset               -0.791 slow, -0.320 fast (plan -0.80, -0.35)
history_ram offset             -1.181 slow, -0.483 fast (plan -1.20, -0.52)
Hold buffers                   768 cells, 5,596 um2, 0.98% of cell area
Capture hold                   ring to core +0.142 slow, +0.024 fast
Spares                         45 groups, worst row point 201.5 um
Final utilization              56.17% with 39,926 cells, spares apart
=============================  ==================================================

Classes at both grades
----------------------

From ``scripts/grade_timing.tcl`` on the final database (the flow's
extraction, slow corner), against route-10 at 7.5 ns:

=========================================================  ==============  ==============  ==============
Class                                                      route-10 7.5    route-11 7.5    route-11 8.333
=========================================================  ==============  ==============  ==============
mode filter operands                                       -0.409          +0.403          +1.236
amplitude register                                         -0.115          +0.566          +1.399
gain registers                                             -0.161          +0.730          +1.563
projection lane accumulate                                 -0.012          +0.959          +1.792
projection lane multiply (``coefficient_q``, ``slice_q``)  +0.775          +0.782          +1.615
resynthesis lanes                                          +0.112          +0.718          +1.550
kick data                                                  +0.078          +0.753          +1.586
resynthesis tree                                           +1.578          +1.597          +2.430
``u_history_a`` / ``u_history_b`` read                     +0.356/+0.351   +0.403/+0.481   +1.236/+1.314
=========================================================  ==============  ==============  ==============

The operands, the amplitude register and the gain now start at the field
registers (``rounding_shift`` +0.566 ns, ``filter_gain`` +0.730 ns at 7.5 ns),
and the kick data at ``kick_shift``. The lane multiply keeps the slack it had
in route-10, with no offset change, and the worst class is now the history
read, which the offsets set. No macro read needs a larger offset.

Power at 133 MHz is 8.5% above 120 MHz by the timer on the same workload,
which runs 44,851 cycles at 7.5 ns against 41,196 at 8.333 ns.
