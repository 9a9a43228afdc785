place-3: aligner requests after the tlast fix
=============================================

The RTL of commit acb6cb0 (``m_axis_tlast`` and ``m_axis_tuser`` qualified by
the FIFO's head flag) placed with the same flow as place-2 missed setup at the
slow corner (core_clk -0.644 ns, TNS -2.528 ns; axil_clk +1.769 ns). The
netlist differed by 29 cells, so the placement moved and one path that
place-2 had met by little came out long::

    Startpoint: pos_col[3]$_DFF_PN0_
    Endpoint: u_align.g_sram[0].u_al.address[7]$_DFF_P_
     3    0.076    0.977    0.925    2.124 ^ _35010_/Y (sg13g2_nor2_1)
     8    0.164    0.428    0.508    3.756 v fanout579/X (sg13g2_buf_2)
    -0.644   slack (VIOLATED)

The path ran from the position column through the phase decode, the slot
modulo-3 and the multiply by the line length, and the address adder into the
aligner's SRAM address flops, about 30 cells deep. Commit caab6f7 registers
the write place and address with each completed word and the read places and
addresses at phase 2 of each group, four positions before the first read, so
the request only selects among flops. The accesses and their phases are
unchanged; the aligner's unit test (five lag combinations and a 1024-line
frame) and the bench passed.

==========  ====================  ====================  ========
commit      core_clk WNS / TNS    axil_clk WNS / TNS    overflow
==========  ====================  ====================  ========
acb6cb0     -0.644 / -2.528 ns    +1.769 / 0 ns         0
caab6f7     +0.849 / 0 ns         +0.771 / 0 ns         0
==========  ====================  ====================  ========

Both runs used the placement scripts of e1cf4c1 from a scratch folder
(``make place reports SYNTH_DIR=build/synth-exp FLOW_DIR=build/place-exp``
for the second), with the reports stage of the working tree of the time.
The worst core path after the fix is again an SRAM read into its capture
flop (+0.849 ns); 41,741 cells, 754,934 um2, utilization 56.3%.

The same figures (41,741 cells, core_clk +0.849 ns, axil_clk +0.771 ns, TNS 0,
overflow 0) came out again from ``make flow`` in a fresh clone of commit
4d0ef2e during a CI run, so the committed flow reproduces this placement.
