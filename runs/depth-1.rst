depth-1: pyramid depth from the first synthesis
===============================================

The statement of work accepts two or three pyramid levels after trial
synthesis. We synthesized the whole RTL at both depths with ``make synth``
and ``make synth LEVELS=3`` (flow/synth.tcl, slow Liberty, delay-oriented ABC
script, clock gates on ``sg13g2_slgcp_1``) and counted cells without ABC's
buffers and the tie cells, as the closing notes of the sign-off tool advise.

======  =====  ===============  ============  =============  ===========
LEVELS  SRAMs  cells w/o buf    cells, all    flops          cell area
======  =====  ===============  ============  =============  ===========
3       10     46,399           93,395        8,748          0.80 mm2
2       9      31,307           38,232        6,603          0.56 mm2
======  =====  ===============  ============  =============  ===========

The very first synthesis, on the RTL of commit 79a0259, gave 46,416 and
31,268; the input-port and commit fixes of a2c33d6 moved the counts by
under 0.2%.

Two levels land within 1% of the 31,000-cell estimate, three levels 50% over
it, so the top's default is now ``LEVELS = 2`` (commit feb7d8a). Three
quarters of the difference is the third weight unit, normalizer, decimator
and line buffer; the rest is the recombiner's level-2 term. The vector
generator takes the depth from the RTL top, so the bench follows the choice.

Not checked: the count after scan, repair and the clock tree, which
place-2 gives for placement (41,702 cells with 7,254 tie cells and about
3,150 repair buffers).
