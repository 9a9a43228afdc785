Run efw3-2: first full pass of the three-level derivative
=========================================================

Run efw3-1's floorplan, guides and 500 um clock regions went from global
route through detailed routing, three route ECO passes, fill and GDS with
``make efw3``, then ``make signoff_efw3`` built the hand-off views, ran
``signoff run signoff/efw3.toml --record`` and the project checks. The flow
inputs are those of commit 9595f2a (the later commits before the run change
CI and documents only).

.. image:: efw3-2.png

Routing and the route ECO
-------------------------

Global route had no overflow. Detailed routing ended with no violation
(setup +0.279 ns, hold -0.100 ns in the flow's own reading on extracted
parasitics). The hold misses were left to the route ECO, since hold repair
at global route is off on this level, as on the 120 MHz grade:

====  =====================  =======  =======  ===================  =============
pass  clock trim             setup    hold     hold buffers         cells changed
====  =====================  =======  =======  ===================  =============
1     54 out, 476 in         +0.162   +0.022   431 + 71             1,026
2     21 out, 272 in         +0.179   +0.040   86 + 2               365
3     32 out, 3 in           +0.179   +0.050   13                   17
====  =====================  =======  =======  ===================  =============

Setup and hold in ns at the slow and fast corners after each pass's
extraction. Hold buffers are those placed beside endpoints on extracted
parasitics plus those of ``repair_timing``. Before the first pass the core
registers spanned 2.330 to 2.697 ns at the slow corner, and after the third
2.434 to 2.621 ns. Each pass left one driver at a fanout of 9, where the
antenna repair had hung a diode on a net of eight loads (``fanout8842``, on
the ``scan_en`` tree, after the third). Sign-off's electrical check does not
count the diode and passes it at 8.

Sign-off
--------

The first ``signoff run`` gave::

    SIGNOFF FAIL efw3 (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record
    ERROR rebuilt      0 of 1 items passed, 0 s
            error run: rebuilt.committed: there is no file views/efw3/efw.lef

Every other check passed, with the bench, coverage, mutants, gate-level
runs, equivalence, DRC, LVS and IR drop among them. The views that the run
built were then committed (views/efw3) and sign-off was run again on the
same database (``--out build/signoff/efw3-run2``, commit 9a01198)::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 3154 s
    SIGNOFF PASS efw3: 30 passed; not applicable: frozen, levels, faults, record

The project checks on the final database ended with ``PROJECT CHECKS PASS
(efw3)``: the clock report, scan shift through all 12 chains, the four-state
reset, 8,881 of 8,896 flops gated (99.8%), no TopMetal2 shape, the stricter
antenna reading, no banned cell, an idle share of 2.18% of full load
(1.257 of 57.60 mW), the idle gate check on the final netlist and on the
three-level RTL and synthesized netlist, and sink stalls of up to 699
cycles. ``make signoff_efw3`` itself reported ``MAKE SIGNOFF FAIL (efw3):
signoff signoff-verdict``, from the first run.

=====================  ==========  ==========  ==========
mode and corner        setup (ns)  hold (ns)   worst setup path
=====================  ==========  ==========  ==========
func, slow             +0.179      +0.165      ``pos_col[1]`` to ``rd_w1[24]``
func, typical          +2.773      +0.099      ``m_axis_tready`` to a FIFO entry
func, fast             +3.617      +0.050      ``m_axis_tready`` to a FIFO entry
shift, slow            +15.525     +0.217
shift, typical         +17.100     +0.115
shift, fast            +17.978     +0.050
=====================  ==========  ==========  ==========

The worst setup path at the slow corner is the position stream to the
``W1`` row select, the class that the review named (D2). Other figures from
sign-off: IR drop 0.155% (1.86 mV, VSS), power 63.27 mW at the typical
corner over the workload, 46,452 cells in sign-off's count against 93,000
planned, coverage 100% of lines and 99.6% of branches, mutants 26 of 30
(86.7%, bar 85%) and 20 of 20 in control logic, and every gate-level run
passing from all four start states.

Mutants at three levels
-----------------------

Both sign-off runs drew the same 30 mutants. 26 were caught, mutant 28
(``u_input.clear_seen`` never reset) was proved equivalent, and four
survived. None of them can be reached from the ports in the check's start
state, so no case was added:

====  ========================================  ================================================
no.   change                                    why no port test reaches it
====  ========================================  ================================================
2     ``u_align.w0_valid`` stuck at 1 in the    the lane is rewritten with the weight it already
      W0 packing                                holds, and columns 8m to 8m+6 rewrite every lane
                                                before column 8m+7 stores the word
13    ``core_window`` stuck at 0 in the         differs only on the edge that asserts the logic
      interface gate's reset window             reset with tvalid low; from an all-zeros start it
                                                fails the workload and register runs
21    ``cfg_lines + OUT_ROW_LAG`` read as       the late ``target_ended`` updates ``rd_w2`` only
      + 15 in ``u_linebuf2.target_ended``       in the last flush row, where the recombiner is
                                                out of range, and the next frame overwrites it
29    ``u_align.sram_address[2]`` inverted      the same permutation of words at every read and
                                                write of the three alignment SRAMs
====  ========================================  ================================================

Mutants 2, 13 and 29 are the two-level draw's survivors 1, 12 and 25. 21 is
new with the level-2 line buffer. A scratch stalls case of frame heights 12,
20, 8 and 12, with vectors from the model at three levels, passed with
mutants 2, 21 and 29 at two seeds, and was not kept. The score sits exactly
on the bar (26 of 30): if the 2.9 s proof of mutant 28 stopped unfinished
under load, as a 3.6 s proof did in release 1.2, the check would fail at 25.
No pending row is listed, because the check passes and sign-off removes
rows under which nothing fails.

Worst paths by class
--------------------

Slow corner, functional constraints, extracted parasitics of the final
database, in ns:

==============================================  ==========  ============  =====
class                                           clock tree  global route  final
==============================================  ==========  ============  =====
position stream to ``rd_w0``, ``rd_w1``         +0.355      +0.542        +0.179
position stream to ``u_align``                  +0.347      +0.741        +0.579
position stream to ``u_linebuf2``               +2.722      +2.699        +2.767
position stream to ``u_recombine``              +3.741      +3.573        +3.785
``m_axis_tready`` to nested gate enables        +1.295      +1.283        +1.521
``m_axis_tready`` to FIFO entries               +1.180      +1.136        +1.228
level-2 weight unit                             +0.700      +0.626        +0.955
level-2 normalizer                              +0.768      +0.888        +0.724
level-2 line buffer                             +0.578      +0.553        +0.664
level-0 and level-1 weight units                +0.020      +0.388        +0.706
level-0 and level-1 normalizers                 +0.578      +0.924        +0.702
``s_axis_tvalid`` to the interface root gate    +0.204      +0.177        +1.367
SRAM reads                                      +1.753      +1.753        +1.758
SRAM inputs                                     +0.183      +0.049        +0.422
==============================================  ==========  ============  =====

Clock tree
----------

The project's clock report on the final database, slow corner:

=================  ========  ========  ========  ==========
clock              min (ns)  mean      max       spread
=================  ========  ========  ========  ==========
``core_clk``       2.445     2.510     2.611     0.166
``axil_clk``       2.444     2.525     2.621     0.176
=================  ========  ========  ========  ==========

The SRAM clock pins lead the register mean by 0.620 to 0.739 ns, with a slew
of 0.042 to 0.051 ns. Every figure is inside the plan's limits. The tree
holds 1,759 balance buffers (1,303 from the clock tree stage, 456 from the
trim), against the plan's budget of about 1,100 and the 1,201 of the metal
ECO database. That is 0.198 a register against 0.181, so the budget is
missed. The trim's three passes added 751 and took out 107, 476 of them in
the first pass, which answered a spread of 0.367 ns between placement and
extraction. The census by stage puts 755 of them in front of leaf buffers.

Cells, hold buffers, power and area
-----------------------------------

From ``scripts/clock_census.tcl`` on the final database with sign-off's
per-instance power, beside the metal ECO database of release 1.5 (the same
revision 2 function at two levels, kit update by ECO):

==========================  =============  =============  ============  ============
cause                       efw3 cells     metal cells    efw3 um2      metal um2
==========================  =============  =============  ============  ============
logic and flops             46,480         31,395         929,679       658,105
clock tree                  4,900          3,404          83,640        55,715
repair buffers              6,427          4,289          86,890        54,407
hold buffers                2,182          2,913          19,795        26,427
ties                        1,296          983            9,406         7,134
diodes                      979            829            5,329         4,512
port buffers                197            197            1,918         1,918
spares                      1,080          780            15,382        11,110
total                       63,541         44,790         1,152,039     819,327
==========================  =============  =============  ============  ============

The hold buffers are 1,652 from the clock tree stage's repair on placement
parasitics and 530 from the route ECO, none from global route. The metal
database holds 2,913 (2,533 and 380) and the 120 MHz grade 2,040.

======================  =========  =========
group, mW (typical)     efw3       metal
======================  =========  =========
flops                   19.24      16.99
clock network           18.25      13.51
SRAMs                   14.15      13.74
data-path cells         6.75       5.92
repair buffers          4.58       3.60
hold buffers            0.25       0.50
total                   63.27      54.32
======================  =========  =========

The clock network is the tree cells, clock gates, their wires and the
register clock pins. Power and area have no goal on this level yet.

Misses and other checks
-----------------------

- The balance buffer budget of the plan (about 1,100, and no more per
  register than ``efw``) is missed at 1,759.
- The flow's own electrical report counts one fanout of 9 that sign-off
  passes at 8.
- The views' timing models were checked against the flat block
  (``make model_check VARIANT=efw3``): every one of 390 port checks at each
  corner is within 1.8 ps.
