Top routing with the tile's placed views
========================================

We routed the top of ``dtf_top_clock`` with ``make top-route``: global
routing up to M7, detailed routing and fill cells. M8 and M9 carry only
the power grid. The tile's views are still those of its placed run,
written before the tile's tree.

Global routing left no overflow on any layer, at 9.2% of the resources::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2        875831   142086      16.22%        0 /  0 /  0
    M3       1069188   115549      10.81%        0 /  0 /  0
    M6        539656    35782       6.63%        0 /  0 /  0
    M7        412014     1811       0.44%        0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 271920 um

A first attempt ran the flow's second round of timing repair on the
global routing estimates. Its hold repair worked through the tap inputs
one buffer at a time (-176 ps at tile 7) and had not ended after eight
minutes, so it was stopped. The taps' window between setup and hold is
closed at these views (see the clock record), and no amount of buffers
on global routing estimates opens it, so ``SKIP_INCREMENTAL_REPAIR`` is
now 1. Timing is repaired once, after the tree.

Detailed routing is slow on this database. The first pass took 31
minutes on four threads and left 3,323 violations, most of them on M2::

    Viol/Layer     M1     M2     V2     M3
    eolKeepOut      0   1017      0    101
    Short           0    410     16     66
    Recheck         8    561      0    315

The 12,774 hold buffers on the tap inputs stand in the two 6.5 um bands,
5,232 in the north band and 6,951 in the south band, in chains of about
twelve in front of each tap pin, and their pins crowd the router's M2
there. They exist because of the tile's placed views and go with them.

We stopped this run at 40% of the first optimization pass (2,529
violations), when the tile's views with its own tree arrived. Their clock
pin loads its driver with 2.3 fF instead of 805 fF, and they state 200 ps
of insertion delay at SS (116 ps at FF), counted into their arcs. The
LEF also gained obstructions on the SLVT layers, so the top is built
again from synthesis on these views.

Second run, on the views with the tile's tree
---------------------------------------------

Global routing of the rebuilt top again left no overflow, at 9.3% of the
resources and 271,994 um of wire. With 6,308 hold buffers instead of
12,774, and eight threads, the first detailed routing pass reached 70%
after 13 minutes with 1,684 violations, against 31 minutes for the whole
first pass before. The final database, the GDS with the tile's GDS merged
in, the hand-off set and the sign-off run follow it by ``make top-final``,
``make top-handoff`` and ``make top-signoff``; their figures were not in
at the time of writing.
