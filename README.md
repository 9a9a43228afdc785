# Ternopil-EFW

Ternopil-EFW is an exposure-fusion weight generator for a dual-exposure
security camera. It takes one pixel of both exposures per clock on a 64-bit
AXI4-Stream, weights each level of a luma and saturation pyramid by
contrast, saturation and well-exposedness (a programmable 64-point curve),
and recombines the levels into a 10-bit weight per pixel on a 16-bit
AXI4-Stream. Registers sit behind a 32-bit AXI4-Lite port. The block is one
flat hard macro in IHP SG13G2 with 1024x64 SRAMs.

Release 1.5 ([release record](runs/release-1.5.rst)) holds four databases of
the block. The three-level derivative `efw3` is the fifth and will be
released in release 1.6.

- **frozen**: the final database of run route-7, two pyramid levels, nine
  SRAMs, 103 MHz, revision 1 of the interface (`ID` 0x45465701), for a chip
  on the kit as released.
- **kit-update ECO**: the frozen database on the announced kit update, for a
  chip on the updated kit.
- **metal ECO**: revision 2 (`STATUS.DONE`, `ID` 0x45465702) made on the
  kit-update database in the metal layers alone (run metal-1).
- **efw120**: revision 2 laid out again on the updated kit and closed at
  120 MHz (run efw120-2).
- **efw3**: revision 3 (three levels, ten SRAMs, `GAINS.G2` in effect, `ID`
  0x45465703) at 103 MHz on the updated kit, on a larger die (run efw3-2).

Clocks, ports, views and what the chip must provide for each database are
in the [integration notes](doc/integration.rst).

![Final layout of the 120 MHz grade, run efw120-2: SRAMs with their pin edge in bold, standard cells coloured by unit, the 33 spare cell groups in magenta, power straps](runs/efw120-2.png)

## Targets and results

| target | required | frozen | kit-update ECO | metal ECO | efw120 | efw3 |
|---|---|---|---|---|---|---|
| core clock | 9.708 ns, `axil_clk` twice that (efw120: 8.333 ns) | 9.708 ns | 9.708 ns | 9.708 ns | 8.333 ns | 9.708 ns |
| core setup, slow | slack >= 0 | +0.870 ns | +0.568 ns | +0.438 ns | +0.096 ns | +0.179 ns |
| `axil_clk` setup, slow | slack >= 0 | +6.235 ns | +6.112 ns | +5.967 ns | +3.796 ns | +6.006 ns |
| hold, every corner and mode | slack >= 0 | +0.037 ns | +0.044 ns | +0.044 ns | +0.051 ns | +0.050 ns |
| static IR drop | at most 3% per rail | 0.18% | 0.18% | 0.18% | 0.28% | 0.16% |
| idle share | at most 15% of full load | 2.91% | 2.91% | 2.91% | 2.76% | 2.18% |
| gated flops | at least 92% | 99.8% | 99.8% | 99.8% | 99.8% | 99.8% |
| power (goal) | at most 60.0 mW (efw120: 69.9, efw3: none) | 53.65 mW | 54.31 mW | 54.32 mW | 62.31 mW | 63.27 mW |
| cell area (goal) | at most 845,000 um2 (efw120: 870,000, efw3: none) | 819,272 um2 | 819,327 um2 | 819,327 um2 | 810,471 um2 | 1,152,039 um2 |
| logic and flops (all placed) | about 31,000 (efw3: about 46,400) | 31,395 (44,788) | 31,395 (44,790) | 31,395 (44,790) | 31,484 (43,938) | 46,480 (63,541) |
| die | 1.5:1 at 53%, fixed at RTL freeze | 2914.38 x 1942.92 um | same | same | same | 3152.52 x 2101.68 um |
| coverage, lines / branches | at least 90% each | 100% / 99.5% | 100% / 99.5% | 100% / 99.5% | 100% / 99.5% | 100% / 99.6% |
| mutants caught | 26 of 30 (85%) | 25, OPEN | 25, OPEN | 25, OPEN | 25, OPEN | 26, PASS |
| project checks | all pass | PASS | PASS | PASS | PASS | PASS |
| sign-off verdict | SIGNOFF PASS | OPEN | OPEN | OPEN | OPEN | PASS |

The four release 1.5 columns come from run clean-6, one `make signoff` from
a clean checkout of commit 217b6d7, moved to 7eea46b before its first
sign-off run, with its figures recorded at commit 768d7ad. The efw3 column
comes from run efw3-2 (flow inputs of commit 9595f2a, sign-off at commit
9a01198) and will be replaced by the derivative's release run. The
`axil_clk` setup is the flow's reading with sign-off's extraction rules.
The idle shares of the two-level databases are at the typical corner.
The other checks are listed under
[Sign-off results by database](doc/integration.rst#sign-off-results-by-database),
power by corner under
[Power figures by database](doc/integration.rst#power-figures-by-database),
and slack by corner, the clock tree and cells by cause in the release 1.5
record and the [efw3-2 run record](runs/efw3-2.rst).

## Closed and open

Closed:
- efw3 passed sign-off in run efw3-2 (SIGNOFF PASS, 30 checks, once its
  views were committed), with every project check and its models within
  1.8 ps of the flat block.
- efw120 passes every sign-off check but mutants, both goals and every
  project check (run clean-6). Its plan section and its review
  (findings G1 to G6 of the design review) are complete.
- Release 1.4's three databases were rebuilt exactly in run clean-6.
- The flow settings added for efw3 leave the released ones unchanged: the
  frozen design and efw120, rebuilt through placement, gave the same
  netlists and placed DEF files.

Open:
- `efw:mutants` (pending): the frozen, kit-update ECO and metal ECO
  databases catch 25 of 30 mutants against a bar of 26. It is listed as a
  fault of the sign-off command, whose set-aside analysis stops undecided
  under a fixed CPU limit that `patience` does not lengthen
  ([mutants-1 run record](runs/mutants-1.rst)).
- `efw120:mutants` (pending): the same five survivors on the grade's RTL.
- `signoff run --release` fails on mutants alone on all four databases of
  run clean-6, and `make signoff` fails on each of them only because the
  verdict is OPEN.
- efw3 is not released. It has not been rebuilt by `make signoff` from a
  clean checkout, and power and area have no goal.
- efw3 misses the plan's budget of about 1,100 balance buffers with 1,759.
- efw3's mutants score sits exactly on the bar (26 of 30).
- efw3: the flow's electrical report counts one fanout of 9 that sign-off
  passes at 8.
- The long sink stall check has not run on the metal ECO's copy of
  revision 2, and release 1.4's surplus hold buffers stay as released.
- Sign-off leaves out the kit's extra DRC rules
  ([Sign-off scope](doc/integration.rst#sign-off-scope)).

## Tools

The project needs:

- `signoff` (1.6d), the project's sign-off. Only its `SIGNOFF PASS` counts
  as signed off.
- Yosys (`yosys`, with `read_slang`), OpenROAD (`openroad`) and OpenSTA
  (`sta`).
- KLayout (`klayout`), and Python 3 with the `klayout` module and NumPy.
- Icarus Verilog (`iverilog`) and Verilator (`verilator`).
- SymbiYosys (`sby`, with Z3) and EQY (`eqy`).
- GNU make, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

| command | what it does |
|---|---|
| `make` | synthesis, floorplan, placement, scan and the floorplan check |
| `make test` | the bench alone through `signoff` |
| `make ci` | the test command: benches, coverage and mutants, the flow through placement and scan, and the early sign-off of the frozen design, efw120 and efw3 |
| `make signoff` | all five databases to GDS with their views, `signoff` on each (`--record`) and the project checks |
| `make efw3` | the three-level derivative to GDS in `build/efw3` |
| `make views VARIANT=base\|eco\|metal\|efw120\|efw3` | the hand-off views of one database |

CI (`.ci/run` on a fresh clone of commit bad9606, empty `HOME`) passed 33
of 33 steps in about 17 minutes. Every other command, the run times and the
layout of the repository are under
[Build and check commands](doc/integration.rst#build-and-check-commands).
