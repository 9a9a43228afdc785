# Ternopil-EFW

Ternopil-EFW is an exposure-fusion weight generator for a dual-exposure
security camera. It takes one pixel of both exposures per clock on a 64-bit
AXI4-Stream, filters a luma and saturation pyramid, weights each level by
contrast, saturation and well-exposedness (a programmable 64-point curve),
normalizes the long exposure against both, and recombines the levels into a
10-bit weight per pixel on a 16-bit AXI4-Stream. Registers sit behind a
32-bit AXI4-Lite port. The block is one flat level in IHP SG13G2 at 103 MHz,
built with two pyramid levels (the input and one filtered level) and nine
1024x64 SRAMs.

![Final layout of run route-2: SRAMs with their pin edge in bold, standard cells coloured by unit, power straps](runs/route-2.png)

The design is **not signed off**. The closing sign-off run (run route-2,
build/signoff/closing, `signoff run --record` at commit 634e93b on the
database that the flow of commit 9ade755 built from the RTL of 03f79cd)
passes every timing, layout, DRC (main rules) and LVS check; its verdict is
SIGNOFF OPEN (28 checks pass), with mutants and the RTL comparison open, and two of the project's own
checks fail (clock skew and the stricter antenna reading). Each miss is
listed in `signoff/pending` and below. The kit-update ECO has its scripts
and sign-off configuration (`eco/`, `signoff/efw.eco.toml`) but has not
been run on this database.

## Targets and results

Figures are from run route-2 (records in `runs/`): "sign-off" is the
closing `signoff` run, the others are the project's own scripts on the same
final database.

| target | required | measured | source |
|---|---|---|---|
| core clock, setup | 9.708 ns, slack >= 0 at every corner and mode | +0.439 ns (slow corner, func) | sign-off |
| AXI4-Lite clock, setup | 19.416 ns, slack >= 0 | +5.818 ns (slow corner, func) | sign-off |
| hold | slack >= 0 at every corner and mode | +0.029 ns (fast corner, func) | sign-off |
| electrical | Liberty and SDC slew, capacitance, fanout; a buffer at every switching port | no miss | sign-off |
| clock tree | root gates two levels from the pin, fanout 8, SRAM clocks 0.5 to 0.8 ns early, axil_clk mean within 150 ps, clock pin slew 150 ps at typical | root gates one buffer below the pin, no clock net over 8 loads, SRAM leads 0.668 to 0.771 ns, axil_clk mean 22 ps from the core's, worst register clock slew 138 ps at typical | sign-off, scripts/clock_skew.tcl |
| clock tree target (plan) | register mean about 2.5 ns, spread under 0.25 ns at slow | mean 2.850 ns, spread 0.513 ns, of which the four core reset synchronizer flops take 0.26 ns (all other registers 2.761 to 3.013 ns) | scripts/clock_skew.tcl (fails) |
| scan | full scan, chains of about 800 at most | 10 chains of 545 and 2 of 589, ordered by clock leaf; shift simulation passes on the final database | scripts/scan_shift.sh |
| throughput | 1000 pixels per 1000 clocks | 1000 | bench, workload run |
| cells | about 31,000 | 31,198 synthesized (9 SRAMs, ABC buffers and ties not counted); 44,612 placed: 31,348 logic and flops, 5,626 clock tree, 4,111 repair buffers, 2,201 hold buffers, 980 tie cells, 173 port buffers, 173 diodes | route-2 |
| outline | rectangle 1.5:1, 53%, fixed at RTL freeze | die 2914.38 x 1942.92 um (5,662,400 um2), core 52.8% at the floorplan, 58.1% routed | sign-off goal, route-2 |
| layers | signals Metal1 to Metal5, nothing on TopMetal2 | no TopMetal2 shape in the GDS | scripts/check_topmetal2.py |
| routing | no overflow, no violation, no short | 0 overflow, 0 router violations, routing check passes | route-2, sign-off |
| antennas | no violation | none (sign-off); the stricter reading flags 7 SRAM inputs over 220, worst 234.1 | sign-off, scripts/antenna_strict.sh (fails) |
| static IR drop | 3% per rail | 0.27% (3.29 mV) on the worse rail | sign-off |
| DRC, LVS | no marker, no error | DRC: no marker in the main, back-end and well rules (the extra rules are left out, see Use); LVS: no error | sign-off |
| idle power | standard cells at most 15% of full load | 2.42% at typical (1.418 of 58.679 mW), 2.51% at slow (1.220 of 48.634 mW) | scripts/power_figures.sh |
| gated flops | at least 92% | 99.8% (6,624 of 6,639) | scripts/gated_flops.tcl |
| coverage | 90% of lines and branches | passes | sign-off |
| mutants | 85% over all modules | 80% (24 of 30); 20 of 20 in control logic | sign-off (open) |
| RTL against the final netlist | every register matches | 13 registers read registers that synthesis ties to constants | sign-off (open) |
| kit-update ECO | no banned cell, limits unchanged | not run on this database; on route-1's database (runs/eco-1.rst): no banned cell left, and under the +8% capacitance setup -0.580 ns on the read decode that route-2 has since registered, core_clk +0.312 ns, hold -0.056 ns; only the timing part of sign-off ran | eco-1 |

Power of the final database (mW, routed netlist with extracted parasitics,
workload windows of the bench, `make power_figures`). SRAM figures come from
the SRAM's own Liberty internal power and leakage; the SRAM read-data nets
are an estimate from simulated toggles and extracted capacitance, since the
timer gives no activity behind a macro output.

| corner | cells, full load | cells, idle | SRAMs, full load | SRAMs, idle | read-data nets (estimate) |
|---|---|---|---|---|---|
| typical | 58.679 | 1.418 | 19.335 | 0.007 | 0.053 |
| slow | 48.634 | 1.220 | 14.584 | 0.047 | 0.045 |

The design is flat, so the sign-off run times it whole and there is no
hierarchy for a flat-timing check to join.

## Tools

The project needs the installed `signoff` command, which is the project's
sign-off: only its `SIGNOFF PASS` counts as signed off. It also needs Yosys
(with `read_slang`), OpenROAD, Verilator, KLayout, Python 3 with NumPy, GNU
make and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks, vector freshness, bench, coverage and mutants through `signoff`, the flow through placement and scan, the early sign-off, the four-state and scan shift simulations, the gated-flop share, the idle clock-gate check, the strict antenna cases, the kit update and its rules check, and every own check on a bad input |
| `make test` | the bench alone through `signoff` |
| `make flow` | synthesis, floorplan, placement, reports, scan chains and the floorplan check |
| `make cts clock_skew` | the clock tree and the clock report (fails on a register spread over 0.25 ns, a register mean over 2.6 ns or an SRAM clock lead outside 0.5 to 0.8 ns at the slow corner) |
| `make global_route route eco_route final gds` | one global route repaired in place, detailed route with antenna repair, the timing ECO on extracted parasitics, fill, and the final database, netlist, SPEF and GDS in `build/final` |
| `make timing_table` | the flow's worst setup and hold of each clock, mode and corner on the final database, one session each, as sign-off times them |
| `make signoff` | all of the above from a clean checkout, the hand-off views, the full `signoff` run (`--record`), then the project's own checks on the final results: clock report, scan shift, four-state reset, gated flops, TopMetal2, idle power share, the stricter antenna reading and the idle clock-gate check |
| `make picture` | the final database drawn by unit into `build/picture` |
| `make xcheck`, `make scan_shift`, `make idle_power` | the four-state reset check, the scan shift simulation and the idle power share |
| `make views` | hand-off views of the final database in `build/views`: GDS, netlist, LEF abstract, Liberty models and SPEF at the slow, typical and fast corners, and the chip SDC of each mode (`VARIANT=eco` for the ECO database) |
| `make model_check`, `make model_check_bad` | the Liberty models' port slacks against the flat block, and the same check on a model with one arc moved |
| `make power_figures` | full-load and idle power at the typical and slow corners, standard cells and SRAMs apart |
| `make synth LEVELS=3` | the depth study at three levels, in a folder of its own |
| `python3 model/gen_vectors.py tests/cases/NAME.json` | regenerates a case's vectors from the reference model |
| `make eco_rules` | the kit update from the installed kit into `build/eco`: banned cells, extraction rules and wire values with Metal2 to Metal5 capacitance +8%, and the check of the rules against the kit's |
| `make eco` | the kit-update ECO from `build/final/efw.odb` into `build/eco` (database, netlist, SPEF, DEF, GDS), then the banned-cell check on its netlist; `ECO_START=/absolute/path.odb` starts from a copy that make must not rebuild |
| `make eco ECO_KIND=timing` | the same stage as the flow's timing ECO, with the kit's own rules and no banned cell, into `build/eco-timing` |
| `make eco_bad_inputs` | the rules check and the banned-cell check, each on a bad input that it must fail |
| `signoff run signoff/efw.toml -D variant=eco` | sign-off of the ECO database, extracted with the raised rules at every corner |

`make ci` stops after placement and scan. From synthesis to GDS the flow
takes about 75 minutes with 4 and 8 threads, `make signoff` about 45 minutes
more, and the kit-update ECO about 110 minutes with 4 threads. The idle power script needs Verilator.

Sign-off leaves out the IHP extra DRC rules (`[decks] extra_rules = false` in
`signoff/efw.toml`), as its release does for designs over 10,000 cells. On
this die two parts of them did not finish within 90 minutes: the Activ of the
filler cells merges into rails thousands of micrometres long, and Act.c and
LU.c spend their time there. On route-1 the other four parts found no
marker. The main, back-end and well rules run in full.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification (design plan), the interface specification, the design review and the integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model and vector generator |
| `tb/`, `tests/` | testbench, scenario files and generated vectors, model self-checks |
| `constraints/` | SDC by clock and interface, modes `func` and `shift` |
| `flow/`, `scripts/` | one Tcl script per flow stage, project checks |
| `eco/` | the kit update, the ECO stage and its checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `views/` | the committed LEF abstract and Liberty models, generated by `make views` |
| `runs/` | run table and run records |

## Closed and open

The figures come from run route-2: the flow of commit 9ade755 on the RTL of
03f79cd, signed off at commit 634e93b.

Closed:
- The flow times what sign-off times: the SPEF is read back for each corner
  with sign-off's capacitance scale, and the standard cells are timed with
  the Liberty files that sign-off reads. On one database the flow's 24 worst
  slacks equal sign-off's (runs/timing-1.rst).
- Setup, hold and electrical limits at every corner and mode: the AXI4-Lite
  requests are registered at the port, global routing is repaired in place,
  and a timing ECO on the extracted database mends what routing leaves.
- The power grid short of route-1 (logic Metal5 straps over VSS via stacks),
  SRAM read-data loads (capture flops in front of the pins), port buffers,
  shared tie cells (980), a clock tree of 2.85 ns with scan chains ordered by
  clock leaf, and 2,201 hold buffers against about 13,000 before.
- Routing, antennas, DRC (main rules), LVS and static IR drop pass sign-off.
- Own checks that pass: scan shift, four-state reset, gated flops 99.8%,
  no TopMetal2, idle power share 2.42%, the idle clock-gate check.

Open (each listed in `signoff/pending`):
- Mutants over all modules: 24 of 30 caught against a bar of 26. The six
  survivors change nothing at the pins as far as each was worked through.
- RTL against the final netlist: 13 registers read registers that synthesis
  ties to constants (no reset, constant data); removing those registers needs
  an RTL change and a new layout.
- Clock report: the core reset synchronizer is clocked 0.42 ns after the
  register mean, and the mean is 2.85 ns against the plan's 2.6 ns.
- The stricter antenna reading: 7 SRAM inputs over a ratio of 220 (worst
  234.1); no diodes have been placed for them.
- The kit-update ECO has not been run on this database, so the eco variant
  has no verdict. Its one run, on route-1's database (runs/eco-1.rst), took
  about 110 minutes with 4 threads and left setup -0.580 ns on the old read
  decode and a hold miss of 0.056 ns under the raised capacitance.
- Closed since route-1: the model check, which is not a sign-off item, passes
  on the final views (390 port checks at each corner, worst difference 2.9 ps
  against a tolerance of 50 ps).
