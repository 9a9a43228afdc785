# Ternopil-EFW

Ternopil-EFW is an exposure-fusion weight generator for a dual-exposure
security camera. It takes one pixel of both exposures per clock on a 64-bit
AXI4-Stream, weights each level of a luma and saturation pyramid by
contrast, saturation and well-exposedness (a programmable 64-point curve),
and recombines the levels into a 10-bit weight per pixel on a 16-bit
AXI4-Stream. Registers sit behind a 32-bit AXI4-Lite port. The block is one
flat hard macro in IHP SG13G2 with 1024x64 SRAMs.

The repository holds five databases of the block, all laid out again so
that the interface gate stays open while a frame's last beat is due: the
four two-level databases in run tready-1 ([run record](runs/tready-1.rst)),
and efw3 in run tready-3 ([run record](runs/tready-3.rst)) with a clock tree
of smaller regions. Release 1.7's databases lack that term and are
superseded.

- **frozen**: two pyramid levels, nine SRAMs, 103 MHz, revision 1 of the
  interface (`ID` 0x45465701), for a chip on the kit as released.
- **kit-update ECO**: the frozen database on the announced kit update, for a
  chip on the updated kit.
- **metal ECO**: revision 2 (`STATUS.DONE`, `ID` 0x45465702) made on the
  kit-update database in the metal layers alone.
- **efw120**: revision 2 laid out again on the updated kit and closed at
  120 MHz.
- **efw3**: revision 3 (three levels, ten SRAMs, `GAINS.G2` in effect, `ID`
  0x45465703) at 103 MHz on the updated kit, on a larger die.

Clocks, ports, views and what the chip must provide for each database are
in the [integration notes](doc/integration.rst).

![Final layout of the three-level derivative, run tready-3: ten SRAMs with their pin edge in bold, standard cells coloured by unit, spare cells in magenta](runs/tready-3.png)

## Targets and results

| target | required | frozen | kit-update ECO | metal ECO | efw120 | efw3 |
|---|---|---|---|---|---|---|
| core clock | 9.708 ns, `axil_clk` twice that (efw120: 8.333 ns) | 9.708 ns | 9.708 ns | 9.708 ns | 8.333 ns | 9.708 ns |
| core setup, slow | slack >= 0 | +0.309 ns | +0.084 ns | +0.084 ns | +0.206 ns | +0.081 ns |
| `axil_clk` setup, slow | slack >= 0 | +5.456 ns | +5.284 ns | +5.282 ns | +3.789 ns | +5.741 ns |
| hold, every corner and mode | slack >= 0 | +0.042 ns | +0.045 ns | +0.045 ns | +0.050 ns | +0.048 ns |
| static IR drop | at most 3% per rail | 0.18% | 0.19% | 0.19% | 0.19% | 0.15% |
| idle share | at most 15% of full load | 2.96% | 2.96% | 2.96% | 2.66% | 2.24% |
| gated flops | at least 92% | 99.8% | 99.8% | 99.8% | 99.8% | 99.8% |
| power (goal) | at most 60.0 mW (efw120: 69.9, efw3: 63.0) | 53.12 mW | 53.78 mW | 53.79 mW | 62.13 mW | 62.92 mW |
| cell area (goal) | at most 845,000 um2 (efw120: 870,000, efw3: 1,150,000) | 808,767 um2 | 808,952 um2 | 808,952 um2 | 807,762 um2 | 1,146,000 um2 |
| logic cells (all placed) | about 31,000 (efw3: about 46,400) | 31,310 (43,874) | 31,310 (43,878) | 31,390 (43,878) | 31,314 (43,556) | 46,633 (62,864) |
| die | 1.5:1 at 53%, fixed at RTL freeze | 2914.38 x 1942.92 um | same | same | same | 3152.52 x 2101.68 um |
| coverage, lines / branches | at least 90% each | 100% / 99.5% | 100% / 99.5% | 100% / 99.5% | 100% / 99.5% | 100% / 99.6% |
| mutants caught | 26 of 30 (85%) | 25, OPEN | 25, OPEN | 25, OPEN | 25, OPEN | 25, OPEN |
| project checks | all pass | PASS | PASS | PASS | PASS | PASS |
| sign-off verdict (`make signoff_*`) | SIGNOFF PASS | OPEN: mutants | OPEN: mutants | OPEN: mutants | OPEN: mutants | OPEN: mutants |

The two-level columns come from run tready-1 at commit 43729fa: every database built
from synthesis in the working checkout with an empty build folder, and
`signoff run --record` with the project checks through the `make signoff_*`
target of each database. It was not one `make signoff` from a clean clone,
and no `--release` run was made. The core setup, hold, IR drop, power, cell
area and cell counts are sign-off's (logic cells are its synthesis count
without buffers and ties). The `axil_clk` setup is the flow's reading. The
idle shares are at the typical corner. Slack by corner is in the
[tready-1 run record](runs/tready-1.rst). Run tready-2
([run record](runs/tready-2.rst)) built the four two-level databases again
at commit 4d555fd, with the same netlist and placement digests and the same
views, and measured the figures of the
[integration notes](doc/integration.rst#sign-off-results-by-database) on
them. Its sign-off runs ran four at a time beside an efw3 flow: the frozen
database gave SIGNOFF OPEN with 24 of 30 mutants and every other check
passing, the kit-update ECO's first run was stopped by the kernel's
out-of-memory killer and its second gave SIGNOFF OPEN with 24 of 30, and the metal ECO's and efw120's gate-level stream tests gave no
verdict within their 20-minute limit, so both gave SIGNOFF FAIL there (24
of 30 mutants each). The two-level verdicts in the table are those of run
tready-1.

The efw3 column comes from run tready-3 ([run record](runs/tready-3.rst)):
run tready-2's build of the 400 um clock tree, finished with its sizing
step in a second working copy whose flow files differ from commit 6ab00ba
in two comments, then `signoff run --record` and the project checks on it.
Both of its sign-off runs passed every check but mutants (25 of 30, where
run tready-1 caught 26): the proof for mutant 28 left no verdict within the
command's CPU limit. That fault is listed as `efw3:mutants`, and the
second run, with the row in place, gave SIGNOFF OPEN. `make efw3` at
commit 6ab00ba repeats the build byte for byte (final database, DEF, GDS,
netlist, and the SPEF apart from its date), and its rebuilt LEF and
Liberty views equal the committed ones.

## Closed and open

Closed:
- Every database keeps `s_axis_tready` toggling while a frame's last beat
  is due: the bench's `lastbeat` run passes on all four revisions, and all
  five databases were laid out again with the change ([tready-1 run record](runs/tready-1.rst)).
- Every level flips cells in name order instead of with
  `optimize_mirroring`, whose order follows object addresses, so a clean
  clone and a working copy build the same databases (design review F1 and
  H2).
- CI places efw, efw120 and efw3 and compares their synthesized netlists
  and placed databases with the digests in `flow/digests.txt` (written by
  `make digests` from run tready-1's build), naming the first file that
  differs.
- GDS files carry no timestamps, and the views' SPEF files the commit's
  date, so a rebuild of one commit gives the same files.
- efw120 and efw3 meet their power and cell area goals.
- efw3 meets the plan's clock figures in the project's clock report: register
  mean 2.538 ns (`axil_clk` 2.551 ns) and spread 0.175 ns at the slow
  corner, against at most 2.6 and 0.25 ns. Its clock tree takes 400 um
  regions and gives the tree buffers on the latest path a stronger drive.

Open:
- `efw3:mutants` (pending): efw3 caught 25 of 30 mutants in run tready-3,
  because a proof stopped at the sign-off command's fixed CPU limit, so
  efw3 is not signed off (SIGNOFF OPEN).
- `efw:mutants` (pending): the frozen, kit-update ECO and metal ECO
  databases catch 25 of 30 mutants against a bar of 26. It is listed as a
  fault of the sign-off command, whose set-aside analysis stops undecided
  under a fixed CPU limit that `patience` does not lengthen
  ([mutants-1 run record](runs/mutants-1.rst)).
- `efw120:mutants` (pending): the same five survivors on the grade's RTL.
- `make signoff_*` fails on the four two-level databases only because the
  verdict is OPEN.
- Run tready-1 was built in the working checkout with the make target of
  each database, not by one `make signoff` from a clean clone, and no
  `signoff run --release` was made on its databases.
- efw3's gate-level stream test takes about 750 s of a 20-minute limit and
  ran out of time once under heavy load in release 1.7's runs.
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
| `make signoff` | all five databases and the two-megapixel derivative (`efw2mp`, not released) to GDS with their views, `signoff` on each (`--record`) and the project checks |
| `make efw3` | the three-level derivative to GDS in `build/efw3` |
| `make views VARIANT=base\|eco\|metal\|efw120\|efw3` | the hand-off views of one database |
| `make digests DIGEST_BUILD=folder` | the digests that CI compares, written from a release build's folder |

CI (`.ci/run` on a fresh clone of commit fb4fc5d, empty `HOME`) passed 39
of 39 steps in about 47 minutes; later commits change documents only. Every other command, the run times and the
layout of the repository are under
[Build and check commands](doc/integration.rst#build-and-check-commands).
