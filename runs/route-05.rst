Route 05: clock switches against the keep-out
=============================================

Placement had left the two gates and the OR of each clock switch near (43, 55) um, in the middle of
the front ends and 25 um above the keep-out. The tree step now moves them against the east side of
the keep-out (x = 31 um, the up switch at y = 6 um and the dn switch at y = 18 um), beside the clock
pins and the test muxes, before the tree is built, so that both front-end trees start there.

The front-end insertion delay did not grow. From the tree step (SS, late derate on the latest and
early derate on the earliest register):

==========  ===================  ===================
Clock       Switch in the core   Switch at keep-out
==========  ===================  ===================
wclk_dn     231 to 303 ps        226 to 292 ps
wclk_up     205 to 272 ps        190 to 251 ps
==========  ===================  ===================

The same placement as route 04 was used, with the functional constraints that no longer bound the
paths from the scan lockup latches. The global-route gate then stopped the stage before detailed
routing, as intended::

    TIMING global_repaired | func_hs_slow | setup -468.6 -722.8 2 | hold 27.9 0.0 0
    ROUTE STOPPED worst slack -468.625 ps at global route, under -20.0 ps

The misses are the lockup paths of route 04, and nothing else failed. Hold repair added 1,522
buffers after the tree and 1,652 at global route, about as many as in route 04.

Not run
-------

Detailed routing, fill and sign-off, because of the stop above.
