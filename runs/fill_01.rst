fill-01: where metal fill is done
=================================

route-03 carried plain filler cells in its rows but no fill shapes, and
sign-off ran without the kit's density rules. We drew the kit's fill into a
copy of the route-04 GDS and ran sign-off's DRC and LVS on it with the density
rules enabled, from a copy of ``signoff/launeddas_wbd.toml`` that changed only
``files.gds`` and added ``[decks] density = true`` (``--only drc,lvs``, two
CPUs).

Fill
----

``scripts/metal_fill.py`` (``make fill-trial``) adds plain shapes on the fill
datatypes in the top cell: Activ outside every cell's box, Metal1 to Metal4
outside the SRAMs, Metal5 and TopMetal1 over them too, since the SRAMs draw
nothing there. Clearances to drawn metal are 0.5 to 1.0 um (3.0 um on
TopMetal1), within the kit's fill rules. It runs in 82 s and gives the same
file on every run. ``scripts/density_report.py`` measures the result with the
kit's layers, limits and windows:

===========  ==============  ==============  ===============
Layer        Before (%)      After (%)       Kit min / max
===========  ==============  ==============  ===============
Activ        31.49           37.46           35 / 55
Metal1       25.53           38.96           35 / 60
Metal2       15.33           40.72           35 / 60
Metal3       16.94           41.04           35 / 60
Metal4       15.71           39.00           35 / 60
Metal5       7.67            41.81           35 / 60
TopMetal1    5.82            45.39           25 / 70
TopMetal2    0               0               25 / 70
===========  ==============  ==============  ===============

Sign-off
--------

LVS passed with the fill (11 of 11 items, 0 opens, 0 shorts). DRC passed every
rule but one, in 2,803 s::

   FAIL  drc          3 of 4 items passed, 2803 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1038.96, 519.48) in launeddas_wbd

TM2.c takes the whole layout as the chip. TopMetal2 belongs to the chip,
which runs its supply straps and routing over the block on it, so the block
draws none, and fill there, which the abstract does not show, would short
the chip's wires. Enabling the density rules would therefore leave the block
failing sign-off on a rule that only the chip can meet. The fill in the GDS is
also not seen by the block's extraction: it lies within 1 um of 10% of the
Metal1 wire edges, 23% on Metal2 and 9% on Metal3, and the timing effect was
not estimated.

Decision
--------

Fill is left to the chip, whose extraction sees it. The delivered GDS has no
fill shapes and sign-off's density rules stay off. The block must not exceed
any maximum, which no chip fill could repair, so ``make density`` (in ``make
signoff``) measures the final GDS and fails on any window or global figure
above a maximum. It passes on route-04 with every window far below its
maximum, and failed on a copy with a 750 x 800 um Metal5 plate (window
83.08% against 75%). The measured figures and the clearance that the chip's
fill should keep are in the integration notes (Metal fill).
