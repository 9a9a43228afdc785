place-4: grid short, SRAM capture flops, port buffers and shared ties
=====================================================================

The flow of commit d094ffb on the frozen RTL (2c1379d), ``make flow cts
clock_skew`` with 4 threads, and the scan shift simulation on the stitched
database. The reference is the flow of f404003 run the same way in a folder
of its own. It reproduced cts-3 to the cell (58,247 cells, -0.097 and -0.707
ns), so the figures below differ by the four changes alone. Timing is the
flow's: setup at the slow corner with placement parasitics and ideal clocks up
to scan, hold at the fast corner.

=====  ==========  ======  =====  =====================  =====================  ================
stage  flow        cells   util.  core_clk WNS / TNS ns  axil_clk WNS / TNS ns  hold core / axil
=====  ==========  ======  =====  =====================  =====================  ================
place  f404003     41,638  56.3%  +0.856 / 0             +0.426 / 0             not timed
place  d094ffb     35,262  55.4%  +0.476 / 0             -0.357 / -1.106        not timed
scan   f404003     42,959  56.5%  +0.856 / 0             +0.404 / 0             not timed
scan   d094ffb     36,564  55.6%  +0.386 / 0             -0.379 / -1.258        not timed
cts    f404003     58,247  60.3%  -0.097 / -0.097        -0.707 / -7.220        +0.031 / +0.046
cts    d094ffb     49,962  59.1%  +0.189 / 0             -0.933 / -4.826        +0.034 / +0.047
=====  ==========  ======  =====  =====================  =====================  ================

Global route at placement has no overflow in either run, the floorplan check
and the scan shift simulation pass, and every SRAM clock lead stays within 0.5
to 0.8 ns (0.658 to 0.772 ns, slow corner). The early sign-off run on the
placed database passes its three checks.

Power grid short
----------------

The logic Metal5 straps were centred on row boundaries, and every boundary
under them carried a VSS rail. The core grid stacks vias from each rail to
every TopMetal1 strap of the same net, and pdngen builds that stack without
seeing the straps of the separate Metal5 grid. Each VSS stack under a VDD strap
therefore put a VSS Metal5 landing inside it. In the route-1 database, near
the point that the routing check names::

    VDD Metal5            60.380 388.340 2859.780 390.340  STRIPE
    VSS via4_5            98.315 389.195  100.245 389.485  STRIPE
    VSS via5_6            98.180 388.710  100.380 389.970  STRIPE

Our own check, which compares every VDD and VSS shape on Metal5 and TopMetal1
and counts the places where they overlap or abut, finds 424 such places in
the route-1 database and the same 424 at the floorplan. We now offset the
straps by half a row, so they run between two rails, 0.58 um clear of the
landings on either side. The same point after the change::

    VDD Metal5            60.380 390.230 2859.780 392.230  STRIPE
    VSS via4_5            98.315 389.195  100.245 389.485  STRIPE
    VSS via5_6            98.180 388.710  100.380 389.970  STRIPE

The check now runs at the end of the power grid and finds 0 places, also with
Metal1 to TopMetal2 included. LVS names a flop of ``u_linebuf1`` at (509.76,
527.31) um, where no VDD or VSS shape lies within 3 um. We take it for the
point at which LVS reports the merged supply net, but that is not proven until
a routed run passes routing and LVS in sign-off.

SRAM read data
--------------

The capture flops now stand in the first rows outside the 40 um halo on each
SRAM's pin edge, 41.5 um from the pins, each at the free site nearest its pin
and fixed before global placement. A ``sg13g2_sdfrbpq_1`` is 16.8 um wide
against an A_DOUT pitch of 11.24 um, so each SRAM's 64 flops fill two rows.
The pin strip inside the halo stays open for routing. Estimated at placement:

==========  =====================  =====================  ===============
SRAM        A_DOUT behind buffers  largest A_DOUT load    slack through
            before / after         before / after (fF)    A_DOUT (ns)
==========  =====================  =====================  ===============
al_0        40 / 0                 63.7 / 12.2            0.856 / 1.404
al_1        21 / 0                 61.6 / 12.1            0.986 / 1.404
al_2        17 / 0                 61.4 / 12.2            0.976 / 1.404
lb0_0       14 / 0                 62.0 / 12.1            1.083 / 1.404
lb0_1       17 / 0                 61.1 / 12.1            1.051 / 1.404
lb0_2       20 / 0                 61.0 / 12.1            1.148 / 1.404
lb0_3       11 / 0                 48.8 / 12.1            1.158 / 1.404
lb1_0       12 / 0                 57.9 / 12.1            1.086 / 1.404
lb1_1       30 / 0                 61.6 / 12.2            1.057 / 1.404
==========  =====================  =====================  ===============

No A_DOUT pin drives logic. The largest read load in route-1 was 88 fF at
sign-off. The new figure is the placement estimate, and the routed load has
not been measured yet.

Ports
-----

``buffer_ports`` now buffers every signal port but the clocks and the scan
ports, and the nets between ports and buffers are dont_touch, so later repair
cannot take the buffers out. Of the 174 ports that switch, 2 had a buffer
after placement before and 174 do now. The route-1 database had 74, which
leaves 100 that meet logic directly by our count, where sign-off counted 107.
The 174 buffers are still in place after scan and after the clock tree's setup
and hold repair. The scan stage strips the buffers from ``scan_en``, the port
buffer among them, and its own repair then drives the port net with a single
buffer again.

Tie cells
---------

The tie cells are rebuilt after global placement with up to eight loads each,
every load within 80 um of its tie. The radius follows the density of the
loads. The 5,386 flops whose reset is tied high are spread over about 3.2 mm2
of logic, some 590 um2 each, so eight of them cover about 4,700 um2, a square
of about 70 um. On the same global placement:

==========  ====  ====  ====  ====  ====
radius um   40    60    70    80    100
tie cells   1213  1044  1006  991   968
==========  ====  ====  ====  ====  ====

With no limit on distance the count would be 928. A tie net never switches,
so only its load and fanout bind. The heaviest one loads its cell with 76 fF,
against the 300 fF limit.

==================================  =======  ==============
                                    before   after
==================================  =======  ==============
tie cells (tiehi, tielo)            7,279    991 (796, 195)
largest fanout                      1        8
largest span (half perimeter)       83.8 um  175.4 um
farthest load from its tie          33.3 um  118.0 um
farthest SRAM pin from its tie      83.8 um  129.8 um
heaviest tie net                    24.5 fF  76.1 fF
==================================  =======  ==============

Legalization moves ties and loads after grouping, which leaves three tie nets
with a load farther than 80 um. An SRAM pin's tie stands outside the halo, so
those distances include the 40 um halo.

Open
----

- The AXI4-Lite read decode (``s_axil_araddr`` to ``s_axil_rdata``) now
  misses at placement, by 0.357 ns where it had 0.426 ns to spare. Its cells
  are the same. The fixed capture flops move the global placement around it,
  and the port buffer adds about 0.08 ns at ``s_axil_araddr``. Placement does
  no timing repair.
- The same decode is worse after the clock tree than before the change
  (-0.933 ns against -0.707 ns), although the TNS is lower. Setup repair takes it to +0.156 ns, and the
  11,070 hold buffers and their legalization then lose that margin again. The
  same path missed by 5.035 ns at route-1 sign-off.
- Nothing here has been through routing or sign-off, so the grid short, the
  A_DOUT loads and the port count still wait for a routed run.
