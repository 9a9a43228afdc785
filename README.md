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

![Final layout of run route-5: SRAMs with their pin edge in bold, standard cells coloured by unit, power straps](runs/route-5.png)

This is release 1.2 (runs/release-1.2.rst): run route-5 (runs/route-5.rst),
the flow of commit afe38c6 on the RTL of commit 1970707, rebuilt and judged
by one `make signoff` from a clean checkout of commit 7f2d171 (run clean-3),
which repeated route-5's netlists, DEF, SPEF, views and sign-off figures
exactly, apart from the bench's own and the mutant score.
Release 1.2 differs from release 1.1 (run clean-1, runs/release-1.1.rst) in
its testbench and its own checks, not in the design: the stream run's frame
has the largest height (1024 lines, before 960), and the idle gate check runs
on the RTL and on both netlists (runs/mutants-2.rst). Neither database is
signed off:

- The frozen database gives **SIGNOFF OPEN**: 28 checks pass in the clean
  checkout (where lock and record have nothing to compare) and
  mutants stay open (25 of 30 caught against a bar of 26), and
  `signoff run --release` gives SIGNOFF FAIL on mutants alone. Every timing,
  electrical, clock, layout, antenna, DRC (main rules), LVS and IR check
  passes.
- Its kit-update ECO gives **SIGNOFF OPEN**: 29 checks pass, with its
  frozen check, and mutants stay open (`--release`: SIGNOFF FAIL on mutants
  alone). By the frozen check it adds 2 cells
  and removes, resizes and moves none, and routes 7 nets again. It also
  places 6 antenna diodes, which that count leaves out. No banned cell
  remains.
- Every project check passes on both final databases, the clock report and
  the idle gate check included.

The miss is listed in `signoff/pending` and under "Closed and open" below.

## Targets and results

"Frozen" is run route-5's final database, "ECO" its kit-update ECO. Sign-off
figures come from one `make signoff` from a clean checkout of commit 7f2d171
(run clean-3, `--record` into `runs/signoff.csv`), the others from the
project's own scripts on the same databases (`scripts/project_checks.sh` in
that run, `make power_figures` and `make model_check` on route-5's databases,
which clean-3 repeated exactly).

| target | required | frozen | ECO | source |
|---|---|---|---|---|
| core clock, setup | 9.708 ns, slack >= 0 at every corner and mode | +0.850 ns (slow, func) | +0.680 ns (slow, func) | sign-off |
| AXI4-Lite clock, setup | 19.416 ns, slack >= 0 | +6.034 ns (slow, func) | +5.887 ns (slow, func) | sign-off (path group axil_clk) |
| hold | slack >= 0 at every corner and mode | +0.026 ns (fast, func) | +0.030 ns (fast, func) | sign-off |
| electrical | Liberty and SDC slew, capacitance, fanout | no miss (worst slew 0.5119 of 0.5952 ns at an SRAM enable, load 254 of 300 fF) | no miss (worst slew 0.5432 of 0.5952 ns at an SRAM enable, load 273 of 300 fF) | sign-off |
| clock pins | register clock slew 150 ps at typical, port register skew 0.5 ns | 96.1 ps, 0.091 ns | 103.2 ps, 0.089 ns | sign-off |
| clock tree (plan) | register mean at most 2.6 ns, spread at most 0.25 ns, SRAM clocks 0.5 to 0.8 ns early, at slow | routed: mean 2.391 ns, spread 0.209 ns (axil_clk 0.194 ns), leads 0.625 to 0.696 ns | routed: mean 2.425 ns, spread 0.213 ns (axil_clk 0.205 ns), leads 0.625 to 0.704 ns | scripts/clock_skew.tcl |
| scan | full scan, 12 chains | shift simulation of 12 chains passes | passes on the ECO database | scripts/scan_shift.sh |
| throughput | 1000 pixels per 1000 clocks | 1000 | same RTL | bench, workload run |
| cells | about 31,000 | 31,180 logic and flops; 45,180 placed (6,155 clock tree, 4,275 repair, 1,584 hold, 983 ties, 806 diodes, 197 port buffers) | 45,188 placed (2 repair buffers and 6 antenna diodes added) | route-5 |
| outline | rectangle 1.5:1, 53%, fixed at RTL freeze | die 2914.38 x 1942.92 um, 58.3% routed | unchanged | sign-off goal |
| layers | signals Metal1 to Metal5, nothing on TopMetal2 | no TopMetal2 shape | no TopMetal2 shape | scripts/check_topmetal2.py |
| routing, antennas | no overflow, violation, short or antenna net | none | none | route-5, sign-off |
| stricter antenna reading | ratio at most 220 | passes: no marker (route-4: 2 gates at 201.3, route-2: 14 over 220) | passes: no marker | scripts/antenna_strict.sh |
| static IR drop | 3% per rail | 0.24% (2.86 mV, VDD) | 0.25% (2.98 mV, VDD) | sign-off |
| DRC, LVS | no marker, no error | none (main, back-end and well rules; extra rules left out, see Use) | none | sign-off |
| idle power | standard cells at most 15% of full load | 2.40% typical, 2.49% slow | 2.40% typical, 2.49% slow | scripts/power_figures.sh |
| gated flops | at least 92% | 99.8% (6,622 of 6,637) | 99.8% | scripts/gated_flops.tcl |
| coverage | 90% of lines and branches | 100% lines, 99.5% branches | same RTL | sign-off |
| mutants | 85% over all modules | 83.3% (25 of 30); 20 of 20 in control logic | same RTL | sign-off (open) |
| idle gating | root gates and SRAM clocks closed from the sixth quiet edge, and in the idle window | passes on the final netlist (and on the RTL and synthesized netlist) | passes on the final netlist | scripts/gate_idle.sh |
| RTL against the final netlist | every register matches | passes | passes | sign-off |
| kit-update ECO | no banned cell, every limit unchanged | | no banned cell; 2 cells added, 0 removed, 0 resized, 0 moved, 7 nets rerouted (and 6 antenna diodes, which the count leaves out); ports, logic, pins, pin order and outline unchanged | eco/check_banned.py, sign-off frozen check |

Power (mW, routed netlists with extracted parasitics, workload windows of
the bench, `make power_figures` and `make power_figures VARIANT=eco`). The
SRAM figures come from the SRAM's own Liberty internal power and leakage. The
SRAM read-data nets are an estimate from simulated toggles and extracted
capacitance, since the timer gives no activity behind a macro output.

| database | corner | cells, full load | cells, idle | idle share | SRAMs, full load | SRAMs, idle | read-data nets (estimate) |
|---|---|---|---|---|---|---|---|
| frozen | typical | 58.887 | 1.415 | 2.40% | 19.335 | 0.007 | 0.054 |
| frozen | slow | 48.750 | 1.216 | 2.49% | 14.584 | 0.047 | 0.046 |
| ECO | typical | 59.834 | 1.435 | 2.40% | 19.335 | 0.007 | 0.057 |
| ECO | slow | 49.603 | 1.234 | 2.49% | 14.584 | 0.047 | 0.049 |

Sign-off's own power figure is 66.12 mW for the frozen database and
66.95 mW for the ECO, at the typical corner over the workload (clock network
26.2 and 26.7 mW).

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
| `make ci` | the test command: model self-checks, vector freshness, bench, coverage and mutants through `signoff`, the flow through placement and scan, the early sign-off, the four-state and scan shift simulations, the gated-flop share, the idle gate check on the RTL and the synthesized netlist, the strict antenna cases, the kit update and its rules check, and every own check on a bad input |
| `make test` | the bench alone through `signoff` |
| `make flow` | synthesis, floorplan, placement, reports, scan chains and the floorplan check |
| `make cts clock_skew` | the clock tree and the clock report on the tree database |
| `make global_route route eco_route final gds` | diodes at the SRAM inputs, one global route repaired in place, detailed route with antenna repair, the timing ECO on extracted parasitics, fill, and the final database, netlist, SPEF and GDS in `build/final` |
| `make timing_table` | the flow's worst setup and hold of each clock, mode and corner on the final database, one session each, as sign-off times them |
| `make signoff` | both databases from a clean checkout: the flow to GDS and the kit-update ECO, the hand-off views of each, `signoff` on each variant (`--record`), and the project's own checks on each final database (`scripts/project_checks.sh`: clock report, scan shift, four-state reset, gated flops, TopMetal2, the stricter antenna reading, idle power share, the idle gate check on the final netlist, and on the frozen design also on its RTL and synthesized netlist); `make signoff_base` and `make signoff_eco` run one side |
| `make picture` | the final database drawn by unit into `build/picture` |
| `make xcheck`, `make scan_shift`, `make idle_power` | the four-state reset check, the scan shift simulation and the idle power share |
| `make gate_idle` | the idle gate check on the RTL and the synthesized netlist: a probe on every gate cell output and SRAM clock pin, in eight runs of the testbench on RTL and two on the netlist |
| `make views` | hand-off views of the final database in `build/views`: GDS, netlist, LEF abstract, Liberty models and SPEF at the slow, typical and fast corners, and the chip SDC of each mode (`VARIANT=eco` for the ECO database, into `build/views-eco`) |
| `make model_check`, `make model_check_bad` | the Liberty models' port slacks against the flat block, and the same check on a model with one arc moved |
| `make power_figures` | full-load and idle power at the typical and slow corners, standard cells and SRAMs apart (`VARIANT=eco` for the ECO database) |
| `make synth LEVELS=3` | the depth study at three levels, in a folder of its own |
| `python3 model/gen_vectors.py tests/cases/NAME.json` | regenerates a case's vectors from the reference model |
| `make eco_rules` | the kit update from the installed kit into `build/eco`: banned cells, extraction rules and wire values with Metal2 to Metal5 capacitance +8%, and the check of the rules against the kit's |
| `make eco` | the kit-update ECO from `build/final/efw.odb` into `build/eco` (database, netlist, SPEF, DEF, GDS), then the banned-cell check on its netlist; `ECO_START=/absolute/path.odb` starts from a copy that make must not rebuild |
| `make eco ECO_KIND=timing` | the same stage with the kit's own rules and no banned cell, into `build/eco-timing` |
| `make eco_bad_inputs` | the rules check and the banned-cell check, each on a bad input that it must fail |

`make ci` stops after placement and scan. In route-5, with 4 and 8 threads,
the flow took about 25 minutes from the floorplan to detailed routing and
about 25 minutes for the route ECO (the clock trim, its repairs and their
detailed routing), the kit-update ECO about 15 minutes with 4 threads, and
each side of `make signoff` about an hour with `SIGNOFF_JOBS=6` (views 8
minutes, sign-off about 40 minutes, the project's own checks about 20
minutes). The idle power script needs Verilator.

Sign-off leaves out the IHP extra DRC rules (`[decks] extra_rules = false` in
`signoff/efw.toml`), as its release does for designs over 10,000 cells. On
this die two parts of them did not finish within 90 minutes: the Activ of the
filler cells merges into rails thousands of micrometres long, and Act.c and
LU.c spend their time there. On route-1 the other four parts found no
marker. The main, back-end and well rules run in full.

The stricter antenna reading (`scripts/antenna_strict.sh`) is the kit's
antenna deck with two edits: a layer's area counts unless a diode is joined
at that layer, and the limit without diode applies everywhere. Ratios up to
220 are allowed against the limit of 200. It adds what sign-off's antenna
check cannot see: the Metal2 inside each SRAM behind its input pins, which
the router's own check leaves out (run route-3).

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
| `views/` | the committed LEF abstract and Liberty models of the frozen database, and of the ECO in `views/eco/`, generated by `make views` |
| `runs/` | run table and run records |

## Closed and open

The figures come from run route-5 (runs/route-5.rst), the flow of commit
afe38c6 on the RTL of 1970707, as rebuilt by one `make signoff` from a clean
checkout of commit 7f2d171 (run clean-3, runs/release-1.2.rst).

Closed:
- Setup, hold, electrical, clock pin slew and port skew at every corner and
  mode of both databases (frozen: core +0.850 ns, hold +0.026 ns).
- The clock tree after routing. The flow's clock wire has the resistance of
  the long routed clock nets (0.75 ohm per um), and the route ECO trims the
  tree on the extracted parasitics. The core register spread at the slow
  corner is 0.209 ns (route-4: 0.600 ns), the SRAM leads 0.625 to
  0.696 ns, and the port register skew in sign-off 0.091 ns.
- Routing, antennas, DRC (main rules), LVS and static IR drop pass sign-off.
- The stricter antenna reading, the RTL comparison, and every own check:
  scan shift, four-state reset, gated flops 99.8%, no TopMetal2, idle power
  share, the idle gate check, the clock report, and the model check
  (worst difference 1.7 ps against 50 ps on either database).
- Idle gating is stated in the plan (Clocks, gating and scan) with the time
  by which the root gates close, and the idle gate check holds every root
  gate and SRAM clock to it in eight testbench runs on the RTL and two on
  each netlist, the final netlists of both databases included. It fails on a
  root gate's test pin tied high, on the RTL and on the routed netlist.

Open (listed in `signoff/pending`):
- Mutants over all modules: 25 of 30 caught against a bar of 26, listed as
  a fault of the sign-off command (`tool:`). Survivor 18 is now caught by a
  frame of the largest height (1024 lines), which no run used before. Two of
  the five survivors are of the kinds that sign-off sets aside (an SRAM
  address bit inverted at every access, a clock gate's test pin stuck at 1),
  but its set-aside analysis stops after a fixed 14 s of CPU on this design,
  and a `patience` of 10, which its help says multiplies every time-out,
  leaves that limit unchanged (runs/mutants-1.rst). The idle gate check
  stands in for the clock gate mutant. The sign-off bench cannot carry its
  probes, because a bench may not reach inside the design
  (runs/mutants-2.rst). Nothing of ours stands in for the address bit. The
  other three survivors change nothing at the pins as far as each was worked
  through, which the bar allows for. If both were set aside, the next
  mutants of the draw would give 26 or 27 of 30 (an estimate from the draw's
  numbering, not a sign-off figure). The arguments are in the pending row.

How the figures were made: the flow was rebuilt from the floorplan at commit
6807cb3 (synthesis unchanged), the route ECO was corrected and run three more
times on the same route (runs/route-5.rst), and `make gds`, `make eco`,
`make views` for both databases and `make signoff` then ran at commit
afe38c6. One `make signoff` from a clean checkout of commit 7f2d171, with an
empty `HOME`, then rebuilt everything from synthesis and gave the same
databases and figures (run clean-3, runs/release-1.2.rst), as run clean-1 had
at commit 436fffd. `signoff run --release`, run on route-5's identical
databases at the same commit, fails on mutants alone on both (frozen 24 of
30, where a proof stopped under load, ECO 25 of 30). `make timing_table` on the frozen database agrees with
sign-off within 0.5 ps at every mode and corner (runs/route-5.rst).
