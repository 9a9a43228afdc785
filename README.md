# Ternopil-EFW

Ternopil-EFW is an exposure-fusion weight generator for a dual-exposure
security camera. It takes one pixel of both exposures per clock on a 64-bit
AXI4-Stream, builds a luma and saturation pyramid, weights each level by
contrast, saturation and well-exposedness (a programmable 64-point curve),
normalizes the long exposure against both, and recombines the levels into a
10-bit weight per pixel on a 16-bit AXI4-Stream. Registers sit behind a
32-bit AXI4-Lite port. The block is one flat level in IHP SG13G2 at 103 MHz
with nine 1024x64 SRAMs at the chosen pyramid depth of two levels.

![Placed floorplan, run place-2](runs/place-2.png)

The design is **not signed off**. It has been taken through detailed
placement; the clock tree, routing, GDS and the full sign-off run are open.
Figures below come from commit e1cf4c1 (flow) on the RTL of feb7d8a, run
place-2, unless the row names another run.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| core clock, slow corner, setup | 9.708 ns, slack >= 0 | +0.874 ns at placement, ideal clocks | place-2 |
| AXI4-Lite clock, slow corner | 19.416 ns, slack >= 0 | +1.284 ns at placement, ideal clocks | place-2 |
| hold, fast corner | slack >= 0 | not measured (no clock tree) | |
| scan shift | 40 ns | chains not stitched | |
| throughput | 1000 pixels per 1000 clocks | 1000 | bench, workload run |
| latency | row r out before input row r + 15 ends | asserted in every bench run | bench |
| cells | about 31,000 as placed | 31,307 synthesized without buffers and ties; 41,702 placed with 7,254 ties and about 3,150 repair buffers | depth-1, place-2 |
| outline | rectangle 1.5:1, 53% | 2914.38 x 1942.92 um, sized at 53.0% | place-2 |
| pins | pixel west, weight east, AXI4-Lite north | checked | place-2 |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | checked at placement | place-2 |
| global route | no overflow | 0 | place-2 |
| static IR drop | 3% per rail | not measured | |
| idle power | at most 15% of full load | not measured | |
| gated flops | at least 92% | not measured | |
| kit-update ECO | no banned cell, limits unchanged | not started | |

## Tools

The project needs the installed `signoff` command, which is the project's
sign-off: only its `SIGNOFF PASS` counts as signed off. It also needs Yosys
(with `read_slang`), OpenROAD, Verilator, KLayout, Python 3 with NumPy, GNU
make and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model, vectors, bench, coverage and mutants through `signoff`, the flow through placement, the early sign-off, and the own checks on bad inputs |
| `make test` | the bench alone through `signoff` |
| `make flow` | synthesis, floorplan, placement, reports and the floorplan check |
| `make synth LEVELS=3` | the depth study at three levels, in a folder of its own |
| `python3 model/gen_vectors.py tests/cases/NAME.json` | regenerates a case's vectors from the reference model |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface specification, design review, integration notes |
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
- `signoff run --only lock,design,bench,coverage`: PASS.
- Floorplan, power grid and placement at the real clock with setup met, no
  global-route overflow; `signoff run --early` on the placed database passes
  in both modes.

Open (each listed in `signoff/pending` where `signoff` checks it):
- Mutants: 22 of 30 caught in the draw over all modules, against a bar of 26.
- Scan chains, clock tree, routing, GDS, hold, power, IR drop, DRC and LVS.
- The eco variant and the kit-update ECO.
