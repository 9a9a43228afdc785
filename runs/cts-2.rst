cts-2: experiments towards a shallow clock tree
===============================================

Experiments on copies of the scan database of cts-1 (RTL caab6f7, flow
ee46e4b), each in a scratch folder, to find where the 5.5 ns of register-tree
depth comes from. None of them was taken into the flow.

Cause of the depth in cts-1, read from its database at the slow corner:

- Group delay chains, about 2.5 ns. The balancing target was the four reset
  synchronizer registers on the pin (4.78 ns, already padded by the builder),
  and balancing measured before the new feed wires had parasitics, so it
  overshot every group to 5.49 to 5.57 ns with 14 to 28 ``sg13g2_buf_2`` per
  gate.
- The builder's subtrees, 1.0 to 2.5 ns below each gate: a buffer every 100 um
  on branches across the die, and registers padded to the latency of the
  nested gates below them (the interface gate's 578-sink nested gate is
  clocked at 2.78 ns against 1.38 ns at the root gate's output).
- The gate feed: the second feed buffer sat beside the gate, so the pin buffer
  drove the whole wire (gate clock pins at 0.87 to 2.20 ns).

=====  ===========================================  =========  ===============  ===============  ==============  ======  =========
run    change                                       core mean  core WNS / TNS   axil WNS / TNS   hold core/axil  hold    skew
                                                    (slow)     (slow, ns)       (slow, ns)       (fast, ns)      bufs    check
=====  ===========================================  =========  ===============  ===============  ==============  ======  =========
cts-1  committed                                    5.509      -2.697 / -19.47  -1.624 / -12.83  +0.030/+0.008   18,519  PASS
2      pin registers on their own two-buffer feed   4.891      -1.972 / -13.57  -1.551 / -10.29  +0.017/+0.051   17,819  PASS
3      + 300 um buffer spacing, feed halfway        3.301      -0.502 / -1.31   -2.514 / -17.61  +0.025/+0.050   15,844  FAIL
5      builder insertion delay off, half steps      2.731      +0.035 / 0       -0.078 / -0.078  -0.022/+0.045   11,229  FAIL
10     3 with parasitics before measuring, fixed    3.697      -0.909 / -4.08   -0.366 / -1.13   +0.020/+0.052   13,840  PASS
       target, half steps, second hold pass
=====  ===========================================  =========  ===============  ===============  ==============  ======  =========

Run 10 beat cts-1 on every figure above and was reproduced through the
Makefile recipe, but a count of clock-net loads then found 21 nets over the
fanout limit of 8 (the builder's top nets under nested gates carry 16 or 32
at 300 um spacing), so it was not taken. Runs 3, 5 and 8 failed the
inter-clock check (crossing means of up to 0.41 ns). An early clock on the
``advance`` flop stopped hold repair at -0.4 to -0.7 ns in both tries.

Found on the way, and open: the ``clk`` pin net of cts-1 has 9 loads (eight
gate feeds and the pin registers), one over the limit, and the root-gate depth
check runs before ``repair_design``; scripts/clock_skew.tcl reports the SRAM
lead window but does not fail on it (one experiment had six leads up to
0.856 ns and still passed).

Next: run 10 with the top fanout capped at 8, the pin net at 8 loads, the
interface gate's far nested gates fed from their own buffers, and the depth
and fanout checks after ``repair_design``.
