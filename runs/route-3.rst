route-3: diodes at the SRAM inputs
==================================

The stricter antenna reading of route-2 flagged gates behind the SRAM input
pins. We placed a diode in line with every SRAM input pin on logic before
global routing and ran the routing stages again from route-2's clock tree
database (build/flow/5_cts.odb of route-2, RTL of 03f79cd):

- Pass A, flow of commit c7a2c60: ``make -o build/flow/5_cts.odb gds`` with 4
  threads in every stage (detailed routing by a local setting in place of
  8), then ``THREADS=4 scripts/antenna_strict.sh`` on its GDS.
- Pass B, flow of commit f926c94: the timing ECO, final and GDS stages again
  from pass A's routed database (``make -o build/flow/7_route.odb gds``),
  then the strict reading on that GDS.

The full ``signoff`` run was not made on either database.

The flagged gates
-----------------

The strict reading marks gate shapes and gives their place on the die. We
took each place into the frame of the SRAM that holds it and followed its
net in the SRAM's own layout (klayout extraction of GatPoly, Activ, Cont and
Metal1 to Metal4) up to the pin. Each of these inputs drives one gate of
0.20085 um2 drawn as two shapes, so the 50 flagged shapes are 24 SRAM inputs and one
flop of the register file (``u_regs.committed_curve[75]``, 201.9 on Metal4).
Inputs that share a net are one row. Lengths are the routed
lengths on route-2's final database, and the Metal2 run is the Metal2 that
joins the pin before the first via up.

=============  =========  =======  ============  ===  ===  ===  ===  ========  ============
SRAM           pin        net      driver        M2   M3   M4   M5   M2 run    ratio
=============  =========  =======  ============  ===  ===  ===  ===  ========  ============
al_0           A_ADDR[5]  net2183  wire2193      165  309    0    0  164       234.1 Metal2
lb1_1          A_ADDR[1]  net762   load_slew772  229    7    0    0  194       233.0 Metal2
lb0_2          A_ADDR[7]  net2793  wire2803       52    0  237  172  52        232.8 Metal4
al_0           A_ADDR[4]  net2185  wire2195      167  326    0    0  167       228.7 Metal2
lb0_2          A_ADDR[4]  net2802  wire2812       44    0  244  199  43        227.0 Metal4
al_0           A_ADDR[7]  net2179  wire2189      160  321    0    0  160       222.1 Metal2
al_0           A_ADDR[9]  net2175  wire2185      159  322    0    0  159       220.9 Metal2
lb0_0, lb0_2   A_ADDR[5]  net2799  wire2809      293    3    2  156  293       218.7 Metal4
al_0           A_ADDR[0]  net2193  wire2203      174  319    0    0  173       217.9 Metal2
al_0           A_ADDR[6]  net2181  wire2191      158  305    0    0  158       212.7 Metal2
al_0           A_ADDR[1]  net2191  wire2201      173  325    0    0  172       211.4 Metal2
lb0_2          A_ADDR[0]  net2814  wire2824       45    1  245  181  43        211.1 Metal4
lb0_0, lb0_2   A_ADDR[9]  net2817  wire2827      290    6    2  167  290       210.6 Metal4
lb0_2          A_DIN[31]  net1938  wire1948      293  227    0    0  200       209.1 Metal2
lb1_0, lb1_1   A_ADDR[5]  net768   wire778       277    0    2  158  277       208.9 Metal4
lb0_1          A_DIN[57]  net2751  wire2761      294   10    4  204  192       208.7 Metal4
lb0_2          A_DIN[43]  net5288  hold5298      288   10    0    0  195       204.2 Metal2
al_1, al_2     A_ADDR[4]  net2186  wire2196        2    2  275  199  1         201.2, 200.4
lb1_0, lb1_1   A_ADDR[7]  net770   wire780       276    0    2  157  276       201.2 Metal4
=============  =========  =======  ============  ===  ===  ===  ===  ========  ============

Lengths in um. The seven inputs over 220 are the first seven rows. No
A_CLK, A_MEN, A_WEN, A_REN or A_BM pin and no pin on a tie cell is among
them.

Three kinds of net were long:

- The address of al_0 leaves its north pin edge into band B. The router took
  Metal2 straight up from each pin for 158 to 173 um to a Metal3 trunk of
  305 to 326 um to the driver. The driver joins only through that trunk, so
  at the Metal2 step the gate sees the whole run.
- The other address nets reach their pins over a trunk of 237 to 293 um on
  Metal2 or Metal4 and reach their driver over Metal5. Where two SRAMs face
  each other across a channel (lb0_0 and lb0_2, lb1_0 and lb1_1, al_1 and
  al_2), the trunk runs from pin edge to pin edge and both gates see it.
- Three write data nets of lb0_1 and lb0_2 run 192 to 200 um of Metal2 from
  the pin before they turn.

The abstract does carry antenna data for each input: 0.20085 um2 of gate and
the Metal2 inside the SRAM behind the pin as partial metal area (13.93 um2
at A_ADDR[5], 1.79 um2 at A_DIN). Our extraction of the SRAM's layout gives
the same areas within 0.07 um2. The router's ``check_antennas`` reads
net2183 at 163.49 on Metal2, which is the routed wire alone. Adding the SRAM's own Metal1 and
Metal2 (0.18 and 13.99 um2) gives 234.07, the strict reading's 234.1. The
same sum gives every Metal2 figure of the table within 0.1. So the router's
check leaves out the partial metal area of the macro pin, which is up to a
ratio of 69 on an address pin, and passed these nets below 200.

Diodes at the SRAM inputs
-------------------------

``flow/sram_diodes.tcl`` runs at the start of the global route stage. It
takes every input ITerm of every SRAM from the database and skips those
whose nets are driven by tie cells only. Each remaining pin gets one
``sg13g2_antennanp`` in the first rows past the 40 um halo on its pin edge,
within 10 um of the pin along the row. The first three rows are searched
(the first row plus 8 um) for a free site, then for a site clear of fixed
cells, from which legalization moves the cells in the way. The diodes are
fixed there and ``detailed_placement`` and ``check_placement`` follow.

On route-2's tree database::

    SRAM DIODES u_align.g_sram\[0\].u_al.u_macro     78 input pins on logic, north edge, farthest row 49.10 um from the pins
    SRAM DIODES 702 diodes placed (86 over movable cells), 1872 pins on tie cells left out

Each SRAM has 78 inputs on logic (A_ADDR, A_DIN, A_CLK, A_MEN, A_WEN,
A_REN). Legalization moved 6,469 um of cells in all, 32.2 um at most. With
a window of 0 um the step fails with 79 pins without a diode (exit 1).

Tie-cell pins (A_BM, A_BIST_*, A_DLY; 1,872 pins on 301 nets) get no diode.
The longest of those nets has 190.5 um of wire on all layers. Put against a
single gate together with the SRAM's own metal behind the pin, the worst pin
(A_BIST_ADDR[7] of al_0) would read 194.8, so no tie pin can reach 200. In
route-2 none was flagged.

The A_DOUT nets get no diode either. The SRAM's output driver puts 0.99 um2
of diffusion on each A_DOUT pin inside the macro, joined at Metal2, and
every capture flop stands in the first rows past the halo. The longest
A_DOUT net has 59 um of wire (52 um of Metal2 from the pin), and the strict
reading flagged no capture flop in route-2 or here.

Pass A left 78 of the 702 diodes off their pin's net: one after global
route, where repair put a buffer in front of the pin, and 77 after the
timing ECO, whose hold buffers beside SRAM data pins took the pin onto a
new net. Each diode now carries the name of its pin, and both stages put
it back on its pin's net after repair (``flow/sram_diode_nets.tcl``). Pass A's
diodes predate that name, so before pass B we gave each diode of pass A's
routed database the pin that it was placed for, from the same step run alone
on the tree database (same places for all 702). Pass B's ECO then reported::

    SRAM DIODES 78 diodes moved back to the nets of their pins

Results
-------

Flow figures (the flow's SDC; setup at the slow corner, hold at the fast
corner; extracted parasitics from the route stage on):

=============  =======  ======  =====================  =====================  =================  ===
stage          run      cells   core_clk WNS / TNS ns  axil_clk WNS / TNS ns  hold core / axil   DRC
=============  =======  ======  =====================  =====================  =================  ===
global route   route-2  44,130  +0.101 / 0             +5.751 / 0             +0.030 / +0.034    n/a
global route   pass A   44,865  +0.191 / 0             +5.736 / 0             +0.028 / +0.037    n/a
route          route-2  44,197  +0.415 / 0             +5.802 / 0             -0.080 / +0.018    0
route          pass A   44,903  +0.293 / 0             +5.810 / 0             -0.070 / +0.012    0
ECO, final     route-2  44,612  +0.439 / 0             +5.818 / 0             +0.029 / +0.050    0
ECO, final     pass A   45,228  +0.298 / 0             +5.826 / 0             +0.036 / +0.049    0
ECO, final     pass B   45,228  +0.303 / 0             +5.823 / 0             +0.012 / +0.049    0
=============  =======  ======  =====================  =====================  =================  ===

Global routing ended without overflow. Detailed routing reached 0
violations in 18 minutes at 4 threads (15,393 after the first pass, route-2
15,448). Its antenna rounds found 25 nets after the first route (route-2:
38), and the last round left the same one net as route-2
(``pix1_data[1]$_DFF_P_/D``, 390.2 on Metal2). The ECO found three nets over
the ratio and repaired them with 4 diodes, and no check ran after that
repair. After the ECO, setup of core_clk is 0.14 ns lower than route-2's,
and hold is 7 ps higher in pass A.

Pass B's ECO left no diode off its pin's net, but core_clk hold fell from
+0.036 to +0.012 ns. The worst paths end at A_DIN pins behind the ECO's new
hold buffers (``eco_hold_526369`` before ``u_lb0_3/A_DIN[27]``). Those
buffers were chosen and repaired while the pin's diode still loaded the net
ahead of them, and the diode moved only afterwards. We have not measured
how much of the 24 ps that move accounts for.

The stricter antenna reading on each GDS, with the same script and allowance:

=======  ============  ======================  ===========  ========
run      klayout       gates at 200 or more    over 220     verdict
=======  ============  ======================  ===========  ========
route-2  848 s, 2 thr  50 (24 SRAM inputs)     14, 234.1    FAIL
pass A   897 s, 4 thr  0                       0            PASS
pass B   864 s, 4 thr  0                       0            PASS
=======  ============  ======================  ===========  ========

Pass A's result::

    ANTENNA_STRICT total: 0 markers on 0 gates, 0 over the allowance
    ANTENNA_STRICT PASS

At the five inputs that were over 220 on Metal2, the Metal2 run from the pin
fell from 159 to 194 um to 50 um or less (pass A's final database).

Left open
---------

- The ECO's electrical report lists ``clock_gate_1857/X`` at a fanout of 10
  against 8 (route-2: 9, and ``fanout6630/X`` at 9). The extra loads on that
  clock net are two diodes of the router's own antenna repair, not SRAM
  diodes.
- The ECO reattaches the diodes after its hold repair, which cost 24 ps of
  hold in pass B. Reattaching them right after the hold buffers go in, so
  that repair times the final loads, has not been tried.
- The reattachment of pass B (``flow/sram_diode_nets.tcl``, on a side
  branch at f926c94) was not taken into the flow, since it cost hold and no
  full run used it. The flow places the diodes as in pass A, and a diode
  behind a hold buffer stays on the driver's side of that buffer.
- The kit-update ECO (``eco/eco.tcl``) does not reattach the diodes.
- Sign-off was not run on either database.
