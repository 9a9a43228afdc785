Runs
====

Each row is one run of the flow. Setup is at the slow corner (1.08 V, 125 C)
with 0.3 ns uncertainty and 5% derates, placement parasitics, and ideal clocks
up to placement; hold is at the fast corner. Area is standard-cell area after
the stage, SRAMs excluded. From route-1 on, the routed figures are sign-off's
(extracted parasitics, every corner and mode). Until timing-1 the flow's own
post-route reading disagreed with sign-off's; from route-2 on the two are
equal. The eco-1 row and the kit ECO rows from route-4 on are extracted with the
kit update's rules, Metal2 to Metal5 capacitance +8%. Runs clean-1 and clean-3
are each one ``make signoff`` from a clean checkout, which repeated route-5
exactly, and runs clean-4 and clean-5 are the same for route-6 and route-7
(clean-5 with the metal ECO of run metal-1 as a third database). Run
clean-6 repeated clean-5's three databases exactly and built the 120 MHz
grade of run efw120-2 as a fourth. Run clean-7 repeated clean-6's four
databases exactly and built the derivative of run efw3-3 as a fifth, its
route ECO onward again at commit df1115d. Run clean-8 repeated clean-7's
four databases exactly and rebuilt the derivative of run efw3-4 exactly,
all but its clock tree database. Run clean-2 was stopped after the frozen database's sign-off failed
on a gate-level run's time limit. The efw120 rows are the 120 MHz grade,
timed at 8.333 ns (``axil_clk`` 16.666 ns) with the kit update's capacitance
from synthesis on, by the flow up to its timing ECO. The efw3 rows are the
three-level derivative at 9.708 ns, also on the kit update from synthesis
on. Its first pair of rows has the clock tree in 1 mm regions, the second
in 500 um regions. Run efw3-3's stages up to detailed routing are clean-7's,
built at commit 864d7b0. Run efw3-4 flips cells in name order, and its
stages up to detailed routing equal run efw3-2's byte for byte. The efw2mp
rows are the two-megapixel derivative at 9.708 ns, on the kit update from
synthesis on, with its clock tree in 300 um regions. Run tready-1 built
all five databases again with the interface gate's last-beat term, in the
working checkout; its efw3 ECO row is the flow's reading after the three
timing ECO passes, and its size row the last sizing step's result. Run
tready-2 built efw3 with 400 um clock regions through its second route ECO
pass, and run tready-3 finished that build; its size row is sign-off's.

=========  =======  ======  ===========  =====================  =====================  ============  ========  ===  ==========  ===========
run        commit   LEVELS  stage        core_clk WNS / TNS ns  axil_clk WNS / TNS ns  hold WNS ns   overflow  DRC  area um2    record
=========  =======  ======  ===========  =====================  =====================  ============  ========  ===  ==========  ===========
depth-1    a2c33d6  3 / 2   synthesis    n/a                    n/a                    n/a           n/a       n/a  800,000 /   depth-1.rst
                                                                                                                    560,000
place-1    79a0259  3       placement    -1.769 / -32.970       -0.025 / -0.025        n/a           0         n/a  1,058,323   place-1.rst
place-2    e1cf4c1  2       placement    +0.874 / 0             +1.284 / 0             n/a           0         n/a  753,344     place-2.rst
place-3    acb6cb0  2       placement    -0.644 / -2.528        +1.769 / 0             n/a           0         n/a  752,417     place-3.rst
place-3    caab6f7  2       placement    +0.849 / 0             +0.771 / 0             n/a           0         n/a  754,934     place-3.rst
cts-1      ee46e4b  2       clock tree   -2.697 / -19.473       -1.624 / -12.832       +0.008        n/a       n/a  1,051,091   cts-1.rst
cts-2/10   ee46e4b  2       clock tree   -0.909 / -4.08         -0.366 / -1.13         +0.020        n/a       n/a  n/a         cts-2.rst
cts-3      2c1379d  2       clock tree   -0.097 / -0.097        -0.707 / -7.220        +0.031        n/a       n/a  976,330     cts-3.rst
route-1    a9f0867  2       route        -2.969 (sign-off)      -5.035 (sign-off)      -0.189        0         0    978,020     route-1.rst
timing-1   84858a1  2       route        -2.969 (flow)          -5.035 (flow)          -0.189        n/a       n/a  n/a         timing-1.rst
cts-4      66fb119  2       clock tree   +0.568 / 0             +0.128 / 0             +0.034        n/a       n/a  903,386     cts-4.rst
place-4    d094ffb  2       placement    +0.476 / 0             -0.357 / -1.106        n/a           0         n/a  703,436     place-4.rst
place-4    d094ffb  2       clock tree   +0.189 / 0             -0.933 / -4.826        +0.034        n/a       n/a  910,878     place-4.rst
route-2    1da3745  2       route        +0.415 (sign-off)      +5.802 (sign-off)      -0.217        0         n/a  850,371     route-2.rst
route-2    9ade755  2       timing ECO   +0.439 (sign-off)      +5.818 (sign-off)      +0.029        0         0    854,292     route-2.rst
eco-1      72fa36c  2       kit ECO      +0.312 (sign-off)      -0.580 (sign-off)      -0.056        n/a       0    983,154     eco-1.rst
cts-5      b2cf56d  2       clock tree   +0.152 / 0             +5.608 / 0             +0.042        n/a       n/a  849,183     cts-5.rst
cts-6      e298da8  2       clock tree   +0.283 / 0             +5.861 / 0             +0.046        n/a       n/a  845,971     cts-6.rst
route-3    c7a2c60  2       timing ECO   +0.298 (flow)          +5.826 (flow)          +0.036        0         0    857,694     route-3.rst
route-4    8f77f13  2       timing ECO   +0.266 (sign-off)      +6.399 (sign-off)      +0.035        0         0    861,176     route-4.rst
route-4    1e61909  2       kit ECO      +0.733 (sign-off)      +6.291 (sign-off)      +0.038        n/a       0    861,336     route-4.rst
route-5    6807cb3  2       clock tree   +0.108 / 0             +5.670 / 0             +0.046        n/a       n/a  846,572     route-5.rst
route-5    afe38c6  2       timing ECO   +0.850 (sign-off)      +6.034 (sign-off)      +0.026        0         0    863,462     route-5.rst
route-5    afe38c6  2       kit ECO      +0.680 (sign-off)      +5.887 (sign-off)      +0.030        n/a       0    863,513     route-5.rst
clean-1    436fffd  2       timing ECO   +0.850 (sign-off)      +6.034 (sign-off)      +0.026        0         0    863,462     release-1.1.rst
clean-1    436fffd  2       kit ECO      +0.680 (sign-off)      +5.887 (sign-off)      +0.030        n/a       0    863,513     release-1.1.rst
clean-2    1889eb2  2       timing ECO   +0.850 (sign-off)      +6.034 (sign-off)      +0.026        0         0    863,462     release-1.2.rst
clean-3    7f2d171  2       timing ECO   +0.850 (sign-off)      +6.034 (sign-off)      +0.026        0         0    863,462     release-1.2.rst
clean-3    7f2d171  2       kit ECO      +0.680 (sign-off)      +5.887 (sign-off)      +0.030        n/a       0    863,513     release-1.2.rst
cts-7      49c3375  2       clock tree   +0.231 / 0             +6.167 / 0             +0.044        n/a       n/a  780,032     cts-7.rst
route-6    49c3375  2       global rte   +0.091 / 0             +6.054 / 0             +0.017        0         n/a  794,994     route-6.rst
route-6    b1ed12c  2       timing ECO   +0.557 (flow)          +6.522 (flow)          +0.028        0         0    800,762     route-6.rst
clean-4    b1ed12c  2       timing ECO   +0.498 (sign-off)      +6.522 (sign-off)      +0.048        0         0    800,762     release-1.3.rst
clean-4    b1ed12c  2       kit ECO      +0.281 (sign-off)      +6.406 (sign-off)      +0.051        n/a       0    800,807     release-1.3.rst
route-7    97990ba  2       global rte   +0.162 / 0             +6.125 / 0             -0.049        0         n/a  808,377     route-7.rst
route-7    97990ba  2       timing ECO   +0.871 (flow)          +6.235 (flow)          +0.037        0         0    819,272     route-7.rst
metal-1    97990ba  2       metal ECO    +0.438 (flow)          +5.967 (flow)          +0.044        n/a       0    819,327     metal-1.rst
clean-5    97990ba  2       timing ECO   +0.870 (sign-off)      +6.235 (flow)          +0.037        0         0    819,272     release-1.4.rst
clean-5    97990ba  2       kit ECO      +0.568 (sign-off)      +6.112 (flow)          +0.044        n/a       0    819,327     release-1.4.rst
clean-5    97990ba  2       metal ECO    +0.438 (sign-off)      +5.967 (flow)          +0.044        n/a       0    819,327     release-1.4.rst
efw120-1   416be24  2       clock tree   -0.425 / -0.845        +3.826 / 0             +0.046        n/a       n/a  794,012     efw120-1.rst
efw120-2   416be24  2       clock tree   +0.072 / 0             +3.828 / 0             +0.043        n/a       n/a  791,933     efw120-2.rst
efw120-2   416be24  2       global rte   -0.213 / -0.459        +3.726 / 0             -0.427        0         n/a  798,554     efw120-2.rst
efw120-2   416be24  2       detail rte   -0.115 / -0.209        +3.925 / 0             -0.041        n/a       0    798,831     efw120-2.rst
efw120-2   d85fba6  2       timing ECO   +0.096 (flow)          +3.796 (flow)          +0.051        0         0    810,471     efw120-2.rst
efw3-1     ba5d3ac  3       clock tree   +0.089 / 0             +5.654 / 0             +0.041        n/a       n/a  1,128,016   efw3-1.rst
efw3-1     ba5d3ac  3       global rte   +0.077 / 0             +5.628 / 0             -0.189        0         n/a  1,134,577   efw3-1.rst
efw3-1     9595f2a  3       clock tree   +0.020 / 0             +5.729 / 0             +0.045        n/a       n/a  1,132,949   efw3-1.rst
efw3-1     9595f2a  3       global rte   +0.061 / 0             +5.736 / 0             -0.258        0         n/a  1,139,376   efw3-1.rst
efw3-2     9595f2a  3       detail rte   +0.279 / 0             +5.912 / 0             -0.100        n/a       0    1,139,632   efw3-2.rst
efw3-2     9595f2a  3       timing ECO   +0.179 (sign-off)      +6.006 (flow)          +0.050        0         0    1,152,039   efw3-2.rst
clean-6    217b6d7  2       timing ECO   +0.870 (sign-off)      +6.235 (flow)          +0.037        0         0    819,272     release-1.5.rst
clean-6    217b6d7  2       kit ECO      +0.568 (sign-off)      +6.112 (flow)          +0.044        n/a       0    819,327     release-1.5.rst
clean-6    217b6d7  2       metal ECO    +0.438 (sign-off)      +5.967 (flow)          +0.044        n/a       0    819,327     release-1.5.rst
clean-6    217b6d7  2       efw120 ECO   +0.096 (sign-off)      +3.796 (flow)          +0.051        0         0    810,471     release-1.5.rst
efw3-3     864d7b0  3       clock tree   +0.020 / 0             +5.729 / 0             +0.045        n/a       n/a  1,132,959   efw3-3.rst
efw3-3     864d7b0  3       global rte   +0.065 / 0             +5.736 / 0             -0.260        0         n/a  1,139,305   efw3-3.rst
efw3-3     864d7b0  3       detail rte   +0.255 / 0             +5.976 / 0             -0.130        n/a       0    1,139,577   efw3-3.rst
efw3-3     df1115d  3       timing ECO   +0.196 (sign-off)      +6.061 (flow)          +0.040        0         0    1,143,128   efw3-3.rst
clean-7    864d7b0  2       timing ECO   +0.870 (sign-off)      +6.235 (flow)          +0.037        0         0    819,272     release-1.6.rst
clean-7    864d7b0  2       kit ECO      +0.568 (sign-off)      +6.112 (flow)          +0.044        n/a       0    819,327     release-1.6.rst
clean-7    864d7b0  2       metal ECO    +0.438 (sign-off)      +5.967 (flow)          +0.044        n/a       0    819,327     release-1.6.rst
clean-7    864d7b0  2       efw120 ECO   +0.096 (sign-off)      +3.796 (flow)          +0.051        0         0    810,471     release-1.6.rst
clean-7    df1115d  3       efw3 ECO     +0.196 (sign-off)      +6.061 (flow)          +0.040        0         0    1,143,128   release-1.6.rst
efw3-4     260b15d  3       placement    -0.591 / -0.591        +6.081 / 0             n/a           n/a       n/a  1,026,963   efw3-4.rst
efw3-4     260b15d  3       clock tree   +0.020 / 0             +5.729 / 0             +0.045        n/a       n/a  1,132,949   efw3-4.rst
efw3-4     260b15d  3       global rte   +0.061 / 0             +5.736 / 0             -0.258        0         n/a  1,139,376   efw3-4.rst
efw3-4     260b15d  3       detail rte   +0.279 / 0             +5.912 / 0             -0.100        n/a       0    1,139,632   efw3-4.rst
efw3-4     260b15d  3       timing ECO   +0.157 (sign-off)      +5.993 (flow)          +0.046        0         0    1,143,114   efw3-4.rst
clean-8    9d25e05  2       timing ECO   +0.870 (sign-off)      +6.235 (flow)          +0.037        0         0    819,272     release-1.7.rst
clean-8    9d25e05  2       kit ECO      +0.568 (sign-off)      +6.112 (flow)          +0.044        n/a       0    819,327     release-1.7.rst
clean-8    9d25e05  2       metal ECO    +0.438 (sign-off)      +5.967 (flow)          +0.044        n/a       0    819,327     release-1.7.rst
clean-8    9d25e05  2       efw120 ECO   +0.096 (sign-off)      +3.796 (flow)          +0.051        0         0    810,471     release-1.7.rst
clean-8    9d25e05  3       efw3 ECO     +0.157 (sign-off)      +5.993 (flow)          +0.046        0         0    1,143,114   release-1.7.rst
efw2mp-1   1699a48  3       clock tree   +0.083 / 0             +5.072 / 0             +0.047        n/a       n/a  1,129,284   efw2mp-1.rst
efw2mp-1   1699a48  3       global rte   -0.084 / -0.084        +4.918 / 0             -0.114        0         n/a  1,135,029   efw2mp-1.rst
tready-1   b27d71c  2       timing ECO   +0.309 (sign-off)      +5.456 (flow)          +0.042        0         0    808,767     tready-1.rst
tready-1   b27d71c  2       kit ECO      +0.084 (sign-off)      +5.284 (flow)          +0.045        n/a       0    808,952     tready-1.rst
tready-1   b27d71c  2       metal ECO    +0.084 (sign-off)      +5.282 (flow)          +0.045        n/a       0    808,952     tready-1.rst
tready-1   b27d71c  2       efw120 ECO   +0.206 (sign-off)      +3.789 (flow)          +0.050        0         0    807,762     tready-1.rst
tready-1   b27d71c  3       efw3 ECO     -0.023 / -0.041        +5.721 / 0             +0.044        n/a       0    1,147,327   tready-1.rst
tready-1   65b7e94  3       efw3 size    +0.028 (sign-off)      +5.721 (flow)          +0.044        n/a       0    1,147,354   tready-1.rst
tready-2   4d555fd  3       clock tree   +0.128 / 0             +5.494 / 0             +0.044        n/a       n/a  1,136,887   tready-2.rst
tready-2   b85bdea  3       clock tree   +0.077 / 0             +5.537 / 0             +0.044        n/a       n/a  1,136,339   tready-2.rst
tready-2   b85bdea  3       global rte   -0.196 / -0.209        +5.521 / 0             -0.194        0         n/a  1,142,600   tready-2.rst
tready-2   b85bdea  3       detail rte   -0.311 / -0.853        +5.726 / 0             -0.114        n/a       0    1,142,802   tready-2.rst
tready-2   b85bdea  3       ECO pass 1   -0.095 / -0.143        n/a                    -0.000        n/a       n/a  n/a         tready-2.rst
tready-2   b85bdea  3       ECO pass 2   +0.006 / 0             n/a                    +0.040        n/a       n/a  n/a         tready-2.rst
tready-3   6ab00ba  3       ECO pass 3   +0.081 / 0             +5.741 / 0             +0.048        n/a       0    1,146,000   tready-3.rst
tready-3   6ab00ba  3       efw3 size    +0.081 (sign-off)      +5.741 (flow)          +0.048        n/a       0    1,146,000   tready-3.rst
=========  =======  ======  ===========  =====================  =====================  ============  ========  ===  ==========  ===========
