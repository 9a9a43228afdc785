Run metal-1: the revised block as a metal-only ECO
==================================================

``eco/metal.tcl`` made revision 2 of the interface (``STATUS.DONE`` and
``ID`` 0x45465702) on the kit-update database of run route-7, in the metal
layers alone. It was developed on the kit-update database of route-7's
first final database (the one whose clock mean read 2.614 ns, which has the
same spares and logic) and then run on the kept one with ``make metal``.

Mapping
-------

The change joins nets found by query: register outputs and D pins by their
RTL names, the STATUS select as the other input of the NAND2 that reads
status bit 0 into ``read_value[0]``, and the inverted ID select as the one
input that the last gates of ``read_value[0]`` and ``read_value[30]`` share
(ID bits 0 and 30 are both set). Each gate takes the free spare of its kind
nearest to the pins that it joins. On the kept database:

==============================  =====  ======================================  =====================
net                             kind   inputs                                  spare
==============================  =====  ======================================  =====================
``clear_mask[3]``               flop   D below, on ``clock_gate_1667_out``     ``spare_g07_flop_0``
``status_sticky[3]`` (DONE)     flop   D below, on ``clock_leaf_331_out``      ``spare_g06_flop_1``
``u_regs.clear_mask_3_next_n``  NAND2  ``write_data[3]``, ``write_strobe[0]``  ``spare_g08_nand2_1``
``u_regs.clear_mask_3_next``    INV    the NAND2                               ``spare_g08_inv_1``
``u_input.frame_next_wait``     NOR2   both state D nets                       ``spare_g02_nor2_0``
``u_input.state_1_n``           INV    ``state[1]``                            ``spare_g02_inv_0``
``u_input.frame_in_flush``      NOR2   ``state[0]``, ``state_1_n``             ``spare_g02_nor2_1``
``u_input.frame_done_n``        NAND2  the two NOR2                            ``spare_g02_nand2_1``
``u_input.clear_pending_done``  XOR2   ``clear_toggle``, ``clear_seen``        ``spare_g06_xor2_0``
``u_input.status_done_n``       INV    DONE                                    ``spare_g06_inv_1``
``u_input.status_done_keep``    AOI21  clear pending, mask bit 3, DONE low     ``spare_g06_aoi21_0``
``u_input.status_done_keep_n``  INV    the AOI21                               ``spare_g06_inv_0``
``u_input.status_done_next``    NAND2  ``frame_done_n``, ``keep_n``            ``spare_g06_nand2_1``
``u_regs.read_id_bit_0_off``    INV    its tie-low input (a constant one)      ``spare_g33_inv_1``
``u_regs.read_value_1_id_n``    NAND2  a term of bit 1, inverted ID select     ``spare_g07_nand2_0``
``u_regs.read_value_1_id``      INV    the NAND2                               ``spare_g07_inv_1``
``u_regs.read_status_done_n``   NAND2  STATUS select, DONE                     ``spare_g06_nand2_0``
``u_regs.read_value_3_done_n``  NAND2  a term of bit 3, the NAND2 above        ``spare_g07_nand2_1``
``u_regs.read_value_3_done``    INV    the NAND2                               ``spare_g07_inv_0``
==============================  =====  ======================================  =====================

The two flops sit on the clock net, reset and scan enable of their
neighbours (``clear_mask[2]`` and ``status_sticky[2]``) and follow them in
their scan chains, ahead of ``clear_mask[1]`` and ``u_recombine.fresh``.
The reset of DONE is tapped one buffer up its reset tree, because the
neighbour's reset net already had eight loads.

What went wrong on the way
--------------------------

- The first mapping put the read-data gates in front of the read-data flops'
  D pins. The new net from a spare 400 um south to ``s_axil_rdata[1]`` read
  an antenna ratio of 221 against 200 on Metal4. The global router's
  jumper repair (``repair_antennas -jumper_only``, also with a ratio margin
  of 30%) found no violation on that net, and the nearest free NAND2 to the
  pin was in the same group. The read change now goes into the read mux's
  last gates, so the nets up to the flops stay, with their diodes: bit 0's
  NAND4 loses its ID input to a constant one, and bits 1 and 3 gain their
  terms through one NAND3 input each.
- Sign-off's electrical check then read ``fanout2552`` at 9 loads against 8:
  the new flop's reset had joined a reset net that was full. Nets at the
  limit are now tapped ahead of their buffers.
- The frozen table first listed Metal1 to Metal5 and their vias under
  ``layers``, and sign-off failed those layers with 39 to 57 changes each:
  the key names the layers that must not change. It now names TopVia1,
  TopMetal1, TopVia2 and TopMetal2, and with ``base_layers`` that leaves
  exactly Metal1 to Metal5 and their vias free. On the first database the
  frozen check then passed 9 of 9.

Result
------

From ``build/metal/summary.txt``::

    spares used flop 2, nand2 6, inv 7, nor2 2, xor2 1, aoi21 1 (19 in all),
    nets routed again 51, their wire 4668.8 um before and 7620.1 um after
    (+2951.3 um), cells changed 0

The router left no violation and no net over the antenna ratio, so neither
the antenna moves nor the spare-buffer hold repair of the stage ran. The
hold repair has therefore not been exercised on a real shortfall.

=============================  ============  ============
new endpoint                   setup, slow   hold, fast
=============================  ============  ============
``clear_mask[3]``              +16.912 ns    +0.433 ns
``status_sticky[3]`` (DONE)    +0.438 ns     +0.132 ns
``s_axil_rdata[0]``            +6.424 ns     +0.358 ns
``s_axil_rdata[1]``            +6.854 ns     +0.289 ns
``s_axil_rdata[3]``            +5.967 ns     +0.508 ns
=============================  ============  ============

The DONE flop's path from the state machine's next state is now the core
clock's worst, +0.438 ns in the flow against +0.568 ns before the change.
The clock report reads the same tree as the kit-update ECO (core mean
2.496 ns, spread 0.228 ns, 5,449 registers), and its largest register clock
slew at the slow corner rose from 0.122 to 0.133 ns. Sign-off figures are in the release
record (release-1.4.rst).

Revised bench
-------------

``eco/done_bench.patch`` changes the bench's expected ``ID`` and adds the
DONE checks, and ``eco/metal_src.sh`` regenerates, with the model at
revision 2, the ten cases whose expected status changes and the new case
``eco/cases/done.json`` (18 frames of 8 lines). The bench predicts DONE from
what it sees at the ports and compares it on every ``STATUS`` read and at
the end of each run. A run of its own (``+test=done``, 1.7 to 2.0 s) covers
frames back to back, a frame abandoned by ``tuser``, a core reset and a
register-port reset alone in mid-frame, and a clear and a read swept from
two edges before to two edges after the edge on which DONE rises. All ten
runs took 11.9 s (the nine locked ones 10.6 s).

Seen to fail, by hand with Verilator on copies:

- The revised bench on the unrevised RTL fails all ten runs: ``regs`` on
  the ID alone, the others on DONE, and ``done`` with 9,847 errors.
- The original bench on the revised RTL fails: ``regs`` on the ID, the
  other runs on the ID or on bit 3 read as reserved
  (``read of 0x008 returned 0x00000308, expected 0x00000000 (mask
  0xfffffcf8)``).
- Six changed versions of the revised RTL (DONE set at the last beat, set by
  an abandoned frame, one edge late, the clear winning on the same edge, a
  register reset that leaves a clear behind, a core reset that keeps DONE)
  each fail the ``done`` run on the check aimed at them.

These runs are not in CI. CI runs the revised bench on the revised RTL
(``make metal_bench``) beside the locked one.
