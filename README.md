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

![Final layout of run route-4: SRAMs with their pin edge in bold, standard cells coloured by unit, power straps](runs/route-4.png)

**Release 1.0** is tagged `v1.0`. Its figures come from run route-4
(runs/route-4.rst, runs/release-1.0.rst).
Neither database is signed off:

- The frozen database (flow of commit 8f77f13 on the RTL of 1970707, run
  route-4) gives **SIGNOFF OPEN**: 29 checks pass and mutants stay open
  (24 of 30 caught against a bar of 26). Every timing, electrical, clock,
  layout, DRC (main rules), LVS and IR check passes.
- The kit-update ECO of that database (commit 1e61909, run route-4) gives
  **SIGNOFF OPEN**: 30 checks pass, with its frozen check, and mutants stay
  open. Its change count is 5 cells added, 0 removed, 2 resized, 1 moved and
  17 nets rerouted, and no banned cell remains.
- `signoff run --release` gives **SIGNOFF FAIL** on the frozen database (30
  checks pass, mutants fail) and **SIGNOFF FAIL** on the ECO (31 checks pass, mutants fail).
- The project's own clock report fails on the final database: the tree
  spreads 0.600 ns after routing against 0.25 ns, and three SRAM clock pins
  lead by more than 0.8 ns. Every other project check passes.

Each miss is listed in `signoff/pending` and under "Closed and open" below.

## Targets and results

"Frozen" is run route-4's final database, "ECO" its kit-update ECO. Sign-off
figures come from `make signoff_base` (commit b581a01) and from the ECO's
`signoff run -D variant=eco --record` at commit 1e61909 (build/signoff/base
and build/signoff/eco, `runs/signoff.csv`), the others from the project's own
scripts on the same databases (`scripts/project_checks.sh`).

| target | required | frozen | ECO | source |
|---|---|---|---|---|
| core clock, setup | 9.708 ns, slack >= 0 at every corner and mode | +0.266 ns (slow, func) | +0.733 ns (slow, func) | sign-off |
| AXI4-Lite clock, setup | 19.416 ns, slack >= 0 | +6.399 ns (slow, func) | +6.291 ns (slow, func) | sign-off (path group axil_clk) |
| hold | slack >= 0 at every corner and mode | +0.035 ns (fast, func) | +0.038 ns (fast, func) | sign-off |
| electrical | Liberty and SDC slew, capacitance, fanout | no miss (worst slew 2.491 of 2.507 ns, load 281 of 300 fF) | no miss (worst slew 0.518 of 0.595 ns at an SRAM enable, load 289 of 300 fF) | sign-off |
| clock pins | register clock slew 150 ps at typical, port register skew 0.5 ns | 140.6 ps, 0.379 ns | 91.7 ps, 0.387 ns | sign-off |
| clock tree (plan) | register mean at most 2.6 ns, spread at most 0.25 ns, SRAM clocks 0.5 to 0.8 ns early, at slow | as built: mean 2.564 ns, spread 0.213 ns, leads 0.541 to 0.775 ns; routed: mean 2.405 ns, spread 0.600 ns, leads 0.612 to 1.034 ns | two clock buffers added; routed: mean 2.436 ns, spread 0.611 ns, three leads over 0.8 ns | scripts/clock_skew.tcl (fails on the routed figures) |
| scan | full scan, 12 chains | shift simulation of 12 chains passes | passes on the ECO database | scripts/scan_shift.sh |
| throughput | 1000 pixels per 1000 clocks | 1000 | same RTL | bench, workload run |
| cells | about 31,000 | 31,180 logic and flops; 44,907 placed (5,736 clock tree, 4,273 repair, 1,772 hold, 983 ties, 774 diodes, 197 port buffers) | 44,912 placed | route-4 |
| outline | rectangle 1.5:1, 53%, fixed at RTL freeze | die 2914.38 x 1942.92 um, 58.2% routed | unchanged | sign-off goal |
| layers | signals Metal1 to Metal5, nothing on TopMetal2 | no TopMetal2 shape | no TopMetal2 shape | scripts/check_topmetal2.py |
| routing, antennas | no overflow, violation, short or antenna net | none | none | route-4, sign-off |
| stricter antenna reading | ratio at most 220 | passes: 2 gates at 201.3, none over 220 (route-2: 14 over 220, worst 234.1) | passes: 2 gates at 201.3 | scripts/antenna_strict.sh |
| static IR drop | 3% per rail | 0.21% (2.47 mV, VDD) | 0.21% (2.57 mV, VDD) | sign-off |
| DRC, LVS | no marker, no error | none (main, back-end and well rules; extra rules left out, see Use) | none | sign-off |
| idle power | standard cells at most 15% of full load | 2.55% typical, 2.63% slow | 2.54% typical, 2.63% slow | scripts/power_figures.sh |
| gated flops | at least 92% | 99.8% (6,622 of 6,637) | 99.8% | scripts/gated_flops.tcl |
| coverage | 90% of lines and branches | 100% lines, 99.5% branches | same RTL | sign-off |
| mutants | 85% over all modules | 80% (24 of 30); 20 of 20 in control logic | same RTL | sign-off (open) |
| RTL against the final netlist | every register matches | passes | passes | sign-off |
| kit-update ECO | no banned cell, every limit unchanged | | no banned cell; 5 cells added, 0 removed, 2 resized, 1 moved, 17 nets rerouted; ports, logic, pins, pin order and outline unchanged | eco/check_banned.py, sign-off frozen check |

Power (mW, routed netlists with extracted parasitics, workload windows of
the bench, `make power_figures` and `make power_figures VARIANT=eco`). The
SRAM figures come from the SRAM's own Liberty internal power and leakage. The
SRAM read-data nets are an estimate from simulated toggles and extracted
capacitance, since the timer gives no activity behind a macro output.

| database | corner | cells, full load | cells, idle | idle share | SRAMs, full load | SRAMs, idle | read-data nets (estimate) |
|---|---|---|---|---|---|---|---|
| frozen | typical | 58.602 | 1.492 | 2.55% | 19.335 | 0.007 | 0.054 |
| frozen | slow | 48.529 | 1.278 | 2.63% | 14.584 | 0.047 | 0.046 |
| ECO | typical | 59.553 | 1.514 | 2.54% | 19.335 | 0.007 | 0.057 |
| ECO | slow | 49.384 | 1.298 | 2.63% | 14.584 | 0.047 | 0.049 |

Sign-off's own power figure is 65.86 mW for the frozen database and 66.70 mW
for the ECO, at the typical corner over the workload (clock network 25.9 and
26.4 mW).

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
| `make cts clock_skew` | the clock tree and the clock report on the tree database |
| `make global_route route eco_route final gds` | diodes at the SRAM inputs, one global route repaired in place, detailed route with antenna repair, the timing ECO on extracted parasitics, fill, and the final database, netlist, SPEF and GDS in `build/final` |
| `make timing_table` | the flow's worst setup and hold of each clock, mode and corner on the final database, one session each, as sign-off times them |
| `make signoff` | both databases from a clean checkout: the flow to GDS and the kit-update ECO, the hand-off views of each, `signoff` on each variant (`--record`), and the project's own checks on each final database (`scripts/project_checks.sh`: clock report, scan shift, four-state reset, gated flops, TopMetal2, the stricter antenna reading, idle power share, and on the frozen RTL the idle clock-gate check); `make signoff_base` and `make signoff_eco` run one side |
| `make picture` | the final database drawn by unit into `build/picture` |
| `make xcheck`, `make scan_shift`, `make idle_power` | the four-state reset check, the scan shift simulation and the idle power share |
| `make views` | hand-off views of the final database in `build/views`: GDS, netlist, LEF abstract, Liberty models and SPEF at the slow, typical and fast corners, and the chip SDC of each mode (`VARIANT=eco` for the ECO database, into `build/views-eco`) |
| `make model_check`, `make model_check_bad` | the Liberty models' port slacks against the flat block, and the same check on a model with one arc moved |
| `make power_figures` | full-load and idle power at the typical and slow corners, standard cells and SRAMs apart (`VARIANT=eco` for the ECO database) |
| `make synth LEVELS=3` | the depth study at three levels, in a folder of its own |
| `python3 model/gen_vectors.py tests/cases/NAME.json` | regenerates a case's vectors from the reference model |
| `make eco_rules` | the kit update from the installed kit into `build/eco`: banned cells, extraction rules and wire values with Metal2 to Metal5 capacitance +8%, and the check of the rules against the kit's |
| `make eco` | the kit-update ECO from `build/final/efw.odb` into `build/eco` (database, netlist, SPEF, DEF, GDS), then the banned-cell check on its netlist; `ECO_START=/absolute/path.odb` starts from a copy that make must not rebuild |
| `make eco ECO_KIND=timing` | the same stage with the kit's own rules and no banned cell, into `build/eco-timing` |
| `make eco_bad_inputs` | the rules check and the banned-cell check, each on a bad input that it must fail |

`make ci` stops after placement and scan. From synthesis to GDS the flow
took about 45 minutes in route-4 with 4 and 8 threads, the kit-update ECO
about 12 minutes with 4 threads, and each side of `make signoff` about
an hour with `SIGNOFF_JOBS=6` (views 7 minutes, sign-off 20 to 30 minutes,
the project's own checks about 25 minutes). The idle power script needs Verilator.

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

The figures come from run route-4 (runs/route-4.rst): the flow of commit
8f77f13 on the RTL of 1970707, signed off at commit b581a01 (frozen) and
1e61909 (ECO).

Closed:
- Setup, hold, electrical, clock pin slew and port skew at every corner and
  mode of both databases (frozen: core +0.266 ns, hold +0.035 ns).
- The RTL comparison: no register is tied to a constant by the slot mapping
  or the level count any more, and sign-off's rtl check passes.
- Routing, antennas, DRC (main rules), LVS and static IR drop pass sign-off.
- The stricter antenna reading: a diode at every SRAM input on logic takes
  the worst ratio from 234.1 to 201.3.
- The clock tree as built meets the plan: mean 2.564 ns and spread 0.213 ns
  at the slow corner, SRAM leads 0.541 to 0.775 ns.
- Own checks that pass: scan shift, four-state reset, gated flops 99.8%, no
  TopMetal2, idle power share, the idle clock-gate check, the model check
  (worst difference 2.0 ps against 50 ps on the frozen views).

Open (each listed in `signoff/pending`):
- Mutants over all modules: 24 of 30 caught against a bar of 26. The six
  survivors change nothing at the pins as far as each was worked through; the
  arguments are in the pending row.
- Clock report on the final database: after routing the 46 pixel input
  registers at the west edge arrive 0.4 ns before the rest, so the core
  spread is 0.600 ns at the slow corner against 0.25 ns, and three SRAM clock
  pins lead the core mean by 0.836 to 1.034 ns against at most 0.8 ns. The
  tree was balanced on placement estimates; balancing it on routed
  parasitics was not done. Sign-off's clock checks pass.
- The ECO database carries the same two open items: mutants (same RTL) and
  the clock report (routed spread 0.611 ns, the same three SRAM leads).

How the release figures were made: the flow was rebuilt from synthesis
(route-4), then `make signoff_base` and `make signoff_eco` ran, the two sides
of `make signoff`. After the ECO side, the eco variant's slow and fast corners
were given rules with sign-off's own corner scale (commit 1e61909), and its
sign-off run was repeated on the same ECO database with `--record`; its
project checks did not depend on that change and were not repeated. One
`make signoff` from a clean checkout has not run end to end in this form.
