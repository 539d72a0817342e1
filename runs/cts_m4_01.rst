cts-m4-01: first clock tree of the derivative
=============================================

The first clock tree of ``launeddas_wbd_m4`` was built by the release 1.5
clock-tree stage, unchanged, on the stitched database of the derivative's
floorplan (floorplan-m4-01). The question was whether the larger die and the
627 more core sinks leave room under the 2.7 ns insertion limit for the
planned offsets (basis -0.80 ns and history -1.20 ns at the slow corner).

The register tree is delayed until every SRAM can be clocked early by its
offset, with its latest branch allowed 120 ps short. The latest branch is
still the far south-west one, ``u_proj_basis_b``, and the mean it needs is
lower than in route-10 (2.578 ns)::

   register tree from 1099.1 540.363 to 610.843 503.474, trunk 3 buffers, mean insertion slow 2.411724099428871 fast 1.1298370037701548
   register tree delay: 1 buffers, mean insertion slow 2.56499237848994 fast 1.1915090206516554, needed 2.5526216662915964
   basis_ram    u_proj_basis_b/u_macro/A_CLK         goal 1.765 arrival slow 1.840 fast 0.870

The clock report on placement parasitics (``make clock-report``)::

   clk_core  slow    3106   2.382   2.555   2.688   0.305
   clk_core  fast    3106   1.091   1.182   1.241   0.150
   basis_ram    slow      4   -0.800   -0.777    0.023   -0.830   -0.724  PASS
   history_ram  slow      2   -1.200   -1.154    0.046   -1.159   -1.150  PASS
   CLOCK PASS

==========================  ==================  ==================
Figure (slow corner)        route-10 (final)    cts-m4-01 (placed)
==========================  ==================  ==================
Needed register mean        2.578 ns            2.553 ns
Register mean, max          2.531, 2.630 ns     2.555, 2.688 ns
Room above the needed mean  0.122 ns            0.147 ns
Setting branch              ``u_proj_basis_b``  ``u_proj_basis_b``
==========================  ==================  ==================

The register tree's branch point lies at (1099.1, 540.4) um, against (1133.9,
546.3) um in route-10, and the latest basis branch arrives at 1.840 ns
against 1.861 ns there. The needed mean leaves 0.147 ns for the
register spread, more than the 0.1 ns below which the offsets would have been
planned again, so the derivative keeps the base's schedule. The maximum of
2.688 ns on placement parasitics is 12 ps under the limit. The final figures
are in the routed run's record.
