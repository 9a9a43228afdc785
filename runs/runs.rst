Runs
====

Each row is one run of the flow. Timing is setup at the slow corner
(1.08 V, 125 C) with the functional SDC (0.3 ns uncertainty, 5% derates),
ideal clocks and placement parasitics. Area is standard-cell area after the
stage, SRAMs excluded. Hold, DRC and the routed figures come with the clock
tree and routing, which no run has reached yet.

=========  =======  ======  ===========  =====================  =====================  ====  ========  ===  ==========  ===============
run        commit   LEVELS  stage        core_clk WNS / TNS ns  axil_clk WNS / TNS ns  hold  overflow  DRC  area um2    record
=========  =======  ======  ===========  =====================  =====================  ====  ========  ===  ==========  ===============
depth-1    a2c33d6  3 / 2   synthesis    n/a                    n/a                    n/a   n/a       n/a  800,000 /   depth-1.rst
                                                                                                            560,000
place-1    79a0259  3       placement    -1.769 / -32.970       -0.025 / -0.025        n/a   0         n/a  1,058,323   place-1.rst
place-2    e1cf4c1  2       placement    +0.874 / 0             +1.284 / 0             n/a   0         n/a  753,344     place-2.rst
=========  =======  ======  ===========  =====================  =====================  ====  ========  ===  ==========  ===============
