ECO on the routed database
==========================

Stage 11 (``make eco``) mends the last setup and hold misses on the finished
database without a new placement or a whole new route. It reads sign-off's
parasitics (``ECO_PARASITICS``, by default the last whole run's
``parasitics/SS.spef`` and ``FF.spef``) when they are newer than the
database, and extracts its own otherwise. When setup or hold misses its
margin, it takes out the fillers, opens an incremental global route, repairs
setup and then hold, legalizes the new and resized cells with every other
cell locked, takes up the wires of each net whose pins changed or moved,
closes the global route, routes in detail and fills again. It then writes
``11_eco.odb`` and ``.def`` before it extracts.

On the layout of ``route_1`` (second pass) nothing missed the margins of
5 ps setup and 3 ps hold, so the stage copied the database. To run the
repair path, we ran the same script once from a copy of the flow with
margins of 40 ps and 8 ps, on our own extraction.

First try
---------

Setup repair resized 16 cells. Hold repair found 16 ends under 8 ps but
added 2,661 buffers, because our tool's hold repair also pads ends that
already meet the margin. That touched 5,869 nets, and the router needed 9
passes from 144 markers to none. The tool's own option that pads only the
missing ends now comes from the tool layer (``tools/pnr_hooks.tcl``) for the
ECO alone.

Second try
----------

=======================  ===========  ===========
figure                   first try    second try
=======================  ===========  ===========
setup WNS before (ps)    +29.7        +29.7
setup WNS after (ps)     +39.1        +40.0
hold WNS before (ps)     +4.7         +4.7
hold WNS after (ps)      +12.3        +8.2
hold buffers added       2,661        16
cells resized            292          17
nets touched             5,869        98
router markers left      0            0
wall time                60 s         52 s
=======================  ===========  ===========

From ``eco_test2.log``::

    eco: before, setup 29.7 ps, hold 4.7 ps
    [INFO RSZ-0032] Inserted 16 hold buffers.
    eco: 98 nets touched, 66 wires taken up
    checks: 0 router violations, 0 antenna violations
    eco: after, setup 40.0 ps, hold 8.2 ps, on our own extraction

Not yet run: the stage on sign-off's own SPEF of a database, and a sign-off
run on an ECO'd database.
