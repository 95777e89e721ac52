Top routing with a compact hazard table
=======================================

1. Runs
-------

The RTL with the reset synchronizers of review case R16 (commit 2d59968) was
synthesized and laid out with the table region of top-place-12 in the 70 um
west strip. Setup repair on global routes was left out, because on the
freeze netlist it had resized 18,000 cells against global-route parasitics
that read 600 ps worse than the tree's estimate. Slack is core_clk at SS.

=============  =============================  ==========  ==========  ==========================================
Run            Placement                      Placed      Tree        Global route
=============  =============================  ==========  ==========  ==========================================
top-route-4    table region, channels open    -38.7 ps    -103.5 ps   -482 ps before repair, then overflow
                                                                      (GRT-0232) at the middle channel's west
                                                                      mouth, 291 % of capacity at (84, 174) um
top-route-5    table region, middle channel   -76.1 ps    -141.0 ps   -389 ps before repair, then overflow
               blocked                                                (GRT-0232) beside the top of the FIFO
                                                                      column, 155 % at (12, 156) um
=============  =============================  ==========  ==========  ==========================================

2. Diagnosis
------------

On global routes the table's own paths were the worst: 12 to 21 gates and
120 to 200 um of wire, with the wire taking 500 to 740 ps, 3 to 4.8 ps per
um against 0.36 at best. A tag register (SDFHx1) drove 34 fF with a
537 ps slew. Packed into 70 x 98 um, the table's compare and mask logic
asks for more tracks than the region has, so its nets detour, and every
repair round adds cells where the tracks are fewest. Hold repair added 2,053
buffers, and the reroute after it overflowed at the region's edge in both
runs.

The compact region keeps the table's clock tree and broadcast nets short
(top-place-12), but the table then needs more routing room than the west
strip has beside it. A spread table (the freeze layout) routes, with the
setup misses of top-signoff-3.

3. Free placement without setup repair on global routes
-------------------------------------------------------

Top-route-6 placed the same netlist freely, as the freeze layout did, in the
50 um strip, and kept setup repair out of the global-route stage. It routed
(45 markers after the router's fifth pass, none at the end) but closed at
-253.2 ps and -173.9 ns over 1,431 endpoints at SS, where the freeze flow
with that repair had reached -164.0 ps and -39.0 ns. The repair on global
routes is therefore kept for a free placement; it was left out only because
it overfilled the compact region.

Top-route-7 put that repair back and still closed at -230.8 ps and -168.1 ns
over 1,521 endpoints. Two settings differed from the freeze flow there: the
repair on global routes was free to rebuild logic and swap pins, and the
layout tool's rule that gives long late nets wider wires and free
neighbouring tracks was on. Its worst paths were again the spread table:
the tag clock gates' enables lost 216 to 236 ps to skew, and the table's
paths spent 360 to 540 ps in 8 to 14 buffers. Both settings went back to
those of the freeze flow for the sign-off build.

4. Not checked
--------------

Top-route-4 and 5 did not reach detailed routing, so nothing after global
routing was measured there. Top-route-6 and 7 were not signed off.
