# Ternopil-EFW

Ternopil-EFW is an exposure-fusion weight generator for a dual-exposure
security camera. It takes one pixel of both exposures per clock on a 64-bit
AXI4-Stream, filters a luma and saturation pyramid, weights each level by
contrast, saturation and well-exposedness (a programmable 64-point curve),
normalizes the long exposure against both, and recombines the levels into a
10-bit weight per pixel on a 16-bit AXI4-Stream. Registers sit behind a
32-bit AXI4-Lite port. The block is one flat level in IHP SG13G2 at 103 MHz,
with a 120 MHz speed grade, built with two pyramid levels (the input and one
filtered level) and nine 1024x64 SRAMs.

![Final layout of the 120 MHz grade, run efw120-2: SRAMs with their pin edge in bold, standard cells coloured by unit, the 33 spare cell groups in magenta, power straps](runs/efw120-2.png)

This is release 1.5 (runs/release-1.5.rst). It adds a fourth database, the
120 MHz speed grade `efw120`: revision 2 of the interface (`STATUS.DONE`,
`ID` 0x45465702) laid out again from synthesis on the updated kit and closed
at a core clock of 8.333 ns (runs/efw120-1.rst, runs/efw120-2.rst). The
three 103 MHz databases of release 1.4 (run route-7, its kit-update ECO and
the metal ECO of run metal-1) are rebuilt unchanged: `rtl/` and the 103 MHz
settings keep their values. All four databases were built and judged by one
`make signoff` from a clean checkout (run clean-6, see "Closed and open").
None of the four is signed off:

- 120 MHz grade: **SIGNOFF OPEN** on mutants alone, every other check and
  both goals pass (power 62.31 mW against 69.9, cell area 810,471 um2
  against 870,000).
- Frozen, kit-update ECO and metal ECO: **SIGNOFF OPEN**, mutants stay open
  (25 of 30 against a bar of 26), as in release 1.4.
- Every project check passes on all four databases (PROJECT CHECKS PASS);
  `make signoff` fails on each side only because the verdict is OPEN.

The miss is listed in `signoff/pending` and under "Closed and open" below.

A three-level derivative, `efw3`, has had its first full pass and its RTL
freeze, and is not released (see "Three-level derivative" below).

## Targets and results

"Frozen" is run route-7's final database, "ECO" its kit-update ECO, "metal"
the metal ECO of revision 2 on that, and "efw120" the 120 MHz grade of run
efw120-2. The 103 MHz columns keep their 9.708 ns targets, the grade's
column is timed at 8.333 ns (`axil_clk` 16.666 ns). Sign-off figures come
from run clean-6 (`--record` into `runs/signoff.csv`), the others from the
project's own scripts in that run (`scripts/project_checks.sh`) and from the
census of cells and power (`scripts/clock_census.tcl`) on the databases,
which equal clean-6's.

| target | required | frozen | ECO | metal | efw120 | source |
|---|---|---|---|---|---|---|
| core clock, setup | slack >= 0 at every corner and mode (9.708 ns; efw120 8.333 ns) | +0.870 ns (slow, func) | +0.568 ns (slow, func) | +0.438 ns (slow, func) | +0.096 ns (slow, func) | sign-off |
| AXI4-Lite clock, setup | slack >= 0 (19.416 ns; efw120 16.666 ns) | +6.235 ns (slow) | +6.112 ns (slow) | +5.967 ns (slow) | +3.796 ns (slow) | flow, extracted with the same rules |
| hold | slack >= 0 at every corner and mode | +0.037 ns (fast, func) | +0.044 ns (fast, func) | +0.044 ns (fast) | +0.051 ns (fast, func) | sign-off |
| electrical | Liberty and SDC slew, capacitance, fanout | no miss (worst slew 0.5411 of 0.5952 ns at an SRAM enable, load 275.9 of 300 fF) | no miss (worst slew 0.4036 of 0.5952 ns, load 297.5 of 300 fF) | no miss (worst slew 0.4036 of 0.5952 ns, load 297.5 of 300 fF) | no miss (worst slew 0.4982 of 0.5952 ns at an SRAM data input, load 265.3 of 300 fF) | sign-off |
| clock pins | register clock slew 150 ps at typical, port register skew 0.5 ns | 74.7 ps, 0.095 ns | 78.5 ps, 0.084 ns | 81.9 ps, 0.084 ns | 73.5 ps, 0.055 ns | sign-off |
| clock tree (plan) | register mean at most 2.6 ns, spread at most 0.25 ns, SRAM clocks 0.5 to 0.8 ns early with slew at most 0.15 ns, at slow | mean 2.453 ns, spread 0.209 ns (axil_clk 0.172 ns) | mean 2.496 ns, spread 0.228 ns (axil_clk 0.188 ns) | mean 2.496 ns, spread 0.228 ns (axil_clk 0.188 ns) | mean 2.559 ns, spread 0.204 ns (axil_clk 0.178 ns), SRAM leads 0.588 to 0.699 ns, SRAM clock slew 0.042 to 0.046 ns | scripts/clock_skew.tcl |
| power (goal) | at most 60.0 mW in sign-off's power check (efw120: 69.9 mW) | 53.65 mW | 54.31 mW | 54.32 mW | 62.31 mW | sign-off goal |
| cell area (goal) | at most 845,000 um2 (efw120: 870,000 um2) | 819,272 um2, 11,110 of it spares | 819,327 um2 | 819,327 um2 | 810,471 um2, 9,400 of it spares | sign-off goal |
| scan | full scan, 12 chains | shift simulation of 12 chains passes; the 78 unused spare flops are off the chains | passes | passes; chains 0 and 10 one flop longer | passes; 66 unused spare flops off the chains | scripts/scan_shift.sh |
| throughput | 1000 pixels per 1000 clocks | 1000 | same RTL | 1000 (revised bench) | 1000 (revised bench at 8.333 ns) | bench, workload run |
| cells | about 31,000 | 31,171 logic cells and flops in sign-off's count; 44,788 placed (31,395 logic and flops, 3,404 clock tree, 4,287 repair, 2,913 hold, 983 ties, 829 diodes, 197 port buffers, 780 spares) | 44,790 placed (2 buffers added) | 44,790 placed, 19 spares in use | 31,273 in sign-off's count; 43,938 placed (31,484 logic and flops, 3,317 clock tree, 4,450 repair, 2,040 hold, 976 ties, 814 diodes, 197 port buffers, 660 spares) | scripts/clock_census.tcl |
| outline | rectangle 1.5:1, 53%, fixed at RTL freeze | die 2914.38 x 1942.92 um, 57.5% | unchanged | unchanged | same die, 57.3% | sign-off goal |
| layers | signals Metal1 to Metal5, nothing on TopMetal2 | no TopMetal2 shape | no TopMetal2 shape | no TopMetal2 shape | no TopMetal2 shape | scripts/check_topmetal2.py |
| routing, antennas | no overflow, violation, short or antenna net | none | none | none | none | sign-off |
| stricter antenna reading | ratio at most 220 | passes | passes | passes | passes | scripts/antenna_strict.sh |
| static IR drop | 3% per rail | 0.18% (2.11 mV, VDD) | 0.18% (2.20 mV, VDD) | 0.18% (2.20 mV, VDD) | 0.28% (3.34 mV, VDD) | sign-off |
| DRC, LVS | no marker, no error | none (main, back-end and well rules; extra rules left out, see Use) | none | none | none | sign-off |
| idle power | standard cells at most 15% of full load | 2.91% typical, 3.00% slow | 2.91% typical, 3.00% slow | 2.91% typical, 3.00% slow | 2.76% typical, 2.84% slow | scripts/power_figures.sh, scripts/idle_power.sh |
| gated flops | at least 92% | 99.8% (6,622 of 6,637) | 99.8% (6,622 of 6,637) | 99.8% (6,624 of 6,639) | 99.8% (6,625 of 6,640) | scripts/gated_flops.tcl |
| coverage | 90% of lines and branches | 100% lines, 99.5% branches | same RTL | 100% lines, 99.5% branches (revised RTL) | 100% lines, 99.5% branches (grade RTL) | sign-off |
| mutants | 85% over all modules | 83.3% (25 of 30); 20 of 20 in control logic | same RTL | 83.3% (25 of 30); 20 of 20 in control logic (revised RTL) | 83.3% (25 of 30); 20 of 20 in control logic (grade RTL) | sign-off (open) |
| idle gating | root gates and SRAM clocks closed from the sixth quiet edge, and in the idle window | passes on the final netlist (and on the RTL and synthesized netlist) | passes on the final netlist | passes on the final netlist, the revised RTL and its synthesized netlist (revised bench) | passes on the final netlist, the grade's RTL and its synthesized netlist (revised bench at 8.333 ns) | scripts/gate_idle.sh |
| sink stalls | stalls longer than the output FIFO pass the bench | stalls up to 699 cycles pass at three seeds (RTL) | same RTL | not run on the revised RTL | stalls up to 699 cycles pass at three seeds (grade RTL) | scripts/long_stalls.sh |
| RTL against the final netlist | every register matches | passes | passes | passes (revised RTL) | passes (grade RTL, 6,643 registers) | sign-off |
| kit update | no banned cell, every limit unchanged | | no banned cell; 2 cells added, 0 removed, 0 resized, 0 moved, 4 nets rerouted; ports, logic, pins, pin order and outline unchanged | | built on the update from synthesis on; no banned cell | eco/check_banned.py, sign-off frozen check |
| metal ECO | revision 2 in Metal1 to Metal5 alone, on spare cells | | | base layers, cells and fill unchanged, TopVia1 to TopMetal2 unchanged; 0 cells added, removed, resized or moved; 58 nets rerouted (sign-off), 19 spares in use | | sign-off frozen check, eco/metal.tcl |

Power (mW, routed netlists with extracted parasitics, workload windows of
the bench, `make power_figures VARIANT=base|eco|metal|efw120` on the
databases of route-7 and efw120-2, which equal clean-6's; the grade's
workload runs at 8.333 ns). The SRAM figures come from the SRAM's own
Liberty internal power and leakage. The SRAM read-data nets are an estimate
from simulated toggles and extracted capacitance, since the timer gives no
activity behind a macro output.

| database | corner | cells, full load | cells, idle | idle share | SRAMs, full load | SRAMs, idle | read-data nets (estimate) |
|---|---|---|---|---|---|---|---|
| frozen | typical | 45.373 | 1.322 | 2.91% | 19.335 | 0.007 | 0.053 |
| frozen | slow | 37.840 | 1.136 | 3.00% | 14.584 | 0.047 | 0.046 |
| ECO | typical | 46.134 | 1.344 | 2.91% | 19.335 | 0.007 | 0.056 |
| ECO | slow | 38.526 | 1.156 | 3.00% | 14.584 | 0.047 | 0.048 |
| metal | typical | 46.147 | 1.344 | 2.91% | 19.335 | 0.007 | 0.056 |
| metal | slow | 38.537 | 1.157 | 3.00% | 14.584 | 0.047 | 0.048 |
| efw120 | typical | 52.728 | 1.457 | 2.76% | 22.527 | 0.007 | 0.066 |
| efw120 | slow | 44.048 | 1.252 | 2.84% | 16.985 | 0.047 | 0.057 |

Sign-off's own power figure is 53.65 mW (frozen), 54.31 mW (ECO),
54.32 mW (metal) and 62.31 mW (efw120), at the typical corner over the
workload, with a clock network of 13.20, 13.50, 13.51 and 15.12 mW in the
census. Where the power went is in runs/release-1.4.rst and
runs/release-1.5.rst.

The design is flat, so the sign-off run times it whole and there is no
hierarchy for a flat-timing check to join.

## Three-level derivative

`efw3` is revision 3: revision 2 with three pyramid levels (`GAINS.G2` takes
effect) and `ID` 0x45465703, with ten SRAMs, at 103 MHz on the updated kit
from synthesis on, on an outline of its own (die 3152.52 x 2101.68 um,
6,625,588 um2). It is a first full pass (runs/efw3-1.rst, runs/efw3-2.rst),
not a release, and power and area have no goal yet. The figures come from
run efw3-2 in the working checkout: the database was built by `make efw3`
from the flow inputs of commit 9595f2a, and sign-off passed at commit
9a01198, which adds the views that the first run built. It was not yet
rebuilt by a `make signoff` from a clean checkout.

The flow changes that the derivative brought (a per-level outline, register
guides, capture flops kept in size, clock regions) leave the released
settings at their values: the frozen design and the 120 MHz grade, rebuilt
through placement into folders of their own, gave the same synthesized
netlists and placed DEF files as the released databases. They were not
rebuilt further. CI (`.ci/run` on a fresh clone of commit bad9606, empty
`HOME`) passed 33 of 33 steps in about 17 minutes, with the derivative's
bench and its early sign-off among them.

Open on the derivative: the plan's budget of about 1,100 balance buffers is
missed (1,759, 0.198 a register against 0.181 on the metal ECO database);
the mutants score sits exactly on the bar (26 of 30), so one undecided
proof under load would drop it below; and the flow's own electrical report
counts one fanout of 9 (an antenna diode on a net of eight loads) that
sign-off passes at 8.

| figure | efw3 | source |
|---|---|---|
| sign-off | **SIGNOFF PASS**, 30 checks passed (second run, with the views committed; the first failed on the views alone) | `signoff run signoff/efw3.toml` |
| setup, slow / typical / fast (func) | +0.179 / +2.773 / +3.617 ns | sign-off |
| hold, slow / typical / fast (func); fast (shift) | +0.165 / +0.099 / +0.050 ns; +0.050 ns | sign-off |
| AXI4-Lite clock, setup | +6.006 ns | flow, extracted with the same rules |
| clock tree (plan) | mean 2.510 ns, spread 0.166 ns (axil_clk 0.176 ns), SRAM leads 0.620 to 0.739 ns, SRAM clock slew 0.042 to 0.051 ns | scripts/clock_skew.tcl |
| balance buffers (plan: about 1,100) | 1,759 (1,303 clock tree, 456 trim), missed | scripts/clock_census.tcl |
| hold buffers | 2,182 (1,652 clock tree, 530 route ECO) | scripts/clock_census.tcl |
| power | 63.27 mW (metal ECO database 54.32 mW) | sign-off |
| cell area | 1,152,039 um2 (metal ECO database 819,327 um2) | sign-off |
| cells | 46,452 in sign-off's count (estimate 46,400); 63,541 placed | sign-off, scripts/clock_census.tcl |
| static IR drop | 0.16% (1.86 mV, VSS) | sign-off |
| throughput | 1000 pixels per 1000 clocks | bench, workload run |
| coverage, mutants | 100% lines, 99.6% branches; 26 of 30 (86.7%), 20 of 20 in control logic | sign-off |
| project checks | PROJECT CHECKS PASS: clock report, scan shift of 12 chains, four-state reset, gated flops 99.8% (8,881 of 8,896), TopMetal2, stricter antenna reading, banned cells, idle share 2.18%, idle gate check on the RTL, synthesized and final netlists, long sink stalls up to 699 cycles | scripts/project_checks.sh |
| views against the flat block | every port within 1.8 ps at three corners | `make model_check VARIANT=efw3` |

## Tools
## Tools

The project needs the installed `signoff` command, which is the project's
sign-off: only its `SIGNOFF PASS` counts as signed off. It also needs Yosys
(with `read_slang`), OpenROAD, Verilator, KLayout, Python 3 with NumPy, GNU
make and the IHP SG13G2 kit in `$PDK_ROOT`, and SymbiYosys with Z3 for the
proof targets.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks, vector freshness, bench, coverage and mutants through `signoff`, the revised block's bench on its patched copies, the flow through placement and scan, the early sign-off, the 120 MHz grade through placement and its early sign-off at 8.333 ns, the three-level derivative's bench on its own sources and its early sign-off on its synthesized netlist, the four-state and scan shift simulations, the gated-flop share, the idle gate check on the RTL and the synthesized netlist, the long sink stall check, the strict antenna cases, the kit update and its rules check, and every own check on a bad input |
| `make test` | the bench alone through `signoff` |
| `make flow` | synthesis, floorplan, placement, reports, scan chains and the floorplan check |
| `make cts clock_skew` | the clock tree and the clock report on the tree database |
| `scripts/tree_power.tcl`, `scripts/clock_census.tcl` | OpenROAD scripts, run with `ODB` (and the Makefile's `FLOW_DIR`, `SDC_FILE`, `REPORT_SDC`): the flow's power estimate of a database (typical corner, every clock gate open) with the tree's power by kind; and sign-off's per-instance power (`POWER_TSV`, with `SPEF`) by group, with the placed cells by cause (runs/power-1.rst) |
| `make global_route route eco_route final gds` | diodes at the SRAM inputs, one global route repaired in place, detailed route with antenna repair, the timing ECO on extracted parasitics in three passes (each trims the clock tree again; `ECO_PASSES`), fill, and the final database, netlist, SPEF and GDS in `build/final` |
| `make timing_table` | the flow's worst setup and hold of each clock, mode and corner on the final database, one session each, as sign-off times them |
| `make signoff` | all five databases from a clean checkout (frozen, kit-update ECO, metal ECO, the 120 MHz grade and the three-level derivative; `make signoff_metal`, `make signoff_efw120` and `make signoff_efw3` run the last three sides): the flow to GDS and the kit-update ECO, the hand-off views of each, `signoff` on each variant (`--record`), and the project's own checks on each final database (`scripts/project_checks.sh`: clock report, scan shift, four-state reset, gated flops, TopMetal2, the stricter antenna reading, idle power share, the idle gate check on the final netlist, and on the frozen design and the grade also on its RTL and synthesized netlist and the long sink stall check); `make signoff_base` and `make signoff_eco` run one side |
| `make picture` | the final database drawn by unit into `build/picture` |
| `make xcheck`, `make scan_shift`, `make idle_power` | the four-state reset check, the scan shift simulation and the idle power share |
| `make gate_idle` | the idle gate check on the RTL and the synthesized netlist: a probe on every gate cell output and SRAM clock pin, in eight runs of the testbench on RTL and two on the netlist |
| `make long_stalls` | the stalls run of a copy of the testbench whose sink draws its stall class on every stall (one declaration made automatic), at three seeds on the RTL; fails unless a stall longer than 200 cycles ran and the bench passed |
| `make views` | hand-off views of the final database in `build/views`: GDS, netlist, LEF abstract, Liberty models and SPEF at the slow, typical and fast corners, and the chip SDC of each mode (`VARIANT=eco`, `VARIANT=metal`, `VARIANT=efw120` or `VARIANT=efw3` for the other databases, into `build/views-eco`, `build/views-metal`, `build/efw120/views` and `build/efw3/views`) |
| `make model_check`, `make model_check_bad` | the Liberty models' port slacks against the flat block, and the same check on a model with one arc moved |
| `make power_figures` | full-load and idle power at the typical and slow corners, standard cells and SRAMs apart (`VARIANT=eco`, `metal` or `efw120` for the other databases) |
| `make synth LEVELS=3` | the depth study at three levels, in a folder of its own |
| `python3 model/gen_vectors.py tests/cases/NAME.json` | regenerates a case's vectors from the reference model |
| `make eco_rules` | the kit update from the installed kit into `build/eco`: banned cells, extraction rules and wire values with Metal2 to Metal5 capacitance +8%, and the check of the rules against the kit's |
| `make eco` | the kit-update ECO from `build/final/efw.odb` into `build/eco` (database, netlist, SPEF, DEF, GDS), then the banned-cell check on its netlist; `ECO_START=/absolute/path.odb` starts from a copy that make must not rebuild |
| `make eco ECO_KIND=timing` | the same stage with the kit's own rules and no banned cell, into `build/eco-timing` |
| `make eco_bad_inputs` | the rules check and the banned-cell check, each on a bad input that it must fail |
| `make metal_src`, `make metal_synth` | the revised block's sources (revision 2: `STATUS.DONE`, ID 0x45465702) as copies with `eco/done.patch` and `eco/done_bench.patch` applied and the affected cases regenerated by the model, in `build/metal/src`; and their synthesis in `build/metal/synth`, the equivalence reference |
| `make metal_bench` | the revised bench on the revised RTL through `signoff` (variant `metal`, lock, design and bench) |
| `make metal` | the metal-only ECO from `build/eco/efw.odb` into `build/metal`: the change mapped onto spare cells by `eco/metal.tcl`, routed on the signal layers, extracted with the kit update's rules, then the banned-cell check |
| `make efw120_src`, `make efw120_synth` | the 120 MHz grade's sources in `build/efw120/src` (revision 2 as `make metal_src` writes it, then `eco/efw120_timing.patch`, with the design description at 8.333 ns), and their synthesis at 8.333 ns on the kit update |
| `make efw3_src`, `make efw3`, `make efw3_STAGE` | the three-level derivative's sources in `build/efw3/src` (revision 2 as `make metal_src` writes it, then `eco/efw3.patch`, with every case regenerated by the model at three levels), and its flow to GDS in `build/efw3` (`GRADE=efw3`: its outline, register guides, 500 um clock regions and the kit update's wire values and rules), then the banned-cell check |
| `make signoff_efw3` | the derivative's views, its sign-off run (`signoff/efw3.toml`, `--record`) and the project checks on its final database |
| `make prove_col_before_last`, `make prove_col_before_last_bad` | the 120 MHz grade's registered column compare proved equal to `pos_col == 1278` by k-induction (SymbiYosys, smtbmc with Z3), and the same proof on two copies with a wrong compare, which must not pass; outside CI |
| `make efw120`, `make efw120_STAGE` | the grade's flow to GDS in `build/efw120` (`GRADE=efw120`: the grade's settings, `constraints/efw120/`, the kit update's wire values and rules from `make eco_rules`, four route ECO passes), then the banned-cell check; `make efw120_cts` and the like run one stage |

`make ci` stops after placement and scan. In run clean-6, with 4 and 8
threads and the four sides side by side, the frozen flow took 29 minutes
from synthesis to detailed routing and 23 more for its three route ECO
passes and the final database, the grade's flow 58 minutes to GDS with four
passes, the kit-update ECO 8 minutes and the metal ECO 9, each sign-off run
38 to 42 minutes with `SIGNOFF_JOBS=4`, and the project's own checks about
25 to 35 minutes per side (2 hours 19 minutes in all). The idle power
script needs Verilator.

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
| `constraints/` | SDC by clock and interface, modes `func` and `shift`; the 120 MHz grade's periods in `constraints/efw120/` |
| `flow/`, `scripts/` | one Tcl script per flow stage, project checks |
| `eco/` | the kit update, the ECO stage and its checks; revision 2's RTL and bench patches, its added case, and the metal ECO stage; the 120 MHz grade's timing patch and source script; the three-level derivative's patch and source script |
| `signoff/` | sign-off configuration, locked limits, open items |
| `views/` | the committed LEF abstract and Liberty models of the frozen database, of the kit-update ECO in `views/eco/`, of the metal ECO in `views/metal/`, of the 120 MHz grade in `views/efw120/` and of the three-level derivative in `views/efw3/`, generated by `make views` |
| `formal/` | the proof of the 120 MHz grade's registered column compare |
| `runs/` | run table and run records |

## Closed and open

The figures come from run clean-6 (runs/release-1.5.rst): one `make signoff`
from a clean checkout, with an empty `HOME`, of commit 217b6d7, whose
checkout was moved to commit 7eea46b before the first sign-off run started
(that commit adds only the grade's pending row). clean-6's 103 MHz netlists,
DEF files and scan chain lists equal release 1.4's run clean-5, and its SPEF
files differ only in their date line. The grade's netlist and DEF equal
those of run efw120-2, whose views were committed before the run and equal
the ones it rebuilt. Its recorded figures were committed at 768d7ad.

Closed:
- The 120 MHz grade `efw120` (runs/efw120-1.rst, runs/efw120-2.rst):
  revision 2 at 8.333 ns on the kit update from synthesis on. Every sign-off
  check but mutants passes, with setup +0.096 ns (slow, func) and hold
  +0.051 ns (fast, func), both goals (62.31 mW against 69.9, 810,471 um2
  against 870,000) and every project check, including the clock report
  with the grade's planned figures (mean 2.559 ns, spread 0.204 ns, SRAM
  leads 0.588 to 0.699 ns, SRAM clock slew at most 0.046 ns), the idle gate
  check on the grade's RTL, synthesis and final netlist, and the long sink
  stall check on the grade's RTL. No banned cell is used.
- Its timing edits, each for the path that needed it: the input stage's
  registered column compare (`eco/efw120_timing.patch`, -0.425 ns at the
  trial's clock tree), the interface gate's enable driver beside its root
  gate (-0.420 ns), hold left out of global route (release 1.4's 772
  buffers answering an estimate's skew), and a fourth route ECO pass that
  sizes up late leaves (core spread 0.258 to 0.204 ns). The grade holds
  2,040 hold buffers against release 1.4's 2,913.
- Release 1.4's three databases, rebuilt exactly, with every sign-off check
  but mutants and every project check passing as before.
- The grade's plan section and its independent review (findings G1 to G6 in
  doc/design_review.rst), and the integration notes for four databases.
- `make model_check VARIANT=efw120`: every port of the grade's models within
  2.0 ps of the flat block.

Open (listed in `signoff/pending`):
- Mutants over all modules: 25 of 30 caught against a bar of 26 on all four
  databases, listed as a fault of the sign-off command (`tool:`). Two of the
  five survivors are of the kinds that sign-off sets aside (an SRAM address
  bit inverted at every access, a clock gate's test pin stuck at 1), but its
  set-aside analysis stops after a fixed 14 s of CPU on this design, and a
  `patience` of 10, which its help says multiplies every time-out, leaves that
  limit unchanged (runs/mutants-1.rst). The idle gate check stands in for the
  clock gate mutant; nothing of ours stands in for the address bit. The
  other three survivors change nothing at the pins as far as each was worked
  through. The arguments are in the pending rows.

`signoff run --release` ran on all four databases of clean-6, one at a
time with nothing beside it, in the clean checkout moved to 768d7ad (the
recorded figures). Each gives SIGNOFF FAIL on mutants alone: the grade with
30 checks passed, the metal ECO 31, the frozen database 30 and the
kit-update ECO 31, the lock, the rebuilt views, the record of 21 figures,
the gate-level runs and the goals among them.

Not done in release 1.5: the long sink stall check on the metal ECO's copy
of revision 2 (it ran on the frozen RTL and on the grade's), and the removal
of release 1.4's surplus hold buffers, which stay as released. The CI run
was made on commit 7eea46b; the later commits change records, documents,
the census script and the model check's SDC choice, none of which CI runs.
