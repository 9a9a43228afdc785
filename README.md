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

![Final layout of run route-6: SRAMs with their pin edge in bold, standard cells coloured by unit, power straps](runs/route-6.png)

This is release 1.3 (runs/release-1.3.rst): run route-6 (runs/route-6.rst),
the region clock tree of run cts-7 (runs/cts-7.rst) with a route ECO of three
passes, built and judged by one `make signoff` from a clean checkout (run
clean-4, started at commit b1ed12c, whose checkout took the hand-off views of
commits 560e580 and 5d82959 before each database's sign-off; nothing that the
build reads changed). Release 1.3 differs from release 1.2 in the clock tree
and the route ECO, not in the RTL, the testbench or its cases, which are
locked. Its sign-off power is 52.90 mW (frozen) and 53.54 mW (ECO), against
66.12 and 66.95 mW, and its cell area 800,762 and 800,807 um2, against
863,462 and 863,513 um2. Neither database is signed off:

- The frozen database gives **SIGNOFF OPEN**: 29 checks pass, the power and
  area goals among them, and mutants stay open (25 of 30 caught against a
  bar of 26). Every timing, electrical, clock, layout, antenna, DRC (main
  rules), LVS and IR check passes.
- Its kit-update ECO gives **SIGNOFF OPEN**: 30 checks pass, with its
  frozen check, and mutants stay open. By the frozen check it adds 1 cell
  and removes, resizes and moves none, and routes 2 nets again. No banned
  cell remains.
- Every project check passes on both final databases, the clock report, the
  idle gate check and the long sink stall check included.
- `signoff run --release` on clean-4's databases, each run alone, gives
  SIGNOFF FAIL on mutants alone for both (frozen 30 passed, ECO 31 passed;
  lock, rebuilt views, record and the goals pass).

The miss is listed in `signoff/pending` and under "Closed and open" below.

## Targets and results

"Frozen" is run route-6's final database, "ECO" its kit-update ECO. Sign-off
figures come from run clean-4 (`--record` into `runs/signoff.csv`), the
others from the project's own scripts in that run (`scripts/project_checks.sh`)
and from `make power_figures` on route-6's databases, which clean-4 repeated.

| target | required | frozen | ECO | source |
|---|---|---|---|---|
| core clock, setup | 9.708 ns, slack >= 0 at every corner and mode | +0.498 ns (slow, func) | +0.281 ns (slow, func) | sign-off |
| AXI4-Lite clock, setup | 19.416 ns, slack >= 0 | +6.522 ns (slow, func) | +6.406 ns (slow, func) | sign-off (path group axil_clk) |
| hold | slack >= 0 at every corner and mode | +0.048 ns (fast, func) | +0.051 ns (fast, func) | sign-off |
| electrical | Liberty and SDC slew, capacitance, fanout | no miss (worst slew 0.4428 of 0.5952 ns at an SRAM enable, load 273.5 of 300 fF) | no miss (worst slew 0.4707 of 0.5952 ns at an SRAM enable, load 295 of 300 fF) | sign-off |
| clock pins | register clock slew 150 ps at typical, port register skew 0.5 ns | 78.5 ps, 0.075 ns | 82.6 ps, 0.086 ns | sign-off |
| clock tree (plan) | register mean at most 2.6 ns, spread at most 0.25 ns, SRAM clocks 0.5 to 0.8 ns early, at slow | routed: mean 2.367 ns, spread 0.191 ns (axil_clk 0.138 ns), leads 0.615 to 0.718 ns | routed: mean 2.409 ns, spread 0.213 ns (axil_clk 0.149 ns), leads 0.632 to 0.742 ns | scripts/clock_skew.tcl |
| power (release 1.3) | at most 60.0 mW in sign-off's power check | 52.90 mW (release 1.2: 66.12) | 53.54 mW (release 1.2: 66.95) | sign-off goal |
| cell area (release 1.3) | at most 845,000 um2 | 800,762 um2 (release 1.2: 863,462) | 800,807 um2 (release 1.2: 863,513) | sign-off goal |
| scan | full scan, 12 chains | shift simulation of 12 chains passes | passes on the ECO database | scripts/scan_shift.sh |
| throughput | 1000 pixels per 1000 clocks | 1000 | same RTL | bench, workload run |
| cells | about 31,000 | 31,171 logic cells and flops in sign-off's count; 43,214 placed (31,244 logic and flops, 3,229 clock tree, 4,290 repair, 2,422 hold, 983 ties, 849 diodes, 197 port buffers) | 43,215 placed (1 buffer added) | route-6, scripts/clock_census.tcl |
| outline | rectangle 1.5:1, 53%, fixed at RTL freeze | die 2914.38 x 1942.92 um, 57.2% routed | unchanged | sign-off goal |
| layers | signals Metal1 to Metal5, nothing on TopMetal2 | no TopMetal2 shape | no TopMetal2 shape | scripts/check_topmetal2.py |
| routing, antennas | no overflow, violation, short or antenna net | none | none | route-6, sign-off |
| stricter antenna reading | ratio at most 220 | passes: no marker | passes: no marker | scripts/antenna_strict.sh |
| static IR drop | 3% per rail | 0.15% (1.80 mV, VDD) | 0.16% (1.87 mV, VDD) | sign-off |
| DRC, LVS | no marker, no error | none (main, back-end and well rules; extra rules left out, see Use) | none | sign-off |
| idle power | standard cells at most 15% of full load | 2.50% typical, 2.61% slow | 2.50% typical, 2.60% slow | scripts/power_figures.sh |
| gated flops | at least 92% | 99.8% (6,622 of 6,637) | 99.8% | scripts/gated_flops.tcl |
| coverage | 90% of lines and branches | 100% lines, 99.5% branches | same RTL | sign-off |
| mutants | 85% over all modules | 83.3% (25 of 30); 20 of 20 in control logic | same RTL | sign-off (open) |
| idle gating | root gates and SRAM clocks closed from the sixth quiet edge, and in the idle window | passes on the final netlist (and on the RTL and synthesized netlist) | passes on the final netlist | scripts/gate_idle.sh |
| sink stalls | stalls longer than the output FIFO pass the bench | stalls up to 699 cycles pass at three seeds (RTL) | same RTL | scripts/long_stalls.sh |
| RTL against the final netlist | every register matches | passes | passes | sign-off |
| kit-update ECO | no banned cell, every limit unchanged | | no banned cell; 1 cell added, 0 removed, 0 resized, 0 moved, 2 nets rerouted; ports, logic, pins, pin order and outline unchanged | eco/check_banned.py, sign-off frozen check |

Power (mW, routed netlists with extracted parasitics, workload windows of
the bench, `make power_figures` and `make power_figures VARIANT=eco`). The
SRAM figures come from the SRAM's own Liberty internal power and leakage. The
SRAM read-data nets are an estimate from simulated toggles and extracted
capacitance, since the timer gives no activity behind a macro output.

| database | corner | cells, full load | cells, idle | idle share | SRAMs, full load | SRAMs, idle | read-data nets (estimate) |
|---|---|---|---|---|---|---|---|
| frozen | typical | 44.594 | 1.117 | 2.50% | 19.335 | 0.007 | 0.053 |
| frozen | slow | 37.222 | 0.970 | 2.61% | 14.584 | 0.047 | 0.046 |
| ECO | typical | 45.348 | 1.136 | 2.50% | 19.335 | 0.007 | 0.056 |
| ECO | slow | 37.901 | 0.987 | 2.60% | 14.584 | 0.047 | 0.048 |

Sign-off's own power figure is 52.90 mW for the frozen database and
53.54 mW for the ECO, at the typical corner over the workload (clock network
13.18 and 13.48 mW, against 26.23 and 26.7 mW in release 1.2). Where the
power went before and after is in runs/power-1.rst and runs/release-1.3.rst.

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
| `make ci` | the test command: model self-checks, vector freshness, bench, coverage and mutants through `signoff`, the revised block's bench on its patched copies, the flow through placement and scan, the early sign-off, the four-state and scan shift simulations, the gated-flop share, the idle gate check on the RTL and the synthesized netlist, the long sink stall check, the strict antenna cases, the kit update and its rules check, and every own check on a bad input |
| `make test` | the bench alone through `signoff` |
| `make flow` | synthesis, floorplan, placement, reports, scan chains and the floorplan check |
| `make cts clock_skew` | the clock tree and the clock report on the tree database |
| `scripts/tree_power.tcl`, `scripts/clock_census.tcl` | OpenROAD scripts, run with `ODB` (and the Makefile's `FLOW_DIR`, `SDC_FILE`, `REPORT_SDC`): the flow's power estimate of a database (typical corner, every clock gate open) with the tree's power by kind; and sign-off's per-instance power (`POWER_TSV`, with `SPEF`) by group, with the placed cells by cause (runs/power-1.rst) |
| `make global_route route eco_route final gds` | diodes at the SRAM inputs, one global route repaired in place, detailed route with antenna repair, the timing ECO on extracted parasitics in three passes (each trims the clock tree again), fill, and the final database, netlist, SPEF and GDS in `build/final` |
| `make timing_table` | the flow's worst setup and hold of each clock, mode and corner on the final database, one session each, as sign-off times them |
| `make signoff` | all three databases from a clean checkout (frozen, kit-update ECO and metal ECO; `make signoff_metal` runs the third side): the flow to GDS and the kit-update ECO, the hand-off views of each, `signoff` on each variant (`--record`), and the project's own checks on each final database (`scripts/project_checks.sh`: clock report, scan shift, four-state reset, gated flops, TopMetal2, the stricter antenna reading, idle power share, the idle gate check on the final netlist, and on the frozen design also on its RTL and synthesized netlist and the long sink stall check); `make signoff_base` and `make signoff_eco` run one side |
| `make picture` | the final database drawn by unit into `build/picture` |
| `make xcheck`, `make scan_shift`, `make idle_power` | the four-state reset check, the scan shift simulation and the idle power share |
| `make gate_idle` | the idle gate check on the RTL and the synthesized netlist: a probe on every gate cell output and SRAM clock pin, in eight runs of the testbench on RTL and two on the netlist |
| `make long_stalls` | the stalls run of a copy of the testbench whose sink draws its stall class on every stall (one declaration made automatic), at three seeds on the RTL; fails unless a stall longer than 200 cycles ran and the bench passed |
| `make views` | hand-off views of the final database in `build/views`: GDS, netlist, LEF abstract, Liberty models and SPEF at the slow, typical and fast corners, and the chip SDC of each mode (`VARIANT=eco` or `VARIANT=metal` for the ECO databases, into `build/views-eco` and `build/views-metal`) |
| `make model_check`, `make model_check_bad` | the Liberty models' port slacks against the flat block, and the same check on a model with one arc moved |
| `make power_figures` | full-load and idle power at the typical and slow corners, standard cells and SRAMs apart (`VARIANT=eco` for the ECO database) |
| `make synth LEVELS=3` | the depth study at three levels, in a folder of its own |
| `python3 model/gen_vectors.py tests/cases/NAME.json` | regenerates a case's vectors from the reference model |
| `make eco_rules` | the kit update from the installed kit into `build/eco`: banned cells, extraction rules and wire values with Metal2 to Metal5 capacitance +8%, and the check of the rules against the kit's |
| `make eco` | the kit-update ECO from `build/final/efw.odb` into `build/eco` (database, netlist, SPEF, DEF, GDS), then the banned-cell check on its netlist; `ECO_START=/absolute/path.odb` starts from a copy that make must not rebuild |
| `make eco ECO_KIND=timing` | the same stage with the kit's own rules and no banned cell, into `build/eco-timing` |
| `make eco_bad_inputs` | the rules check and the banned-cell check, each on a bad input that it must fail |
| `make metal_src`, `make metal_synth` | the revised block's sources (revision 2: `STATUS.DONE`, ID 0x45465702) as copies with `eco/done.patch` and `eco/done_bench.patch` applied and the affected cases regenerated by the model, in `build/metal/src`; and their synthesis in `build/metal/synth`, the equivalence reference |
| `make metal_bench` | the revised bench on the revised RTL through `signoff` (variant `metal`, lock, design and bench) |
| `make metal` | the metal-only ECO from `build/eco/efw.odb` into `build/metal`: the change mapped onto spare cells by `eco/metal.tcl`, routed on the signal layers, extracted with the kit update's rules, then the banned-cell check |

`make ci` stops after placement and scan. In run clean-4, with 4 and 8
threads, the flow took 36 minutes from synthesis to detailed routing, 35
minutes for the three route ECO passes, 10 minutes for the kit-update ECO,
and each side of `make signoff` about 40 minutes of sign-off with
`SIGNOFF_JOBS=6` and about 40 minutes of the project's own checks. The idle
power script needs Verilator.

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

The figures come from run clean-4 (runs/release-1.3.rst): one `make signoff`
from a clean checkout, with an empty `HOME`, of commit b1ed12c (the flow
and the RTL of route-6), whose checkout was moved to commits 560e580 and
5d82959 before each database's sign-off so that it held the views that the
run then rebuilt. Those two commits change only committed views and a run
record, which the build does not read.

Closed:
- Setup, hold, electrical, clock pin slew and port skew at every corner and
  mode of both databases (frozen: core +0.498 ns, hold +0.048 ns; ECO core
  +0.281 ns, hold +0.051 ns).
- Power and area of release 1.3: sign-off reads 52.90 and 53.54 mW (at most
  60.0) and 800,762 and 800,807 um2 (at most 845,000), as goals of
  `signoff/efw.toml`. The clock network fell from 26.2 to 13.2 mW: the tree
  is built in regions of 1 mm from their middles and joined by the shortest
  paths, so delay goes in once per region (1,026 delay buffers against
  3,400, 326 mm of clock wire against 480 mm), with smaller leaf, node and
  gate buffers (runs/cts-7.rst, runs/power-1.rst).
- The clock tree after routing: the route ECO trims it in three passes, each
  on the extraction of the one before. Core register spread at the slow
  corner 0.191 ns (ECO 0.213 ns), SRAM leads 0.615 to 0.718 ns
  (runs/route-6.rst).
- Routing, antennas, DRC (main rules), LVS and static IR drop pass sign-off.
- The stricter antenna reading, the RTL comparison, and every own check:
  scan shift, four-state reset, gated flops 99.8%, no TopMetal2, idle power
  share, the idle gate check, the clock report, and the long sink stall
  check.
- The stalls run's watchdog: every case that stopped at it ran to its end
  with a larger budget and matched the model, so the budget, not the design,
  was the limit (runs/stalls-1.rst). The same study found that the locked
  bench's sink never stalls longer than 8 cycles (a static initializer), so
  `scripts/long_stalls.sh` runs a copy with that one declaration made
  automatic: stalls of up to 699 cycles pass at three seeds, and the bench as
  it is fails the check.
- Idle gating as before: the idle gate check holds every root gate and SRAM
  clock to the plan's close time on the RTL and on both final netlists.

Open (listed in `signoff/pending`):
- Mutants over all modules: 25 of 30 caught against a bar of 26, listed as
  a fault of the sign-off command (`tool:`). Two of the five survivors are
  of the kinds that sign-off sets aside (an SRAM address bit inverted at
  every access, a clock gate's test pin stuck at 1), but its set-aside
  analysis stops after a fixed 14 s of CPU on this design, and a `patience`
  of 10, which its help says multiplies every time-out, leaves that limit
  unchanged (runs/mutants-1.rst). The idle gate check stands in for the
  clock gate mutant; nothing of ours stands in for the address bit. The
  other three survivors change nothing at the pins as far as each was worked
  through. The arguments are in the pending row.

Not done: the data path was not downsized and no repair buffer was removed,
since both targets were met by the clock tree alone. The hold buffers rose
from 1,584 to 2,422 with the new tree; we did not analyse why.
