# Ternopil-EFW

Ternopil-EFW is an exposure-fusion weight generator for a dual-exposure
security camera. It takes one pixel of both exposures per clock on a 64-bit
AXI4-Stream, builds a luma and saturation pyramid, weights each level by
contrast, saturation and well-exposedness (a programmable 64-point curve),
normalizes the long exposure against both, and recombines the levels into a
10-bit weight per pixel on a 16-bit AXI4-Stream. Registers sit behind a
32-bit AXI4-Lite port. The block is one flat level in IHP SG13G2 at 103 MHz
with nine 1024x64 SRAMs at the chosen pyramid depth of two levels.

![Placed floorplan, run place-3: SRAMs blue, cells grey, soft blockages hatched, pins red](runs/place-3.png)

The design is **not signed off**. It has been taken through placement, scan
stitching and a first clock tree; routing, GDS and the full sign-off run are
open. Figures below come from the runs named in the last column (records in
`runs/`); the placement figures are from run place-3 on the RTL of commit
caab6f7, reproduced by `make flow` at commit 4d0ef2e, and the clock-tree
figures from run cts-1 on commit ee46e4b.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| core clock, slow corner, setup | 9.708 ns, slack >= 0 | +0.849 ns placed (ideal clocks); -2.697 ns after the first clock tree | place-3, cts-1 |
| AXI4-Lite clock, slow corner | 19.416 ns, slack >= 0 | +0.771 ns placed; -1.624 ns after the first clock tree | place-3, cts-1 |
| hold, fast corner | slack >= 0 | +0.008 ns after the tree, with 18,519 hold buffers (placement parasitics) | cts-1 |
| scan | full scan, chains of about 800 at most | 12 chains of 545 and 589 on the declared ports, shift simulation passes; shift timing not run | cts-1 |
| throughput | 1000 pixels per 1000 clocks | 1000 | bench, workload run |
| latency | row r out before input row r + 15 ends | asserted in every bench run | bench |
| cells | about 31,000 as placed | 31,344 synthesized without buffers and ties; 41,741 placed, of which about 7,250 tie cells and 3,150 repair buffers | depth-1, place-3 |
| outline | rectangle 1.5:1, 53% | die 2914.38 x 1942.92 um, core 2894.22 x 1920.24 um, sized at 53.0% (54.6% with scan flops, 56.3% placed) | place-3 |
| pins | pixel west, weight east, AXI4-Lite north | held by the floorplan check | CI (make flow) |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | held by the floorplan check after scan stitching | CI (make flow) |
| global route | no overflow | 0 on the placed design; not run on the tree | place-3 |
| gated flops | at least 92% | 99.8% (6,589 of 6,603, synthesized netlist) | CI |
| static IR drop | 3% per rail | not measured | |
| idle power | at most 15% of full load | not measured | |
| kit-update ECO | no banned cell, limits unchanged | not started | |

## Tools

The project needs the installed `signoff` command, which is the project's
sign-off: only its `SIGNOFF PASS` counts as signed off. It also needs Yosys
(with `read_slang`), OpenROAD, Verilator, KLayout, Python 3 with NumPy, GNU
make and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks, vector freshness, bench, coverage and mutants through `signoff`, the flow through placement and scan, the early sign-off, the four-state and scan shift simulations, the gated-flop share, and every own check on a bad input |
| `make test` | the bench alone through `signoff` |
| `make flow` | synthesis, floorplan, placement, reports, scan chains and the floorplan check |
| `make cts clock_skew` | the clock tree and the skew report between the clocks |
| `make xcheck`, `make scan_shift` | the four-state reset check and the scan shift simulation |
| `make synth LEVELS=3` | the depth study at three levels, in a folder of its own |
| `python3 model/gen_vectors.py tests/cases/NAME.json` | regenerates a case's vectors from the reference model |

The stages after the clock tree (`make global_route route final gds
signoff`) have scripts but have not yet completed on the current design.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification (design plan), the interface specification, the design review and the integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model and vector generator |
| `tb/`, `tests/` | testbench, scenario files and generated vectors, model self-checks |
| `constraints/` | SDC by clock and interface, modes `func` and `shift` |
| `flow/`, `scripts/` | one Tcl script per flow stage, project checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and run records |

## Closed and open

Closed:
- Specification with the review findings R1 to R15, reference model and
  vectors, full RTL at both depths, bench of nine runs (all pass).
- `signoff run --only lock,design,bench,coverage`: PASS. Mutants: 20 of 20 in
  control logic.
- Floorplan, power grid and placement at the real clock with setup met and no
  global-route overflow; `signoff run --early` on the placed database passes
  in both modes.
- Scan chains stitched and shifted in simulation; the four-state check of
  the control outputs after reset passes on RTL and netlist.

Open (each listed in `signoff/pending` where `signoff` checks it):
- Mutants over all modules: 24 of 30 caught against a bar of 26; the six
  survivors are not seen at the pins in any reachable state.
- Clock tree: setup fails by 2.7 ns and hold took 18,519 buffers, because the
  register tree is 5.5 ns deep (run cts-1).
- Routing, GDS, DRC, LVS, power, IR drop, the full sign-off run, RTL freeze,
  the eco variant and the kit-update ECO.
