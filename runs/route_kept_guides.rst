Detailed routing on the kept global routes
==========================================

The detailed routing stage used to route every net globally again before the
detailed route. The database of the global routing stage keeps its routes,
including those that the incremental route after the repair gave the repaired
nets, so the stage now routes in detail on them. Nothing else changed.

================================  ================  ================
Figure                            Routed again      Kept routes
================================  ================  ================
router violations                 0                 0
detailed route, wall time         83 s              69 s
signal wire                       702,590 um        702,588 um
routed setup, slow (flow)         +43.2 ps          +43.0 ps
routed hold, fast (flow)          +11.6 ps          +10.7 ps
sign-off setup, func slow         +62.9 ps          +68.8 ps
sign-off hold, fast               +10.7 ps          +10.5 ps
``clk_core`` skew, slow           33.7 ps           33.0 ps
worst clock slew, typical         36.7 ps           35.2 ps
================================  ================  ================

Sign-off on a copy of this layout passed slack, electrical, placement, macros,
grid and routing. The clock figures come from the project's clock check and
the slew script, as before.
