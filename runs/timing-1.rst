timing-1: the flow's timing against sign-off's on one database
==============================================================

On the routed database of route-1 the flow read +1.209 ns of setup slack on
core_clk and +5.505 ns on axil_clk, and sign-off read -2.969 and -5.035 ns.
We timed that database (build/final/efw.odb of route-1, with its SPEF) in
three ways and compared each with sign-off's figures from build/signoff/full-2.

Cause
-----

Two faults, each enough to spoil the flow's post-route figures:

- flow/route_detail.tcl and flow/final.tcl ran ``extract_parasitics`` and
  ``write_spef`` but never read the SPEF back. Those sessions had called no
  ``estimate_parasitics`` either, so every wire was timed without
  resistance or capacitance.
- The flow read the standard-cell Liberty files from the kit's libs.ref
  (revision 0.1.4), while sign-off reads those of the kit's flow platform
  (revision 0.1.3), whose delay tables differ. With the SPEF read, that
  left up to 90 ps between the two on hold and 170 ps on setup.

Sign-off extracts once with the kit flow's OpenRCX rules and scales the
capacitance unit of the SPEF by corner (1.12 at slow, 1.0 at typical, 0.88
at fast; read from the SPEF headers in build/signoff/full-2/parasitics).
The flow's own extraction with the same rules gives the same SPEF (it
differs only in its date line).

Fix
---

- flow/load.tcl: ``extract_and_read`` extracts, writes the SPEF and reads a
  copy for each loaded corner with the capacitance unit scaled as sign-off
  scales it. The route and final stages use it.
- flow/settings.tcl: the standard cells are timed with the Liberty files
  that sign-off reads. The SRAM views stay those of libs.ref, which equal
  the copy that sign-off times with.
- flow/wire_rc.tcl: the estimated wire capacitance before extraction is
  scaled by the same corner factors.
- scripts/timing_table.tcl and ``make timing_table``: one session for each
  mode and corner, as sign-off times them.

Result
------

Worst slack in ns of each clock, mode and corner on the route-1 database.
"libs.ref" is the flow with the SPEF read but the libs.ref Liberty files;
"flow" is scripts/timing_table.tcl as committed; "sign-off" is
build/signoff/full-2/timing (setup.rpt and hold.rpt, by path group).

=====  =====  ========  =====  ========  ======  ========
mode   corner clock     check  libs.ref  flow    sign-off
=====  =====  ========  =====  ========  ======  ========
func   slow   core_clk  setup  -3.064    -2.969  -2.969
func   slow   core_clk  hold   -0.276    -0.189  -0.190
func   slow   axil_clk  setup  -5.204    -5.035  -5.035
func   slow   axil_clk  hold   +0.122    +0.209  +0.209
func   typ    core_clk  setup  +2.316    +2.366  +2.366
func   typ    core_clk  hold   -0.188    -0.113  -0.113
func   typ    axil_clk  setup  +0.555    +0.681  +0.681
func   typ    axil_clk  hold   +0.014    +0.077  +0.077
func   fast   core_clk  setup  +3.372    +3.412  +3.412
func   fast   core_clk  hold   -0.159    -0.099  -0.099
func   fast   axil_clk  setup  +3.691    +3.790  +3.790
func   fast   axil_clk  hold   -0.036    +0.013  +0.013
shift  slow   core_clk  setup  +14.625   +14.692 +14.693
shift  slow   core_clk  hold   -0.276    -0.189  -0.190
shift  slow   axil_clk  setup  +6.080    +6.249  +6.249
shift  slow   axil_clk  hold   +0.122    +0.209  +0.209
shift  typ    core_clk  setup  +16.508   +16.558 +16.558
shift  typ    core_clk  hold   -0.188    -0.113  -0.113
shift  typ    axil_clk  setup  +11.839   +11.965 +11.965
shift  typ    axil_clk  hold   +0.014    +0.077  +0.077
shift  fast   core_clk  setup  +17.564   +17.604 +17.604
shift  fast   core_clk  hold   -0.159    -0.099  -0.099
shift  fast   axil_clk  setup  +14.975   +15.074 +15.074
shift  fast   axil_clk  hold   -0.036    +0.013  +0.013
=====  =====  ========  =====  ========  ======  ========

The flow now agrees with sign-off to the picosecond (1 ps of rounding on one
figure), well inside the 2% of the period asked for. The earlier flow
reading (no parasitics, libs.ref) was +1.209 ns on core_clk and +5.505 ns on
axil_clk setup.

Not checked here: the typical corner is not loaded in the flow's own stages
(they load slow and fast); ``make timing_table`` covers it on the final
database.
