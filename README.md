# Ternopil-EFW

Ternopil-EFW is an exposure-fusion weight generator for a dual-exposure
security camera. It takes one pixel of both exposures per clock on a 64-bit
AXI4-Stream, weights each level of a luma and saturation pyramid by
contrast, saturation and well-exposedness (a programmable 64-point curve),
and recombines the levels into a 10-bit weight per pixel on a 16-bit
AXI4-Stream. Registers sit behind a 32-bit AXI4-Lite port. The block is one
flat hard macro in IHP SG13G2 with 1024x64 SRAMs.

Release 1.7 ([release record](runs/release-1.7.rst)) holds five databases
of the block: the four of release 1.5 and the three-level derivative,
rebuilt so that it repeats from its commit.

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
  0x45465703) at 103 MHz on the updated kit, on a larger die (run efw3-4).

Clocks, ports, views and what the chip must provide for each database are
in the [integration notes](doc/integration.rst).

![Final layout of the three-level derivative, run efw3-4: ten SRAMs with their pin edge in bold, standard cells coloured by unit, the 54 spare cell groups in magenta](runs/efw3-4.png)

## Targets and results

| target | required | frozen | kit-update ECO | metal ECO | efw120 | efw3 |
|---|---|---|---|---|---|---|
| core clock | 9.708 ns, `axil_clk` twice that (efw120: 8.333 ns) | 9.708 ns | 9.708 ns | 9.708 ns | 8.333 ns | 9.708 ns |
| core setup, slow | slack >= 0 | +0.870 ns | +0.568 ns | +0.438 ns | +0.096 ns | +0.157 ns |
| `axil_clk` setup, slow | slack >= 0 | +6.235 ns | +6.112 ns | +5.967 ns | +3.796 ns | +5.993 ns |
| hold, every corner and mode | slack >= 0 | +0.037 ns | +0.044 ns | +0.044 ns | +0.051 ns | +0.046 ns |
| static IR drop | at most 3% per rail | 0.18% | 0.18% | 0.18% | 0.28% | 0.16% |
| idle share | at most 15% of full load | 2.91% | 2.91% | 2.91% | 2.76% | 2.16% |
| gated flops | at least 92% | 99.8% | 99.8% | 99.8% | 99.8% | 99.8% |
| power (goal) | at most 60.0 mW (efw120: 69.9, efw3: 63.0) | 53.65 mW | 54.31 mW | 54.32 mW | 62.31 mW | 61.95 mW |
| cell area (goal) | at most 845,000 um2 (efw120: 870,000, efw3: 1,150,000) | 819,272 um2 | 819,327 um2 | 819,327 um2 | 810,471 um2 | 1,143,114 um2 |
| logic and flops (all placed) | about 31,000 (efw3: about 46,400) | 30,993 (44,788) | 30,993 (44,790) | 30,993 (44,790) | 31,095 (43,938) | 46,234 (62,809) |
| die | 1.5:1 at 53%, fixed at RTL freeze | 2914.38 x 1942.92 um | same | same | same | 3152.52 x 2101.68 um |
| coverage, lines / branches | at least 90% each | 100% / 99.5% | 100% / 99.5% | 100% / 99.5% | 100% / 99.5% | 100% / 99.6% |
| mutants caught | 26 of 30 (85%) | 25, OPEN | 25, OPEN | 25, OPEN | 25, OPEN | 26, PASS |
| project checks | all pass | PASS | PASS | PASS | PASS | PASS |
| sign-off verdict (`make signoff`; `--release`) | SIGNOFF PASS | OPEN; FAIL: mutants | OPEN; FAIL: mutants | OPEN; FAIL: mutants | OPEN; FAIL: mutants | PASS; PASS |

The columns come from run clean-8 of release 1.7: one `make signoff` from a
clean checkout of commit 9d25e05 with an empty `HOME` and build folder, in
which efw3 gave SIGNOFF PASS and rebuilt byte-equal to run efw3-4, and the
four release 1.5 databases rebuilt byte-equal to run clean-7. Their
`--release` results are release 1.6's on the same databases. The `axil_clk`
setup is the flow's reading with sign-off's extraction rules. The idle
shares are at the typical corner. The other checks are listed under
[Sign-off results by database](doc/integration.rst#sign-off-results-by-database),
power by corner under
[Power figures by database](doc/integration.rst#power-figures-by-database),
slack by corner of the two-level databases in the release 1.5 record, and
every figure of efw3 in the [efw3-4 run record](runs/efw3-4.rst).

## Closed and open

Closed:
- efw3 rebuilds from its commit: detailed placement and the clock tree
  stage flip cells in name order instead of with `optimize_mirroring`,
  whose order follows object addresses, and two builds of one commit (a
  clean clone with an empty `HOME`, and the working copy) are byte-equal
  from the synthesized netlist to every hand-off view
  ([efw3-4 run record](runs/efw3-4.rst), design review F1).
- efw3 is signed off: SIGNOFF PASS in the clean `make signoff` itself (29
  checks, the committed views among them) and in `signoff run --release` (31 checks, lock and record among them; mutant 28's proof 2.58 s)
  ([release 1.7 record](runs/release-1.7.rst)).
- CI places efw, efw120 and efw3 and compares their synthesized netlists
  and placed databases with the release build's digests (`flow/digests.txt`,
  written by `make digests`), naming the first file that differs.
- GDS files carry no timestamps, and the views' SPEF files the commit's
  date, so a rebuild of one commit gives the same files.
- efw3 meets its goals: 61.95 mW (at most 63.0) and 1,143,114 um2 (at most
  1,150,000).

Open:
- `efw:mutants` (pending): the frozen, kit-update ECO and metal ECO
  databases catch 25 of 30 mutants against a bar of 26. It is listed as a
  fault of the sign-off command, whose set-aside analysis stops undecided
  under a fixed CPU limit that `patience` does not lengthen
  ([mutants-1 run record](runs/mutants-1.rst)).
- `efw120:mutants` (pending): the same five survivors on the grade's RTL.
- `signoff run --release` fails on mutants alone on the four release 1.5
  databases, and `make signoff` fails on each of them only because the
  verdict is OPEN.
- The clean run was at commit 9d25e05. Commit 27ee656, which moves the
  clock tree stage of efw3 to name order as well, was checked through
  global route only (equal database), not by a second clean run.
- efw and efw120 keep `optimize_mirroring`; they have rebuilt exactly in
  every clean run, and CI now watches their placed databases.
- efw3 misses the plan's budget of about 1,100 balance buffers with 1,332
  (0.150 a register, within the plan's bound per register); the excess is
  the clock tree stage's own.
- efw3's mutants score sits exactly on the bar (26 of 30); mutant 28's
  proof took 2.62 s in run clean-8. Its gate-level stream test takes 750 s
  of a 20-minute limit and ran out of time once under heavy load.
- efw3: the flow's electrical report counts one fanout of 15 (five logic
  pins and ten antenna diodes) that sign-off passes.
- Release 1.4's surplus hold buffers stay as released.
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
| `make ci` | the test command: benches, coverage and mutants, the flow through placement and scan, the digests of the placed databases, and the early sign-off of the frozen design, efw120 and efw3 |
| `make signoff` | all five databases to GDS with their views, `signoff` on each (`--record`) and the project checks |
| `make efw3` | the three-level derivative to GDS in `build/efw3` |
| `make views VARIANT=base\|eco\|metal\|efw120\|efw3` | the hand-off views of one database |
| `make digests DIGEST_BUILD=folder` | the digests that CI compares, written from a release build's folder |

CI (`.ci/run` on a fresh clone of commit 214e821, empty `HOME`) passed 35
of 35 steps in 24 minutes beside two flow runs (load near 11); it was not
timed on an idle machine at this release. Every other command, the run times and the
layout of the repository are under
[Build and check commands](doc/integration.rst#build-and-check-commands).
