Empty north-west corner of the core
===================================

The picture of eco-4 shows an area of about 35 x 43 um in the north-west
corner of the core that holds nothing but spare clusters. This run measures
its placed density on the signed-off database of release 1.0 (the build of
signoff-9) with ``make place-density`` at commit 6d2fb3a, on one thread. The
report divides the standard-cell area inside a box by the row sites inside it,
so the banks and their keep-outs, which have no rows, are left out.

Two boxes were measured beside the core. The first is the north band west of
the north pins, from the core's west edge to x = 39.18 um (24 um west of the
``clk`` pin) and from the north slice row's keep-out (y = 158.68 um) to the
core's top. The second is its part over the west strip, up to x = 30.78 um,
where the channel of the first bank column begins.

==========  =============================  =======  ==========  ==========  ===========  ==================  =======
box         x0, y0 to x1, y1 (um)          of core  sites, um2  logic, um2  spares, um2  fill and taps, um2  density
==========  =============================  =======  ==========  ==========  ===========  ==================  =======
core        2.16, 2.16 to 124.20, 199.80   100%     19,207.1    9,824.2     292.0        9,091.0             52.7%
north_west  2.16, 158.68 to 39.18, 199.80  6.3%     1,522.2     181.4       11.9         1,329.0             12.7%
west_strip  2.16, 158.68 to 30.78, 199.80  4.9%     1,176.9     13.4        11.9         1,151.5             2.2%
==========  =============================  =======  ==========  ==========  ===========  ==================  =======

Density counts logic and spares, not fill and taps. The report's own lines:

::

   place_density: north_west: 1522.2 um2 of sites, logic 1367 cells 181.4 um2, spares 120 cells 11.9 um2, fill/tap 5794 cells 1329.0 um2
   place_density: west_strip: 1176.9 um2 of sites, logic 104 cells 13.4 um2, spares 120 cells 11.9 um2, fill/tap 4090 cells 1151.5 um2

The logic in the larger box lies along its south and east edges: scoreboard
flops of the return lanes in the north slice row, and the north band's logic
east of the west strip. Over the west strip the box holds 104 logic cells and the
120 cells of four spare clusters (``spare_grid_75``, ``76``, ``82`` and
``83``, found by name in a one-off query).

Cause
-----

The floorplan sizes the south band and the slice rows and gives the north band
what is left, 41.12 um (floorplan log: ``slice rows at y 38.880 and
101.520 um, north band 41.120 um``). The west strip is 28.62 um wide, sized
for the drain registers and skid next to the west pins. The west pins stop at
the top of the north slice row, and the north pins span 24 um west to 40 um
east of the centre, so no pin faces the corner and nothing draws logic into
it. The placer packs the north band's logic towards its pins
and leaves the corner to the cells that are put there by rule: the spare grid,
which keeps a cluster within 15 um of every point, and the taps and fill.

The corner costs the rest of the core some density: without the north_west
box, logic and spares fill 56.1% of the sites, against 52.7% over the core.

Next base build
---------------

The outline is fixed at RTL freeze, so the next base build keeps the corner.
It stays with the spare grid, the taps and fill, because no pin or bank there
would draw logic in without changing the pin plan.

What was not checked
--------------------

- The respin was not measured, since its placement is the base's.
- Routing in the corner (how many wires cross it) was not measured.
- No floorplan change was tried.
