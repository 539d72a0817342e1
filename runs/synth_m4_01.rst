synth-m4-01: the four-mode count
================================

The first synthesis of ``launeddas_wbd_m4`` took the RTL of release 1.5 with
``LAUNEDDAS_WBD_M4`` defined, so that the top module is ``launeddas_wbd_m4``
and ``MODES`` is 4. The flow and its settings are the base's, with the
derivative's own settings in ``flow/launeddas_wbd_m4.tcl``. The same run with
the define unset gave the base's netlist byte for byte
(``5d76c0f43b928b6895e43ccd1fcd992d``, as in ``runs/route_10.md5``).

Synthesis keeps all nine bank-bit registers (one ``tag1_bank``, four rounding
and four gain copies)::

   kept registers: 9 of 9 declared
   Chip area for module '\launeddas_wbd_m4': 587163.049200

The scan stage removes the synthesis buffers and replaces every flop::

   scan netlist: 33744 cells, 564160.5 um2, 3758 scan flip-flops

============================  =================  ====================  ======  ===================
Figure                        ``launeddas_wbd``  ``launeddas_wbd_m4``  Ratio   Plan for four modes
============================  =================  ====================  ======  ===================
Synthesized cells             36,279             42,120                x 1.16  37,209 (trial)
Scan netlist cells            28,837             33,744                x 1.17
Scan netlist cell area (um2)  468,436            564,160               x 1.20  about 567,000
Scan flops, core              2,479              3,106                 +627    about 3,000
Scan flops, ring              535                652                   +117    about 650
Cells after placement         34,927             40,944                x 1.17
Cells, final                  38,475             see route-m4-01               about 46,600
============================  =================  ====================  ======  ===================

The cell area is 0.5% under the plan's estimate, and the flop counts are as
planned: each bank grows by 117 bits in the core and the ring holds 117 more.
The core domain gains 627 flops, more than the banks' 234, because the fourth
lane pair of the projection and resynthesis arrays, the fourth mode's filter
state and the wider mode multiplexers add their own registers. The placed count
grows as the scan netlist does, so the final count is near 45,000 rather than
the plan's 46,600. The specification gives the count.

Six core chains of at most 518 flops and two ring chains of 326 follow from the
count (``domain_scan_flops`` and ``max_chain_length`` of the derivative's
settings).
